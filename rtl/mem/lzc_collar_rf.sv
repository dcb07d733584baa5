// BIST collar around one hash bank register file.
module lzc_collar_rf (
  input  logic        clk,
  input  logic        rst,

  // FUNCTIONAL SIDE
  input  logic        func_ren,
  input  logic [6:0]  func_raddr,
  input  logic        func_wen,
  input  logic [6:0]  func_waddr,
  input  logic [63:0] func_wdata,
  input  logic        func_capture,
  output logic [63:0] read_q,

  // BIST SIDE
  input  logic        bist_sel,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic        fail
);

  // OPERATION REGISTERS
  logic       in_range;
  logic       sel_q;
  logic       op_read_q;
  logic       op_write_q;
  logic [6:0] op_addr_q;
  logic       op_data_q;
  logic       op_compare_q;
  logic       check_q;
  logic       check_data_q;
  logic       expect_q;
  logic       expect_data_q;

  // Operations at addresses 128 and up are dropped here: this macro is 128 deep.
  assign in_range = bist_valid & ~bist_addr[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_q <= 1'b0;
      op_read_q <= 1'b0;
      op_write_q <= 1'b0;
      op_compare_q <= 1'b0;
      check_q <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      sel_q <= bist_sel;
      op_read_q <= in_range & ~bist_write;
      op_write_q <= in_range & bist_write;
      op_compare_q <= in_range & ~bist_write & bist_compare;
      check_q <= op_compare_q;
      expect_q <= check_q;
    end
  end

  always_ff @(posedge clk) begin
    op_addr_q <= bist_addr[6:0];
    op_data_q <= bist_data;
    check_data_q <= op_data_q;
    expect_data_q <= check_data_q;
  end

  // MACRO INPUT MUX
  logic        rf_ren;
  logic [6:0]  rf_raddr;
  logic        rf_wen;
  logic [6:0]  rf_waddr;
  logic [63:0] rf_wdata;
  logic [63:0] rf_rdata;

  assign rf_ren = sel_q ? op_read_q : func_ren;
  assign rf_raddr = sel_q ? op_addr_q : func_raddr;
  assign rf_wen = sel_q ? op_write_q : func_wen;
  assign rf_waddr = sel_q ? op_addr_q : func_waddr;
  assign rf_wdata = sel_q ? {64{op_data_q}} : func_wdata;

  lzc_rf_128x64 u_rf (
    .clk   (clk),
    .ren   (rf_ren),
    .raddr (rf_raddr),
    .wen   (rf_wen),
    .waddr (rf_waddr),
    .wdata (rf_wdata),
    .rdata (rf_rdata)
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (sel_q || func_capture) begin
      read_q <= rf_rdata;
    end
  end

  // COMPARE AND STICKY FAIL
  logic mismatch;

  assign mismatch = (read_q != {64{expect_data_q}});

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      fail <= 1'b0;
    end else if (expect_q && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
