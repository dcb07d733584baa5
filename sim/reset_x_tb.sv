// Four-state testbench that finds unknown control outputs of the top after power-on and mid-traffic resets.
`timescale 1ns/1ps
module reset_x_tb;

  localparam int RESET_CYCLES = 4;
  localparam int RESET_TO_READY = 160;
  localparam logic [7:0] OP_STATUS = 8'h04;

  // DESIGN
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic [1:0]   s_axis_tdest;
  logic         s_axis_tuser;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [79:0]  tok_data [4];
  logic [3:0]   tok_valid;
  logic [37:0]  test_so;
  logic         test_bist_done;
  logic         test_bist_fail;

  lzc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_tok0_data    (tok_data[0]),
    .m_tok0_valid   (tok_valid[0]),
    .m_tok0_ready   (1'b1),
    .m_tok1_data    (tok_data[1]),
    .m_tok1_valid   (tok_valid[1]),
    .m_tok1_ready   (1'b1),
    .m_tok2_data    (tok_data[2]),
    .m_tok2_valid   (tok_valid[2]),
    .m_tok2_ready   (1'b1),
    .m_tok3_data    (tok_data[3]),
    .m_tok3_valid   (tok_valid[3]),
    .m_tok3_ready   (1'b1),
    .test_se        (1'b0),
    .test_si        ('x),
    .test_so        (test_so),
    .test_bist_done (test_bist_done),
    .test_bist_fail (test_bist_fail)
  );

  always #0.5 clk = ~clk;

  // CHECKS
  // Outputs are judged at the falling edge. in_reset counts the rising edges that sampled rst_n low,
  // and since_release the edges since the first one that sampled it high.
  int errors = 0;
  int cycle = 0;
  int in_reset = 0;
  int since_release = -1;
  int ready_rise = -1;
  int tokens [4] = '{0, 0, 0, 0};

  task automatic error(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL: cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      in_reset++;
      since_release = -1;
    end else if (in_reset > 0 || since_release >= 0) begin
      in_reset = 0;
      since_release++;
    end
  end

  // Every control output comes from registers, so each must be unknown before the first clock edge.
  // A known value there means that the simulation is not four-state or that a register starts known.
  task automatic expect_unknown(input string name, input logic value);
    if (value !== 1'bx) begin
      error($sformatf("%s is %b before the first clock edge", name, value));
    end
  endtask

  initial begin
    #0.25;
    $display("reset_x: before the first clock edge: tready %b, valid %b, bist_done %b, bist_fail %b",
      s_axis_tready, tok_valid, test_bist_done, test_bist_fail);
    expect_unknown("s_axis_tready", s_axis_tready);
    for (int e = 0; e < 4; e++) begin
      expect_unknown($sformatf("m_tok%0d_valid", e), tok_valid[e]);
    end
    expect_unknown("test_bist_done", test_bist_done);
    expect_unknown("test_bist_fail", test_bist_fail);
  end

  always @(negedge clk) begin
    if (since_release >= 0 && ready_rise < 0 && s_axis_tready === 1'b1) begin
      ready_rise = since_release;
      if (ready_rise != RESET_TO_READY) begin
        error($sformatf("s_axis_tready rose %0d cycles after rst_n was sampled high, not %0d", ready_rise, RESET_TO_READY));
      end
    end

    // The stream is held off from the first reset cycle and the token outputs from the second.
    if (in_reset >= 1 || (since_release >= 0 && ready_rise < 0)) begin
      if (s_axis_tready !== 1'b0) begin
        error($sformatf("s_axis_tready is %b in reset or before its release", s_axis_tready));
      end
    end
    if (in_reset >= 2 || (since_release >= 0 && ready_rise < 0)) begin
      for (int e = 0; e < 4; e++) begin
        if (tok_valid[e] !== 1'b0) begin
          error($sformatf("m_tok%0d_valid is %b in reset or before s_axis_tready rose", e, tok_valid[e]));
        end
      end
    end

    // After the reset every control output is known, and token data while its valid is high.
    if (since_release >= 0) begin
      if ((^{s_axis_tready, tok_valid, test_bist_done, test_bist_fail}) === 1'bx) begin
        error($sformatf("control outputs unknown %0d cycles after reset: tready %b, valid %b, bist_done %b, bist_fail %b",
          since_release, s_axis_tready, tok_valid, test_bist_done, test_bist_fail));
      end
      for (int e = 0; e < 4; e++) begin
        if (tok_valid[e] === 1'b1) begin
          tokens[e]++;
          if ((^tok_data[e]) === 1'bx) begin
            error($sformatf("m_tok%0d_data is %h while valid", e, tok_data[e]));
          end
        end
      end
    end
  end

  // SOURCE
  // Data inputs are unknown whenever valid is low.
  task automatic idle_bus();
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tkeep = 'x;
    s_axis_tlast = 1'bx;
    s_axis_tdest = 'x;
    s_axis_tuser = 1'bx;
  endtask

  // A beat is held until a rising edge takes it. Ready is a register output, so the value seen at the
  // falling edge is the one that the next rising edge uses.
  task automatic send_beat(input logic [255:0] data, input logic [1:0] dest, input logic last, input logic user);
    logic ready;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tkeep = '1;
    s_axis_tlast = last;
    s_axis_tdest = dest;
    s_axis_tuser = user;
    do begin
      @(negedge clk);
      ready = s_axis_tready;
      @(posedge clk);
    end while (ready !== 1'b1);
    #0.1;
    idle_bus();
  endtask

  // Three beats per engine, interleaved, with repeats so that the engines make copies.
  task automatic send_blocks(input int seed);
    logic [255:0] data;
    for (int beat = 0; beat < 3; beat++) begin
      for (int e = 0; e < 4; e++) begin
        for (int b = 0; b < 32; b++) begin
          data[8*b +: 8] = 8'(((b % (7 + e)) + seed) * 13);
        end
        send_beat(data, 2'(e), beat == 2, 1'b0);
      end
    end
    for (int e = 0; e < 4; e++) begin
      send_beat({248'd0, OP_STATUS}, 2'(e), 1'b1, 1'b1);
    end
  endtask

  task automatic reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    ready_rise = -1;
  endtask

  task automatic wait_ready();
    int limit = 0;
    while (ready_rise < 0 && limit < RESET_TO_READY + 100) begin
      @(negedge clk);
      limit++;
    end
    if (ready_rise < 0) begin
      error("s_axis_tready never rose");
    end
  endtask

  // SEQUENCE
  initial begin
    idle_bus();

    // power-on reset, then blocks and STATUS on every engine
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    send_blocks(1);
    repeat (100) @(negedge clk);

    // reset with blocks in flight, and a beat that waits through it for the first ready cycle
    fork
      send_blocks(2);
      begin
        repeat (6) @(negedge clk);
        reset(RESET_CYCLES);
      end
    join_any
    disable fork;
    #0.1;
    s_axis_tvalid = 1'b0;
    while (rst_n !== 1'b1) begin
      @(negedge clk);
    end
    send_blocks(3);
    repeat (100) @(negedge clk);

    // REPORT
    for (int e = 0; e < 4; e++) begin
      if (tokens[e] == 0) begin
        error($sformatf("engine %0d sent no token, so its data was never judged", e));
      end
    end
    $display("reset_x: tokens per engine %0d %0d %0d %0d, %0d errors", tokens[0], tokens[1], tokens[2], tokens[3], errors);
    if (errors != 0) begin
      $display("reset_x: FAIL");
      $fatal(1);
    end
    $display("reset_x: PASS");
    $finish;
  end

endmodule
