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
  // Each lane keeps its run of equal bytes as a thermometer, so lengths compare without a carry chain.
  logic [3:0][C-1:0] run;
  logic [3:0][4:0]   length;
  logic [3:0]        parity_flag;
  logic [3:0]        start_ok;

  for (genvar a = 0; a < 4; a++) begin : g_lane
    logic [C*8-1:0] source;
    logic [C*8-1:0] data;
    logic [C-1:0]   source_parity;
    logic [C-1:0]   data_valid;
    logic [C-1:0]   equal;
    logic [C-1:0]   parity_bad;

    assign source = source8[a];
    assign data = input8[a];
    assign source_parity = source_parity8[a];
    assign data_valid = input_valid8[a];

    always_comb begin
      for (int j = 0; j < C; j++) begin
        equal[j] = data_valid[j] & (source[8*j +: 8] == data[8*j +: 8]);
        parity_bad[j] = (^source[8*j +: 8]) != source_parity[j];
        run[a][j] = &(equal | ~C'((1 << (j + 1)) - 1));
      end
    end

    always_comb begin
      logic [C:0] ends;
      logic       reaches;
      ends = {1'b0, run[a]} & ~{2'b00, run[a][C-1:1]};
      length[a] = 5'd0;
      reaches = 1'b0;
      for (int j = 0; j < C; j++) begin
        length[a] = length[a] | ({5{ends[j]}} & 5'(j + 1));
        if (j + int'(index[a]) == 8) begin
          reaches = run[a][j];
        end
      end
      parity_flag[a] = |(run[a] & parity_bad);
      start_ok[a] = granted[a] & ~here.last & reaches;
    end
  end

  // BEST START
  // Greatest length, then lowest index, then lowest lane, as one comparison per pair of lanes.
  logic [3:0][3:0] beats;
  logic [3:0]      wins;
  logic            best_valid;
  logic [3:0]      best;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        logic longer;
        logic same;
        longer = |(run[a] & ~run[b]);
        same = run[a] == run[b];
        beats[a][b] = longer | (same & ((index[a] < index[b]) | ((index[a] == index[b]) & (a < b))));
      end
    end
    for (int a = 0; a < 4; a++) begin
      wins[a] = start_ok[a];
      for (int b = 0; b < 4; b++) begin
        if (b != a) begin
          wins[a] = wins[a] & (~start_ok[b] | beats[a][b]);
        end
      end
    end
  end

  // Lane 0 is taken when no lane starts, as the registers below load even then.
  assign best_valid = |start_ok;
  assign best = {wins[3:1], wins[0] | ~best_valid};

  logic [2:0]  pick_index;
  logic [4:0]  pick_length;
  logic [15:0] pick_offset;
  logic [1:0]  pick_residue;
  logic        pick_parity;

  always_comb begin
    pick_index = '0;
    pick_length = '0;
    pick_offset = '0;
    pick_residue = '0;
    pick_parity = 1'b0;
    for (int a = 0; a < 4; a++) begin
      pick_index = pick_index | ({3{best[a]}} & index[a]);
      pick_length = pick_length | ({5{best[a]}} & length[a]);
      pick_offset = pick_offset | ({16{best[a]}} & offset[a]);
      pick_residue = pick_residue | ({2{best[a]}} & residue8[a]);
      pick_parity = pick_parity | (best[a] & parity_flag[a]);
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
      start9_index <= pick_index;
      start9_length <= pick_length;
      start9_offset <= pick_offset;
      start9_residue <= pick_residue;
      start9_parity <= pick_parity;
    end
  end

endmodule
