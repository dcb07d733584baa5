// Serializer that hands one engine a beat as 8-byte words, one per cycle.
module lzc_serializer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         head_valid,
  input  logic [255:0] head_data,
  input  logic         head_last,
  input  logic         head_cfg,
  input  logic         head_abort,
  input  logic [1:0]   head_final_word,
  input  logic [3:0]   head_final_bytes,
  output logic         pop,
  output logic         word_valid,
  input  logic         word_ready,
  output logic [63:0]  word_data,
  output logic [3:0]   word_bytes,
  output logic         word_last,
  output logic         word_cfg,
  output logic         busy
);

  localparam logic [63:0] ABORT_WORD = 64'h7F;

  logic        valid_q;
  logic [1:0]  index;
  logic        load;
  logic        final_word;
  logic [63:0] selected;

  assign load = head_valid & (~valid_q | word_ready);
  assign final_word = index == head_final_word;
  assign pop = load & final_word;

  assign selected = head_data[64 * index +: 64];

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      index <= 2'd0;
    end else begin
      if (load) begin
        valid_q <= 1'b1;
      end else if (word_ready) begin
        valid_q <= 1'b0;
      end
      if (pop) begin
        index <= 2'd0;
      end else if (load) begin
        index <= index + 2'd1;
      end
    end
  end

  // OUTPUT WORD
  always_ff @(posedge clk) begin
    if (load) begin
      word_data <= head_abort ? ABORT_WORD : selected;
      word_bytes <= final_word ? head_final_bytes : 4'd8;
      word_last <= head_last & final_word;
      word_cfg <= head_cfg;
    end
  end

  assign word_valid = valid_q;
  assign busy = valid_q | head_valid;

endmodule
