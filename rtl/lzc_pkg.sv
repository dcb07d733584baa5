// Shared constants and types of the LZ match stage.
package lzc_pkg;

  // SIZES
  localparam int COMPARE_BYTES_DEFAULT = 9;
  localparam int STAGES = 11;                       // E0 to E10 hold words
  localparam int FIFO_DEPTH = 16;
  localparam logic [15:0] LARGEST_OFFSET = 16'd32735;

  // TOKEN KINDS
  localparam logic [1:0] KIND_LIT = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;
  localparam logic [1:0] KIND_CTRL = 2'd3;

  // CTRL CODES
  localparam logic [3:0] CTRL_ERROR = 4'd1;
  localparam logic [3:0] CTRL_ABORT = 4'd2;
  localparam logic [3:0] CTRL_STATUS = 4'd3;
  localparam logic [3:0] CTRL_BIST = 4'd4;

  // CONFIGURATION OPCODES
  localparam logic [7:0] OP_INJ_PARITY = 8'h01;
  localparam logic [7:0] OP_INJ_RESIDUE = 8'h02;
  localparam logic [7:0] OP_INJ_POSITION = 8'h03;
  localparam logic [7:0] OP_STATUS = 8'h04;
  localparam logic [7:0] OP_ABORT = 8'h7F;
  localparam logic [7:0] OP_BIST_START = 8'h80;

  // WORD SLOT
  typedef struct packed {
    logic valid;
    logic cfg;
    logic [7:0] opcode;
    logic had_open;                                 // ABORT met an open block
    logic first;
    logic last;
    logic abort_end;                                // block cut by ABORT
    logic flush;
    logic [3:0] tag;
    logic [3:0] nbytes;
    logic [15:0] pos;
    logic [15:0] base;
    logic [15:0] rel;
    logic [63:0] data;
  } word_t;

  // CANDIDATE AT THE HISTORY REQUEST
  typedef struct packed {
    logic valid_old;                                // valid if the last first try was refused
    logic valid_new;                                // valid if it was granted
    logic cont;
    logic two_rows;
    logic [2:0] index;
    logic [15:0] source;
    logic [15:0] offset;
  } cand_t;

  // CANDIDATE AT AN ALIGNER
  typedef struct packed {
    logic granted;
    logic cont;
    logic [2:0] index;
    logic [4:0] start;
    logic [15:0] offset;
  } lane_t;

  function automatic logic [1:0] mod3_add(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= 3'd3) begin
      sum = sum - 3'd3;
    end
    return sum[1:0];
  endfunction

  function automatic logic [1:0] mod3_digit(input logic [1:0] d);
    return (d == 2'd3) ? 2'd0 : d;
  endfunction

  // One-hot residues (bit r set for residue r) add by an AND-OR each.
  function automatic logic [2:0] mod3_hot(input logic [1:0] d);
    return {d == 2'd2, d == 2'd1, (d == 2'd0) | (d == 2'd3)};
  endfunction

  function automatic logic [2:0] mod3_hot_add(input logic [2:0] a, input logic [2:0] b);
    return {(a[0] & b[2]) | (a[1] & b[1]) | (a[2] & b[0]),
            (a[0] & b[1]) | (a[1] & b[0]) | (a[2] & b[2]),
            (a[0] & b[0]) | (a[1] & b[2]) | (a[2] & b[1])};
  endfunction

  // Residue of a 16-bit value: base-4 digits all weigh 1 mod 3.
  function automatic logic [1:0] mod3_16(input logic [15:0] x);
    logic [2:0] level0 [8];
    logic [2:0] level1 [4];
    logic [2:0] level2 [2];
    logic [2:0] total;
    for (int k = 0; k < 8; k++) begin
      level0[k] = mod3_hot(x[2*k +: 2]);
    end
    for (int k = 0; k < 4; k++) begin
      level1[k] = mod3_hot_add(level0[2*k], level0[2*k+1]);
    end
    for (int k = 0; k < 2; k++) begin
      level2[k] = mod3_hot_add(level1[2*k], level1[2*k+1]);
    end
    total = mod3_hot_add(level2[0], level2[1]);
    return {total[2], total[1]};
  endfunction

  function automatic logic [1:0] mod3_4(input logic [3:0] x);
    return mod3_add(mod3_digit(x[1:0]), mod3_digit(x[3:2]));
  endfunction

  function automatic logic [7:0] byte_parity(input logic [63:0] lane);
    logic [7:0] bits;
    for (int k = 0; k < 8; k++) begin
      bits[k] = ^lane[8*k +: 8];
    end
    return bits;
  endfunction

endpackage
