// Staging of history rows, the rows that wait for a bank, their requests and the rows written per block.
module lzc_row_writer
  import lzc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  word_t [STAGES-1:0]    stage,
  input  logic [STAGES-1:0]     move,
  input  logic                  row_done_next,
  input  logic [1:0]            row_bank_next,

  // REQUESTS OF THIS SLOT
  // Sources one-hot: pending 0, pending 1, live row, then row 0 (lower) or short row 1 (higher).
  output logic [3:0]            lower_banks,
  output logic                  lower_last,
  output logic [7:0]            lower_addr,
  output logic [3:0]            lower_source,
  output logic [3:0]            higher_banks,
  output logic [7:0]            higher_addr,
  output logic [3:0]            higher_source,
  input  logic                  lower_grant,
  input  logic                  higher_grant,

  // ROW SOURCES
  output logic [1:0][255:0]     pending_data,
  output logic [1:0][31:0]      pending_parity,
  output logic [255:0]          live_data,
  output logic [31:0]           live_parity,
  output logic [255:0]          row0_data,
  output logic [31:0]           row0_parity,
  output logic [63:0]           short_data,
  output logic [7:0]            short_parity,

  input  logic                  inject_armed,
  output logic                  inject_used,

  // WINDOWS OF THE NEXT WORD WITH 0, 1 OR 2 ROWS WRITTEN IN THIS SLOT
  // One-hot: no row of the word, its own row, its own and the next row.
  output logic [2:0][2:0]       windows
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

  // STAGING ROW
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

  // LIVE ROW
  // An ABORT word in E0 leaves its own lane empty, so the same select gives the partial row.
  logic        live_q;
  logic [15:0] live_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      live_q <= 1'b0;
    end else begin
      live_q <= row_done_next;
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (2'(l) < entry_lane) begin
        live_data[64*l +: 64] = fill_q[l];
      end else if (2'(l) == entry_lane && !entry.cfg) begin
        live_data[64*l +: 64] = entry.data;
      end else begin
        live_data[64*l +: 64] = 64'd0;
      end
    end
  end

  assign live_last = entry.cfg ? stage[1].rel : entry.rel;

  // ROW 0 AND SHORT ROW 1 OF THE FIRST SLOT
  always_comb begin
    row0_data[63:0] = slot.data;
    row0_data[127:64] = same_block(stage[4], slot) ? stage[4].data : 64'd0;
    row0_data[191:128] = same_block(stage[3], slot) ? stage[3].data : 64'd0;
    row0_data[255:192] = same_block(stage[2], slot) ? stage[2].data : 64'd0;
  end

  assign short_data = stage[1].data;

  // PARITY
  // Parity is taken on every source row, so the row selects beside the macros stay off the XOR trees.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      row0_parity[8*l +: 8] = byte_parity(row0_data[64*l +: 64]);
      live_parity[8*l +: 8] = byte_parity(live_data[64*l +: 64]);
    end
    short_parity = byte_parity(short_data);
  end

  // PENDING ROWS
  logic [1:0]        pending_q;
  logic              head_q;                    // register of the lower row when both wait
  logic [1:0][10:0]  pending_row_q;
  logic [1:0][15:0]  pending_last_q;
  logic [1:0]        written_here;
  logic              live_written;
  logic [1:0]        stays;
  logic              load;
  logic [1:0]        load_into;
  logic [1:0]        pending_next;
  logic              head_next;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      written_here[i] = (lower_source[i] & lower_grant) | (higher_source[i] & higher_grant);
      stays[i] = pending_q[i] & ~(issue & written_here[i]);
    end
  end

  // A live row that waits takes a register left free after this slot's writes. At a short last row the
  // lower row is in its last try, so a register always frees when both are held.
  assign live_written = (lower_source[2] & lower_grant) | (higher_source[2] & higher_grant);
  assign load = issue & live_q & ~live_written & ~(stays[0] & stays[1]);
  assign load_into = {load & stays[0], load & ~stays[0]};
  assign pending_next = stays | load_into;
  assign head_next = (stays[0] & stays[1]) ? head_q : (~stays[0] & stays[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 2'b00;
      head_q <= 1'b0;
    end else begin
      pending_q <= pending_next;
      head_q <= head_next;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_pending
    always_ff @(posedge clk) begin
      if (load_into[i]) begin
        pending_data[i] <= live_data;
        pending_parity[i] <= live_parity;
        pending_row_q[i] <= entry.pos[15:5];
        pending_last_q[i] <= live_last;
      end
    end
  end

  // REQUESTS OF THE NEXT SLOT
  // They are registered from the next state of E5 and of the pending rows, so the bank grant starts at
  // flops. A row just loaded is never in its last try in the next slot.
  word_t      next_slot;
  logic       next_valid;
  word_t      next_e1;
  logic       next_e1_valid;
  logic       next_short;
  logic [1:0] next_row_bank [2];
  logic [1:0] last_match;
  logic       lower_high;
  logic       both_wait;
  logic [3:0] lower_banks_next;
  logic       lower_last_next;
  logic [3:0] lower_source_next;
  logic [3:0] higher_banks_next;
  logic [3:0] higher_source_next;

  assign next_slot = move[4] ? stage[4] : slot;
  assign next_valid = move[4] ? (stage[4].valid & ~stage[4].cfg) : (slot_valid & ~move[5]);
  assign next_e1 = move[0] ? entry : stage[1];
  assign next_e1_valid = move[0] ? entry.valid : (stage[1].valid & ~move[1]);

  // Row 1 of a five-word block sits in E1 in the first slot; with an ABORT it is the live row instead.
  assign next_short = next_e1_valid & ~next_e1.cfg & (next_e1.tag == next_slot.tag) & (next_e1.rel == 16'd32) &
                      next_e1.last;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      next_row_bank[i] = load_into[i] ? entry.pos[6:5] : pending_row_q[i][1:0];
      last_match[i] = ~load_into[i] & (pending_last_q[i] == next_slot.rel);
    end
  end

  assign lower_high = pending_next[1] & (~pending_next[0] | head_next);
  assign both_wait = &pending_next;

  always_comb begin
    lower_banks_next = 4'b0000;
    lower_last_next = 1'b0;
    lower_source_next = 4'b0000;
    higher_banks_next = 4'b0000;
    higher_source_next = 4'b0000;
    if (next_valid && next_slot.first) begin
      lower_banks_next = 4'b0001 << next_slot.pos[6:5];
      lower_last_next = 1'b1;
      lower_source_next = 4'b1000;
      if (row_done_next) begin
        higher_banks_next = 4'b0001 << row_bank_next;
        higher_source_next = 4'b0100;
      end else if (next_short) begin
        higher_banks_next = 4'b0001 << next_e1.pos[6:5];
        higher_source_next = 4'b1000;
      end
    end else if (next_valid) begin
      if (pending_next != 2'b00) begin
        lower_banks_next = 4'b0001 << next_row_bank[lower_high];
        lower_last_next = last_match[lower_high];
        lower_source_next = lower_high ? 4'b0010 : 4'b0001;
        if (both_wait) begin
          higher_banks_next = 4'b0001 << next_row_bank[~lower_high];
          higher_source_next = lower_high ? 4'b0001 : 4'b0010;
        end else if (row_done_next) begin
          higher_banks_next = 4'b0001 << row_bank_next;
          higher_source_next = 4'b0100;
        end
      end else if (row_done_next) begin
        lower_banks_next = 4'b0001 << row_bank_next;
        lower_source_next = 4'b0100;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lower_banks <= 4'b0000;
      lower_last <= 1'b0;
      lower_source <= 4'b0000;
      higher_banks <= 4'b0000;
      higher_source <= 4'b0000;
    end else begin
      lower_banks <= lower_banks_next;
      lower_last <= lower_last_next;
      lower_source <= lower_source_next;
      higher_banks <= higher_banks_next;
      higher_source <= higher_source_next;
    end
  end

  // ADDRESSES
  always_comb begin
    lower_addr = ({8{lower_source[0]}} & pending_row_q[0][9:2]) | ({8{lower_source[1]}} & pending_row_q[1][9:2]) |
                 ({8{lower_source[2]}} & entry.pos[14:7]) | ({8{lower_source[3]}} & slot.pos[14:7]);
    higher_addr = ({8{higher_source[0]}} & pending_row_q[0][9:2]) | ({8{higher_source[1]}} & pending_row_q[1][9:2]) |
                  ({8{higher_source[2]}} & entry.pos[14:7]) | ({8{higher_source[3]}} & stage[1].pos[14:7]);
  end

  // Of two rows written in one slot, the lower is the one written first.
  assign inject_used = issue & inject_armed & lower_grant;

  // ROWS WRITTEN
  // The count is the write frontier, since rows are written in order. The lead of the count over the
  // next word's row is kept in a register of its own, so the three windows compare with small constants.
  logic [11:0]     count_q;
  logic [11:0]     count_base;
  logic [10:0]     row_next;
  logic [12:0]     lead_q;
  logic [12:0]     lead_base;
  logic [12:0]     lead_held;
  logic [10:0]     next_row;
  logic [2:0][1:0] counted;
  logic            add_one;
  logic            add_two;

  assign add_two = higher_grant;
  assign add_one = lower_grant & ~higher_grant;
  assign count_base = slot.first ? 12'd0 : count_q;
  assign row_next = move[3] ? stage[3].rel[15:5] : stage[4].rel[15:5];
  assign lead_base = {1'b0, count_base} - {2'b00, row_next};
  assign lead_held = {1'b0, count_q} - {2'b00, row_next};

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= 12'd0;
    end else if (issue) begin
      count_q <= count_base + {10'd0, add_two, add_one};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lead_q <= 13'd0 - {2'b00, row_next};
    end else if (issue) begin
      lead_q <= ({13{add_two}} & (lead_base + 13'd2)) | ({13{add_one}} & (lead_base + 13'd1)) |
                ({13{~lower_grant}} & lead_base);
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
    for (int j = 0; j < 3; j++) begin
      windows[j] = {counted[j][1], counted[j][0] & ~counted[j][1], ~counted[j][0]};
    end
  end

endmodule
