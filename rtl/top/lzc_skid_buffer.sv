// Two-entry skid buffer with registered valid, data and ready.
module lzc_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             skid_valid;
  logic             ready_q;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             advance;
  logic             skid_valid_next;

  assign take = in_valid & ready_q;
  assign advance = ~main_valid | out_ready;
  assign skid_valid_next = ~advance & (skid_valid | take);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (advance) begin
        main_valid <= skid_valid | take;
      end
      skid_valid <= skid_valid_next;
      ready_q <= ~skid_valid_next;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (advance) begin
      if (skid_valid) begin
        main_data <= skid_data;
      end else if (take) begin
        main_data <= in_data;
      end
    end
    if (~advance & take) begin
      skid_data <= in_data;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
