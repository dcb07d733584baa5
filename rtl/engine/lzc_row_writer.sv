// Staging of history rows, their write tries and the count of rows written per block.
module lzc_row_writer
  import lzc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  word_t [STAGES-1:0]    stage,
  input  logic [STAGES-1:0]     move,
  input  logic                  abort_now,

  // WRITE REQUESTS OF THIS SLOT (A: second try or row 0, B: first try)
  output logic                  a_req,
  output logic [1:0]            a_bank,
  output logic [7:0]            a_addr,
  output logic [255:0]          a_data,
  output logic [31:0]           a_parity,
  output logic                  b_req,
  output logic [1:0]            b_bank,
  output logic [7:0]            b_addr,
  output logic [255:0]          b_data,
  output logic [31:0]           b_parity,
  input  logic                  a_grant,
  input  logic                  b_grant,

  input  logic                  inject_armed,
  output logic                  inject_used,

  // WINDOW OF THE NEXT WORD
  output logic [11:0]           rows_old,
  output logic [11:0]           rows_new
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
  logic             row0;
  logic [10:0]      a_row;
  logic [3:0][63:0] row0_data;

  assign row0 = slot_valid & slot.first;
  assign a_req = slot_valid & (retry_q | row0);
  assign a_row = retry_q ? retry_row_q : slot.pos[15:5];
  assign a_bank = a_row[1:0];
  assign a_addr = a_row[9:2];

  always_comb begin
    row0_data[0] = slot.data;
    row0_data[1] = same_block(stage[4], slot) ? stage[4].data : 64'd0;
    row0_data[2] = same_block(stage[3], slot) ? stage[3].data : 64'd0;
    row0_data[3] = same_block(stage[2], slot) ? stage[2].data : 64'd0;
  end

  assign a_data = retry_q ? fill_q : row0_data;

  // REQUEST B
  logic             live;
  logic             short_row1;
  logic [10:0]      b_row;
  logic [3:0][63:0] live_data;

  assign live = slot_valid & same_block(entry, slot) & ((entry_lane == 2'd3) | entry.last);

  // Row 1 of a five-word block is tried with row 0; the block may have ended by ABORT this cycle.
  assign short_row1 = row0 & same_block(stage[1], slot) & (stage[1].rel == 16'd32) & (stage[1].last | abort_now);
  assign b_req = live | short_row1;
  assign b_row = live ? entry.pos[15:5] : stage[1].pos[15:5];
  assign b_bank = b_row[1:0];
  assign b_addr = b_row[9:2];

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (2'(l) < entry_lane) begin
        live_data[l] = fill_q[l];
      end else if (2'(l) == entry_lane) begin
        live_data[l] = entry.data;
      end else begin
        live_data[l] = 64'd0;
      end
    end
  end

  assign b_data = live ? live_data : {192'd0, stage[1].data};

  // PARITY
  logic inject_a;
  logic inject_b;

  assign inject_a = inject_armed & a_grant;
  assign inject_b = inject_armed & ~a_grant & b_grant;
  assign inject_used = issue & (inject_a | inject_b);

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      a_parity[8*l +: 8] = byte_parity(a_data[64*l +: 64]);
      b_parity[8*l +: 8] = byte_parity(b_data[64*l +: 64]);
    end
    a_parity[0] = a_parity[0] ^ inject_a;
    b_parity[0] = b_parity[0] ^ inject_b;
  end

  // ROWS WRITTEN
  logic [11:0] count_base;

  assign count_base = slot.first ? 12'd0 : count_q;
  assign rows_old = count_base + {11'd0, a_req};
  assign rows_new = rows_old + {11'd0, b_req};

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_q <= 1'b0;
      count_q <= 12'd0;
    end else if (issue) begin
      retry_q <= b_req & ~b_grant & ~slot.last;
      count_q <= count_base + {11'd0, a_grant} + {11'd0, b_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      retry_row_q <= b_row;
    end
  end

endmodule
