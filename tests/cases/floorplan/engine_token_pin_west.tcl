# Bad settings: tok_ready moved from the east edge to the west group, so the placed pin no longer matches.
source flow/lzc_engine/setup.tcl
set pin_groups {
  west {tok_ready rst_n word_valid word_ready word_last word_cfg word_bytes* word_data* bist_sel bist_op_* bist_clear bist_end bist_fail* test_se test_si* test_so*}
  middle {clk}
  east {tok_valid tok_data*}
}
