// Staging of history rows, their write tries and the count of rows written per block.
module lzc_row_writer
  import lzc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  word_t [STAGES-1:0]    stage,
  input  logic [STAGES-1:0]     move,
  input  logic                  abort_now,
  input  logic [3:0]            data_tag,
  input  logic                  row_end,

  // REQUEST A OF THIS SLOT (second try or row 0)
  output logic                  a_req,
  output logic [3:0]            a_banks,
  output logic [7:0]            a_addr,
  output logic                  a_fill,         // A writes the fill row, else row 0
  output logic [255:0]          fill_data,
  output logic [31:0]           fill_parity,
  output logic [255:0]          row0_data,
  output logic [31:0]           row0_parity,

  // REQUEST B OF THIS SLOT (first try of the row that the new word completes, or of row 1)
  output logic                  b_live,
  output logic [1:0]            b_live_bank,
  output logic [7:0]            b_live_addr,
  output logic [255:0]          live_data,
  output logic [31:0]           live_parity,
  output logic                  b_short,
  output logic [1:0]            b_short_bank,
  output logic [7:0]            b_short_addr,
  output logic [63:0]           short_data,
  output logic [7:0]            short_parity,

  input  logic                  a_grant,
  input  logic                  b_grant,

  input  logic                  inject_armed,
  output logic                  inject_a,
  output logic                  inject_b,
  output logic                  inject_used,

  // WINDOW OF THE NEXT WORD (one-hot: no row, its own row, its own and the next row written)
  output logic [2:0]            written_old,
  output logic [2:0]            written_new
);

  word_t entry;
  word_t slot;
  logic  slot_valid;
  logic  issue;

  assign entry = stage[0];
  assign slot = stage[5];
  assign slot_valid = slot.valid & ~slot.cfg;
  assign issue = slot_valid & move[5];

  function automatic logic same_block(input word_t other, input word_t here);
    return other.valid & ~other.cfg & (other.tag == here.tag);
  endfunction

  // FILL ROW
  logic [3:0][63:0] fill_q;
  logic [1:0]       entry_lane;

  assign entry_lane = entry.pos[4:3];

  always_ff @(posedge clk) begin
    if (move[0] && !entry.cfg) begin
      fill_q[entry_lane] <= entry.data;
      if (entry_lane == 2'd0) begin
        fill_q[1] <= 64'd0;
        fill_q[2] <= 64'd0;
        fill_q[3] <= 64'd0;
      end
    end
  end

  // RETRY STATE
  logic        retry_q;
  logic [10:0] retry_row_q;
  logic [11:0] count_q;

  // REQUEST A
  logic        row0;
  logic [10:0] a_row;
  logic [3:0]  a_banks_q;

  assign row0 = slot_valid & slot.first;
  assign a_banks = a_banks_q;
  assign a_req = |a_banks_q;
  assign a_fill = retry_q;
  assign a_row = retry_q ? retry_row_q : slot.pos[15:5];
  assign a_addr = a_row[9:2];
  assign fill_data = fill_q;

  always_comb begin
    row0_data[63:0] = slot.data;
    row0_data[127:64] = same_block(stage[4], slot) ? stage[4].data : 64'd0;
    row0_data[191:128] = same_block(stage[3], slot) ? stage[3].data : 64'd0;
    row0_data[255:192] = same_block(stage[2], slot) ? stage[2].data : 64'd0;
  end

  // REQUEST B
  logic        short_row1;
  logic        b_req;
  logic [10:0] b_row;

  assign b_live = row_end & slot_valid & (data_tag == slot.tag);

  // Row 1 of a five-word block is tried with row 0; the block may have ended by ABORT this cycle.
  assign short_row1 = row0 & same_block(stage[1], slot) & (stage[1].rel == 16'd32) & (stage[1].last | abort_now);
  assign b_short = short_row1;
  assign b_req = b_live | short_row1;
  assign b_live_bank = entry.pos[6:5];
  assign b_live_addr = entry.pos[14:7];
  assign b_short_bank = stage[1].pos[6:5];
  assign b_short_addr = stage[1].pos[14:7];
  assign b_row = b_live ? entry.pos[15:5] : stage[1].pos[15:5];
  assign short_data = stage[1].data;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (2'(l) < entry_lane) begin
        live_data[64*l +: 64] = fill_q[l];
      end else if (2'(l) == entry_lane) begin
        live_data[64*l +: 64] = entry.data;
      end else begin
        live_data[64*l +: 64] = 64'd0;
      end
    end
  end

  // PARITY
  // Parity is taken on every source row, so the row selects beside the macros stay off the XOR trees.
  assign inject_a = inject_armed & a_grant;
  assign inject_b = inject_armed & ~a_grant & b_grant;
  assign inject_used = issue & (inject_a | inject_b);

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      fill_parity[8*l +: 8] = byte_parity(fill_data[64*l +: 64]);
      row0_parity[8*l +: 8] = byte_parity(row0_data[64*l +: 64]);
      live_parity[8*l +: 8] = byte_parity(live_data[64*l +: 64]);
    end
    short_parity = byte_parity(short_data);
  end

  // ROWS WRITTEN
  // The rows written before the next word are the count base, one for request A and one for a granted
  // request B. The lead of the count over that word's row is kept in a register of its own, so the
  // three possible sums compare with small constants.
  logic [11:0]     count_base;
  logic [11:0]     count_a;
  logic [11:0]     count_b;
  logic [10:0]     row_next;
  logic [12:0]     lead_q;
  logic [12:0]     lead_a;
  logic [12:0]     lead_b;
  logic [12:0]     lead_held;
  logic [10:0]     next_row;
  logic [2:0][1:0] counted;
  logic [1:0][1:0] reach;

  assign count_base = slot.first ? 12'd0 : count_q;
  assign count_a = count_base + {11'd0, a_req};
  assign count_b = count_a + 12'd1;
  assign row_next = move[3] ? stage[3].rel[15:5] : stage[4].rel[15:5];
  assign lead_a = {1'b0, count_a} - {2'b00, row_next};
  assign lead_b = lead_a + 13'd1;
  assign lead_held = {1'b0, count_q} - {2'b00, row_next};

  always_ff @(posedge clk) begin
    if (rst) begin
      lead_q <= 13'd0 - {2'b00, row_next};
    end else if (issue) begin
      lead_q <= ({13{b_grant}} & lead_b) | ({13{~b_grant}} & lead_a);
    end else begin
      lead_q <= lead_held;
    end
  end

  // A lead of at least 1 - k puts the word's row among the first count + k rows.
  function automatic logic lead_reaches(input logic [12:0] lead, input int least);
    return $signed(lead) >= $signed(13'(least));
  endfunction

  assign next_row = stage[4].rel[15:5];

  always_comb begin
    counted[0] = {lead_reaches(lead_q, 2), lead_reaches(lead_q, 1)};
    counted[1] = {lead_reaches(lead_q, 1), lead_reaches(lead_q, 0)};
    counted[2] = {lead_reaches(lead_q, 0), lead_reaches(lead_q, -1)};
    if (slot.first) begin
      counted[0] = 2'b00;
      counted[1] = {1'b0, next_row == 11'd0};
      counted[2] = {next_row == 11'd0, next_row <= 11'd1};
    end
    reach[0] = a_req ? counted[1] : counted[0];
    reach[1] = a_req ? counted[2] : counted[1];
    written_old = {reach[0][1], reach[0][0] & ~reach[0][1], ~reach[0][0]};
    written_new = {reach[1][1], reach[1][0] & ~reach[1][1], ~reach[1][0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_q <= 1'b0;
      count_q <= 12'd0;
    end else if (issue) begin
      retry_q <= b_req & ~b_grant & ~slot.last;
      count_q <= ({12{b_grant}} & count_b) | ({12{~b_grant}} & count_a);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      retry_row_q <= b_row;
    end
  end

  // BANKS OF REQUEST A IN THE NEXT SLOT
  // They are registered from the next state of E5 and of the retry, so the bank grant starts at flops.
  logic       next_valid;
  logic       next_first;
  logic [1:0] next_bank;
  logic       next_retry;
  logic [1:0] next_retry_bank;

  assign next_valid = move[4] ? (stage[4].valid & ~stage[4].cfg) : (slot_valid & ~move[5]);
  assign next_first = move[4] ? stage[4].first : slot.first;
  assign next_bank = move[4] ? stage[4].pos[6:5] : slot.pos[6:5];
  assign next_retry = issue ? (b_req & ~b_grant & ~slot.last) : retry_q;
  assign next_retry_bank = issue ? b_row[1:0] : retry_row_q[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      a_banks_q <= 4'b0000;
    end else begin
      for (int b = 0; b < 4; b++) begin
        a_banks_q[b] <= next_valid & (next_retry ? (next_retry_bank == 2'(b)) : (next_first & (next_bank == 2'(b))));
      end
    end
  end

endmodule
