// BIST broadcast bus to the engines and the drain and fail status coming back.
module lzc_bist_broadcast (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bist_sel,
  input  logic              bist_op_valid,
  input  logic              bist_op_write,
  input  logic [7:0]        bist_op_addr,
  input  logic              bist_op_data,
  input  logic              bist_op_compare,
  input  logic              bist_clear,
  input  logic              bist_end,
  output logic [3:0]        engine_bist_sel,
  output logic [3:0]        engine_bist_op_valid,
  output logic [3:0]        engine_bist_op_write,
  output logic [3:0][7:0]   engine_bist_op_addr,
  output logic [3:0]        engine_bist_op_data,
  output logic [3:0]        engine_bist_op_compare,
  output logic [3:0]        engine_bist_clear,
  output logic [3:0]        engine_bist_end,
  input  logic [3:0][15:0]  engine_bist_fail,
  input  logic              west_busy,
  input  logic              east_busy,
  output logic              lanes_idle,
  output logic              fail_any
);

  localparam int FIELDS = 11;

  logic [FIELDS-1:0] fields;
  logic [3:0]        control;
  logic [FIELDS-1:0] fields_q1;
  logic [FIELDS-1:0] fields_q2;
  logic [3:0]        control_q1;
  logic [3:0]        control_q2;
  logic [3:0]        fail_q1;
  logic [3:0]        fail_q2;
  logic              west_busy_q1;
  logic              west_busy_q2;
  logic              east_busy_q1;
  logic              east_busy_q2;

  assign control = {bist_sel, bist_op_valid, bist_clear, bist_end};
  assign fields = {bist_op_write, bist_op_addr, bist_op_data, bist_op_compare};

  // BROADCAST
  // One two-register chain feeds all four engines, so every engine sees each operation in the same cycle.
  // The second register belongs midway between the west and east engine pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q1 <= 4'd0;
      control_q2 <= 4'd0;
    end else begin
      control_q1 <= control;
      control_q2 <= control_q1;
    end
  end

  always_ff @(posedge clk) begin
    fields_q1 <= fields;
    fields_q2 <= fields_q1;
  end

  for (genvar e = 0; e < 4; e++) begin : g_engine
    assign {engine_bist_sel[e], engine_bist_op_valid[e], engine_bist_clear[e], engine_bist_end[e]} = control_q2;
    assign {engine_bist_op_write[e], engine_bist_op_addr[e], engine_bist_op_data[e], engine_bist_op_compare[e]} = fields_q2;
  end

  // STATUS RETURN
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      fail_q1[e] <= |engine_bist_fail[e];
    end
    fail_q2 <= fail_q1;
    west_busy_q1 <= west_busy;
    west_busy_q2 <= west_busy_q1;
    east_busy_q1 <= east_busy;
    east_busy_q2 <= east_busy_q1;
  end

  assign lanes_idle = ~west_busy_q2 & ~east_busy_q2;
  assign fail_any = |fail_q2;

endmodule
