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

  // WINDOWS WITH 0, 1 OR 2 ROWS WRITTEN IN THE SLOT AHEAD
  // One-hot: no row of the word, its own row, its own and the next row.
  input  logic [2:0][2:0]       windows,

  // ROW WRITES OF THE SLOT AHEAD
  input  logic [3:0]            lower_banks,
  input  logic                  lower_last,
  input  logic [3:0]            higher_banks,

  // E5 PATTERN REPRESENTATIVES (0-3 one bank, 4-7 banks b and b+1)
  output logic [7:0]            rep5_valid,
  output logic [7:0][7:0]       rep5_before,
  output logic [7:0][15:0]      rep5_source,
  output logic [7:0][2:0]       rep5_index,

  // E5 CONTINUATION
  output logic                  cont5_valid,
  output logic [15:0]           cont5_source,
  output logic [7:0]            cont5_second,
  output logic [15:0]           cont5_offset,
  output logic                  cont5_two_rows,
  output logic [3:0]            cont5_banks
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

  // Compare of a relative position with a bound given as base + bound. The source is below the base
  // when the relative position wrapped, so the subtraction stays off the bucket path.
  function automatic logic rel_below(input logic [15:0] source, input logic wrapped, input logic [17:0] mark);
    logic less;
    less = source < mark[15:0];
    return mark[17] | (mark[16] & (~wrapped | less)) | (~mark[16] & ~wrapped & less);
  endfunction

  // E3 BOUNDS OF THE WORD
  word_t       here3;
  logic        slot3;
  logic [10:0] row3;
  logic [16:0] row_start3;
  logic        floor_on;
  logic        below_on;
  logic [17:0] floor_mark;
  logic [17:0] below_mark;
  logic [17:0] here_mark;
  logic [17:0] next_mark;

  assign here3 = stage[3];
  assign slot3 = here3.valid & ~here3.cfg & ~here3.first;
  assign row3 = here3.rel[15:5];
  assign row_start3 = {1'b0, row3, 5'b00000};
  assign floor_on = row3 >= 11'd1022;
  assign below_on = row_start3 >= EDGE_BELOW;
  assign floor_mark = {2'b00, here3.base} + {2'b00, 11'(row3 - 11'd1022), 5'b00000};
  assign below_mark = {2'b00, here3.base} + {1'b0, 17'(row_start3 - EDGE_BELOW)};
  assign here_mark = {2'b00, here3.base} + {1'b0, 17'(row_start3 + EDGE_HERE)};
  assign next_mark = {2'b00, here3.base} + {1'b0, 17'(row_start3 + EDGE_NEXT)};

  // E3 CLASSES BY BANK AND WAY
  reach_t [15:0] reach_by_bank;

  for (genvar h = 0; h < 4; h++) begin : g_bank
    logic [63:0] bucket;
    logic [15:0] limit;
    logic [17:0] limit_mark;

    assign bucket = bucket3[h];
    assign limit = here3.rel + {13'd0, look3_index[h]};
    assign limit_mark = {2'b00, here3.base} + {2'b00, limit};

    for (genvar w = 0; w < 4; w++) begin : g_way
      logic [15:0] source;
      logic        wrapped;
      reach_t      reach;

      assign source = bucket[16*w +: 16];
      assign wrapped = source < here3.base;

      always_comb begin
        reach.in_window = slot3 & look3_valid[h] & rel_below(source, wrapped, limit_mark) &
                          (~floor_on | ~rel_below(source, wrapped, floor_mark));
        reach.below = below_on & rel_below(source, wrapped, below_mark);
        reach.upto_here = rel_below(source, wrapped, here_mark);
        reach.upto_next = rel_below(source, wrapped, next_mark);
      end

      assign reach_by_bank[4*h + w] = reach;
    end
  end

  // E4 REGISTERS IN POSITION ORDER
  // Ranks of valid lookups are distinct, so each rank takes its bank by an AND-OR select.
  logic [3:0][3:0]   rank_bank;
  reach_t [15:0]     reach4;
  logic [15:0][7:0]  pattern4;
  logic [15:0][15:0] source4;
  logic [3:0][2:0]   index4;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int h = 0; h < 4; h++) begin
        rank_bank[r][h] = look3_valid[h] & (look3_rank[h] == 2'(r));
      end
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_rank
    logic [2:0] index_pick;

    always_comb begin
      index_pick = '0;
      for (int h = 0; h < 4; h++) begin
        index_pick = index_pick | ({3{rank_bank[r][h]}} & look3_index[h]);
      end
    end

    always_ff @(posedge clk) begin
      if (move[3]) begin
        index4[r] <= index_pick;
      end
    end

    for (genvar w = 0; w < 4; w++) begin : g_way
      reach_t      reach_pick;
      logic [7:0]  pattern_pick;
      logic [15:0] source_pick;
      reach_t      reach_q;
      logic [7:0]  pattern_q;
      logic [15:0] source_q;

      // Two-level AND-OR over the banks
      always_comb begin
        reach_t      reach_term [4];
        logic [7:0]  pattern_term [4];
        logic [15:0] source_term [4];
        for (int h = 0; h < 4; h++) begin
          reach_term[h] = {$bits(reach_t){rank_bank[r][h]}} & reach_by_bank[4*h + w];
          pattern_term[h] = {8{rank_bank[r][h]}} & pattern(bucket3[h][16*w +: 16]);
          source_term[h] = {16{rank_bank[r][h]}} & bucket3[h][16*w +: 16];
        end
        reach_pick = (reach_term[0] | reach_term[1]) | (reach_term[2] | reach_term[3]);
        pattern_pick = (pattern_term[0] | pattern_term[1]) | (pattern_term[2] | pattern_term[3]);
        source_pick = (source_term[0] | source_term[1]) | (source_term[2] | source_term[3]);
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
          source_q <= source_pick;
        end
      end

      assign reach4[4*r + w] = reach_q;
      assign pattern4[4*r + w] = pattern_q;
      assign source4[4*r + w] = source_q;
    end
  end

  // E4 CANDIDATES FOR EACH WINDOW
  // Window 0 has no row of the word written, window 1 its own row, window 2 its own and the next.
  word_t here4;

  assign here4 = stage[4];

  function automatic logic written(input reach_t reach, input int window);
    return reach.in_window & (reach.below | (reach.upto_here & (window >= 1)) | (reach.upto_next & (window >= 2)));
  endfunction

  // Inclusive OR prefix, four levels deep.
  function automatic logic [15:0] prefix_or(input logic [15:0] x);
    logic [15:0] result;
    result = x;
    for (int level = 0; level < 4; level++) begin
      for (int j = 0; j < 16; j++) begin
        if ((j >> level) % 2 == 1) begin
          result[j] = result[j] | result[((j >> (level + 1)) << (level + 1)) + (1 << level) - 1];
        end
      end
    end
    return result;
  endfunction

  // FIRST CANDIDATE OF EACH PATTERN
  // Only the first candidate of a bank pattern can be granted: a later one needs the same banks.
  // Every window is worked out ahead, because the rows written settle with the grant late in the cycle.
  logic [2:0][127:0]   first;
  logic [2:0][7:0]     any_first;
  logic [2:0][63:0]    ahead;

  for (genvar v = 0; v < 3; v++) begin : g_window
    logic [15:0]  valid;
    logic [127:0] seen;

    always_comb begin
      for (int j = 0; j < 16; j++) begin
        valid[j] = written(reach4[j], v);
      end
    end

    for (genvar t = 0; t < 8; t++) begin : g_pattern
      logic [15:0] hits;
      logic [15:0] reached;
      logic [15:0] earlier;

      always_comb begin
        for (int j = 0; j < 16; j++) begin
          hits[j] = valid[j] & pattern4[j][t];
        end
      end

      assign reached = prefix_or(hits);
      assign earlier = {reached[14:0], 1'b0};
      assign seen[16*t +: 16] = earlier;
      assign first[v][16*t +: 16] = hits & ~earlier;
      assign any_first[v][t] = reached[15];
    end

    // A candidate has one pattern, so of two patterns with candidates exactly one comes first.
    always_comb begin
      for (int t = 0; t < 8; t++) begin
        ahead[v][8*t + t] = any_first[v][t];
        for (int u = t + 1; u < 8; u++) begin
          ahead[v][8*t + u] = |(first[v][16*t +: 16] & ~seen[16*u +: 16]);
          ahead[v][8*u + t] = any_first[v][u] & ~(any_first[v][t] & ahead[v][8*t + u]);
        end
      end
    end
  end

  // WINDOW SELECT
  // The write grants of the slot ahead are worked out again here from the same registers as in the bank
  // grant, so that the window select starts inside this module.
  logic [1:0]   grants;
  logic [2:0]   window;
  logic [127:0] first_sel;
  logic [7:0]   rep_valid;
  logic [63:0]  before_sel;

  assign grants = write_grants(lower_banks, lower_last, higher_banks, cont5_valid, cont5_banks, hash_needs(rep5_valid));
  assign window = ({3{grants[1]}} & windows[2]) | ({3{grants[0] & ~grants[1]}} & windows[1]) |
                  ({3{~grants[0]}} & windows[0]);

  always_comb begin
    first_sel = '0;
    rep_valid = '0;
    before_sel = '0;
    for (int v = 0; v < 3; v++) begin
      first_sel = first_sel | ({128{window[v]}} & first[v]);
      rep_valid = rep_valid | ({8{window[v]}} & any_first[v]);
      before_sel = before_sel | ({64{window[v]}} & ahead[v]);
    end
  end

  // REPRESENTATIVES
  logic [7:0][7:0]  rep_before;
  logic [7:0][15:0] rep_source;
  logic [7:0][2:0]  rep_index;

  for (genvar t = 0; t < 8; t++) begin : g_rep
    logic [15:0] mine;
    logic [15:0] source;
    logic [2:0]  index;

    assign mine = first_sel[16*t +: 16];

    // One-hot AND-OR per bit, reduced as a tree
    always_comb begin
      logic [15:0] column;
      for (int k = 0; k < 16; k++) begin
        for (int j = 0; j < 16; j++) begin
          column[j] = mine[j] & source4[j][k];
        end
        source[k] = |column;
      end
      for (int k = 0; k < 3; k++) begin
        for (int j = 0; j < 16; j++) begin
          column[j] = mine[j] & index4[j / 4][k];
        end
        index[k] = |column;
      end
    end

    assign rep_before[t] = before_sel[8*t +: 8];
    assign rep_source[t] = source;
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
  assign cont_valid = (window[0] & written(cont_reach, 0)) | (window[1] & written(cont_reach, 1)) |
                      (window[2] & written(cont_reach, 2));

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
      rep5_index <= rep_index;
      cont5_source <= cont_source;
      cont5_second <= cont_source[14:7] + {7'd0, cont_source[6:5] == 2'd3};
      cont5_offset <= cont_offset;
      cont5_two_rows <= (cont_source[4:0] >= TWO_FROM);
      cont5_banks <= (4'b0001 << cont_source[6:5]) |
                     ((cont_source[4:0] >= TWO_FROM) ? (4'b0001 << (cont_source[6:5] + 2'd1)) : 4'b0000);
    end
  end

endmodule
