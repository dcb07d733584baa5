# Bad settings: the engine 3 token port moved to the north edge, away from the placed pins.
source flow/lzc_top/setup.tcl
set pin_groups {
  west {rst_n s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser s_axis_tdest* s_axis_tkeep* s_axis_tdata* test_se test_si* test_so* test_bist_done test_bist_fail}
  east {m_tok2_* m_tok0_* m_tok1_*}
  north {m_tok3_*}
}
