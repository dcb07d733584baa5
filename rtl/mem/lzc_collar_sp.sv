// BIST collar around one single-port history SRAM.
module lzc_collar_sp #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst,

  // FUNCTIONAL SIDE
  input  logic             func_ce,
  input  logic             func_we,
  input  logic [7:0]       func_addr,
  input  logic [WIDTH-1:0] func_wdata,
  input  logic             func_capture,
  output logic [WIDTH-1:0] read_q,

  // BIST SIDE
  input  logic             bist_sel,
  input  logic             bist_valid,
  input  logic             bist_write,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_compare,
  input  logic             bist_clear,
  output logic             fail
);

  // OPERATION REGISTERS
  logic             sel_q;
  logic             op_valid_q;
  logic             op_write_q;
  logic [7:0]       op_addr_q;
  logic             op_data_q;
  logic             op_compare_q;
  logic             check_q;
  logic             check_data_q;
  logic             expect_q;
  logic             expect_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_q <= 1'b0;
      op_valid_q <= 1'b0;
      op_compare_q <= 1'b0;
      check_q <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      sel_q <= bist_sel;
      op_valid_q <= bist_valid;
      op_compare_q <= bist_valid & ~bist_write & bist_compare;
      check_q <= op_compare_q;
      expect_q <= check_q;
    end
  end

  always_ff @(posedge clk) begin
    op_write_q <= bist_write;
    op_addr_q <= bist_addr;
    op_data_q <= bist_data;
    check_data_q <= op_data_q;
    expect_data_q <= check_data_q;
  end

  // MACRO INPUT MUX
  logic             ram_ce;
  logic             ram_we;
  logic [7:0]       ram_addr;
  logic [WIDTH-1:0] ram_wdata;
  logic [WIDTH-1:0] ram_rdata;

  assign ram_ce = sel_q ? op_valid_q : func_ce;
  assign ram_we = sel_q ? op_write_q : func_we;
  assign ram_addr = sel_q ? op_addr_q : func_addr;
  assign ram_wdata = sel_q ? {WIDTH{op_data_q}} : func_wdata;

  generate
    if (WIDTH == 128) begin : g_data
      lzc_ram_256x128 u_ram (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .rdata (ram_rdata)
      );
    end else begin : g_parity
      lzc_ram_256x32 u_ram (
        .clk   (clk),
        .ce    (ram_ce),
        .we    (ram_we),
        .addr  (ram_addr),
        .wdata (ram_wdata),
        .rdata (ram_rdata)
      );
    end
  endgenerate

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (sel_q || func_capture) begin
      read_q <= ram_rdata;
    end
  end

  // COMPARE AND STICKY FAIL
  logic mismatch;

  assign mismatch = (read_q != {WIDTH{expect_data_q}});

  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      fail <= 1'b0;
    end else if (expect_q && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
