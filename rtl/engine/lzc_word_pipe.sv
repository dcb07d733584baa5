// Word port registers, block positions and the advance of the word slots.
module lzc_word_pipe
  import lzc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic [63:0]           word_data,
  input  logic [3:0]            word_bytes,
  input  logic                  word_last,
  input  logic                  word_cfg,
  input  logic                  word_valid,
  input  logic                  word_ready,

  output word_t [STAGES-1:0]    stage,
  output logic [STAGES-1:0]     move,
  output logic                  row_done_next,   // the word taken now completes a row tried in its slot
  output logic [1:0]            row_bank_next
);

  // PORT REGISTERS
  logic [63:0] in_data_q;
  logic [3:0]  in_bytes_q;
  logic        in_last_q;
  logic        in_cfg_q;
  logic        in_valid_q;

  always_ff @(posedge clk) begin
    in_data_q <= word_data;
    in_bytes_q <= word_bytes;
    in_last_q <= word_last;
    in_cfg_q <= word_cfg;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= word_valid & word_ready;
    end
  end

  // BLOCK STATE
  logic        open_q;
  logic [15:0] pos_q;
  logic [15:0] base_q;
  logic [15:0] rel_q;
  logic [3:0]  tag_q;

  logic        is_abort;
  logic        abort_now;
  logic        stray;
  logic        live;
  logic [3:0]  new_tag;
  logic [15:0] end_pos;
  logic [15:0] end_row_up;
  logic [15:0] next_row_up;
  logic [63:0] byte_mask;
  word_t       entry;

  assign is_abort = in_cfg_q & (in_data_q[7:0] == OP_ABORT);

  // A configuration word inside an open block is dropped; the dealer never sends one.
  assign stray = in_cfg_q & ~is_abort & open_q;
  assign live = in_valid_q & ~stray;
  assign abort_now = in_valid_q & is_abort & open_q;
  assign new_tag = tag_q + 4'd1;

  assign end_pos = pos_q + {12'd0, in_bytes_q};
  assign end_row_up = (end_pos + 16'd31) & 16'hFFE0;
  assign next_row_up = (pos_q + 16'd31) & 16'hFFE0;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      byte_mask[8*j +: 8] = (j < in_bytes_q) ? 8'hFF : 8'h00;
    end
  end

  always_comb begin
    entry.valid = live;
    entry.cfg = in_cfg_q;
    entry.opcode = in_data_q[7:0];
    entry.had_open = open_q;
    entry.first = ~in_cfg_q & ~open_q;
    entry.last = in_cfg_q | in_last_q;
    entry.abort_end = 1'b0;
    entry.flush = in_cfg_q | in_last_q;
    entry.tag = (in_cfg_q | ~open_q) ? new_tag : tag_q;
    entry.nbytes = in_bytes_q;
    entry.pos = pos_q;
    entry.base = open_q ? base_q : pos_q;
    entry.rel = open_q ? rel_q : 16'd0;
    entry.data = in_data_q & byte_mask;
  end

  logic       open_next;
  logic [3:0] tag_next;

  always_comb begin
    open_next = open_q;
    tag_next = tag_q;
    if (live) begin
      tag_next = entry.tag;
      if (!in_cfg_q) begin
        open_next = ~in_last_q;
      end else if (is_abort && open_q) begin
        open_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 1'b0;
      tag_q <= 4'd0;
    end else begin
      open_q <= open_next;
      tag_q <= tag_next;
    end
  end

  logic [15:0] pos_next;

  always_comb begin
    pos_next = pos_q;
    if (live) begin
      if (!in_cfg_q) begin
        pos_next = in_last_q ? end_row_up : pos_q + 16'd8;
      end else if (is_abort && open_q) begin
        pos_next = next_row_up;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pos_q <= 16'd0;
    end else begin
      pos_q <= pos_next;
    end
  end

  logic [15:0] rel_next;

  assign rel_next = (live && !in_cfg_q) ? entry.rel + 16'd8 : rel_q;

  always_ff @(posedge clk) begin
    if (live && !in_cfg_q) begin
      base_q <= entry.base;
      rel_q <= rel_next;
    end
  end

  // ROW DONE
  // The word taken now completes a row when it ends its row or the block, or when it is an ABORT word
  // behind a partial row. The row is tried in that word's slot only if word k-5 of the block is then in
  // E5, and the row writer registers its requests from this.
  logic word_ends_row;
  logic word_aborts_row;

  assign word_ends_row = ~word_cfg & (word_last | (pos_next[4:3] == 2'd3));
  assign word_aborts_row = word_cfg & (word_data[7:0] == OP_ABORT) & (pos_next[4:3] != 2'd0);
  assign row_done_next = word_valid & word_ready & open_next & (rel_next[15:3] >= 13'd5) &
                         (word_ends_row | word_aborts_row);
  assign row_bank_next = pos_next[6:5];

  // SLOT ADVANCE
  // Every slot moves when a word is accepted; slots of ended blocks also move on their own.
  word_t [STAGES-1:1] slot_q;
  logic [STAGES-1:1]  valid_q;
  word_t [STAGES-1:1] slot_next;

  always_comb begin
    move[0] = live;
    for (int i = 1; i < STAGES; i++) begin
      word_t held;
      held = slot_q[i];
      move[i] = live | (valid_q[i] & held.flush);
    end
  end

  always_comb begin
    slot_next[1] = entry;
    for (int i = 2; i < STAGES; i++) begin
      word_t shifted;
      shifted = slot_q[i-1];
      shifted.flush = shifted.flush | (live & entry.last);
      if (i == 2 && abort_now) begin
        shifted.last = 1'b1;
        shifted.abort_end = 1'b1;
      end
      slot_next[i] = shifted;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i < STAGES; i++) begin
      if (move[i-1]) begin
        slot_q[i] <= slot_next[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q[1] <= live | (valid_q[1] & ~move[1]);
      for (int i = 2; i < STAGES; i++) begin
        valid_q[i] <= move[i-1] ? valid_q[i-1] : (valid_q[i] & ~move[i]);
      end
    end
  end

  always_comb begin
    stage[0] = entry;
    for (int i = 1; i < STAGES; i++) begin
      word_t held;
      held = slot_q[i];
      held.valid = valid_q[i];
      stage[i] = held;
    end
  end

endmodule
