// Check of every END and formation of the tokens of each slot.
module lzc_checker
  import lzc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  word_t [STAGES-1:0]    stage,
  input  logic [STAGES-1:0]     move,

  input  logic                  end10_valid,
  input  logic [2:0]            end10_trail,
  input  logic [2:0]            end10_skip,
  input  logic [15:0]           end10_length,
  input  logic [1:0]            end10_length_residue,
  input  logic                  end10_parity,
  input  logic [15:0]           end10_offset,
  input  logic [1:0]            end10_offset_residue,
  input  logic [15:0]           end10_source_room,
  input  logic                  own10_valid,
  input  logic                  own10_start,
  input  logic [2:0]            own10_index,
  input  logic [15:0]           own10_offset,
  input  logic [1:0]            own10_residue,

  input  logic [15:0]           blocks_done,
  input  logic [15:0]           blocks_failed,
  output logic                  block_done,
  output logic                  block_failed,

  output logic [1:0]            push_count,
  output logic [79:0]           push_first,
  output logic [79:0]           push_second
);

  word_t here;
  logic  retire;
  logic  data_slot;

  assign here = stage[10];
  assign retire = here.valid & move[10];
  assign data_slot = here.valid & ~here.cfg;

  // CHECK
  logic       parity_fail;
  logic       residue_fail;
  logic       window_fail;
  logic       fail;

  assign parity_fail = end10_parity;
  assign residue_fail = (end10_offset_residue != mod3_16(end10_offset)) |
                        (end10_length_residue != mod3_16(end10_length));
  assign window_fail = (end10_offset == 16'd0) | (end10_offset > LARGEST_OFFSET) |
                       (end10_offset > end10_source_room);
  assign fail = parity_fail | residue_fail | window_fail;

  // STOPPED BLOCK
  logic stopped_q;
  logic stopped;

  assign stopped = stopped_q & ~here.first;

  always_ff @(posedge clk) begin
    if (rst) begin
      stopped_q <= 1'b0;
    end else if (retire && data_slot) begin
      stopped_q <= stopped | (end10_valid & fail);
    end
  end

  // TOKENS
  logic        final_word;
  logic [63:0] trail_bytes;
  logic [63:0] prefix_mask;
  logic [79:0] end_token;
  logic [79:0] own_token;
  logic [79:0] error_token;
  logic [79:0] ctrl_token;
  logic        is_status;
  logic        is_abort;

  assign final_word = here.last & ~here.abort_end;
  assign trail_bytes = here.data >> {end10_skip, 3'b000};

  logic [63:0] trail_mask;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      prefix_mask[8*j +: 8] = (j < own10_index) ? 8'hFF : 8'h00;
      trail_mask[8*j +: 8] = (j < end10_trail) ? 8'hFF : 8'h00;
    end
  end

  assign end_token = {KIND_END, final_word & ~own10_valid, end10_trail, end10_length,
                      end10_length_residue, trail_bytes[55:0] & trail_mask[55:0]};

  always_comb begin
    logic [15:0] offset_less;
    offset_less = own10_offset - 16'd1;
    if (own10_start) begin
      own_token = {KIND_START, 1'b0, own10_index, offset_less[14:0], own10_residue, 1'b0,
                   here.data[55:0] & prefix_mask[55:0]};
    end else begin
      own_token = {KIND_LIT, final_word, here.nbytes, 9'd0, here.data};
    end
  end

  assign error_token = {KIND_CTRL, 1'b1, CTRL_ERROR, 9'd0, 61'd0, window_fail, residue_fail, parity_fail};
  assign is_status = here.cfg & (here.opcode == OP_STATUS);
  assign is_abort = here.cfg & (here.opcode == OP_ABORT);

  always_comb begin
    if (is_status) begin
      ctrl_token = {KIND_CTRL, 1'b1, CTRL_STATUS, 9'd0, 32'd0, blocks_failed, blocks_done};
    end else begin
      ctrl_token = {KIND_CTRL, 1'b1, CTRL_ABORT, 9'd0, 64'd0};
    end
  end

  // PUSH
  // The token data does not wait for the retire. Only the count does, and a token that is not
  // counted is never stored.
  logic ctrl_push;
  logic data_push;

  assign ctrl_push = is_status | is_abort;
  assign data_push = data_slot & ~stopped;

  always_comb begin
    if (ctrl_push) begin
      push_first = ctrl_token;
    end else if (end10_valid && fail) begin
      push_first = error_token;
    end else begin
      push_first = end10_valid ? end_token : own_token;
    end
    push_second = own_token;
  end

  always_comb begin
    push_count = 2'd0;
    block_done = 1'b0;
    block_failed = 1'b0;

    if (retire && data_push) begin
      if (end10_valid && fail) begin
        push_count = 2'd1;
        block_done = 1'b1;
        block_failed = 1'b1;
      end else begin
        push_count = {1'b0, end10_valid} + {1'b0, own10_valid};
        block_done = final_word;
      end
    end

    if (retire && ctrl_push) begin
      push_count = 2'd1;
      block_done = is_abort & here.had_open & ~stopped_q;
    end
  end

endmodule
