// Window filter of the candidates and the first candidate of each bank pattern.
module lzc_cand_filter
  import lzc_pkg::*;
#(
  parameter int COMPARE_BYTES = COMPARE_BYTES_DEFAULT
) (
  input  logic                  clk,
  input  logic                  rst,
  input  word_t [STAGES-1:0]    stage,
  input  logic [STAGES-1:0]     move,

  // E3 LOOKUPS
  input  logic [3:0]            look3_valid,
  input  logic [3:0][2:0]       look3_index,
  input  logic [3:0][1:0]       look3_rank,
  input  logic [3:0][63:0]      bucket3,

  // RUNNING MATCH AFTER WORD K-6 AND BEST START OF WORD K-5
  input  logic                  run_valid,
  input  logic [15:0]           run_offset,
  input  logic                  start9_valid,
  input  logic [15:0]           start9_offset,

  // ROWS WRITTEN BEFORE THIS SLOT, WITHOUT AND WITH THE FIRST TRY OF THE SLOT AHEAD
  input  logic [11:0]           rows_old,
  input  logic [11:0]           rows_new,
  input  logic                  select_new,

  // E5 PATTERN REPRESENTATIVES (0-3 one bank, 4-7 banks b and b+1)
  output logic [7:0]            rep5_valid,
  output logic [7:0][7:0]       rep5_before,
  output logic [7:0][15:0]      rep5_source,
  output logic [7:0][7:0]       rep5_second,
  output logic [7:0][15:0]      rep5_offset,
  output logic [7:0][2:0]       rep5_index,

  // E5 CONTINUATION
  output logic                  cont5_valid,
  output logic [15:0]           cont5_source,
  output logic [7:0]            cont5_second,
  output logic [15:0]           cont5_offset,
  output logic                  cont5_two_rows
);

  localparam int C = COMPARE_BYTES;
  localparam logic [16:0] EDGE_BELOW = 17'(C - 1);
  localparam logic [16:0] EDGE_HERE = 17'(33 - C);
  localparam logic [16:0] EDGE_NEXT = 17'(65 - C);
  localparam logic [4:0] TWO_FROM = 5'(33 - C);

  // SOURCE ROW CLASSES
  // A source whose last row is below the word's row is always written; the word's own row
  // and the next one depend on the rows written so far, which are only known at E4.
  typedef struct packed {
    logic in_window;
    logic below;
    logic upto_here;
    logic upto_next;
  } reach_t;

  function automatic reach_t classify(
    input logic [15:0] source_rel,
    input logic [15:0] limit,
    input logic [10:0] row,
    input logic        enable
  );
    reach_t      result;
    logic [16:0] row_start;
    logic [16:0] rel;
    logic        above_floor;
    row_start = {1'b0, row, 5'b00000};
    rel = {1'b0, source_rel};
    above_floor = (row < 11'd1022) || (source_rel[15:5] >= (row - 11'd1022));
    result.in_window = enable & (source_rel < limit) & above_floor;
    result.below = (row_start >= EDGE_BELOW) && (rel < row_start - EDGE_BELOW);
    result.upto_here = (rel < row_start + EDGE_HERE);
    result.upto_next = (rel < row_start + EDGE_NEXT);
    return result;
  endfunction

  function automatic logic [7:0] pattern(input logic [15:0] source);
    logic [7:0] one_hot;
    one_hot = 8'd0;
    if (source[4:0] >= TWO_FROM) begin
      one_hot[{1'b1, source[6:5]}] = 1'b1;
    end else begin
      one_hot[{1'b0, source[6:5]}] = 1'b1;
    end
    return one_hot;
  endfunction

  // E3 CLASSES BY BANK AND WAY
  word_t        here3;
  logic         slot3;
  reach_t [15:0] reach_by_bank;

  assign here3 = stage[3];
  assign slot3 = here3.valid & ~here3.cfg & ~here3.first;

  for (genvar h = 0; h < 4; h++) begin : g_bank
    logic [63:0] bucket;
    logic [15:0] limit;

    assign bucket = bucket3[h];
    assign limit = here3.rel + {13'd0, look3_index[h]};

    for (genvar w = 0; w < 4; w++) begin : g_way
      assign reach_by_bank[4*h + w] = classify(bucket[16*w +: 16] - here3.base, limit, here3.rel[15:5],
                                               slot3 & look3_valid[h]);
    end
  end

  // E4 REGISTERS IN POSITION ORDER
  logic [255:0]      sources3;
  reach_t [15:0]     reach4;
  logic [15:0][7:0]  pattern4;
  logic [3:0][63:0]  bucket4;
  logic [3:0][2:0]   index4;
  logic [3:0][1:0]   rank4;
  logic [3:0]        look4_valid;

  assign sources3 = bucket3;

  for (genvar r = 0; r < 4; r++) begin : g_rank
    for (genvar w = 0; w < 4; w++) begin : g_way
      reach_t     reach_pick;
      logic [7:0] pattern_pick;
      reach_t     reach_q;
      logic [7:0] pattern_q;

      always_comb begin
        reach_pick = '0;
        pattern_pick = '0;
        for (int h = 0; h < 4; h++) begin
          if (look3_valid[h] && look3_rank[h] == 2'(r)) begin
            reach_pick = reach_by_bank[4*h + w];
            pattern_pick = pattern(sources3[64*h + 16*w +: 16]);
          end
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          reach_q <= '0;
        end else if (move[3]) begin
          reach_q <= reach_pick;
        end
      end

      always_ff @(posedge clk) begin
        if (move[3]) begin
          pattern_q <= pattern_pick;
        end
      end

      assign reach4[4*r + w] = reach_q;
      assign pattern4[4*r + w] = pattern_q;
    end
  end

  always_ff @(posedge clk) begin
    if (move[3]) begin
      bucket4 <= bucket3;
      index4 <= look3_index;
      rank4 <= look3_rank;
      look4_valid <= look3_valid;
    end
  end

  // E4 ROWS WRITTEN AGAINST THE WORD'S ROW
  word_t       here4;
  logic [11:0] row4;
  logic        here_old;
  logic        next_old;
  logic        here_new;
  logic        next_new;

  assign here4 = stage[4];
  assign row4 = {1'b0, here4.rel[15:5]};
  assign here_old = rows_old > row4;
  assign next_old = rows_old > row4 + 12'd1;
  assign here_new = rows_new > row4;
  assign next_new = rows_new > row4 + 12'd1;

  function automatic logic written(input reach_t reach, input logic here_ok, input logic next_ok);
    return reach.in_window & (reach.below | (reach.upto_here & here_ok) | (reach.upto_next & next_ok));
  endfunction

  // FIRST CANDIDATE OF EACH PATTERN
  // Only the first candidate of a bank pattern can be granted: a later one needs the same banks.
  // Both answers of the first try ahead are worked out, because that grant settles late in the cycle.
  logic [127:0]      patterns;
  logic [1:0][15:0]  valid4;
  logic [1:0][127:0] seen;
  logic [1:0][127:0] first;

  assign patterns = pattern4;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      valid4[0][j] = written(reach4[j], here_old, next_old);
      valid4[1][j] = written(reach4[j], here_new, next_new);
    end
  end

  for (genvar v = 0; v < 2; v++) begin : g_case
    for (genvar t = 0; t < 8; t++) begin : g_pattern
      logic [15:0] hits;
      logic [15:0] earlier;

      always_comb begin
        for (int j = 0; j < 16; j++) begin
          hits[j] = valid4[v][j] & patterns[8*j + t];
        end
        for (int j = 0; j < 16; j++) begin
          earlier[j] = |(hits & ((16'd1 << j) - 16'd1));
        end
      end

      assign seen[v][16*t +: 16] = earlier;
      assign first[v][16*t +: 16] = hits & ~earlier;
    end
  end

  // REPRESENTATIVES
  logic [127:0]     first_sel;
  logic [127:0]     seen_sel;
  logic [7:0]       rep_valid;
  logic [7:0][7:0]  rep_before;
  logic [7:0][15:0] rep_source;
  logic [7:0][7:0]  rep_second;
  logic [7:0][15:0] rep_offset;
  logic [7:0][2:0]  rep_index;
  logic [255:0]     sources4;
  logic [127:0]     seconds4;
  logic [255:0]     offsets4;
  logic [11:0]      indexes4;

  assign first_sel = select_new ? first[1] : first[0];
  assign seen_sel = select_new ? seen[1] : seen[0];
  assign sources4 = bucket4;
  assign indexes4 = index4;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      for (int w = 0; w < 4; w++) begin
        logic [15:0] source;
        source = sources4[64*h + 16*w +: 16];
        seconds4[32*h + 8*w +: 8] = source[14:7] + {7'd0, source[6:5] == 2'd3};
        offsets4[64*h + 16*w +: 16] = here4.pos + {13'd0, indexes4[3*h +: 3]} - source;
      end
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_rep
    logic [15:0] mine;
    logic [15:0] by_bank;
    logic [7:0]  earlier;
    logic [15:0] source;
    logic [7:0]  second;
    logic [15:0] offset;
    logic [2:0]  index;

    assign mine = first_sel[16*t +: 16];

    // The position order is rank-major, so the one-hot is taken back to bank and way.
    always_comb begin
      by_bank = '0;
      for (int h = 0; h < 4; h++) begin
        for (int w = 0; w < 4; w++) begin
          by_bank[4*h + w] = look4_valid[h] & mine[4*rank4[h] + w];
        end
      end
    end

    always_comb begin
      for (int u = 0; u < 8; u++) begin
        earlier[u] = |(mine & ~seen_sel[16*u +: 16]);
      end
    end

    always_comb begin
      source = '0;
      second = '0;
      offset = '0;
      index = '0;
      for (int h = 0; h < 4; h++) begin
        for (int w = 0; w < 4; w++) begin
          if (by_bank[4*h + w]) begin
            source = source | sources4[64*h + 16*w +: 16];
            second = second | seconds4[32*h + 8*w +: 8];
            offset = offset | offsets4[64*h + 16*w +: 16];
            index = index | indexes4[3*h +: 3];
          end
        end
      end
    end

    assign rep_valid[t] = |mine;
    assign rep_before[t] = earlier;
    assign rep_source[t] = source;
    assign rep_second[t] = second;
    assign rep_offset[t] = offset;
    assign rep_index[t] = index;
  end

  // CONTINUATION
  logic        slot4;
  logic        use_run;
  logic        use_start;
  logic [15:0] cont_offset;
  logic [15:0] cont_source;
  reach_t      cont_reach;
  logic        cont_valid;

  assign slot4 = here4.valid & ~here4.cfg & ~here4.first;
  assign use_run = run_valid & (here4.rel >= 16'd48);
  assign use_start = ~use_run & start9_valid & (here4.rel >= 16'd40);
  assign cont_offset = use_run ? run_offset : start9_offset;
  assign cont_source = here4.pos - cont_offset;
  assign cont_reach = classify(here4.rel - cont_offset, here4.rel, here4.rel[15:5],
                               slot4 & (use_run | use_start) & (cont_offset != 16'd0));
  assign cont_valid = select_new ? written(cont_reach, here_new, next_new) : written(cont_reach, here_old, next_old);

  // E5 REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      rep5_valid <= '0;
      cont5_valid <= 1'b0;
    end else if (move[4]) begin
      rep5_valid <= rep_valid;
      cont5_valid <= cont_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move[4]) begin
      rep5_before <= rep_before;
      rep5_source <= rep_source;
      rep5_second <= rep_second;
      rep5_offset <= rep_offset;
      rep5_index <= rep_index;
      cont5_source <= cont_source;
      cont5_second <= cont_source[14:7] + {7'd0, cont_source[6:5] == 2'd3};
      cont5_offset <= cont_offset;
      cont5_two_rows <= (cont_source[4:0] >= TWO_FROM);
    end
  end

endmodule
