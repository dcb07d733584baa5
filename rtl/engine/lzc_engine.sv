// Match engine partition: hash, history, compare, decision, check and token FIFO.
module lzc_engine
  import lzc_pkg::*;
#(
  parameter int COMPARE_BYTES = COMPARE_BYTES_DEFAULT
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] word_data,
  input  logic [3:0]  word_bytes,
  input  logic        word_last,
  input  logic        word_cfg,
  input  logic        word_valid,
  output logic        word_ready,

  output logic [79:0] tok_data,
  output logic        tok_valid,
  input  logic        tok_ready,

  input  logic        bist_sel,
  input  logic        bist_op_valid,
  input  logic        bist_op_write,
  input  logic [7:0]  bist_op_addr,
  input  logic        bist_op_data,
  input  logic        bist_op_compare,
  input  logic        bist_clear,
  input  logic        bist_end,
  output logic [15:0] bist_fail,

  input  logic        test_se,
  input  logic [7:0]  test_si,
  output logic [7:0]  test_so
);

  localparam int C = COMPARE_BYTES;

  // Scan is stitched after synthesis.
  assign test_so = 8'd0;

  // CONTROL AND BIST PORTS
  logic        rst;
  logic        sel_q;
  logic        op_valid_q;
  logic        op_write_q;
  logic [7:0]  op_addr_q;
  logic        op_data_q;
  logic        op_compare_q;
  logic        clear_fail_q;
  logic        clear;
  logic [6:0]  clear_addr;
  logic        hold_input;
  logic        bist_push;
  logic [79:0] bist_token;

  lzc_engine_ctrl u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst             (rst),
    .bist_sel        (bist_sel),
    .bist_op_valid   (bist_op_valid),
    .bist_op_write   (bist_op_write),
    .bist_op_addr    (bist_op_addr),
    .bist_op_data    (bist_op_data),
    .bist_op_compare (bist_op_compare),
    .bist_clear      (bist_clear),
    .bist_end        (bist_end),
    .fail_bits       (bist_fail),
    .sel_q           (sel_q),
    .op_valid_q      (op_valid_q),
    .op_write_q      (op_write_q),
    .op_addr_q       (op_addr_q),
    .op_data_q       (op_data_q),
    .op_compare_q    (op_compare_q),
    .clear_fail_q    (clear_fail_q),
    .clear           (clear),
    .clear_addr      (clear_addr),
    .hold_input      (hold_input),
    .bist_push       (bist_push),
    .bist_token      (bist_token)
  );

  // WORD SLOTS
  word_t [STAGES-1:0] stage;
  logic [STAGES-1:0]  move;
  logic               row_done_next;
  logic [1:0]         row_bank_next;

  lzc_word_pipe u_pipe (
    .clk           (clk),
    .rst           (rst),
    .word_data     (word_data),
    .word_bytes    (word_bytes),
    .word_last     (word_last),
    .word_cfg      (word_cfg),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .stage         (stage),
    .move          (move),
    .row_done_next (row_done_next),
    .row_bank_next (row_bank_next)
  );

  // HASH
  logic [3:0]       read_en;
  logic [3:0][6:0]  read_addr;
  logic [3:0]       look2_valid;
  logic [3:0][6:0]  look2_bucket;
  logic [3:0]       look3_valid;
  logic [3:0][6:0]  look3_bucket;
  logic [3:0][2:0]  look3_index;
  logic [3:0][1:0]  look3_rank;
  logic [3:0][63:0] bucket3;

  lzc_hash_unit u_hash (
    .clk          (clk),
    .rst          (rst),
    .stage        (stage),
    .move         (move),
    .read_en      (read_en),
    .read_addr    (read_addr),
    .look2_valid  (look2_valid),
    .look2_bucket (look2_bucket),
    .look3_valid  (look3_valid),
    .look3_bucket (look3_bucket),
    .look3_index  (look3_index),
    .look3_rank   (look3_rank)
  );

  lzc_hash_banks u_hash_banks (
    .clk          (clk),
    .rst          (rst),
    .stage        (stage),
    .move         (move),
    .read_en      (read_en),
    .read_addr    (read_addr),
    .look2_valid  (look2_valid),
    .look2_bucket (look2_bucket),
    .look3_valid  (look3_valid),
    .look3_bucket (look3_bucket),
    .look3_index  (look3_index),
    .clear        (clear),
    .clear_addr   (clear_addr),
    .bucket3      (bucket3),
    .bist_sel     (sel_q),
    .bist_valid   (op_valid_q),
    .bist_write   (op_write_q),
    .bist_addr    (op_addr_q),
    .bist_data    (op_data_q),
    .bist_compare (op_compare_q),
    .bist_clear   (clear_fail_q),
    .bist_fail    (bist_fail[3:0])
  );

  // CANDIDATES
  logic             run_valid;
  logic [15:0]      run_offset;
  logic             start9_valid;
  logic [15:0]      start9_offset;
  logic [2:0][2:0]  windows;
  logic [7:0]       rep5_valid;
  logic [7:0][7:0]  rep5_before;
  logic [7:0][15:0] rep5_source;
  logic [7:0][2:0]  rep5_index;
  logic             cont5_valid;
  logic [15:0]      cont5_source;
  logic [7:0]       cont5_second;
  logic [15:0]      cont5_offset;
  logic             cont5_two_rows;
  logic [3:0]       cont5_banks;

  // ROW WRITES
  logic [3:0]        lower_banks;
  logic              lower_last;
  logic [7:0]        lower_addr;
  logic [3:0]        lower_source;
  logic [3:0]        higher_banks;
  logic [7:0]        higher_addr;
  logic [3:0]        higher_source;
  logic              lower_grant;
  logic              higher_grant;
  logic [1:0][255:0] pending_data;
  logic [1:0][31:0]  pending_parity;
  logic [255:0]      live_data;
  logic [31:0]       live_parity;
  logic [255:0]      row0_data;
  logic [31:0]       row0_parity;
  logic [63:0]       short_data;
  logic [7:0]        short_parity;
  logic              inject_parity;
  logic              parity_used;

  lzc_cand_filter #(.COMPARE_BYTES(C)) u_filter (
    .clk            (clk),
    .rst            (rst),
    .stage          (stage),
    .move           (move),
    .look3_valid    (look3_valid),
    .look3_index    (look3_index),
    .look3_rank     (look3_rank),
    .bucket3        (bucket3),
    .run_valid      (run_valid),
    .run_offset     (run_offset),
    .start9_valid   (start9_valid),
    .start9_offset  (start9_offset),
    .windows        (windows),
    .lower_banks    (lower_banks),
    .lower_last     (lower_last),
    .higher_banks   (higher_banks),
    .rep5_valid     (rep5_valid),
    .rep5_before    (rep5_before),
    .rep5_source    (rep5_source),
    .rep5_index     (rep5_index),
    .cont5_valid    (cont5_valid),
    .cont5_source   (cont5_source),
    .cont5_second   (cont5_second),
    .cont5_offset   (cont5_offset),
    .cont5_two_rows (cont5_two_rows),
    .cont5_banks    (cont5_banks)
  );

  lzc_row_writer u_rows (
    .clk            (clk),
    .rst            (rst),
    .stage          (stage),
    .move           (move),
    .row_done_next  (row_done_next),
    .row_bank_next  (row_bank_next),
    .lower_banks    (lower_banks),
    .lower_last     (lower_last),
    .lower_addr     (lower_addr),
    .lower_source   (lower_source),
    .higher_banks   (higher_banks),
    .higher_addr    (higher_addr),
    .higher_source  (higher_source),
    .lower_grant    (lower_grant),
    .higher_grant   (higher_grant),
    .pending_data   (pending_data),
    .pending_parity (pending_parity),
    .live_data      (live_data),
    .live_parity    (live_parity),
    .row0_data      (row0_data),
    .row0_parity    (row0_parity),
    .short_data     (short_data),
    .short_parity   (short_parity),
    .inject_armed   (inject_parity),
    .inject_used    (parity_used),
    .windows        (windows)
  );

  // BANK GRANT
  logic [3:0]      bank_ce;
  logic [3:0]      bank_we;
  logic [3:0][7:0] bank_addr;
  lane_t [3:0]     lane6;

  lzc_bank_grant u_grant (
    .clk            (clk),
    .rst            (rst),
    .stage          (stage),
    .move           (move),
    .rep5_valid     (rep5_valid),
    .rep5_before    (rep5_before),
    .rep5_source    (rep5_source),
    .rep5_index     (rep5_index),
    .cont5_valid    (cont5_valid),
    .cont5_source   (cont5_source),
    .cont5_second   (cont5_second),
    .cont5_offset   (cont5_offset),
    .cont5_two_rows (cont5_two_rows),
    .cont5_banks    (cont5_banks),
    .lower_banks    (lower_banks),
    .lower_last     (lower_last),
    .lower_addr     (lower_addr),
    .higher_banks   (higher_banks),
    .higher_addr    (higher_addr),
    .lower_grant    (lower_grant),
    .higher_grant   (higher_grant),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank_addr      (bank_addr),
    .lane6          (lane6)
  );

  // HISTORY
  logic [3:0][255:0] row7;
  logic [3:0][31:0]  parity7;

  lzc_history u_history (
    .clk            (clk),
    .rst            (rst),
    .stage          (stage),
    .move           (move),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank_addr      (bank_addr),
    .lower_source   (lower_source),
    .higher_banks   (higher_banks),
    .higher_source  (higher_source),
    .pending_data   (pending_data),
    .pending_parity (pending_parity),
    .live_data      (live_data),
    .live_parity    (live_parity),
    .row0_data      (row0_data),
    .row0_parity    (row0_parity),
    .short_data     (short_data),
    .short_parity   (short_parity),
    .inject_armed   (inject_parity),
    .row7           (row7),
    .parity7        (parity7),
    .bist_sel       (sel_q),
    .bist_valid     (op_valid_q),
    .bist_write     (op_write_q),
    .bist_addr      (op_addr_q),
    .bist_data      (op_data_q),
    .bist_compare   (op_compare_q),
    .bist_clear     (clear_fail_q),
    .data_fail      (bist_fail[11:4]),
    .parity_fail    (bist_fail[15:12])
  );

  // ALIGNERS
  lane_t [3:0]              lane8;
  logic [3:0][1:0]          residue8;
  logic [3:0][C*8-1:0]      source8;
  logic [3:0][C-1:0]        source_parity8;
  logic [3:0][C*8-1:0]      input8;
  logic [3:0][C-1:0]        input_valid8;

  for (genvar a = 0; a < 4; a++) begin : g_lane
    lzc_aligner #(.COMPARE_BYTES(C)) u_aligner (
      .clk            (clk),
      .rst            (rst),
      .stage          (stage),
      .move           (move),
      .lane6          (lane6[a]),
      .row_first      (row7[a]),
      .parity_first   (parity7[a]),
      .row_second     (row7[(a + 1) % 4]),
      .parity_second  (parity7[(a + 1) % 4]),
      .lane8          (lane8[a]),
      .residue8       (residue8[a]),
      .source8        (source8[a]),
      .source_parity8 (source_parity8[a]),
      .input8         (input8[a]),
      .input_valid8   (input_valid8[a])
    );
  end

  // COMPARE
  logic [3:0]      proof9_valid;
  logic [3:0][4:0] proof9_length;
  logic [3:0]      proof9_parity;
  logic [3:0]      proof9_run;
  logic [3:0]      proof9_start;
  logic [2:0]      start9_index;
  logic [4:0]      start9_length;
  logic [1:0]      start9_residue;
  logic            start9_parity;

  lzc_compare #(.COMPARE_BYTES(C)) u_compare (
    .clk            (clk),
    .rst            (rst),
    .stage          (stage),
    .move           (move),
    .lane8          (lane8),
    .residue8       (residue8),
    .source8        (source8),
    .source_parity8 (source_parity8),
    .input8         (input8),
    .input_valid8   (input_valid8),
    .run_offset     (run_offset),
    .proof9_valid   (proof9_valid),
    .proof9_length  (proof9_length),
    .proof9_parity  (proof9_parity),
    .proof9_run     (proof9_run),
    .proof9_start   (proof9_start),
    .start9_valid   (start9_valid),
    .start9_index   (start9_index),
    .start9_length  (start9_length),
    .start9_offset  (start9_offset),
    .start9_residue (start9_residue),
    .start9_parity  (start9_parity)
  );

  // DECISION
  logic        inject_residue;
  logic        inject_position;
  logic        start_made;
  logic        end10_valid;
  logic [2:0]  end10_trail;
  logic [2:0]  end10_skip;
  logic [15:0] end10_length;
  logic [1:0]  end10_length_residue;
  logic        end10_parity;
  logic [15:0] end10_offset;
  logic [1:0]  end10_offset_residue;
  logic [15:0] end10_source_room;
  logic        own10_valid;
  logic        own10_start;
  logic [2:0]  own10_index;
  logic [15:0] own10_offset;
  logic [1:0]  own10_residue;

  lzc_decision u_decision (
    .clk                  (clk),
    .rst                  (rst),
    .stage                (stage),
    .move                 (move),
    .proof9_valid         (proof9_valid),
    .proof9_length        (proof9_length),
    .proof9_parity        (proof9_parity),
    .proof9_run           (proof9_run),
    .proof9_start         (proof9_start),
    .start9_valid         (start9_valid),
    .start9_index         (start9_index),
    .start9_length        (start9_length),
    .start9_offset        (start9_offset),
    .start9_residue       (start9_residue),
    .start9_parity        (start9_parity),
    .inject_residue       (inject_residue),
    .inject_position      (inject_position),
    .start_made           (start_made),
    .run_valid            (run_valid),
    .run_offset           (run_offset),
    .end10_valid          (end10_valid),
    .end10_trail          (end10_trail),
    .end10_skip           (end10_skip),
    .end10_length         (end10_length),
    .end10_length_residue (end10_length_residue),
    .end10_parity         (end10_parity),
    .end10_offset         (end10_offset),
    .end10_offset_residue (end10_offset_residue),
    .end10_source_room    (end10_source_room),
    .own10_valid          (own10_valid),
    .own10_start          (own10_start),
    .own10_index          (own10_index),
    .own10_offset         (own10_offset),
    .own10_residue        (own10_residue)
  );

  // CHECK AND TOKENS
  logic [15:0] blocks_done;
  logic [15:0] blocks_failed;
  logic        block_done;
  logic        block_failed;
  logic [1:0]  check_count;
  logic [79:0] check_first;
  logic [79:0] check_second;

  lzc_checker u_checker (
    .clk                  (clk),
    .rst                  (rst),
    .stage                (stage),
    .move                 (move),
    .end10_valid          (end10_valid),
    .end10_trail          (end10_trail),
    .end10_skip           (end10_skip),
    .end10_length         (end10_length),
    .end10_length_residue (end10_length_residue),
    .end10_parity         (end10_parity),
    .end10_offset         (end10_offset),
    .end10_offset_residue (end10_offset_residue),
    .end10_source_room    (end10_source_room),
    .own10_valid          (own10_valid),
    .own10_start          (own10_start),
    .own10_index          (own10_index),
    .own10_offset         (own10_offset),
    .own10_residue        (own10_residue),
    .blocks_done          (blocks_done),
    .blocks_failed        (blocks_failed),
    .block_done           (block_done),
    .block_failed         (block_failed),
    .push_count           (check_count),
    .push_first           (check_first),
    .push_second          (check_second)
  );

  lzc_status u_status (
    .clk             (clk),
    .rst             (rst),
    .stage           (stage),
    .move            (move),
    .block_done      (block_done),
    .block_failed    (block_failed),
    .blocks_done     (blocks_done),
    .blocks_failed   (blocks_failed),
    .parity_used     (parity_used),
    .start_made      (start_made),
    .inject_parity   (inject_parity),
    .inject_residue  (inject_residue),
    .inject_position (inject_position)
  );

  // TOKEN FIFO
  logic [1:0]  push_count;
  logic [79:0] push_first;
  logic [3:0]  words_held;
  logic        words_retire;

  assign push_count = bist_push ? 2'd1 : check_count;
  assign push_first = bist_push ? bist_token : check_first;

  always_comb begin
    words_held = 4'd0;
    for (int i = 0; i < STAGES; i++) begin
      word_t held;
      held = stage[i];
      words_held = words_held + {3'd0, held.valid};
    end
  end

  assign words_retire = stage[STAGES-1].valid & move[STAGES-1];

  lzc_token_fifo u_fifo (
    .clk          (clk),
    .rst          (rst),
    .push_count   (push_count),
    .push_first   (push_first),
    .push_second  (check_second),
    .tok_data     (tok_data),
    .tok_valid    (tok_valid),
    .tok_ready    (tok_ready),
    .words_held   (words_held),
    .words_retire (words_retire),
    .hold_input   (hold_input),
    .word_ready   (word_ready)
  );

endmodule
