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
  input  logic [7:0][2:0]       rep5_index,

  input  logic                  cont5_valid,
  input  logic [15:0]           cont5_source,
  input  logic [7:0]            cont5_second,
  input  logic [15:0]           cont5_offset,
  input  logic                  cont5_two_rows,
  input  logic [3:0]            cont5_banks,

  input  logic                  a_req,
  input  logic [3:0]            a_banks,
  input  logic [7:0]            a_addr,
  input  logic                  b_live,
  input  logic [1:0]            b_live_bank,
  input  logic [7:0]            b_live_addr,
  input  logic                  b_short,
  input  logic [1:0]            b_short_bank,
  input  logic [7:0]            b_short_addr,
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

  // SECOND ROWS AND OFFSETS OF THE REPRESENTATIVES
  // These follow from the registered sources and settle well before the grant.
  logic [7:0][7:0]  rep5_second;
  logic [7:0][15:0] rep5_offset;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      rep5_second[t] = rep5_source[t][14:7] + {7'd0, rep5_source[t][6:5] == 2'd3};
      rep5_offset[t] = stage[5].pos + {13'd0, rep5_index[t]} - rep5_source[t];
    end
  end

  function automatic logic [3:0] pattern_banks(input int t);
    logic [3:0] banks;
    banks = 4'b0001 << (t % 4);
    if (t >= 4) begin
      banks = banks | (4'b0001 << ((t + 1) % 4));
    end
    return banks;
  endfunction

  // Greedy grant over the representatives in position order, written as the one consistent choice
  // among the seven possible sets of two-bank grants. The choices are checked side by side.
  function automatic logic [7:0] resolve(input logic [7:0] fit, input logic [63:0] order);
    logic [6:0][7:0] choice;
    logic [7:0]      column;
    logic [7:0]      result;
    logic [3:0]      doubles;
    logic [3:0]      singles;
    logic [3:0]      agrees;
    logic            blocked;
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
      for (int b = 0; b < 4; b++) begin
        if (doubles[b]) begin
          agrees[b] = fit[4 + b] & ~(singles[b] & order[8*(b) + 4 + b]) &
                      ~(singles[(b + 1) % 4] & order[8*((b + 1) % 4) + 4 + b]);
        end else begin
          blocked = (singles[b] & order[8*(b) + 4 + b]) | (singles[(b + 1) % 4] & order[8*((b + 1) % 4) + 4 + b]) |
                    (doubles[(b + 3) % 4] & order[8*(4 + (b + 3) % 4) + 4 + b]) |
                    (doubles[(b + 1) % 4] & order[8*(4 + (b + 1) % 4) + 4 + b]);
          agrees[b] = ~fit[4 + b] | blocked;
        end
      end
      choice[option] = (&agrees) ? {doubles, singles} : 8'd0;
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      for (int option = 0; option < 7; option++) begin
        column[option] = choice[option][bit_index];
      end
      column[7] = 1'b0;
      result[bit_index] = |column;
    end
    return result;
  endfunction

  // WRITES AND CONTINUATION
  logic       cont_grant;
  logic [3:0] taken;
  logic       grant_live;
  logic       grant_short;
  logic [3:0] live_write;
  logic [3:0] short_write;

  assign a_grant = a_req;
  assign cont_grant = cont5_valid & ((cont5_banks & a_banks) == 4'b0000);
  assign taken = a_banks | (cont_grant ? cont5_banks : 4'b0000);

  // The first try has one of two rows, so each is checked on its own bank.
  assign grant_live = b_live & ~taken[b_live_bank];
  assign grant_short = ~b_live & b_short & ~taken[b_short_bank];
  assign b_grant = grant_live | grant_short;
  assign live_write = grant_live ? (4'b0001 << b_live_bank) : 4'b0000;
  assign short_write = grant_short ? (4'b0001 << b_short_bank) : 4'b0000;

  // HASH CANDIDATES, FOR EACH OUTCOME OF THE FIRST TRY
  logic [7:0] fit_none;
  logic [7:0] fit_live;
  logic [7:0] fit_short;
  logic [7:0] rep_grant;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      logic [3:0] banks;
      banks = pattern_banks(t);
      fit_none[t] = rep5_valid[t] & ((banks & taken) == 4'b0000);
      fit_live[t] = fit_none[t] & ~banks[b_live_bank];
      fit_short[t] = fit_none[t] & ~banks[b_short_bank];
    end
  end

  assign rep_grant = ({8{grant_live}} & resolve(fit_live, rep5_before)) |
                     ({8{grant_short}} & resolve(fit_short, rep5_before)) |
                     ({8{~b_grant}} & resolve(fit_none, rep5_before));

  // BANK ROUTING
  lane_t [3:0] lane;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam int PREV = (b + 3) % 4;
    logic            cont_first;
    logic            cont_second;
    logic [6:0]      users;
    logic [6:0][7:0] addresses;
    logic [7:0]      address;

    assign cont_first = cont_grant & (cont5_source[6:5] == 2'(b));
    assign cont_second = cont_grant & cont5_two_rows & (cont5_source[6:5] == 2'(PREV));

    // A bank serves one request at most, so its address is an AND-OR over the requests.
    assign users = {a_banks[b], live_write[b], short_write[b], cont_first, cont_second, rep_grant[b],
                    rep_grant[4 + b] | rep_grant[4 + PREV]};
    assign addresses[6] = a_addr;
    assign addresses[5] = b_live_addr;
    assign addresses[4] = b_short_addr;
    assign addresses[3] = cont5_source[14:7];
    assign addresses[2] = cont5_second;
    assign addresses[1] = rep5_source[b][14:7];
    assign addresses[0] = ({8{rep_grant[4 + b]}} & rep5_source[4 + b][14:7]) |
                          ({8{rep_grant[4 + PREV]}} & rep5_second[4 + PREV]);

    always_comb begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        logic [6:0] column;
        for (int user = 0; user < 7; user++) begin
          column[user] = (user == 0 ? 1'b1 : users[user]) & addresses[user][bit_index];
        end
        address[bit_index] = |column;
      end
    end

    assign bank_ce[b] = issue & (|users);
    assign bank_we[b] = issue & (a_banks[b] | live_write[b] | short_write[b]);
    assign bank_addr[b] = address;

    // Write data follows A only where A writes, so the data select does not wait for the B grant.
    assign bank_take_b[b] = ~a_banks[b];

    always_comb begin
      logic use_cont;
      logic use_single;
      logic use_double;
      lane_t pick;
      use_double = rep_grant[4 + b];
      use_single = rep_grant[b] & ~use_double;
      use_cont = cont_first & ~rep_grant[b] & ~use_double;
      pick.granted = use_cont | use_single | use_double;
      pick.cont = cont_first;
      pick.index = ({3{use_single}} & rep5_index[b]) | ({3{use_double}} & rep5_index[4 + b]);
      pick.start = ({5{use_cont}} & cont5_source[4:0]) | ({5{use_single}} & rep5_source[b][4:0]) |
                   ({5{use_double}} & rep5_source[4 + b][4:0]);
      pick.offset = ({16{use_cont}} & cont5_offset) | ({16{use_single}} & rep5_offset[b]) |
                    ({16{use_double}} & rep5_offset[4 + b]);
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
