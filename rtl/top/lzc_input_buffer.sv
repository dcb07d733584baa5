// West-edge skid buffer for the input stream, holding the stream off during reset and BIST.
module lzc_input_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_pin,
  input  logic         input_enable,
  input  logic         release_hold,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tdest,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic         start_seen,
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [255:0] beat_data,
  output logic [31:0]  beat_keep,
  output logic         beat_last,
  output logic [1:0]   beat_dest,
  output logic         beat_user
);

  localparam int WIDTH = 292;
  localparam logic [7:0] BIST_START = 8'h80;

  logic             main_valid;
  logic             skid_valid;
  logic             ready_q;
  logic             hold_q;
  logic [WIDTH-1:0] in_data;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             advance;
  logic             skid_valid_next;
  logic             start_taken;
  logic             start_q;
  logic             hold_next;

  assign in_data = {s_axis_tuser, s_axis_tdest, s_axis_tlast, s_axis_tkeep, s_axis_tdata};
  assign take = s_axis_tvalid & ready_q;
  assign advance = ~main_valid | beat_ready;
  assign skid_valid_next = ~advance & (skid_valid | take);

  // The start beat is recognised at the pins so that ready falls right behind it.
  assign start_taken = take & s_axis_tuser & (s_axis_tdata[7:0] == BIST_START);
  assign hold_next = (hold_q | start_taken) & ~release_hold;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      hold_q <= 1'b0;
    end else begin
      if (advance) begin
        main_valid <= skid_valid | take;
      end
      skid_valid <= skid_valid_next;
      hold_q <= hold_next;
    end
  end

  // The raw pin clears ready in the first reset cycle, one cycle ahead of the registered reset.
  // Ready is low in reset, so start_q needs no reset of its own.
  always_ff @(posedge clk) begin
    ready_q <= rst_n_pin & rst_n & input_enable & ~hold_next & ~skid_valid_next;
    start_q <= start_taken;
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

  assign s_axis_tready = ready_q;
  assign start_seen = start_q;
  assign beat_valid = main_valid;
  assign beat_data = main_data[255:0];
  assign beat_keep = main_data[287:256];
  assign beat_last = main_data[288];
  assign beat_dest = main_data[290:289];
  assign beat_user = main_data[291];

endmodule
