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

  // CANDIDATE AT AN ALIGNER
  typedef struct packed {
    logic granted;
    logic cont;
    logic [2:0] index;
    logic [4:0] start;
    logic [15:0] offset;
  } lane_t;

  // BANKS OF A PATTERN REPRESENTATIVE (0-3 one bank, 4-7 banks b and b+1)
  function automatic logic [3:0] pattern_banks(input int t);
    logic [3:0] banks;
    banks = 4'b0001 << (t % 4);
    if (t >= 4) begin
      banks = banks | (4'b0001 << ((t + 1) % 4));
    end
    return banks;
  endfunction

  function automatic logic [3:0] hash_needs(input logic [7:0] rep_valid);
    logic [3:0] needs;
    needs = 4'b0000;
    for (int t = 0; t < 8; t++) begin
      needs = needs | ({4{rep_valid[t]}} & pattern_banks(t));
    end
    return needs;
  endfunction

  // ROW WRITE GRANTS {higher, lower}
  // A last try always wins and can refuse the continuation. Other writes give way to a valid
  // continuation's banks, or with no valid continuation to every bank a valid hash candidate needs.
  // The bank grant and the candidate filter both call this, so the two copies cannot differ.
  function automatic logic [1:0] write_grants(
    input logic [3:0] lower_banks,
    input logic       lower_last,
    input logic [3:0] higher_banks,
    input logic       cont_valid,
    input logic [3:0] cont_banks,
    input logic [3:0] needs
  );
    logic [3:0] last_write;
    logic       cont_grant;
    logic [3:0] blocked;
    logic       lower;
    logic       higher;
    last_write = lower_last ? lower_banks : 4'b0000;
    cont_grant = cont_valid & ((cont_banks & last_write) == 4'b0000);
    blocked = cont_grant ? cont_banks : (cont_valid ? 4'b0000 : needs);
    lower = (lower_banks != 4'b0000) & (lower_last | ((lower_banks & blocked) == 4'b0000));
    higher = lower & (higher_banks != 4'b0000) & ((higher_banks & blocked) == 4'b0000);
    return {higher, lower};
  endfunction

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
