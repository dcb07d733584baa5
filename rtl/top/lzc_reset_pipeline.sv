// Reset register at the pin, its copies for the spine and engines, and the input release count.
module lzc_reset_pipeline (
  input  logic       clk,
  input  logic       rst_n,
  output logic       spine_rst_n,
  output logic       band_rst_n,
  output logic [3:0] engine_rst_n,
  output logic       input_enable
);

  // s_axis_tready rises at count 160 after the pin is first sampled high; this register leads it by one.
  localparam logic [7:0] ENABLE_COUNT = 8'd158;

  logic       pin_q;
  logic       band_reset_q;  // active high, so that synthesis keeps it apart from pin_q
  logic       engine_q1;
  logic       engine_q2;
  logic [7:0] count;
  logic       enable_q;

  // PIPELINE
  // One chain feeds all four engines, so they leave reset in the same cycle; the last register sits between the pairs.
  // The band and east column take a second pin register, placed midway along the spine, because one
  // register can't reach from the west pins to the east output registers in a cycle.
  always_ff @(posedge clk) begin
    pin_q <= rst_n;
    engine_q1 <= pin_q;
    engine_q2 <= engine_q1;
  end

  // The band stays in reset until the engines' port registers have taken theirs, whatever the reset's width.
  // Otherwise a short reset lets an engine still running push tokens of its old blocks into the band.
  always_ff @(posedge clk) begin
    band_reset_q <= ~(rst_n & pin_q & engine_q1 & engine_q2);
  end

  // RELEASE COUNT
  always_ff @(posedge clk) begin
    if (!pin_q) begin
      count <= 8'd0;
      enable_q <= 1'b0;
    end else begin
      if (!enable_q) begin
        count <= count + 8'd1;
      end
      if (count == ENABLE_COUNT) begin
        enable_q <= 1'b1;
      end
    end
  end

  assign spine_rst_n = pin_q;
  assign band_rst_n = ~band_reset_q;
  assign engine_rst_n = {4{engine_q2}};
  assign input_enable = enable_q;

endmodule
