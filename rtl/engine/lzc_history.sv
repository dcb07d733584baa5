// History banks: two data SRAMs and one parity SRAM per bank, each behind its collar.
module lzc_history
  import lzc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  word_t [STAGES-1:0]    stage,
  input  logic [STAGES-1:0]     move,

  input  logic [3:0]            bank_ce,
  input  logic [3:0]            bank_we,
  input  logic [3:0][7:0]       bank_addr,

  // WRITE ROWS
  // Sources one-hot: pending 0, pending 1, live row, then row 0 (lower) or short row 1 (higher).
  input  logic [3:0]            lower_source,
  input  logic [3:0]            higher_banks,
  input  logic [3:0]            higher_source,
  input  logic [1:0][255:0]     pending_data,
  input  logic [1:0][31:0]      pending_parity,
  input  logic [255:0]          live_data,
  input  logic [31:0]           live_parity,
  input  logic [255:0]          row0_data,
  input  logic [31:0]           row0_parity,
  input  logic [63:0]           short_data,
  input  logic [7:0]            short_parity,
  input  logic                  inject_armed,

  output logic [3:0][255:0]     row7,
  output logic [3:0][31:0]      parity7,

  input  logic                  bist_sel,
  input  logic                  bist_valid,
  input  logic                  bist_write,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_compare,
  input  logic                  bist_clear,
  output logic [7:0]            data_fail,
  output logic [3:0]            parity_fail
);

  logic capture;

  assign capture = move[6] & stage[6].valid & ~stage[6].cfg;

  // WRITE DATA
  // The row selects sit here beside the macros, so their wide fanout stays off the request logic. They
  // follow the registered sources and banks alone, and the grant only enables the write.
  logic [255:0] lower_data;
  logic [31:0]  lower_parity;
  logic [255:0] higher_data;
  logic [31:0]  higher_parity;

  assign lower_data = ({256{lower_source[0]}} & pending_data[0]) | ({256{lower_source[1]}} & pending_data[1]) |
                      ({256{lower_source[2]}} & live_data) | ({256{lower_source[3]}} & row0_data);
  assign lower_parity = ({32{lower_source[0]}} & pending_parity[0]) | ({32{lower_source[1]}} & pending_parity[1]) |
                        ({32{lower_source[2]}} & live_parity) | ({32{lower_source[3]}} & row0_parity);
  assign higher_data = ({256{higher_source[0]}} & pending_data[0]) | ({256{higher_source[1]}} & pending_data[1]) |
                       ({256{higher_source[2]}} & live_data) | ({256{higher_source[3]}} & {192'd0, short_data});
  assign higher_parity = ({32{higher_source[0]}} & pending_parity[0]) | ({32{higher_source[1]}} & pending_parity[1]) |
                         ({32{higher_source[2]}} & live_parity) | ({32{higher_source[3]}} & {24'd0, short_parity});

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [255:0] wdata;
    logic [31:0]  wparity;

    // An armed parity injection goes to the lower write, the first of the slot.
    assign wdata = higher_banks[b] ? higher_data : lower_data;
    assign wparity = higher_banks[b] ? higher_parity : (lower_parity ^ {31'd0, inject_armed});

    lzc_collar_sp #(.WIDTH(128)) u_low (
      .clk          (clk),
      .rst          (rst),
      .func_ce      (bank_ce[b]),
      .func_we      (bank_we[b]),
      .func_addr    (bank_addr[b]),
      .func_wdata   (wdata[127:0]),
      .func_capture (capture),
      .read_q       (row7[b][127:0]),
      .bist_sel     (bist_sel),
      .bist_valid   (bist_valid),
      .bist_write   (bist_write),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_clear   (bist_clear),
      .fail         (data_fail[2*b])
    );

    lzc_collar_sp #(.WIDTH(128)) u_high (
      .clk          (clk),
      .rst          (rst),
      .func_ce      (bank_ce[b]),
      .func_we      (bank_we[b]),
      .func_addr    (bank_addr[b]),
      .func_wdata   (wdata[255:128]),
      .func_capture (capture),
      .read_q       (row7[b][255:128]),
      .bist_sel     (bist_sel),
      .bist_valid   (bist_valid),
      .bist_write   (bist_write),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_clear   (bist_clear),
      .fail         (data_fail[2*b+1])
    );

    lzc_collar_sp #(.WIDTH(32)) u_parity (
      .clk          (clk),
      .rst          (rst),
      .func_ce      (bank_ce[b]),
      .func_we      (bank_we[b]),
      .func_addr    (bank_addr[b]),
      .func_wdata   (wparity),
      .func_capture (capture),
      .read_q       (parity7[b]),
      .bist_sel     (bist_sel),
      .bist_valid   (bist_valid),
      .bist_write   (bist_write),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_clear   (bist_clear),
      .fail         (parity_fail[b])
    );
  end

endmodule
