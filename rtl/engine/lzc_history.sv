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
  input  logic [3:0]            bank_take_b,

  // WRITE ROWS
  input  logic                  a_fill,
  input  logic [255:0]          fill_data,
  input  logic [31:0]           fill_parity,
  input  logic [255:0]          row0_data,
  input  logic [31:0]           row0_parity,
  input  logic                  inject_a,
  input  logic                  b_live,
  input  logic [255:0]          live_data,
  input  logic [31:0]           live_parity,
  input  logic [63:0]           short_data,
  input  logic [7:0]            short_parity,
  input  logic                  inject_b,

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
  // The row selects sit here beside the macros, so their wide fanout stays off the request logic.
  logic [255:0] a_data;
  logic [31:0]  a_parity;
  logic [255:0] b_data;
  logic [31:0]  b_parity;

  assign a_data = a_fill ? fill_data : row0_data;
  assign a_parity = (a_fill ? fill_parity : row0_parity) ^ {31'd0, inject_a};
  assign b_data = b_live ? live_data : {192'd0, short_data};
  assign b_parity = (b_live ? live_parity : {24'd0, short_parity}) ^ {31'd0, inject_b};

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [255:0] wdata;
    logic [31:0]  wparity;

    assign wdata = bank_take_b[b] ? b_data : a_data;
    assign wparity = bank_take_b[b] ? b_parity : a_parity;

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
