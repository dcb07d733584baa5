// Compare of the four lanes, the byte-0 proofs and the best START candidate.
module lzc_compare
  import lzc_pkg::*;
#(
  parameter int COMPARE_BYTES = COMPARE_BYTES_DEFAULT
) (
  input  logic                              clk,
  input  logic                              rst,
  input  word_t [STAGES-1:0]                stage,
  input  logic [STAGES-1:0]                 move,

  input  lane_t [3:0]                       lane8,
  input  logic [3:0][1:0]                   residue8,
  input  logic [3:0][COMPARE_BYTES*8-1:0]   source8,
  input  logic [3:0][COMPARE_BYTES-1:0]     source_parity8,
  input  logic [3:0][COMPARE_BYTES*8-1:0]   input8,
  input  logic [3:0][COMPARE_BYTES-1:0]     input_valid8,

  // OFFSETS THAT THE RUNNING MATCH CAN HAVE AT THE DECISION
  input  logic [15:0]                       run_offset,

  // E9 PROOFS
  output logic [3:0]                        proof9_valid,
  output logic [3:0][4:0]                   proof9_length,
  output logic [3:0]                        proof9_parity,
  output logic [3:0]                        proof9_run,
  output logic [3:0]                        proof9_start,

  // E9 BEST START
  output logic                              start9_valid,
  output logic [2:0]                        start9_index,
  output logic [4:0]                        start9_length,
  output logic [15:0]                       start9_offset,
  output logic [1:0]                        start9_residue,
  output logic                              start9_parity
);

  localparam int C = COMPARE_BYTES;

  word_t here;
  logic [3:0]       granted;
  logic [3:0][2:0]  index;
  logic [3:0][15:0] offset;

  assign here = stage[8];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      lane_t each;
      each = lane8[a];
      granted[a] = each.granted;
      index[a] = each.index;
      offset[a] = each.offset;
    end
  end

  // LANE LENGTHS
  logic [3:0][4:0] length;
  logic [3:0]      parity_flag;
  logic [3:0]      start_ok;

  for (genvar a = 0; a < 4; a++) begin : g_lane
    logic [C*8-1:0] source;
    logic [C*8-1:0] data;
    logic [C-1:0]   source_parity;
    logic [C-1:0]   data_valid;

    assign source = source8[a];
    assign data = input8[a];
    assign source_parity = source_parity8[a];
    assign data_valid = input_valid8[a];

    always_comb begin
      logic prefix;
      logic [4:0] count;
      logic flag;
      prefix = 1'b1;
      count = 5'd0;
      flag = 1'b0;
      for (int j = 0; j < C; j++) begin
        prefix = prefix & data_valid[j] & (source[8*j +: 8] == data[8*j +: 8]);
        if (prefix) begin
          count = count + 5'd1;
        end
        flag = flag | (prefix & ((^source[8*j +: 8]) != source_parity[j]));
      end
      length[a] = count;
      parity_flag[a] = flag;
      start_ok[a] = granted[a] & ~here.last & (({2'b00, index[a]} + count) >= 5'd9);
    end
  end

  // BEST START
  logic       best_valid;
  logic [1:0] best_lane;

  always_comb begin
    best_valid = 1'b0;
    best_lane = 2'd0;
    for (int a = 0; a < 4; a++) begin
      if (start_ok[a]) begin
        if (!best_valid || length[a] > length[best_lane] ||
            (length[a] == length[best_lane] && index[a] < index[best_lane])) begin
          best_valid = 1'b1;
          best_lane = 2'(a);
        end
      end
    end
  end

  // E9 REGISTERS
  logic slot_valid;

  assign slot_valid = here.valid & ~here.cfg;

  always_ff @(posedge clk) begin
    if (rst) begin
      proof9_valid <= '0;
      start9_valid <= 1'b0;
    end else if (move[8]) begin
      for (int a = 0; a < 4; a++) begin
        proof9_valid[a] <= slot_valid & granted[a] & (index[a] == 3'd0);
      end
      start9_valid <= slot_valid & best_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move[8]) begin
      for (int a = 0; a < 4; a++) begin
        proof9_length[a] <= length[a];
        proof9_parity[a] <= parity_flag[a];
        proof9_run[a] <= (offset[a] == run_offset);
        proof9_start[a] <= (offset[a] == start9_offset);
      end
      start9_index <= index[best_lane];
      start9_length <= length[best_lane];
      start9_offset <= offset[best_lane];
      start9_residue <= residue8[best_lane];
      start9_parity <= parity_flag[best_lane];
    end
  end

endmodule
