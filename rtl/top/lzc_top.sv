// Top level of the LZ match stage, dealing the input stream to four engines and returning their tokens.
module lzc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tdest,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [79:0]  m_tok0_data,
  output logic         m_tok0_valid,
  input  logic         m_tok0_ready,
  output logic [79:0]  m_tok1_data,
  output logic         m_tok1_valid,
  input  logic         m_tok1_ready,
  output logic [79:0]  m_tok2_data,
  output logic         m_tok2_valid,
  input  logic         m_tok2_ready,
  output logic [79:0]  m_tok3_data,
  output logic         m_tok3_valid,
  input  logic         m_tok3_ready,
  input  logic         test_se,
  input  logic [37:0]  test_si,
  output logic [37:0]  test_so,
  output logic         test_bist_done,
  output logic         test_bist_fail
);

  localparam int WORD_WIDTH = 70;
  localparam int TOKEN_WIDTH = 80;

  // RESET
  logic       spine_rst_n;
  logic       band_rst_n;
  logic [3:0] engine_rst_n;
  logic       input_enable;

  lzc_reset_pipeline u_reset_pipeline (
    .clk          (clk),
    .rst_n        (rst_n),
    .spine_rst_n  (spine_rst_n),
    .band_rst_n   (band_rst_n),
    .engine_rst_n (engine_rst_n),
    .input_enable (input_enable)
  );

  // INPUT BUFFER
  logic         release_hold;
  logic         start_seen;
  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic [31:0]  beat_keep;
  logic         beat_last;
  logic [1:0]   beat_dest;
  logic         beat_user;

  lzc_input_buffer u_input_buffer (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .rst_n_pin     (rst_n),
    .input_enable  (input_enable),
    .release_hold  (release_hold),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .start_seen    (start_seen),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_last     (beat_last),
    .beat_dest     (beat_dest),
    .beat_user     (beat_user)
  );

  // DEALER
  logic             bist_idle;
  logic             bist_start;
  logic [3:0]       lane_valid;
  logic [3:0]       lane_ready;
  logic [3:0][63:0] lane_data;
  logic [3:0][3:0]  lane_bytes;
  logic [3:0]       lane_last;
  logic [3:0]       lane_cfg;
  logic [3:0]       lane_busy;

  lzc_dealer u_dealer (
    .clk        (clk),
    .rst_n      (spine_rst_n),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .beat_keep  (beat_keep),
    .beat_last  (beat_last),
    .beat_dest  (beat_dest),
    .beat_user  (beat_user),
    .bist_idle  (bist_idle),
    .bist_start (bist_start),
    .word_valid (lane_valid),
    .word_ready (lane_ready),
    .word_data  (lane_data),
    .word_bytes (lane_bytes),
    .word_last  (lane_last),
    .word_cfg   (lane_cfg),
    .lane_busy  (lane_busy)
  );

  // BIST CONTROLLER
  logic       lanes_idle;
  logic       fail_any;
  logic       bist_sel;
  logic       bist_op_valid;
  logic       bist_op_write;
  logic [7:0] bist_op_addr;
  logic       bist_op_data;
  logic       bist_op_compare;
  logic       bist_clear;
  logic       bist_end;

  lzc_bist_controller u_bist_controller (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .start           (bist_start),
    .start_seen      (start_seen),
    .idle            (bist_idle),
    .lanes_idle      (lanes_idle),
    .fail_any        (fail_any),
    .bist_sel        (bist_sel),
    .bist_op_valid   (bist_op_valid),
    .bist_op_write   (bist_op_write),
    .bist_op_addr    (bist_op_addr),
    .bist_op_data    (bist_op_data),
    .bist_op_compare (bist_op_compare),
    .bist_clear      (bist_clear),
    .bist_end        (bist_end),
    .release_hold    (release_hold),
    .test_bist_done  (test_bist_done),
    .test_bist_fail  (test_bist_fail)
  );

  // BIST BROADCAST
  logic [3:0]       engine_bist_sel;
  logic [3:0]       engine_bist_op_valid;
  logic [3:0]       engine_bist_op_write;
  logic [3:0][7:0]  engine_bist_op_addr;
  logic [3:0]       engine_bist_op_data;
  logic [3:0]       engine_bist_op_compare;
  logic [3:0]       engine_bist_clear;
  logic [3:0]       engine_bist_end;
  logic [3:0][15:0] engine_bist_fail;
  logic             west_busy;
  logic             east_busy;

  lzc_bist_broadcast u_bist_broadcast (
    .clk                    (clk),
    .rst_n                  (spine_rst_n),
    .bist_sel               (bist_sel),
    .bist_op_valid          (bist_op_valid),
    .bist_op_write          (bist_op_write),
    .bist_op_addr           (bist_op_addr),
    .bist_op_data           (bist_op_data),
    .bist_op_compare        (bist_op_compare),
    .bist_clear             (bist_clear),
    .bist_end               (bist_end),
    .engine_bist_sel        (engine_bist_sel),
    .engine_bist_op_valid   (engine_bist_op_valid),
    .engine_bist_op_write   (engine_bist_op_write),
    .engine_bist_op_addr    (engine_bist_op_addr),
    .engine_bist_op_data    (engine_bist_op_data),
    .engine_bist_op_compare (engine_bist_op_compare),
    .engine_bist_clear      (engine_bist_clear),
    .engine_bist_end        (engine_bist_end),
    .engine_bist_fail       (engine_bist_fail),
    .west_busy              (west_busy),
    .east_busy              (east_busy),
    .lanes_idle             (lanes_idle),
    .fail_any               (fail_any)
  );

  // ENGINES AND THEIR WORD AND TOKEN PATHS
  logic [3:0]                  word_valid;
  logic [3:0]                  word_ready;
  logic [3:0][WORD_WIDTH-1:0]  word_bundle;
  logic [3:0]                  tok_valid;
  logic [3:0]                  tok_ready;
  logic [3:0][TOKEN_WIDTH-1:0] tok_data;
  logic [3:0]                  east_valid;
  logic [3:0]                  east_ready;
  logic [3:0][TOKEN_WIDTH-1:0] east_data;
  logic [1:0]                  band_busy;
  logic [3:0][7:0]             engine_test_so;

  for (genvar e = 0; e < 4; e++) begin : g_engine
    if (e < 2) begin : g_west
      // West engines take words straight from the dealer and send tokens through two band stages.
      logic                   mid_valid;
      logic                   mid_ready;
      logic [TOKEN_WIDTH-1:0] mid_data;

      assign word_valid[e] = lane_valid[e];
      assign lane_ready[e] = word_ready[e];
      assign word_bundle[e] = {lane_data[e], lane_bytes[e], lane_last[e], lane_cfg[e]};

      lzc_skid_buffer #(
        .WIDTH (TOKEN_WIDTH)
      ) u_token_stage0 (
        .clk       (clk),
        .rst_n     (band_rst_n),
        .in_valid  (tok_valid[e]),
        .in_ready  (tok_ready[e]),
        .in_data   (tok_data[e]),
        .out_valid (mid_valid),
        .out_ready (mid_ready),
        .out_data  (mid_data)
      );

      lzc_skid_buffer #(
        .WIDTH (TOKEN_WIDTH)
      ) u_token_stage1 (
        .clk       (clk),
        .rst_n     (band_rst_n),
        .in_valid  (mid_valid),
        .in_ready  (mid_ready),
        .in_data   (mid_data),
        .out_valid (east_valid[e]),
        .out_ready (east_ready[e]),
        .out_data  (east_data[e])
      );
    end else begin : g_east
      // East engines take words through two band stages and send tokens straight to the east column.
      logic                  mid_valid;
      logic                  mid_ready;
      logic [WORD_WIDTH-1:0] mid_data;

      lzc_skid_buffer #(
        .WIDTH (WORD_WIDTH)
      ) u_word_stage0 (
        .clk       (clk),
        .rst_n     (band_rst_n),
        .in_valid  (lane_valid[e]),
        .in_ready  (lane_ready[e]),
        .in_data   ({lane_data[e], lane_bytes[e], lane_last[e], lane_cfg[e]}),
        .out_valid (mid_valid),
        .out_ready (mid_ready),
        .out_data  (mid_data)
      );

      lzc_skid_buffer #(
        .WIDTH (WORD_WIDTH)
      ) u_word_stage1 (
        .clk       (clk),
        .rst_n     (band_rst_n),
        .in_valid  (mid_valid),
        .in_ready  (mid_ready),
        .in_data   (mid_data),
        .out_valid (word_valid[e]),
        .out_ready (word_ready[e]),
        .out_data  (word_bundle[e])
      );

      assign east_valid[e] = tok_valid[e];
      assign tok_ready[e] = east_ready[e];
      assign east_data[e] = tok_data[e];
      // A stage whose ready is low holds a word in its skid entry.
      assign band_busy[e - 2] = mid_valid | word_valid[e] | ~lane_ready[e] | ~mid_ready;
    end
  end

  lzc_engine u_engine0 (
    .clk             (clk),
    .rst_n           (engine_rst_n[0]),
    .word_data       (word_bundle[0][69:6]),
    .word_bytes      (word_bundle[0][5:2]),
    .word_last       (word_bundle[0][1]),
    .word_cfg        (word_bundle[0][0]),
    .word_valid      (word_valid[0]),
    .word_ready      (word_ready[0]),
    .tok_data        (tok_data[0]),
    .tok_valid       (tok_valid[0]),
    .tok_ready       (tok_ready[0]),
    .bist_sel        (engine_bist_sel[0]),
    .bist_op_valid   (engine_bist_op_valid[0]),
    .bist_op_write   (engine_bist_op_write[0]),
    .bist_op_addr    (engine_bist_op_addr[0]),
    .bist_op_data    (engine_bist_op_data[0]),
    .bist_op_compare (engine_bist_op_compare[0]),
    .bist_clear      (engine_bist_clear[0]),
    .bist_end        (engine_bist_end[0]),
    .bist_fail       (engine_bist_fail[0]),
    .test_se         (test_se),
    .test_si         (test_si[13:6]),
    .test_so         (engine_test_so[0])
  );

  lzc_engine u_engine1 (
    .clk             (clk),
    .rst_n           (engine_rst_n[1]),
    .word_data       (word_bundle[1][69:6]),
    .word_bytes      (word_bundle[1][5:2]),
    .word_last       (word_bundle[1][1]),
    .word_cfg        (word_bundle[1][0]),
    .word_valid      (word_valid[1]),
    .word_ready      (word_ready[1]),
    .tok_data        (tok_data[1]),
    .tok_valid       (tok_valid[1]),
    .tok_ready       (tok_ready[1]),
    .bist_sel        (engine_bist_sel[1]),
    .bist_op_valid   (engine_bist_op_valid[1]),
    .bist_op_write   (engine_bist_op_write[1]),
    .bist_op_addr    (engine_bist_op_addr[1]),
    .bist_op_data    (engine_bist_op_data[1]),
    .bist_op_compare (engine_bist_op_compare[1]),
    .bist_clear      (engine_bist_clear[1]),
    .bist_end        (engine_bist_end[1]),
    .bist_fail       (engine_bist_fail[1]),
    .test_se         (test_se),
    .test_si         (test_si[21:14]),
    .test_so         (engine_test_so[1])
  );

  lzc_engine u_engine2 (
    .clk             (clk),
    .rst_n           (engine_rst_n[2]),
    .word_data       (word_bundle[2][69:6]),
    .word_bytes      (word_bundle[2][5:2]),
    .word_last       (word_bundle[2][1]),
    .word_cfg        (word_bundle[2][0]),
    .word_valid      (word_valid[2]),
    .word_ready      (word_ready[2]),
    .tok_data        (tok_data[2]),
    .tok_valid       (tok_valid[2]),
    .tok_ready       (tok_ready[2]),
    .bist_sel        (engine_bist_sel[2]),
    .bist_op_valid   (engine_bist_op_valid[2]),
    .bist_op_write   (engine_bist_op_write[2]),
    .bist_op_addr    (engine_bist_op_addr[2]),
    .bist_op_data    (engine_bist_op_data[2]),
    .bist_op_compare (engine_bist_op_compare[2]),
    .bist_clear      (engine_bist_clear[2]),
    .bist_end        (engine_bist_end[2]),
    .bist_fail       (engine_bist_fail[2]),
    .test_se         (test_se),
    .test_si         (test_si[29:22]),
    .test_so         (engine_test_so[2])
  );

  lzc_engine u_engine3 (
    .clk             (clk),
    .rst_n           (engine_rst_n[3]),
    .word_data       (word_bundle[3][69:6]),
    .word_bytes      (word_bundle[3][5:2]),
    .word_last       (word_bundle[3][1]),
    .word_cfg        (word_bundle[3][0]),
    .word_valid      (word_valid[3]),
    .word_ready      (word_ready[3]),
    .tok_data        (tok_data[3]),
    .tok_valid       (tok_valid[3]),
    .tok_ready       (tok_ready[3]),
    .bist_sel        (engine_bist_sel[3]),
    .bist_op_valid   (engine_bist_op_valid[3]),
    .bist_op_write   (engine_bist_op_write[3]),
    .bist_op_addr    (engine_bist_op_addr[3]),
    .bist_op_data    (engine_bist_op_data[3]),
    .bist_op_compare (engine_bist_op_compare[3]),
    .bist_clear      (engine_bist_clear[3]),
    .bist_end        (engine_bist_end[3]),
    .bist_fail       (engine_bist_fail[3]),
    .test_se         (test_se),
    .test_si         (test_si[37:30]),
    .test_so         (engine_test_so[3])
  );

  // EAST OUTPUT REGISTERS
  logic [3:0]                  out_valid;
  logic [3:0]                  out_ready;
  logic [3:0][TOKEN_WIDTH-1:0] out_data;

  assign out_ready = {m_tok3_ready, m_tok2_ready, m_tok1_ready, m_tok0_ready};

  for (genvar e = 0; e < 4; e++) begin : g_output
    lzc_skid_buffer #(
      .WIDTH (TOKEN_WIDTH)
    ) u_output_stage (
      .clk       (clk),
      .rst_n     (band_rst_n),
      .in_valid  (east_valid[e]),
      .in_ready  (east_ready[e]),
      .in_data   (east_data[e]),
      .out_valid (out_valid[e]),
      .out_ready (out_ready[e]),
      .out_data  (out_data[e])
    );
  end

  assign m_tok0_data = out_data[0];
  assign m_tok1_data = out_data[1];
  assign m_tok2_data = out_data[2];
  assign m_tok3_data = out_data[3];
  assign m_tok0_valid = out_valid[0];
  assign m_tok1_valid = out_valid[1];
  assign m_tok2_valid = out_valid[2];
  assign m_tok3_valid = out_valid[3];

  // DRAIN STATUS
  assign west_busy = lane_busy[0] | lane_busy[1];
  assign east_busy = lane_busy[2] | lane_busy[3] | band_busy[0] | band_busy[1];

  // SCAN
  // The top's own chains 0 to 5 are stitched after synthesis, so their outputs are tied low here.
  assign test_so = {engine_test_so[3], engine_test_so[2], engine_test_so[1], engine_test_so[0], 6'd0};

  // COLLAR SELECT IDLE RULE
  // These histories feed only the assertion, so synthesis removes them with it.
  logic       reset_released;
  logic [3:0] word_transfer;
  logic       engine_idle;
  logic [4:0] reset_history;
  logic [3:0] idle_history;
  logic [2:0] select_history;

  assign reset_released = spine_rst_n & (&engine_rst_n);
  assign word_transfer = word_valid & word_ready;
  assign engine_idle = ~(|word_transfer) & ~(|engine_bist_op_valid) & ~(|engine_bist_end);

  always @(posedge clk) begin
    reset_history <= {reset_history[3:0], reset_released};
    idle_history <= {idle_history[2:0], engine_idle};
    select_history <= {select_history[1:0], engine_bist_sel[0]};
  end

  // The selects at the engine ports move only with two idle cycles before and after the change.
  always @(posedge clk) begin
    if (reset_released && (&reset_history) && (select_history[1] != select_history[2])) begin
      collar_select_idle : assert (engine_idle && (&idle_history))
        else $error("collar select changed next to a macro access");
    end
  end

endmodule
