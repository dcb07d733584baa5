// Reset and BIST port registers, hash bank clearing and the BIST result token.
module lzc_engine_ctrl
  import lzc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        rst,

  input  logic        bist_sel,
  input  logic        bist_op_valid,
  input  logic        bist_op_write,
  input  logic [7:0]  bist_op_addr,
  input  logic        bist_op_data,
  input  logic        bist_op_compare,
  input  logic        bist_clear,
  input  logic        bist_end,
  input  logic [15:0] fail_bits,

  output logic        sel_q,
  output logic        op_valid_q,
  output logic        op_write_q,
  output logic [7:0]  op_addr_q,
  output logic        op_data_q,
  output logic        op_compare_q,
  output logic        clear_fail_q,

  output logic        clear,
  output logic [6:0]  clear_addr,
  output logic        hold_input,
  output logic        bist_push,
  output logic [79:0] bist_token
);

  // PORT REGISTERS
  logic rst_n_q;
  logic end_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = ~rst_n_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_q <= 1'b0;
      op_valid_q <= 1'b0;
      op_compare_q <= 1'b0;
      clear_fail_q <= 1'b0;
      end_q <= 1'b0;
    end else begin
      sel_q <= bist_sel;
      op_valid_q <= bist_op_valid;
      op_compare_q <= bist_op_compare;
      clear_fail_q <= bist_clear;
      end_q <= bist_end;
    end
  end

  always_ff @(posedge clk) begin
    op_write_q <= bist_op_write;
    op_addr_q <= bist_op_addr;
    op_data_q <= bist_op_data;
  end

  // HASH BANK CLEAR
  always_ff @(posedge clk) begin
    if (rst) begin
      clear <= 1'b1;
      clear_addr <= 7'd0;
    end else if (end_q) begin
      clear <= 1'b1;
      clear_addr <= 7'd0;
    end else if (clear) begin
      clear_addr <= clear_addr + 7'd1;
      if (clear_addr == 7'd127) begin
        clear <= 1'b0;
      end
    end
  end

  assign hold_input = clear | sel_q | end_q;

  // BIST RESULT TOKEN
  assign bist_push = end_q;
  assign bist_token = {KIND_CTRL, 1'b1, CTRL_BIST, 9'd0, 48'd0, fail_bits};

endmodule
