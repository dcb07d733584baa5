// Token FIFO of 16 entries with its output register and the word_ready credit.
module lzc_token_fifo
  import lzc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [1:0]  push_count,
  input  logic [79:0] push_first,
  input  logic [79:0] push_second,

  output logic [79:0] tok_data,
  output logic        tok_valid,
  input  logic        tok_ready,

  input  logic [3:0]  words_held,
  input  logic        words_retire,
  input  logic        hold_input,
  output logic        word_ready
);

  localparam int BUFFER = FIFO_DEPTH - 1;           // entries behind the output register

  logic [79:0] buffer_q [BUFFER];
  logic [3:0]  read_q;
  logic [3:0]  write_q;
  logic [3:0]  count_q;
  logic [79:0] out_q;
  logic        out_valid_q;
  logic        word_ready_q;

  function automatic logic [3:0] wrap(input logic [3:0] index, input logic [1:0] step);
    logic [4:0] sum;
    sum = {1'b0, index} + {3'd0, step};
    if (sum >= 5'(BUFFER)) begin
      sum = sum - 5'(BUFFER);
    end
    return sum[3:0];
  endfunction

  // ORDER OF THIS CYCLE
  logic       pop;
  logic       out_free;
  logic       from_buffer;
  logic       from_push;
  logic [1:0] to_buffer;

  assign pop = out_valid_q & tok_ready;
  assign out_free = ~out_valid_q | pop;
  assign from_buffer = out_free & (count_q != 4'd0);
  assign from_push = out_free & (count_q == 4'd0) & (push_count != 2'd0);
  assign to_buffer = push_count - {1'b0, from_push};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      read_q <= 4'd0;
      write_q <= 4'd0;
      count_q <= 4'd0;
    end else begin
      if (out_free) begin
        out_valid_q <= from_buffer | from_push;
      end
      read_q <= from_buffer ? wrap(read_q, 2'd1) : read_q;
      write_q <= wrap(write_q, to_buffer);
      count_q <= count_q - {3'd0, from_buffer} + {2'd0, to_buffer};
    end
  end

  always_ff @(posedge clk) begin
    if (from_buffer) begin
      out_q <= buffer_q[read_q];
    end else if (from_push) begin
      out_q <= push_first;
    end
  end

  // The two entries after the last are free unless the buffer is nearly full, so they are written in
  // every cycle and only the count says whether they hold tokens. Their clock enables then come from
  // registers and do not wait for the checker.
  always_ff @(posedge clk) begin
    if (count_q != 4'(BUFFER)) begin
      buffer_q[write_q] <= from_push ? push_second : push_first;
    end
    if (count_q < 4'(BUFFER - 1)) begin
      buffer_q[wrap(write_q, 2'd1)] <= push_second;
    end
  end

  assign tok_data = out_q;
  assign tok_valid = out_valid_q;

  // WORD CREDIT
  // Counted as if a word is accepted and no token is taken this cycle, so word_ready is a register.
  logic [4:0] free_after;
  logic [4:0] held_after;

  assign free_after = 5'(FIFO_DEPTH) - {4'd0, out_valid_q} - {1'b0, count_q} - {3'd0, push_count};
  assign held_after = {1'b0, words_held} + {4'd0, word_ready_q} - {4'd0, words_retire};

  always_ff @(posedge clk) begin
    if (rst) begin
      word_ready_q <= 1'b0;
    end else begin
      word_ready_q <= ~hold_input & (free_after >= held_after + 5'd2);
    end
  end

  assign word_ready = word_ready_q;

endmodule
