// History bank grant in priority order and the SRAM access of each bank.
module lzc_bank_grant
  import lzc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  word_t [STAGES-1:0]    stage,
  input  logic [STAGES-1:0]     move,

  // PATTERN REPRESENTATIVES (0-3 one bank, 4-7 banks b and b+1)
  input  logic [7:0]            rep5_valid,
  input  logic [7:0][7:0]       rep5_before,
  input  logic [7:0][15:0]      rep5_source,
  input  logic [7:0][7:0]       rep5_second,
  input  logic [7:0][15:0]      rep5_offset,
  input  logic [7:0][2:0]       rep5_index,

  input  logic                  cont5_valid,
  input  logic [15:0]           cont5_source,
  input  logic [7:0]            cont5_second,
  input  logic [15:0]           cont5_offset,
  input  logic                  cont5_two_rows,

  input  logic                  a_req,
  input  logic [1:0]            a_bank,
  input  logic [7:0]            a_addr,
  input  logic                  b_req,
  input  logic [1:0]            b_bank,
  input  logic [7:0]            b_addr,
  output logic                  a_grant,
  output logic                  b_grant,

  // BANK ACCESS
  output logic [3:0]            bank_ce,
  output logic [3:0]            bank_we,
  output logic [3:0][7:0]       bank_addr,
  output logic [3:0]            bank_take_b,

  // ALIGNER LANES AT E6
  output lane_t [3:0]           lane6
);

  logic issue;

  assign issue = stage[5].valid & ~stage[5].cfg & move[5];

  function automatic logic [3:0] pattern_banks(input int t);
    logic [3:0] banks;
    banks = 4'b0001 << (t % 4);
    if (t >= 4) begin
      banks = banks | (4'b0001 << ((t + 1) % 4));
    end
    return banks;
  endfunction

  // Greedy grant over the representatives in position order, written as the one consistent choice
  // among the seven possible sets of two-bank grants.
  function automatic logic [7:0] resolve(input logic [7:0] fit, input logic [63:0] order);
    logic [7:0] result;
    logic [3:0] doubles;
    logic [3:0] singles;
    logic       consistent;
    logic       blocked;
    result = 8'd0;
    for (int option = 0; option < 7; option++) begin
      case (option)
        0: doubles = 4'b0000;
        1: doubles = 4'b0001;
        2: doubles = 4'b0010;
        3: doubles = 4'b0100;
        4: doubles = 4'b1000;
        5: doubles = 4'b0101;
        default: doubles = 4'b1010;
      endcase
      for (int b = 0; b < 4; b++) begin
        singles[b] = fit[b] & ~(doubles[(b + 3) % 4] & order[8*(4 + (b + 3) % 4) + b]) & ~(doubles[b] & order[8*(4 + b) + b]);
      end
      consistent = 1'b1;
      for (int b = 0; b < 4; b++) begin
        if (doubles[b]) begin
          consistent = consistent & fit[4 + b] & ~(singles[b] & order[8*(b) + 4 + b]) &
                       ~(singles[(b + 1) % 4] & order[8*((b + 1) % 4) + 4 + b]);
        end else begin
          blocked = (singles[b] & order[8*(b) + 4 + b]) | (singles[(b + 1) % 4] & order[8*((b + 1) % 4) + 4 + b]) |
                    (doubles[(b + 3) % 4] & order[8*(4 + (b + 3) % 4) + 4 + b]) |
                    (doubles[(b + 1) % 4] & order[8*(4 + (b + 1) % 4) + 4 + b]);
          consistent = consistent & (~fit[4 + b] | blocked);
        end
      end
      if (consistent) begin
        result = result | {doubles, singles};
      end
    end
    return result;
  endfunction

  // WRITES AND CONTINUATION
  logic [3:0] a_banks;
  logic [3:0] cont_banks;
  logic [3:0] b_banks;
  logic       cont_grant;
  logic [3:0] taken;

  assign a_grant = a_req;
  assign a_banks = a_req ? (4'b0001 << a_bank) : 4'b0000;
  assign cont_banks = (4'b0001 << cont5_source[6:5]) |
                      (cont5_two_rows ? (4'b0001 << (cont5_source[6:5] + 2'd1)) : 4'b0000);
  assign cont_grant = cont5_valid & ((cont_banks & a_banks) == 4'b0000);
  assign taken = a_banks | (cont_grant ? cont_banks : 4'b0000);
  assign b_banks = 4'b0001 << b_bank;
  assign b_grant = b_req & ((b_banks & taken) == 4'b0000);

  // HASH CANDIDATES, WITH AND WITHOUT THE FIRST-TRY WRITE
  logic [7:0] fit_without;
  logic [7:0] fit_with;
  logic [7:0] rep_grant;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      fit_without[t] = rep5_valid[t] & ((pattern_banks(t) & taken) == 4'b0000);
      fit_with[t] = rep5_valid[t] & ((pattern_banks(t) & (taken | b_banks)) == 4'b0000);
    end
  end

  assign rep_grant = b_grant ? resolve(fit_with, rep5_before) : resolve(fit_without, rep5_before);

  // BANK ROUTING
  lane_t [3:0] lane;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam int PREV = (b + 3) % 4;
    logic cont_first;
    logic cont_second;

    assign cont_first = cont_grant & (cont5_source[6:5] == 2'(b));
    assign cont_second = cont_grant & cont5_two_rows & (cont5_source[6:5] == 2'(PREV));

    always_comb begin
      bank_ce[b] = issue & (a_banks[b] | (b_grant & b_banks[b]) | cont_first | cont_second |
                            rep_grant[b] | rep_grant[4 + b] | rep_grant[4 + PREV]);
      bank_we[b] = issue & (a_banks[b] | (b_grant & b_banks[b]));
      bank_take_b[b] = b_grant & b_banks[b];
      bank_addr[b] = ({8{a_banks[b]}} & a_addr) |
                     ({8{b_grant & b_banks[b]}} & b_addr) |
                     ({8{cont_first}} & cont5_source[14:7]) |
                     ({8{cont_second}} & cont5_second) |
                     ({8{rep_grant[b]}} & rep5_source[b][14:7]) |
                     ({8{rep_grant[4 + b]}} & rep5_source[4 + b][14:7]) |
                     ({8{rep_grant[4 + PREV]}} & rep5_second[4 + PREV]);
    end

    always_comb begin
      lane_t pick;
      pick = '0;
      if (cont_first) begin
        pick.granted = 1'b1;
        pick.cont = 1'b1;
        pick.start = cont5_source[4:0];
        pick.offset = cont5_offset;
      end
      if (rep_grant[b]) begin
        pick.granted = 1'b1;
        pick.index = rep5_index[b];
        pick.start = rep5_source[b][4:0];
        pick.offset = rep5_offset[b];
      end
      if (rep_grant[4 + b]) begin
        pick.granted = 1'b1;
        pick.index = rep5_index[4 + b];
        pick.start = rep5_source[4 + b][4:0];
        pick.offset = rep5_offset[4 + b];
      end
      lane[b] = pick;
    end
  end

  // E6 LANES
  always_ff @(posedge clk) begin
    if (rst) begin
      lane6 <= '0;
    end else if (move[5]) begin
      lane6 <= issue ? lane : '0;
    end
  end

endmodule
