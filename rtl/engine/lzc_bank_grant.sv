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

  // ROW WRITES, THE HIGHER ONE ONLY WITH THE LOWER
  input  logic [3:0]            lower_banks,
  input  logic                  lower_last,
  input  logic [7:0]            lower_addr,
  input  logic [3:0]            higher_banks,
  input  logic [7:0]            higher_addr,
  output logic                  lower_grant,
  output logic                  higher_grant,

  // BANK ACCESS
  output logic [3:0]            bank_ce,
  output logic [3:0]            bank_we,
  output logic [3:0][7:0]       bank_addr,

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
  // The write grants come from registers alone, and the hash grant runs once behind them with the
  // last-try write, the continuation and the writes made ahead of the hash candidates taken.
  logic       cont_grant;
  logic [1:0] ahead_grants;
  logic [3:0] taken;
  logic [3:0] lower_write;
  logic [3:0] higher_write;

  assign {higher_grant, lower_grant} = write_grants(lower_banks, lower_last, higher_banks, cont5_valid, cont5_banks,
                                                    hash_needs(rep5_valid));
  assign cont_grant = cont5_valid & ((cont5_banks & lower_banks & {4{lower_last}}) == 4'b0000);
  assign lower_write = lower_grant ? lower_banks : 4'b0000;
  assign higher_write = higher_grant ? higher_banks : 4'b0000;

  // The writes ahead of the hash candidates are worked out again without the hash needs, which only
  // count with no valid continuation. The writes made after the candidates avoid every bank that a
  // valid candidate needs, so they are left out, and the hash grant does not wait for the needs.
  assign ahead_grants = write_grants(lower_banks, lower_last, higher_banks, 1'b1, cont5_banks, 4'b0000);
  assign taken = (lower_last ? lower_banks : 4'b0000) | (cont_grant ? cont5_banks : 4'b0000) |
                 ({4{cont5_valid & ahead_grants[0]}} & lower_banks) |
                 ({4{cont5_valid & ahead_grants[1]}} & higher_banks);

  // HASH CANDIDATES
  logic [7:0] fit;
  logic [7:0] rep_grant;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      fit[t] = rep5_valid[t] & ((pattern_banks(t) & taken) == 4'b0000);
    end
  end

  assign rep_grant = resolve(fit, rep5_before);

  // BANK ROUTING
  lane_t [3:0] lane;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    localparam int PREV = (b + 3) % 4;
    logic            cont_first;
    logic            cont_second;
    logic [5:0]      users;
    logic [5:0][7:0] addresses;
    logic [7:0]      address;

    assign cont_first = cont_grant & (cont5_source[6:5] == 2'(b));
    assign cont_second = cont_grant & cont5_two_rows & (cont5_source[6:5] == 2'(PREV));

    // A bank serves one request at most, so its address is an AND-OR over the requests.
    assign users = {lower_write[b], higher_write[b], cont_first, cont_second, rep_grant[b],
                    rep_grant[4 + b] | rep_grant[4 + PREV]};
    assign addresses[5] = lower_addr;
    assign addresses[4] = higher_addr;
    assign addresses[3] = cont5_source[14:7];
    assign addresses[2] = cont5_second;
    assign addresses[1] = rep5_source[b][14:7];
    assign addresses[0] = ({8{rep_grant[4 + b]}} & rep5_source[4 + b][14:7]) |
                          ({8{rep_grant[4 + PREV]}} & rep5_second[4 + PREV]);

    always_comb begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        logic [5:0] column;
        for (int user = 0; user < 6; user++) begin
          column[user] = (user == 0 ? 1'b1 : users[user]) & addresses[user][bit_index];
        end
        address[bit_index] = |column;
      end
    end

    assign bank_ce[b] = issue & (|users);
    assign bank_we[b] = issue & (lower_write[b] | higher_write[b]);
    assign bank_addr[b] = address;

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
