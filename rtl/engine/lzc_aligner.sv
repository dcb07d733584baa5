// Aligner of one lane: source bytes from two history rows and input bytes at the candidate.
module lzc_aligner
  import lzc_pkg::*;
#(
  parameter int COMPARE_BYTES = COMPARE_BYTES_DEFAULT
) (
  input  logic                         clk,
  input  logic                         rst,
  input  word_t [STAGES-1:0]           stage,
  input  logic [STAGES-1:0]            move,

  input  lane_t                        lane6,
  input  logic [255:0]                 row_first,
  input  logic [31:0]                  parity_first,
  input  logic [255:0]                 row_second,
  input  logic [31:0]                  parity_second,

  output lane_t                        lane8,
  output logic [1:0]                   residue8,
  output logic [COMPARE_BYTES*8-1:0]   source8,
  output logic [COMPARE_BYTES-1:0]     source_parity8,
  output logic [COMPARE_BYTES*8-1:0]   input8,
  output logic [COMPARE_BYTES-1:0]     input_valid8
);

  localparam int C = COMPARE_BYTES;

  // E7 LANE
  lane_t lane7;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane7 <= '0;
    end else if (move[6]) begin
      lane7 <= lane6;
    end
  end

  // SOURCE BYTES
  logic [511:0] rows;
  logic [63:0]  parities;
  logic [511:0] rows_shifted;
  logic [63:0]  parities_shifted;

  assign rows = {row_second, row_first};
  assign parities = {parity_second, parity_first};
  assign rows_shifted = rows >> {lane7.start, 3'b000};
  assign parities_shifted = parities >> lane7.start;

  // INPUT BYTES
  word_t        here;
  logic         next_same;
  logic         after_same;
  logic [191:0] window;
  logic [23:0]  window_valid;
  logic [191:0] window_shifted;
  logic [23:0]  valid_shifted;

  assign here = stage[7];
  assign next_same = stage[6].valid & ~stage[6].cfg & (stage[6].tag == here.tag) & ~here.last;
  assign after_same = next_same & stage[5].valid & ~stage[5].cfg & (stage[5].tag == here.tag) & ~stage[6].last;
  assign window = {stage[5].data, stage[6].data, here.data};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      window_valid[j] = (j < here.nbytes);
      window_valid[8+j] = next_same & (j < stage[6].nbytes);
      window_valid[16+j] = after_same & (j < stage[5].nbytes);
    end
  end

  assign window_shifted = window >> {lane7.index, 3'b000};
  assign valid_shifted = window_valid >> lane7.index;

  // E8 REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      lane8 <= '0;
    end else if (move[7]) begin
      lane8 <= lane7;
      lane8.granted <= lane7.granted & here.valid & ~here.cfg;
    end
  end

  always_ff @(posedge clk) begin
    if (move[7]) begin
      residue8 <= mod3_16(lane7.offset);
      source8 <= rows_shifted[C*8-1:0];
      source_parity8 <= parities_shifted[C-1:0];
      input8 <= window_shifted[C*8-1:0];
      input_valid8 <= valid_shifted[C-1:0];
    end
  end

endmodule
