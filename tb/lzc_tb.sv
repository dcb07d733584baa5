module lzc_tb;
  import lzc_ref_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  // SOURCE RECORD KINDS
  localparam int ITEM_BLOCK  = 0;
  localparam int ITEM_STATUS = 1;
  localparam int ITEM_BIST   = 2;

  localparam int RESET_TO_READY = 160;
  localparam int BIST_LIMIT     = 20000;

  // CLOCK, RESET AND PORTS
  real         period_ns;
  logic        clk;
  logic        rst_n;
  logic [255:0] s_axis_tdata;
  logic [31:0] s_axis_tkeep;
  logic        s_axis_tlast;
  logic [1:0]  s_axis_tdest;
  logic        s_axis_tuser;
  logic        s_axis_tvalid;
  wire         s_axis_tready;
  wire  [79:0] m_tok0_data;
  wire  [79:0] m_tok1_data;
  wire  [79:0] m_tok2_data;
  wire  [79:0] m_tok3_data;
  wire         m_tok0_valid;
  wire         m_tok1_valid;
  wire         m_tok2_valid;
  wire         m_tok3_valid;
  logic        m_tok0_ready;
  logic        m_tok1_ready;
  logic        m_tok2_ready;
  logic        m_tok3_ready;
  logic        test_se;
  logic [37:0] test_si;
  wire  [37:0] test_so;
  wire         test_bist_done;
  wire         test_bist_fail;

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
    .m_tok0_data    (m_tok0_data),
    .m_tok0_valid   (m_tok0_valid),
    .m_tok0_ready   (m_tok0_ready),
    .m_tok1_data    (m_tok1_data),
    .m_tok1_valid   (m_tok1_valid),
    .m_tok1_ready   (m_tok1_ready),
    .m_tok2_data    (m_tok2_data),
    .m_tok2_valid   (m_tok2_valid),
    .m_tok2_ready   (m_tok2_ready),
    .m_tok3_data    (m_tok3_data),
    .m_tok3_valid   (m_tok3_valid),
    .m_tok3_ready   (m_tok3_ready),
    .test_se        (test_se),
    .test_si        (test_si),
    .test_so        (test_so),
    .test_bist_done (test_bist_done),
    .test_bist_fail (test_bist_fail)
  );

  token_t tok_data [4];
  bit     tok_valid [4];
  bit     tok_ready [4];

  always_comb begin
    tok_data[0] = m_tok0_data;
    tok_data[1] = m_tok1_data;
    tok_data[2] = m_tok2_data;
    tok_data[3] = m_tok3_data;
    tok_valid[0] = m_tok0_valid;
    tok_valid[1] = m_tok1_valid;
    tok_valid[2] = m_tok2_valid;
    tok_valid[3] = m_tok3_valid;
  end

  assign m_tok0_ready = tok_ready[0];
  assign m_tok1_ready = tok_ready[1];
  assign m_tok2_ready = tok_ready[2];
  assign m_tok3_ready = tok_ready[3];

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // BEATS
  typedef struct {
    bit [255:0] data;
    bit [31:0]  keep;
    bit         last;
    bit [1:0]   dest;
    bit         user;
    bit         measure;
    int         label;
    int         gap;
  } beat_t;

  beat_t lane [4][$];                     // per-engine beats before interleaving
  beat_t beat_queue [$];                  // beats in the order the source offers them

  function automatic void add_packet(int engine, const ref byte unsigned data[$], input int label = 0,
                                     input bit measure = 1'b0);
    for (int first = 0; first < data.size(); first += 32) begin
      beat_t beat;
      int count;
      count = (data.size() - first < 32) ? data.size() - first : 32;
      beat.data = '0;
      beat.keep = '0;
      for (int j = 0; j < count; j++) begin
        beat.data[8 * j +: 8] = data[first + j];
        beat.keep[j] = 1'b1;
      end
      beat.last = (first + 32 >= data.size());
      beat.dest = 2'(engine);
      beat.user = 1'b0;
      beat.measure = measure;
      beat.label = label;
      beat.gap = 0;
      lane[engine].push_back(beat);
    end
  endfunction

  function automatic beat_t config_beat(int engine, bit [7:0] opcode, int label = 0);
    beat_t beat;
    beat.data = {8'h5A, 240'd0, opcode};
    beat.keep = 32'h0000_0001;
    beat.last = 1'b1;
    beat.dest = 2'(engine);
    beat.user = 1'b1;
    beat.measure = 1'b0;
    beat.label = label;
    beat.gap = 0;
    return beat;
  endfunction

  function automatic void add_config(int engine, bit [7:0] opcode);
    lane[engine].push_back(config_beat(engine, opcode));
  endfunction

  // Interleave the lanes beat by beat with the destination rotating 0, 1, 2, 3. An empty lane is
  // skipped, so an engine fed alone gets consecutive beats.
  function automatic void interleave(int limit = 0);
    int engine;
    int moved [4];
    engine = 0;
    moved = '{0, 0, 0, 0};
    forever begin
      bit any;
      any = 1'b0;
      for (int e = 0; e < 4; e++)
        if (lane[e].size() > 0 && (limit == 0 || moved[e] < limit))
          any = 1'b1;
      if (!any)
        break;
      if (lane[engine].size() > 0 && (limit == 0 || moved[engine] < limit)) begin
        beat_queue.push_back(lane[engine].pop_front());
        moved[engine]++;
      end
      engine = (engine + 1) % 4;
    end
  endfunction

  // BENCH STATE
  class source_item;
    int      kind;
    int      engine;
    block_t  data;
    bit      aborted;
    int      label;
    int      copies;
    int      largest_offset;
    bit      ended_by_error;
    token_t  error_token;
  endclass

  block_source stim;
  engine_model model [4];
  byte unsigned open_bytes [4][$];
  bit          open_packet [4];
  int          open_label [4];
  bit          discarding [4];
  expected_t   expected [4][$];
  token_t      received [4][$];
  token_t      group [4][$];
  token_t      closed [4][$];             // tokens of finished groups that wait for their input
  int          closed_sizes [4][$];
  source_item  items [4][$];
  source_item  finished [$];
  int          decoded_completed [4];
  int          decoded_failed [4];
  int          tokens_taken [4];
  int          group_length [4];

  int          cycle;
  int          errors;
  bit          in_reset;
  int          reset_edge_cycle;          // first edge that samples rst_n low
  bit [3:0]    stale_valid;               // engines whose token valid was seen high after a reset
  int          stale_cycles;
  int          reset_hold;
  int          reset_cycles;
  int          reset_count;
  bit          reset_power_on;
  int          cycle_limit;
  int          last_progress;
  int          beats_taken;

  // source
  beat_t       current;
  bit          have_current;
  int          gap_left;

  // sinks
  int          ready_mode;                // 0 always ready, 1 random drops
  bit          drop_after_end;
  int          drop_left [4];
  int          drop_turn [4];
  int          drops_after_end;
  bit          held_valid [4];
  token_t      held_data [4];

  // figures
  int          measure_first;
  int          measure_last;
  longint      measure_bytes;
  int          bist_start_cycle;
  int          bist_done_cycle;
  bit          bist_running;
  bit          bist_done_low;
  bit          bist_result_stale;
  int          reset_release_cycle;
  int          ready_rise_cycle;
  int          first_accept_cycle;

  function automatic void fail(string reason);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, reason);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  // MODEL FEED
  function automatic void take_model_tokens(int engine);
    while (model[engine].tokens.size() > 0)
      expected[engine].push_back(model[engine].tokens.pop_front());
    compare_tokens(engine);
  endfunction

  function automatic void close_block(int engine, bit aborted);
    source_item item;
    item = new();
    item.kind = ITEM_BLOCK;
    item.engine = engine;
    item.data = to_block(open_bytes[engine]);
    item.aborted = aborted;
    item.label = open_label[engine];
    items[engine].push_back(item);
    check_groups(engine);
    model[engine].run_block(item.data, aborted);
    open_bytes[engine].delete();
    open_packet[engine] = 1'b0;
    take_model_tokens(engine);
  endfunction

  function automatic void push_item(int engine, int kind, int label = 0);
    source_item item;
    item = new();
    item.kind = kind;
    item.engine = engine;
    item.label = label;
    items[engine].push_back(item);
    check_groups(engine);
  endfunction

  function automatic void beat_accepted(beat_t beat);
    int engine;
    engine = int'(beat.dest);
    last_progress = cycle;
    beats_taken++;
    if (first_accept_cycle < 0)
      first_accept_cycle = cycle + 1;

    if (beat.user) begin
      bit [7:0] opcode;
      opcode = beat.data[7:0];
      if (opcode == OP_BIST_START) begin
        bist_running = 1'b1;
        bist_start_cycle = cycle + 1;
        bist_done_cycle = -1;
        bist_done_low = 1'b0;
        bist_result_stale = 1'b0;
        for (int e = 0; e < 4; e++) begin
          if (open_packet[e]) begin
            close_block(e, 1'b1);
            discarding[e] = 1'b1;
          end
        end
        for (int e = 0; e < 4; e++) begin
          model[e].bist_end(16'h0000);
          push_item(e, ITEM_BIST);
          take_model_tokens(e);
        end
      end else if (!open_packet[engine] && !discarding[engine] && opcode >= OP_INJ_PARITY && opcode <= OP_STATUS) begin
        model[engine].config_word(opcode);
        if (opcode == OP_STATUS)
          push_item(engine, ITEM_STATUS, beat.label);
        take_model_tokens(engine);
      end
      return;
    end

    if (discarding[engine]) begin
      if (beat.last)
        discarding[engine] = 1'b0;
      return;
    end
    if (beat.measure) begin
      if (measure_first < 0)
        measure_first = cycle;
      else
        measure_bytes += $countones(beat.keep);
      measure_last = cycle;
    end
    if (!open_packet[engine])
      open_label[engine] = beat.label;
    open_packet[engine] = 1'b1;
    for (int j = 0; j < 32; j++)
      if (beat.keep[j])
        open_bytes[engine].push_back(beat.data[8 * j +: 8]);
    if (beat.last)
      close_block(engine, 1'b0);
  endfunction

  // SCOREBOARD
  function automatic void compare_tokens(int engine);
    while (received[engine].size() > 0 && expected[engine].size() > 0) begin
      token_t seen;
      expected_t want;
      seen = received[engine].pop_front();
      want = expected[engine].pop_front();
      if (seen !== want.token)
        fail($sformatf("engine %0d block %0d word %0d: expected %s, seen %s", engine, want.block, want.word,
                       token_text(want.token), token_text(seen)));
    end
  endfunction

  // A group of tokens ends with last set. ERROR can leave before the rest of its block has been
  // taken, so a group waits until its input is complete.
  function automatic void check_groups(int engine);
    while (closed_sizes[engine].size() > 0 && items[engine].size() > 0) begin
      int size;
      size = closed_sizes[engine].pop_front();
      group[engine].delete();
      for (int t = 0; t < size; t++)
        group[engine].push_back(closed[engine].pop_front());
      check_group(engine);
    end
  endfunction

  function automatic void check_group(int engine);
    source_item item;
    item = items[engine].pop_front();
    case (item.kind)
      ITEM_BLOCK: begin
        string reason;
        int copies;
        int largest;
        bit ended_by_error;
        if (!decode_block(group[engine], item.data, item.aborted, reason, copies, largest, ended_by_error))
          fail($sformatf("engine %0d: block of %0d bytes (label %0d) does not decode: %s", engine,
                         item.data.size(), item.label, reason));
        item.copies = copies;
        item.largest_offset = largest;
        item.ended_by_error = ended_by_error;
        item.error_token = group[engine][group[engine].size() - 1];
        decoded_completed[engine]++;
        if (ended_by_error)
          decoded_failed[engine]++;
      end
      ITEM_STATUS: begin
        token_t want;
        // a labelled STATUS beat carries the expected count of completed blocks, plus one
        if (item.label > 0)
          want = ctrl_token(CODE_STATUS, {48'd0, 16'(item.label - 1)});
        else
          want = ctrl_token(CODE_STATUS, {32'd0, 16'(decoded_failed[engine]), 16'(decoded_completed[engine])});
        if (group[engine].size() != 1 || group[engine][0] != want)
          fail($sformatf("engine %0d: STATUS expected %s, seen %s", engine, token_text(want),
                         token_text(group[engine][group[engine].size() - 1])));
      end
      default: begin
        if (group[engine].size() != 1 || group[engine][0] != ctrl_token(CODE_BIST, 64'd0))
          fail($sformatf("engine %0d: BIST result expected with no fail bits, seen %s", engine,
                         token_text(group[engine][group[engine].size() - 1])));
      end
    endcase
    finished.push_back(item);
  endfunction

  function automatic void token_taken(int engine, token_t token);
    last_progress = cycle;
    tokens_taken[engine]++;
    received[engine].push_back(token);
    compare_tokens(engine);
    closed[engine].push_back(token);
    if (token[77]) begin
      closed_sizes[engine].push_back(group_length[engine] + 1);
      group_length[engine] = 0;
      check_groups(engine);
    end else begin
      group_length[engine]++;
    end
    if (drop_after_end && token[79:78] == KIND_END && token[76:74] == 3'd0 && !token[77]) begin
      int lengths [3];
      lengths = '{1, 2, 50};
      drop_left[engine] = lengths[drop_turn[engine] % 3];
      drop_turn[engine]++;
      drops_after_end++;
    end
  endfunction

  function automatic void clear_state();
    for (int e = 0; e < 4; e++) begin
      model[e].reset();
      open_bytes[e].delete();
      open_packet[e] = 1'b0;
      open_label[e] = 0;
      discarding[e] = 1'b0;
      expected[e].delete();
      received[e].delete();
      group[e].delete();
      closed[e].delete();
      closed_sizes[e].delete();
      group_length[e] = 0;
      items[e].delete();
      decoded_completed[e] = 0;
      decoded_failed[e] = 0;
      drop_left[e] = 0;
      held_valid[e] = 1'b0;
    end
    bist_running = 1'b0;
  endfunction

  // CYCLE PROCESS
  // Everything is driven and sampled on the falling edge. Outputs are registers, so the values
  // seen here are those that the next rising edge samples, and a transfer is known in advance.
  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    bit take;
    bit settled;

    if (cycle > cycle_limit) begin
      $display("BENCH FAIL: watchdog at cycle %0d", cycle);
      $finish;
    end
    if (!bist_running && cycle - last_progress > 30000) begin
      $display("BENCH FAIL: no transfer for 30000 cycles at cycle %0d", cycle);
      $finish;
    end

    // reset
    // The first cycles of a power-on reset are not judged, because the flops start from random
    // states in gate simulation and the reset takes a few cycles to reach every register.
    if (reset_hold > 0) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_edge_cycle = cycle + 1;
        stale_valid = '0;
        stale_cycles = 0;
        reset_cycles = 0;
        reset_count++;
        ready_rise_cycle = -1;
        reset_release_cycle = -1;
        first_accept_cycle = -1;
        clear_state();
      end
      rst_n = 1'b0;
      reset_hold--;
      reset_cycles++;
    end else if (in_reset) begin
      rst_n = 1'b1;
      in_reset = 1'b0;
      reset_release_cycle = cycle + 1;
    end

    // A reset may be a single cycle, so the outputs are judged by the cycles since the reset edge.
    if (ready_rise_cycle < 0 && cycle >= reset_edge_cycle + (reset_power_on ? 4 : 0)) begin
      if ((in_reset || cycle < reset_release_cycle) && s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready high during reset (%0d cycles after the reset edge)", cycle - reset_edge_cycle));
      // Token valids take the registered reset, so they fall one cycle after s_axis_tready.
      if (cycle >= reset_edge_cycle + (reset_power_on ? 4 : 1)) begin
        for (int e = 0; e < 4; e++)
          if (tok_valid[e] !== 1'b0 && !stale_valid[e]) begin
            fail($sformatf("m_tok%0d_valid high %0s, %0d cycles after the reset edge (reset width %0d), with %s",
                           e, in_reset ? "during reset" : "after reset before s_axis_tready rose",
                           cycle - reset_edge_cycle, reset_cycles, token_text(tok_data[e])));
            stale_valid[e] = 1'b1;
          end
        if (tok_valid[0] !== 1'b0 || tok_valid[1] !== 1'b0 || tok_valid[2] !== 1'b0 || tok_valid[3] !== 1'b0)
          stale_cycles++;
      end
      if (!in_reset && reset_release_cycle >= 0 && cycle >= reset_release_cycle && s_axis_tready === 1'b1) begin
        ready_rise_cycle = cycle;
        last_progress = cycle;
        if (stale_cycles > 0)
          $display("a token was valid in %0d cycles between the reset and the rise of s_axis_tready", stale_cycles);
        // the release count is only stated for a reset of at least 4 cycles
        if (reset_cycles < 4)
          $display("s_axis_tready rose %0d cycles after rst_n was sampled high (reset width %0d)",
                   cycle - reset_release_cycle, reset_cycles);
        else if (cycle - reset_release_cycle != RESET_TO_READY)
          fail($sformatf("s_axis_tready rose %0d cycles after rst_n was sampled high, expected %0d",
                         cycle - reset_release_cycle, RESET_TO_READY));
      end else if (!in_reset && reset_release_cycle >= 0 && cycle - reset_release_cycle > RESET_TO_READY + 100) begin
        $display("BENCH FAIL: s_axis_tready did not rise after reset");
        $finish;
      end
    end

    // BIST checks
    if (bist_running && !in_reset) begin
      if (test_bist_done === 1'b0)
        bist_done_low = 1'b1;
      if (test_bist_done === 1'b1 && bist_done_low && bist_done_cycle < 0) begin
        bist_done_cycle = cycle;
        if (test_bist_fail !== 1'b0)
          fail("test_bist_fail high after BIST");
      end

      // the previous result is withdrawn in the cycle after the start beat is taken
      if (bist_done_cycle < 0 && cycle > bist_start_cycle) begin
        if (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0) begin
          if (!bist_result_stale)
            fail($sformatf("test_bist_done %b, test_bist_fail %b %0d cycles after the BIST_START beat taken at %0d",
                           test_bist_done, test_bist_fail, cycle - bist_start_cycle, bist_start_cycle));
          bist_result_stale = 1'b1;
        end else if (bist_result_stale) begin
          $display("test_bist_done and test_bist_fail fell %0d cycles after the BIST_START beat was taken",
                   cycle - bist_start_cycle);
          bist_result_stale = 1'b0;
        end
      end

      if (bist_done_cycle < 0 && cycle > bist_start_cycle && s_axis_tready !== 1'b0)
        fail("s_axis_tready high during BIST");
      if (bist_done_cycle < 0 && cycle - bist_start_cycle > BIST_LIMIT) begin
        $display("BENCH FAIL: test_bist_done not set within %0d cycles of BIST_START", BIST_LIMIT);
        $finish;
      end
      if (bist_done_cycle >= 0 && s_axis_tready === 1'b1) begin
        bist_running = 1'b0;
        last_progress = cycle;
      end
    end

    // source
    if (!have_current && beat_queue.size() > 0) begin
      current = beat_queue.pop_front();
      have_current = 1'b1;
      gap_left = current.gap;
    end
    if (have_current && gap_left > 0) begin
      gap_left--;
      s_axis_tvalid = 1'b0;
    end else begin
      s_axis_tvalid = have_current;
    end
    s_axis_tdata = have_current ? current.data : '0;
    s_axis_tkeep = have_current ? current.keep : '0;
    s_axis_tlast = have_current ? current.last : 1'b0;
    s_axis_tdest = have_current ? current.dest : 2'd0;
    s_axis_tuser = have_current ? current.user : 1'b0;
    take = s_axis_tvalid && s_axis_tready === 1'b1 && !in_reset;
    if (take) begin
      if (bist_running && cycle >= bist_start_cycle && bist_done_cycle < 0)
        fail("beat taken during BIST");
      beat_accepted(current);
      have_current = 1'b0;
    end

    // sinks
    // A token still shown in the cycle after the reset edge belongs to the traffic before the reset,
    // which the reset has lost, so it is not scored.
    settled = !in_reset && cycle > reset_edge_cycle;
    for (int e = 0; e < 4; e++) begin
      bit ready;
      if (settled && held_valid[e]) begin
        if (tok_valid[e] !== 1'b1 || tok_data[e] !== held_data[e])
          fail($sformatf("m_tok%0d changed while valid and not ready", e));
      end
      ready = 1'b1;
      if (drop_left[e] > 0) begin
        ready = 1'b0;
        drop_left[e]--;
      end else if (ready_mode == 1) begin
        int roll;
        roll = stim.pick(0, 999);
        if (roll < 94)
          ready = 1'b0;
        if (roll >= 60 && roll < 90)
          drop_left[e] = 1;
        else if (roll >= 90 && roll < 94)
          drop_left[e] = 49;
      end
      tok_ready[e] = ready;
      held_valid[e] = 1'b0;
      if (settled && tok_valid[e] === 1'b1) begin
        if (ready)
          token_taken(e, tok_data[e]);
        else begin
          held_valid[e] = 1'b1;
          held_data[e] = tok_data[e];
        end
      end
    end
  end

  // RESET
  task automatic reset_dut(int length, bit power_on);
    int count;
    count = reset_count;
    reset_power_on = power_on;
    reset_hold = length;
    while (reset_count == count || in_reset || ready_rise_cycle < 0)
      @(negedge clk);
  endtask

  // Wait until the source is empty and every input has its tokens, then check that nothing more
  // arrives.
  task automatic drain(int settle = 200);
    int quiet;
    quiet = 0;
    while (quiet < settle) begin
      @(negedge clk);
      quiet++;
      if (have_current || beat_queue.size() > 0 || bist_running)
        quiet = 0;
      for (int e = 0; e < 4; e++)
        if (items[e].size() > 0 || expected[e].size() > 0 || received[e].size() > 0 || closed[e].size() > 0)
          quiet = 0;
      if (cycle - last_progress > 5000)
        break;
    end
    for (int e = 0; e < 4; e++) begin
      if (expected[e].size() > 0)
        fail($sformatf("engine %0d: %0d expected tokens never arrived, first %s", e, expected[e].size(),
                       token_text(expected[e][0].token)));
      if (received[e].size() > 0)
        fail($sformatf("engine %0d: %0d tokens beyond the model, first %s", e, received[e].size(),
                       token_text(received[e][0])));
      if (items[e].size() > 0)
        fail($sformatf("engine %0d: %0d inputs without their final token", e, items[e].size()));
      if (closed[e].size() > 0)
        fail($sformatf("engine %0d: %0d tokens with no input behind them, first %s", e, closed[e].size(),
                       token_text(closed[e][0])));
      if (open_packet[e])
        fail($sformatf("engine %0d: packet left open by the test", e));
    end
  endtask

  function automatic real measured_gbps();
    if (measure_first < 0 || measure_last <= measure_first)
      return 0.0;
    return real'(measure_bytes) / (real'(measure_last - measure_first) * period_ns);
  endfunction

  function automatic void measure_reset();
    measure_first = -1;
    measure_last = -1;
    measure_bytes = 0;
  endfunction

  // TESTS
  task automatic test_workload();
    int sizes [4];
    byte unsigned data[$];
    for (int e = 0; e < 4; e++) begin
      int total;
      total = 0;
      while (total < 24576) begin
        int length;
        length = 32 * stim.pick(16, 128);
        data.delete();
        case ((e + total / 1000) % 4)
          0: stim.add_mixed(data, length);
          1: stim.add_text(data, length);
          2: stim.add_aligned(data, length);
          default: stim.add_mixed(data, length);
        endcase
        add_packet(e, data);
        total += length;
      end
      sizes[e] = lane[e].size();
    end

    // The window skips the first 128 beats and stops before the first lane runs dry.
    begin
      int shortest;
      shortest = sizes[0];
      for (int e = 1; e < 4; e++)
        if (sizes[e] < shortest)
          shortest = sizes[e];
      for (int e = 0; e < 4; e++)
        for (int b = 32; b < shortest - 8; b++)
          lane[e][b].measure = 1'b1;
    end
    measure_reset();
    interleave();
    drain();
    $display("FIGURE throughput_gbps %.1f", measured_gbps());
    if (measured_gbps() < 31.95)
      fail($sformatf("throughput %.2f bytes/ns over the window, expected 32.0", measured_gbps()));
  endtask

  task automatic test_stalls();
    byte unsigned data[$];
    ready_mode = 1;
    drop_after_end = 1'b1;
    for (int e = 0; e < 4; e++) begin
      for (int b = 0; b < 6; b++) begin
        data.delete();
        case (b % 3)
          0: stim.add_aligned(data, stim.pick(400, 2000));
          1: stim.add_mixed(data, stim.pick(300, 1500));
          default: begin
            // literal words to fill the FIFO, then a long covered run that ends at a word boundary
            stim.add_random(data, 8 * stim.pick(20, 40));
            stim.add_copy(data, 8 * stim.pick(4, 20), 8 * stim.pick(30, 80));
            stim.add_random(data, 8 * stim.pick(2, 20));
            stim.add_copy(data, 8 * stim.pick(4, 20), 8 * stim.pick(30, 80));
            stim.add_random(data, stim.pick(1, 40));
          end
        endcase
        add_packet(e, data);
      end
    end
    interleave();
    drain();
    ready_mode = 0;
    drop_after_end = 1'b0;
    $display("sink drops after an END followed by its word's token: %0d", drops_after_end);
    if (drops_after_end < 10)
      fail("too few END tokens followed by their word's own token to test the stall after them");

    // every sink stalled for 50 cycles while covered runs end
    for (int e = 0; e < 4; e++) begin
      data.delete();
      stim.add_random(data, 8 * 24);
      stim.add_copy(data, 64, 8 * 60);
      stim.add_random(data, 8);
      stim.add_copy(data, 128, 8 * 60);
      stim.add_random(data, 8 * 8);
      add_packet(e, data);
    end
    interleave();
    repeat (30) @(negedge clk);
    for (int e = 0; e < 4; e++)
      drop_left[e] = 50;
    repeat (60) @(negedge clk);
    for (int e = 0; e < 4; e++)
      drop_left[e] = 50;
    drain();

    // Every sink stalled from the start of a block of eight literal words and a covered run that ends
    // at a word boundary. The literals fill the six entries of the top's token stages and the FIFO's
    // output register, and the block is short enough to be taken whole during the stall, so the END
    // and the next word's LIT are pushed together behind a FIFO entry.
    for (int e = 0; e < 4; e++) begin
      data.delete();
      stim.add_random(data, 8 * 8);
      stim.add_copy(data, 16, 8 * 4);
      stim.add_random(data, 8 * 2);
      add_packet(e, data);
      drop_left[e] = 300;
    end
    interleave();
    drain();
  endtask

  task automatic test_lengths();
    byte unsigned data[$];
    int engine;
    engine = 0;

    // short and odd lengths across the engines
    for (int length = 1; length <= 43; length++) begin
      int actual;
      actual = (length <= 40) ? length : 63 + (length - 41);
      data.delete();
      if (length % 2 == 0)
        stim.add_random(data, actual);
      else begin
        stim.add_random(data, stim.pick(1, 5));
        while (data.size() < actual)
          stim.add_copy(data, stim.pick(1, data.size()), 1);
      end
      add_packet(engine, data);
      engine = (engine + 1) % 4;
    end
    data.delete();
    stim.add_mixed(data, 4096);
    add_packet(2, data);
    interleave();
    drain();

    // back-to-back blocks on one engine, each repeating the one before
    for (int b = 0; b < 6; b++) begin
      data.delete();
      stim.add_mixed(data, 1000 + 7 * b);
      add_packet(1, data);
      add_packet(1, data);
    end
    interleave();
    drain();

    // one engine fed alone
    data.delete();
    stim.add_mixed(data, 65536);
    add_packet(3, data, 0, 1'b1);
    measure_reset();
    interleave();
    drain();
    $display("FIGURE single_engine_gbps %.1f", measured_gbps());
    if (measured_gbps() < 7.95)
      fail($sformatf("single engine %.2f bytes/ns, expected 8.0", measured_gbps()));
  endtask

  task automatic test_matches();
    byte unsigned data[$];
    int splits;

    // Repeats at offsets 32,672 to 32,768 in a zero block. Zeros fill one hash bucket only, so
    // the first copy of each pattern is still in its bucket when the second arrives.
    data.delete();
    stim.add_fill(data, 65536, 8'h00);
    for (int j = 0; j <= 96; j++) begin
      int source;
      int offset;
      source = 200 + 320 * j;
      offset = 32768 - 96 + j;
      for (int b = 0; b < 24; b++) begin
        data[source + b] = 8'(stim.next());
        data[source + offset + b] = data[source + b];
      end
    end
    add_packet(0, data, 1);

    // a zero block of 64 KB
    data.delete();
    stim.add_fill(data, 65536, 8'h00);
    add_packet(1, data, 2);

    // every offset from 1 to 200, then the edited-field cases
    for (int offset = 1; offset <= 200; offset++) begin
      data.delete();
      stim.add_random(data, offset);
      stim.add_copy(data, offset, 512);
      add_packet(2 + offset % 2, data, 1000 + offset);
    end
    for (int variant = 0; variant < 8; variant++) begin
      int field;
      data.delete();
      stim.add_random(data, 256);
      stim.add_copy(data, 256, 128 + 8 * variant);
      field = stim.pick(16, 120);
      stim.add_copy(data, 256 + 128 + 8 * variant - field, 16);
      stim.add_copy(data, 256, 200);
      stim.add_random(data, 40);
      add_packet(variant % 4, data, 3);
    end
    interleave();
    drain();

    splits = 0;
    foreach (finished[f]) begin
      source_item item;
      item = finished[f];
      if (item.kind != ITEM_BLOCK)
        continue;
      if (item.label == 1) begin
        $display("FIGURE largest_offset %0d", item.largest_offset);
        if (item.largest_offset > LARGEST_OFFSET)
          fail($sformatf("largest offset %0d in the window test", item.largest_offset));
      end
      if (item.label == 2 && item.copies != 1)
        fail($sformatf("zero block of 64 KB gave %0d copies", item.copies));
      if (item.label > 1000 && item.copies > 1)
        splits++;
    end
    $display("FIGURE split_offsets %0d", splits);
  endtask

  task automatic test_records();
    byte unsigned data[$];
    data.delete();
    stim.add_records(data, 96, 8192);
    add_packet(0, data, 4);
    interleave();
    drain();
    foreach (finished[f])
      if (finished[f].kind == ITEM_BLOCK && finished[f].label == 4) begin
        $display("FIGURE record_copies %0d", finished[f].copies);
        if (finished[f].copies != 1 || finished[f].largest_offset != 96 || finished[f].ended_by_error)
          fail($sformatf("block of 96-byte records gave %0d copies up to offset %0d, expected one at 96",
                         finished[f].copies, finished[f].largest_offset));
      end
  endtask

  task automatic test_config();
    byte unsigned clean[$];
    byte unsigned faulty[$];
    bit [7:0] others [4];

    clean.delete();
    stim.add_mixed(clean, 700);

    // word 0 is repeated at once, so the first copy reads byte 0 of row 0
    faulty.delete();
    stim.add_random(faulty, 8);
    stim.add_copy(faulty, 8, 40);
    stim.add_mixed(faulty, 600);

    // injections between two blocks hit only the second, and once
    add_packet(0, clean, 10);
    add_config(0, OP_INJ_RESIDUE);
    add_packet(0, faulty, 11);
    add_packet(0, clean, 12);
    add_config(0, OP_STATUS);

    add_packet(1, clean, 10);
    add_config(1, OP_INJ_PARITY);
    add_packet(1, faulty, 13);
    add_packet(1, faulty, 12);
    add_config(1, OP_STATUS);

    add_packet(2, clean, 10);
    add_config(2, OP_INJ_POSITION);
    add_packet(2, faulty, 14);
    add_packet(2, clean, 12);
    add_config(2, OP_STATUS);

    // configuration beats inside an open packet are dropped, and unknown opcodes do nothing
    add_packet(3, clean, 12);
    others = '{8'h00, 8'h55, 8'h7F, 8'hFF};
    foreach (others[j])
      add_config(3, others[j]);
    begin
      int first;
      first = lane[3].size();
      add_packet(3, faulty, 12);
      lane[3].insert(first + 2, config_beat(3, OP_INJ_RESIDUE));
      lane[3].insert(first + 3, config_beat(3, OP_STATUS));
      lane[3].insert(first + 5, config_beat(3, OP_INJ_PARITY));
    end
    add_config(3, OP_STATUS);

    // then every injection on every engine
    for (int e = 0; e < 4; e++) begin
      add_config(e, OP_INJ_RESIDUE);
      add_packet(e, faulty, 11);
      add_config(e, OP_INJ_PARITY);
      add_packet(e, faulty, 13);
      add_config(e, OP_INJ_POSITION);
      add_packet(e, faulty, 14);
      add_packet(e, clean, 12);
      add_config(e, OP_STATUS);
    end
    interleave();
    drain();

    foreach (finished[f]) begin
      source_item item;
      item = finished[f];
      if (item.kind != ITEM_BLOCK)
        continue;
      if ((item.label == 10 || item.label == 12) && item.ended_by_error)
        fail($sformatf("block with label %0d ended by ERROR", item.label));
      if (item.label == 11 && !(item.ended_by_error && item.error_token[2:0] == 3'b010))
        fail($sformatf("INJ_RESIDUE block ended with %s", token_text(item.error_token)));
      if (item.label == 13 && !(item.ended_by_error && item.error_token[2:0] == 3'b001))
        fail($sformatf("INJ_PARITY block ended with %s", token_text(item.error_token)));
      if (item.label == 14 && !(item.ended_by_error && item.error_token[2:0] == 3'b100))
        fail($sformatf("INJ_POSITION block ended with %s", token_text(item.error_token)));
    end
  endtask

  task automatic test_bist();
    byte unsigned data[$];
    int bist_cycles;

    // every engine is four beats into a block when the start beat arrives
    for (int e = 0; e < 4; e++) begin
      data.delete();
      stim.add_mixed(data, 1024);
      add_packet(e, data);
      data.delete();
      stim.add_mixed(data, 2048 + 8 * e);
      add_packet(e, data);
    end
    interleave(32 + 4);
    beat_queue.push_back(config_beat(0, OP_BIST_START));
    for (int e = 0; e < 4; e++) begin
      data.delete();
      stim.add_mixed(data, 1500);
      add_packet(e, data);
    end
    interleave();
    if (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0)
      fail("BIST result set before any run");
    drain();
    bist_cycles = bist_done_cycle - bist_start_cycle;
    if (bist_done_cycle < 0)
      fail("BIST never finished");
    if (test_bist_done !== 1'b1 || test_bist_fail !== 1'b0)
      fail("BIST result not held after the run");

    // The start beat, for engine 1, follows a beat of engine 1 that is not its block's last. Engines
    // 0 and 2 are inside blocks and engine 3 has just ended one.
    begin
      int first;
      int aborted [4];
      int rotation [4];
      int cycles;
      first = finished.size();
      rotation = '{3, 0, 2, 1};
      data.delete();
      stim.add_mixed(data, 192);
      add_packet(3, data);
      for (int e = 0; e < 3; e++) begin
        data.delete();
        stim.add_mixed(data, 2048);
        add_packet(e, data);
      end
      for (int b = 0; b < 6; b++)
        foreach (rotation[j])
          beat_queue.push_back(lane[rotation[j]].pop_front());
      beat_queue.push_back(config_beat(1, OP_BIST_START));
      for (int e = 0; e < 4; e++) begin
        data.delete();
        stim.add_mixed(data, 640);
        add_packet(e, data);
        // every engine has completed five blocks, aborted ones included
        lane[e].push_back(config_beat(e, OP_STATUS, 6));
      end
      interleave();
      drain();

      cycles = bist_done_cycle - bist_start_cycle;
      $display("BIST after a start beat inside a block of engine 1: %0d cycles", cycles);
      if (bist_done_cycle < 0 || test_bist_done !== 1'b1 || test_bist_fail !== 1'b0)
        fail("BIST after a start beat inside a block of engine 1 did not pass");
      if (cycles > bist_cycles)
        bist_cycles = cycles;
      aborted = '{0, 0, 0, 0};
      for (int f = first; f < finished.size(); f++) begin
        source_item item;
        item = finished[f];
        if (item.kind == ITEM_BLOCK && item.aborted) begin
          aborted[item.engine]++;
          if (item.error_token != ctrl_token(CODE_ABORT, 64'd0))
            fail($sformatf("engine %0d: block cut by BIST ends with %s", item.engine, token_text(item.error_token)));
        end
      end
      if (aborted[0] != 1 || aborted[1] != 1 || aborted[2] != 1 || aborted[3] != 0)
        fail($sformatf("blocks ended by ABORT on engines 0 to 3: %0d %0d %0d %0d, expected 1 1 1 0", aborted[0],
                       aborted[1], aborted[2], aborted[3]));
    end

    // The start beat follows a closed block of literal words for engine 0, whose sink stalls before
    // and for 300 cycles after the beat is taken, so words of that block still wait in the top for
    // engine 0 while the other engines are idle. The selects must not move before engine 0 has taken
    // them. The wait is the sink's, so this run does not count towards the BIST figure.
    begin
      int started;
      started = bist_start_cycle;
      data.delete();
      stim.add_random(data, 32 * 24);
      add_packet(0, data);
      interleave();
      beat_queue.push_back(config_beat(0, OP_BIST_START));
      drop_left[0] = 300;
      wait (bist_start_cycle != started);
      drop_left[0] = 300;
      drain();
      if (bist_done_cycle < 0 || test_bist_done !== 1'b1 || test_bist_fail !== 1'b0)
        fail("BIST behind a stalled engine 0 did not pass");
      $display("BIST behind a stalled engine 0: %0d cycles", bist_done_cycle - bist_start_cycle);
    end
    $display("FIGURE bist_cycles %0d", bist_cycles);
  endtask

  task automatic test_reset();
    byte unsigned data[$];

    // a BIST result, then blocks and STATUS before the reset
    beat_queue.push_back(config_beat(2, OP_BIST_START));
    for (int e = 0; e < 4; e++) begin
      data.delete();
      stim.add_mixed(data, 640);
      add_packet(e, data);
      add_config(e, OP_STATUS);
    end
    interleave();
    drain();
    if (test_bist_done !== 1'b1)
      fail("BIST did not finish before the reset test");

    // reset with every engine inside a block
    for (int e = 0; e < 4; e++) begin
      data.delete();
      stim.add_mixed(data, 4096);
      add_packet(e, data);
    end
    interleave();
    repeat (200) @(negedge clk);
    for (int e = 0; e < 4; e++)
      if (!open_packet[e])
        fail($sformatf("engine %0d not inside a block at the reset", e));

    // The source restarts every engine, and its first beat waits on the bus through the reset,
    // so it is offered in the first cycle that s_axis_tready is high.
    beat_queue.delete();
    have_current = 1'b0;
    for (int e = 0; e < 4; e++) begin
      data.delete();
      stim.add_mixed(data, 1200 + 40 * e);
      add_packet(e, data);
      add_config(e, OP_STATUS);
    end
    interleave();
    reset_dut(6, 1'b0);
    if (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0)
      fail("BIST result not cleared by reset");
    @(negedge clk);
    @(negedge clk);
    if (first_accept_cycle != ready_rise_cycle + 1)
      fail($sformatf("first beat after reset taken at cycle %0d, s_axis_tready rose at %0d",
                     first_accept_cycle, ready_rise_cycle));
    drain();

    // The source carries on after a reset. Engines 0 and 1 are discarding the rest of packets cut by
    // BIST and engines 2 and 3 are inside blocks, so the next beat for each engine must begin a new
    // block. The next beat for engine 3 is a STATUS beat, which must not be dropped.
    begin
      int mark;
      int place;
      for (int e = 0; e < 2; e++) begin
        data.delete();
        stim.add_mixed(data, 2048);
        add_packet(e, data);
      end
      interleave(8);
      beat_queue.push_back(config_beat(0, OP_BIST_START));
      for (int e = 2; e < 4; e++) begin
        data.delete();
        stim.add_mixed(data, 2048);
        add_packet(e, data);
      end
      interleave();
      do
        @(negedge clk);
      while (!bist_running);
      while (bist_running)
        @(negedge clk);
      mark = beats_taken;
      while (beats_taken < mark + 40)
        @(negedge clk);
      if (!discarding[0] || !discarding[1] || !open_packet[2] || !open_packet[3])
        fail("engines not discarding or inside blocks at the reset");

      if (have_current) begin
        beat_queue.push_front(current);
        have_current = 1'b0;
      end
      place = 0;
      while (place < beat_queue.size() && beat_queue[place].dest != 2'd3)
        place++;
      beat_queue.insert(place, config_beat(3, OP_STATUS, 1));
      for (int e = 0; e < 4; e++)
        beat_queue.push_back(config_beat(e, OP_STATUS, 2));
      reset_dut(6, 1'b0);
      @(negedge clk);
      @(negedge clk);
      if (first_accept_cycle != ready_rise_cycle + 1)
        fail($sformatf("first beat after the second reset taken at cycle %0d, s_axis_tready rose at %0d",
                       first_accept_cycle, ready_rise_cycle));
      drain();
    end
  endtask

  // Resets of 1 to 3 cycles while every engine is inside a block and the sinks drop ready at random.
  // The source restarts every engine, and its first beat waits on the bus through the reset.
  task automatic test_short_resets();
    byte unsigned data[$];
    ready_mode = 1;
    for (int round = 0; round < 12; round++) begin
      int width;
      width = 1 + round % 3;
      for (int e = 0; e < 4; e++) begin
        data.delete();
        stim.add_mixed(data, stim.pick(300, 1200));
        add_packet(e, data);
      end
      interleave();
      repeat (stim.pick(30, 120)) @(negedge clk);

      beat_queue.delete();
      have_current = 1'b0;
      for (int e = 0; e < 4; e++) begin
        data.delete();
        stim.add_mixed(data, stim.pick(300, 1200));
        add_packet(e, data);
        add_config(e, OP_STATUS);
      end
      interleave();
      reset_dut(width, 1'b0);
      @(negedge clk);
      @(negedge clk);
      if (first_accept_cycle != ready_rise_cycle + 1)
        fail($sformatf("first beat after a reset of width %0d taken at cycle %0d, s_axis_tready rose at %0d", width,
                       first_accept_cycle, ready_rise_cycle));
      drain();
    end
    ready_mode = 0;
  endtask

  // Engines 1 and 2 are inside long blocks and engine 0 has just ended a short one when the start beat
  // arrives after an idle gap. The beats go 0, 2, 1, so the start beat directly follows one of engine 1.
  // When a stall is given, the sink of engine 1 drops ready from the first beat until that many cycles
  // after the start beat is taken.
  task automatic start_behind_open_blocks(int idle, int stall, int beats);
    byte unsigned data[$];
    beat_t start;
    int first;
    int started;
    int aborted [4];

    first = finished.size();
    started = bist_start_cycle;
    data.delete();
    stim.add_mixed(data, stim.pick(1, 64));
    add_packet(0, data);
    data.delete();
    stim.add_random(data, 2048);
    add_packet(1, data);
    data.delete();
    stim.add_mixed(data, 2048);
    add_packet(2, data);
    for (int b = 0; b < beats; b++) begin
      if (lane[0].size() > 0)
        beat_queue.push_back(lane[0].pop_front());
      beat_queue.push_back(lane[2].pop_front());
      beat_queue.push_back(lane[1].pop_front());
    end
    start = config_beat(0, OP_BIST_START);
    start.gap = idle;
    beat_queue.push_back(start);
    for (int e = 0; e < 4; e++) begin
      data.delete();
      stim.add_mixed(data, stim.pick(300, 1200));
      add_packet(e, data);
      add_config(e, OP_STATUS);
    end
    interleave();
    if (stall > 0) begin
      drop_left[1] = stall;
      wait (bist_start_cycle != started);
      drop_left[1] = stall;
    end
    drain();

    if (bist_done_cycle < 0 || test_bist_done !== 1'b1 || test_bist_fail !== 1'b0)
      fail("BIST behind open blocks did not pass");
    $display("BIST behind open blocks (%0d beats of engine 1, %0d idle, engine 1 stalled %0d): %0d cycles", beats,
             idle, stall, bist_done_cycle - bist_start_cycle);
    aborted = '{0, 0, 0, 0};
    for (int f = first; f < finished.size(); f++) begin
      source_item item;
      item = finished[f];
      if (item.kind == ITEM_BLOCK && item.aborted) begin
        aborted[item.engine]++;
        if (item.error_token != ctrl_token(CODE_ABORT, 64'd0))
          fail($sformatf("engine %0d: block cut by BIST ends with %s", item.engine, token_text(item.error_token)));
      end
    end
    if (aborted[0] != 0 || aborted[1] != 1 || aborted[2] != 1 || aborted[3] != 0)
      fail($sformatf("blocks ended by ABORT on engines 0 to 3: %0d %0d %0d %0d, expected 0 1 1 0", aborted[0],
                     aborted[1], aborted[2], aborted[3]));
  endtask

  task automatic test_bist_restart();
    byte unsigned data[$];
    int held;

    // Engine 1 alone, with its sink stalled, until the input stops taking beats. The beats taken then
    // fill the path to engine 1 and the input buffer, and the start beats below are placed by that count.
    data.delete();
    stim.add_random(data, 2048);
    add_packet(1, data);
    interleave();
    drop_left[1] = 100000;
    begin
      int mark;
      int low;
      mark = beats_taken;
      low = 0;
      while (low < 100 && (have_current || beat_queue.size() > 0)) begin
        @(negedge clk);
        low = (s_axis_tready === 1'b0) ? low + 1 : 0;
      end
      held = beats_taken - mark;
    end
    drop_left[1] = 0;
    $display("input stopped after %0d beats for a stalled engine 1", held);

    // the first run, so that the runs below follow a finished one
    beat_queue.push_back(config_beat(0, OP_BIST_START));
    for (int e = 0; e < 4; e++) begin
      data.delete();
      stim.add_mixed(data, 640);
      add_packet(e, data);
    end
    interleave();
    drain();
    if (bist_done_cycle < 0 || test_bist_done !== 1'b1 || test_bist_fail !== 1'b0)
      fail("first BIST run did not pass");

    // Every sink ready, then the sink of engine 1 stalled. With one or two beats of engine 1 fewer than
    // the input took above, the start beat is still taken while the path to engine 1 is full.
    start_behind_open_blocks(0, 0, 24);
    start_behind_open_blocks(stim.pick(1, 23), 0, 24);
    start_behind_open_blocks(stim.pick(0, 23), 400, held - 2);
    start_behind_open_blocks(stim.pick(0, 23), 400, held - 1);
  endtask

  // RUN
  initial begin
    string test;
    int seed;

    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    s_axis_tdest = '0;
    s_axis_tuser = 1'b0;
    test_se = 1'b0;
    test_si = '0;
    for (int e = 0; e < 4; e++) begin
      tok_ready[e] = 1'b1;
      model[e] = new();
      model[e].trace = $test$plusargs("trace");
      drop_turn[e] = 0;
      tokens_taken[e] = 0;
    end
    cycle = 0;
    errors = 0;
    in_reset = 1'b0;
    reset_edge_cycle = -1;
    reset_hold = 0;
    reset_cycles = 0;
    reset_count = 0;
    reset_power_on = 1'b1;
    bist_done_low = 1'b0;
    bist_result_stale = 1'b0;
    cycle_limit = 200000;
    last_progress = 0;
    beats_taken = 0;
    have_current = 1'b0;
    gap_left = 0;
    ready_mode = 0;
    drop_after_end = 1'b0;
    drops_after_end = 0;
    bist_start_cycle = -1;
    bist_done_cycle = -1;
    reset_release_cycle = -1;
    ready_rise_cycle = -1;
    first_accept_cycle = -1;
    measure_reset();
    clear_state();

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    stim = new(seed);

    reset_dut(8, 1'b1);

    case (test)
      "workload": test_workload();
      "stalls":   test_stalls();
      "lengths":  test_lengths();
      "matches":  test_matches();
      "records":  test_records();
      "config":   test_config();
      "bist":     test_bist();
      "reset":    test_reset();
      "short_resets": test_short_resets();
      "bist_restart": test_bist_restart();
      default:    fail($sformatf("unknown test %s", test));
    endcase

    for (int e = 0; e < 4; e++)
      $display("engine %0d: %0d tokens, %0d blocks", e, tokens_taken[e], decoded_completed[e]);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
