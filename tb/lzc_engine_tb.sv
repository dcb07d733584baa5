module lzc_engine_tb;
  import lzc_ref_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY_LIMIT = 15;
  localparam int CLEAR_LIMIT   = 1000;

  // CLOCK, RESET AND PORTS
  real         period_ns;
  logic        clk;
  logic        rst_n;
  logic [63:0] word_data;
  logic [3:0]  word_bytes;
  logic        word_last;
  logic        word_cfg;
  logic        word_valid;
  wire         word_ready;
  wire  [79:0] tok_data;
  wire         tok_valid;
  logic        tok_ready;
  logic        bist_sel;
  logic        bist_op_valid;
  logic        bist_op_write;
  logic [7:0]  bist_op_addr;
  logic        bist_op_data;
  logic        bist_op_compare;
  logic        bist_clear;
  logic        bist_end;
  wire  [15:0] bist_fail;
  logic        test_se;
  logic [7:0]  test_si;
  wire  [7:0]  test_so;

  lzc_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .word_data       (word_data),
    .word_bytes      (word_bytes),
    .word_last       (word_last),
    .word_cfg        (word_cfg),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .tok_data        (tok_data),
    .tok_valid       (tok_valid),
    .tok_ready       (tok_ready),
    .bist_sel        (bist_sel),
    .bist_op_valid   (bist_op_valid),
    .bist_op_write   (bist_op_write),
    .bist_op_addr    (bist_op_addr),
    .bist_op_data    (bist_op_data),
    .bist_op_compare (bist_op_compare),
    .bist_clear      (bist_clear),
    .bist_end        (bist_end),
    .bist_fail       (bist_fail),
    .test_se         (test_se),
    .test_si         (test_si),
    .test_so         (test_so)
  );

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // WORDS
  typedef struct {
    bit [63:0] data;
    int        bytes;
    bit        last;
    bit        cfg;
    int        gap;
  } word_t;

  word_t       word_queue [$];

  function automatic void add_block(const ref byte unsigned data[$], input int gap_chance = 0,
                                    input bit aborted = 1'b0);
    for (int first = 0; first < data.size(); first += 8) begin
      word_t word;
      word.bytes = (data.size() - first < 8) ? data.size() - first : 8;
      word.data = '0;
      for (int j = 0; j < word.bytes; j++)
        word.data[8 * j +: 8] = data[first + j];
      word.last = !aborted && (first + 8 >= data.size());
      word.cfg = 1'b0;
      word.gap = (gap_chance > 0 && stim.pick(1, 100) <= gap_chance) ? stim.pick(1, 20) : 0;
      word_queue.push_back(word);
    end
    blocks_queued++;
    if (aborted)
      add_word_cfg(OP_ABORT);
  endfunction

  function automatic void add_word_cfg(bit [7:0] opcode);
    word_t word;
    word.data = {56'd0, opcode};
    word.bytes = 8;
    word.last = 1'b1;
    word.cfg = 1'b1;
    word.gap = 0;
    word_queue.push_back(word);
  endfunction

  // DIRECTED TOKEN WINDOWS
  // The tokens that a block makes for words first to last, written out by hand for a directed case.
  class token_window;
    string  name;
    int     first;
    int     last;
    token_t tokens [$];
    int     offset;                       // when set, every copy at this offset instead of tokens
    int     cover_first;                  // and these source bytes all read by the copies
    int     cover_last;
    bit     one_copy;                     // when set, a single copy at offset spans every byte of the words
    token_window next;                    // a further window in the same block
  endclass

  // BENCH STATE
  block_source stim;
  engine_model model;
  byte unsigned open_bytes [$];
  bit          open_block;
  int          open_words;
  block_t      inputs [$];                // blocks in order, for the decoder
  bit          input_aborted [$];
  int          input_kind [$];            // 0 block, 1 STATUS, 2 BIST, 3 ABORT alone
  token_window input_windows [$];
  token_window windows [int];             // by block number since reset
  int          blocks_queued;
  int          windows_passed;
  expected_t   expected [$];
  token_t      received [$];
  int          received_at [$];
  token_t      group [$];
  token_t      closed [$];                // tokens of finished groups that wait for their input
  int          closed_sizes [$];
  int          group_length;
  int          decoded_completed;
  int          decoded_failed;
  bit [15:0]   expected_fail_bits;

  int          word_taken_at [int];       // by block * 65536 + word
  int          block_words [int];
  int          latency_max;
  bit          measuring;

  int          cycle;
  int          errors;
  int          cycle_limit;
  int          last_progress;
  bit          in_reset;
  int          reset_cycles;
  bit          cleared;

  word_t       current;
  bit          have_current;
  int          gap_left;

  int          ready_mode;
  int          drop_left;
  int          tokens_seen;
  int          most_held;
  bit          held_valid;
  token_t      held_data;
  int          head_seen_at;

  function automatic void fail(string reason);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", cycle, reason);
    if (errors >= 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  // MODEL FEED
  function automatic void take_model_tokens();
    while (model.tokens.size() > 0)
      expected.push_back(model.tokens.pop_front());
    compare_tokens();
  endfunction

  function automatic void close_block(bit aborted);
    block_t block;
    block = to_block(open_bytes);
    inputs.push_back(block);
    input_aborted.push_back(aborted);
    input_kind.push_back(0);
    input_windows.push_back(windows.exists(model.block_count) ? windows[model.block_count] : null);
    block_words[model.block_count] = open_words;
    check_groups();
    model.run_block(block, aborted);
    open_bytes.delete();
    open_block = 1'b0;
    open_words = 0;
    take_model_tokens();
  endfunction

  function automatic void word_accepted(word_t word, int taken_at);
    last_progress = cycle;
    if (word.cfg) begin
      if (word.data[7:0] == OP_ABORT && open_block) begin
        close_block(1'b1);
        return;
      end
      model.config_word(word.data[7:0]);
      if (word.data[7:0] == OP_STATUS)
        input_kind.push_back(1);
      else if (word.data[7:0] == OP_ABORT)
        input_kind.push_back(3);
      check_groups();
      take_model_tokens();
      return;
    end
    word_taken_at[model.block_count * 65536 + open_words] = taken_at;
    open_block = 1'b1;
    open_words++;
    for (int j = 0; j < word.bytes; j++)
      open_bytes.push_back(word.data[8 * j +: 8]);
    if (word.last)
      close_block(1'b0);
  endfunction

  // SCOREBOARD
  function automatic void compare_tokens();
    while (received.size() > 0 && expected.size() > 0) begin
      token_t seen;
      int seen_at;
      expected_t want;
      seen = received.pop_front();
      seen_at = received_at.pop_front();
      want = expected.pop_front();
      if (seen !== want.token)
        fail($sformatf("block %0d word %0d: expected %s, seen %s", want.block, want.word, token_text(want.token),
                       token_text(seen)));
      else if (measuring && want.word >= 0) begin
        int depends;
        int latency;
        depends = want.word + 2;
        if (depends > block_words[want.block] - 1)
          depends = block_words[want.block] - 1;
        latency = seen_at - word_taken_at[want.block * 65536 + depends];
        if (latency > latency_max)
          latency_max = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("block %0d word %0d: token %0d cycles after word %0d was taken", want.block, want.word,
                         latency, depends));
      end
    end
  endfunction

  // ERROR can leave before the rest of its block has been taken, so a group of tokens waits
  // until its input is complete.
  function automatic void check_groups();
    while (closed_sizes.size() > 0 && input_kind.size() > 0 && (input_kind[0] != 0 || inputs.size() > 0)) begin
      int size;
      size = closed_sizes.pop_front();
      group.delete();
      for (int t = 0; t < size; t++)
        group.push_back(closed.pop_front());
      check_group();
    end
  endfunction

  function automatic void check_group();
    int kind;
    kind = input_kind.pop_front();
    case (kind)
      0: begin
        string reason;
        int copies;
        int largest;
        bit ended_by_error;
        block_t block;
        bit aborted;
        token_window window;
        block = inputs.pop_front();
        aborted = input_aborted.pop_front();
        window = input_windows.pop_front();
        if (!decode_block(group, block, aborted, reason, copies, largest, ended_by_error))
          fail($sformatf("block of %0d bytes does not decode: %s", block.size(), reason));
        for (; window != null; window = window.next)
          check_window(window);
        decoded_completed++;
        if (ended_by_error)
          decoded_failed++;
      end
      1: begin
        token_t want;
        want = ctrl_token(CODE_STATUS, {32'd0, 16'(decoded_failed), 16'(decoded_completed)});
        if (group.size() != 1 || group[0] != want)
          fail($sformatf("STATUS expected %s, seen %s", token_text(want), token_text(group[group.size() - 1])));
      end
      2: begin
        if (group.size() != 1 || group[0] != ctrl_token(CODE_BIST, {48'd0, expected_fail_bits}))
          fail($sformatf("BIST result expected with fail bits %04h, seen %s", expected_fail_bits,
                         token_text(group[group.size() - 1])));
      end
      default: begin
        if (group.size() != 1 || group[0] != ctrl_token(CODE_ABORT, 64'd0))
          fail($sformatf("ABORT expected alone, seen %s", token_text(group[group.size() - 1])));
      end
    endcase
  endfunction

  // The word of each token follows from the bytes decoded before it. An END that leaves no trailing
  // bytes and is not last belongs to the word whose own token follows it.
  function automatic void check_window(token_window window);
    token_t seen [$];
    int position;
    int offset;
    int read_from [$];
    int read_to [$];
    int span_first [$];
    int span_last [$];
    int span_offset [$];
    position = 0;
    offset = 0;
    foreach (group[t]) begin
      token_t token;
      int word;
      token = group[t];
      case (token[79:78])
        KIND_LIT: begin
          word = position / 8;
          position += int'(token[76:73]);
        end
        KIND_START: begin
          word = position / 8;
          position += int'(token[76:74]);
          offset = int'(token[73:59]) + 1;
        end
        KIND_END: begin
          if (position / 8 >= window.first && position / 8 <= window.last) begin
            read_from.push_back(position - offset);
            read_to.push_back(position - offset + int'(token[73:58]) - 1);
          end
          if (position <= 8 * window.last + 7 && position + int'(token[73:58]) > 8 * window.first) begin
            span_first.push_back(position);
            span_last.push_back(position + int'(token[73:58]) - 1);
            span_offset.push_back(offset);
          end
          position += int'(token[73:58]) + int'(token[76:74]);
          word = (token[76:74] == 3'd0 && !token[77]) ? position / 8 : (position - 1) / 8;
        end
        default: word = (position > 0) ? (position - 1) / 8 : 0;
      endcase
      if (word >= window.first && word <= window.last)
        seen.push_back(token);
    end

    if (window.one_copy) begin
      if (span_first.size() != 1 || span_offset[0] != window.offset || span_first[0] > 8 * window.first ||
          span_last[0] < 8 * window.last + 7) begin
        fail($sformatf("%s: %0d copies over words %0d to %0d, expected one at offset %0d spanning them", window.name,
                       span_first.size(), window.first, window.last, window.offset));
        foreach (span_first[c])
          $display("  copy of bytes %0d to %0d at offset %0d", span_first[c], span_last[c], span_offset[c]);
        return;
      end
      windows_passed++;
      $display("%s: one copy at offset %0d spans words %0d to %0d (bytes %0d to %0d)", window.name, window.offset,
               window.first, window.last, span_first[0], span_last[0]);
      return;
    end

    if (window.offset > 0) begin
      int covered;
      foreach (seen[t]) begin
        if (seen[t][79:78] == KIND_START && int'(seen[t][73:59]) + 1 != window.offset) begin
          fail($sformatf("%s: %s, expected offset %0d", window.name, token_text(seen[t]), window.offset));
          return;
        end
      end
      covered = 0;
      for (int b = window.cover_first; b <= window.cover_last; b++) begin
        foreach (read_from[c]) begin
          if (b >= read_from[c] && b <= read_to[c]) begin
            covered++;
            break;
          end
        end
      end
      if (covered != window.cover_last - window.cover_first + 1) begin
        fail($sformatf("%s: copies read %0d of the %0d bytes %0d to %0d", window.name, covered,
                       window.cover_last - window.cover_first + 1, window.cover_first, window.cover_last));
        return;
      end
      windows_passed++;
      $display("%s: %0d copies at offset %0d read all bytes %0d to %0d", window.name, read_from.size(), window.offset,
               window.cover_first, window.cover_last);
      return;
    end

    if (seen.size() != window.tokens.size()) begin
      fail($sformatf("%s: %0d tokens for words %0d to %0d, expected %0d", window.name, seen.size(), window.first,
                     window.last, window.tokens.size()));
      foreach (seen[t])
        $display("  seen %s", token_text(seen[t]));
      return;
    end
    foreach (seen[t]) begin
      if (seen[t] !== window.tokens[t]) begin
        fail($sformatf("%s: token %0d expected %s, seen %s", window.name, t, token_text(window.tokens[t]),
                       token_text(seen[t])));
        return;
      end
    end
    windows_passed++;
    $display("%s: words %0d to %0d give the %0d expected tokens", window.name, window.first, window.last, seen.size());
  endfunction

  function automatic void token_taken(token_t token, int seen_at);
    last_progress = cycle;
    tokens_seen++;
    received.push_back(token);
    received_at.push_back(seen_at);
    compare_tokens();
    closed.push_back(token);
    if (token[77]) begin
      closed_sizes.push_back(group_length + 1);
      group_length = 0;
      check_groups();
    end else begin
      group_length++;
    end
  endfunction

  // CYCLE PROCESS
  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk) begin
    bit take;
    bit ready;

    if (cycle > cycle_limit) begin
      $display("BENCH FAIL: watchdog at cycle %0d", cycle);
      $finish;
    end
    if (cycle - last_progress > 20000) begin
      $display("BENCH FAIL: no transfer for 20000 cycles at cycle %0d", cycle);
      $finish;
    end

    // The first reset cycles are not judged, so flops that start from random states in gate
    // simulation have been reset.
    if (in_reset) begin
      reset_cycles++;
      if (reset_cycles > 4 && (word_ready !== 1'b0 || tok_valid !== 1'b0))
        fail("word_ready or tok_valid high during reset");
    end else if (!cleared) begin
      if (tok_valid !== 1'b0)
        fail("tok_valid high before word_ready rose");
      if (word_ready === 1'b1)
        cleared = 1'b1;
    end

    // source
    if (!have_current && word_queue.size() > 0) begin
      current = word_queue.pop_front();
      have_current = 1'b1;
      gap_left = current.gap;
    end
    if (have_current && gap_left > 0) begin
      gap_left--;
      word_valid = 1'b0;
    end else begin
      word_valid = have_current;
    end
    word_data = have_current ? current.data : '0;
    word_bytes = have_current ? 4'(current.bytes) : 4'd0;
    word_last = have_current ? current.last : 1'b0;
    word_cfg = have_current ? current.cfg : 1'b0;
    take = word_valid && word_ready === 1'b1 && !in_reset;
    if (take) begin
      word_accepted(current, cycle + 1);
      have_current = 1'b0;
    end

    // sink
    if (!in_reset && held_valid && (tok_valid !== 1'b1 || tok_data !== held_data))
      fail("tok_data changed while tok_valid was high and tok_ready low");
    ready = 1'b1;
    if (drop_left > 0) begin
      ready = 1'b0;
      drop_left--;
    end else if (ready_mode == 1) begin
      int roll;
      roll = stim.pick(0, 999);
      if (roll < 80)
        ready = 1'b0;
      if (roll >= 50 && roll < 75)
        drop_left = 1;
      else if (roll >= 75 && roll < 80)
        drop_left = 49;
    end
    tok_ready = ready;
    held_valid = 1'b0;
    if (!in_reset && tok_valid === 1'b1) begin
      if (head_seen_at < 0)
        head_seen_at = cycle;
      if (ready) begin
        token_taken(tok_data, head_seen_at);
        head_seen_at = -1;
      end else begin
        held_valid = 1'b1;
        held_data = tok_data;
      end
    end
  end

  // RESET
  task automatic reset_engine(int length);
    @(negedge clk);
    rst_n = 1'b0;
    in_reset = 1'b1;
    reset_cycles = 0;
    cleared = 1'b0;
    have_current = 1'b0;
    word_queue.delete();
    model.reset();
    expected.delete();
    received.delete();
    received_at.delete();
    group.delete();
    closed.delete();
    closed_sizes.delete();
    group_length = 0;
    inputs.delete();
    input_aborted.delete();
    input_kind.delete();
    input_windows.delete();
    windows.delete();
    blocks_queued = 0;
    open_bytes.delete();
    open_block = 1'b0;
    open_words = 0;
    decoded_completed = 0;
    decoded_failed = 0;
    held_valid = 1'b0;
    head_seen_at = -1;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
    repeat (CLEAR_LIMIT) begin
      @(negedge clk);
      if (cleared)
        break;
    end
    if (!cleared) begin
      $display("BENCH FAIL: word_ready did not rise after reset");
      $finish;
    end
    last_progress = cycle;
  endtask

  task automatic drain(int settle = 100);
    int quiet;
    quiet = 0;
    while (quiet < settle) begin
      @(negedge clk);
      quiet++;
      if (have_current || word_queue.size() > 0 || expected.size() > 0 || received.size() > 0 ||
          closed.size() > 0 || input_kind.size() > 0)
        quiet = 0;
      if (cycle - last_progress > 5000)
        break;
    end
    if (expected.size() > 0)
      fail($sformatf("%0d expected tokens never arrived, first %s", expected.size(), token_text(expected[0].token)));
    if (received.size() > 0)
      fail($sformatf("%0d tokens beyond the model, first %s", received.size(), token_text(received[0])));
    if (input_kind.size() > 0)
      fail($sformatf("%0d inputs without their final token", input_kind.size()));
    if (closed.size() > 0)
      fail($sformatf("%0d tokens with no input behind them, first %s", closed.size(), token_text(closed[0])));
  endtask

  // MEMORY BIST
  // The bench plays the top's controller: selects change only with every macro idle for two
  // cycles on each side, and the last compare is given time to pass the read registers.
  task automatic bist_operation(bit write, int address, bit polarity, bit compare);
    @(negedge clk);
    bist_op_valid = 1'b1;
    bist_op_write = write;
    bist_op_addr = 8'(address);
    bist_op_data = polarity;
    bist_op_compare = compare;
  endtask

  task automatic bist_idle(int cycles);
    @(negedge clk);
    bist_op_valid = 1'b0;
    bist_op_write = 1'b0;
    bist_op_compare = 1'b0;
    repeat (cycles - 1) @(negedge clk);
  endtask

  task automatic bist_run(bit faulty);
    repeat (32) @(negedge clk);
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    bist_idle(4);
    bist_sel = 1'b1;
    bist_idle(4);
    if (!faulty) begin
      for (int a = 0; a < 256; a++)
        bist_operation(1'b1, a, 1'b0, 1'b0);
      for (int a = 0; a < 256; a++) begin
        bist_operation(1'b0, a, 1'b0, 1'b1);
        bist_operation(1'b1, a, 1'b1, 1'b0);
      end
      for (int a = 0; a < 256; a++) begin
        bist_operation(1'b0, a, 1'b1, 1'b1);
        bist_operation(1'b1, a, 1'b0, 1'b0);
      end
      for (int a = 255; a >= 0; a--) begin
        bist_operation(1'b0, a, 1'b0, 1'b1);
        bist_operation(1'b1, a, 1'b1, 1'b0);
      end
      for (int a = 255; a >= 0; a--) begin
        bist_operation(1'b0, a, 1'b1, 1'b1);
        bist_operation(1'b1, a, 1'b0, 1'b0);
      end
      for (int a = 0; a < 256; a++)
        bist_operation(1'b0, a, 1'b0, 1'b1);
    end else begin
      // zeros written and ones expected, so every macro must fail
      for (int a = 0; a < 256; a++)
        bist_operation(1'b1, a, 1'b0, 1'b0);
      for (int a = 0; a < 256; a++)
        bist_operation(1'b0, a, 1'b1, 1'b1);
    end
    bist_idle(16);
    if (bist_fail !== (faulty ? 16'hFFFF : 16'h0000))
      fail($sformatf("bist_fail %04h after the %s pass", bist_fail, faulty ? "failing" : "March C-"));
    bist_sel = 1'b0;
    bist_idle(4);
    expected_fail_bits = faulty ? 16'hFFFF : 16'h0000;
    model.bist_end(expected_fail_bits);
    input_kind.push_back(2);
    check_groups();
    take_model_tokens();
    bist_end = 1'b1;
    @(negedge clk);
    bist_end = 1'b0;
    last_progress = cycle;
  endtask

  // TESTS
  task automatic test_workload();
    byte unsigned data[$];
    ready_mode = 1;
    for (int b = 0; b < 24; b++) begin
      data.delete();
      case (b % 4)
        0: stim.add_mixed(data, stim.pick(1, 3000));
        1: stim.add_aligned(data, stim.pick(100, 1500));
        2: stim.add_text(data, stim.pick(20, 1200));
        default: stim.add_mixed(data, stim.pick(200, 2500));
      endcase
      add_block(data, (b % 3 == 0) ? 10 : 0);
      case (b)
        3: add_word_cfg(OP_STATUS);
        5: add_word_cfg(OP_INJ_RESIDUE);
        8: add_word_cfg(OP_INJ_PARITY);
        11: add_word_cfg(OP_INJ_POSITION);
        14: add_word_cfg(8'h42);
        17: add_word_cfg(OP_ABORT);
        default: ;
      endcase
    end

    // A block cut by ABORT, then STATUS. The top only cuts a block after whole beats, so the cut
    // falls on a row boundary, where every row write has its usual slots.
    data.delete();
    stim.add_mixed(data, 32 * 19);
    add_block(data, 0, 1'b1);
    add_word_cfg(OP_STATUS);
    drain();

    // An engine alone can be cut inside a row. That row is only complete when the ABORT word is
    // taken, so its tries start one slot later, at max(L-4, F).
    for (int cut = 0; cut < 6; cut++) begin
      data.delete();
      stim.add_aligned(data, 32 * 12 + 8 * (cut % 3 + 1));
      add_block(data, 0, 1'b1);
    end
    add_word_cfg(OP_STATUS);
    drain();

    // a block whose first copy reads byte 0 of row 0, after INJ_PARITY
    data.delete();
    stim.add_random(data, 8);
    stim.add_copy(data, 8, 40);
    stim.add_mixed(data, 300);
    add_word_cfg(OP_INJ_PARITY);
    add_block(data);
    add_block(data);
    add_word_cfg(OP_STATUS);
    drain();
    ready_mode = 0;
  endtask

  task automatic test_latency();
    byte unsigned data[$];
    measuring = 1'b1;
    for (int b = 0; b < 16; b++) begin
      data.delete();
      case (b % 4)
        0: stim.add_mixed(data, stim.pick(1, 2000));
        1: stim.add_aligned(data, stim.pick(64, 1500));
        2: stim.add_random(data, stim.pick(1, 80));
        default: stim.add_text(data, stim.pick(100, 1500));
      endcase
      add_block(data);
    end
    drain();
    measuring = 1'b0;
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic test_bist();
    byte unsigned data[$];
    data.delete();
    stim.add_mixed(data, 1500);
    add_block(data);
    drain();
    bist_run(1'b0);
    data.delete();
    stim.add_mixed(data, 1500);
    add_block(data);
    drain();
    bist_run(1'b1);
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    repeat (8) @(negedge clk);
    if (bist_fail !== 16'h0000)
      fail($sformatf("bist_fail %04h after bist_clear", bist_fail));
    data.delete();
    stim.add_mixed(data, 1500);
    add_block(data);
    add_word_cfg(OP_STATUS);
    drain();
  endtask

  // DIRECTED CASES
  function automatic int key_bank(const ref byte unsigned data[$], input int at);
    bit [8:0] hash;
    hash = hash_key({data[at + 3], data[at + 2], data[at + 1], data[at]});
    return int'(hash[8:7]);
  endfunction

  // A byte of a word is looked up and inserted only if no lower byte of the word maps to its hash
  // bank, so the lower bytes are drawn again until none does.
  function automatic void make_lowest(ref byte unsigned data[$], input int at);
    bit clash;
    do begin
      clash = 1'b0;
      for (int j = at & ~7; j < at; j++)
        if (key_bank(data, j) == key_bank(data, at))
          clash = 1'b1;
      if (clash)
        for (int j = at & ~7; j < at; j++)
          data[j] = 8'(stim.next());
    end while (clash);
  endfunction

  function automatic void set_random(ref byte unsigned data[$], input int first, input int count);
    for (int j = first; j < first + count; j++)
      data[j] = 8'(stim.next());
  endfunction

  function automatic void set_copy(ref byte unsigned data[$], input int first, input int count, input int offset);
    for (int j = first; j < first + count; j++)
      data[j] = data[j - offset];
  endfunction

  function automatic void set_other(ref byte unsigned data[$], input int at, input byte unsigned value);
    if (data[at] == value)
      data[at] = value + 8'd1;
  endfunction

  // LOOKUP ORDER
  // The byte of a word that takes part in each hash bank (-1 for none) and its bucket.
  function automatic void word_picks(const ref byte unsigned data[$], input int word, output int index[4],
                                     output int bucket[4]);
    for (int h = 0; h < 4; h++) begin
      index[h] = -1;
      bucket[h] = 0;
    end
    for (int i = 7; i >= 0; i--) begin
      if (8 * word + i + 3 < data.size()) begin
        bit [8:0] hash;
        hash = hash_key({data[8 * word + i + 3], data[8 * word + i + 2], data[8 * word + i + 1], data[8 * word + i]});
        index[hash[8:7]] = i;
        bucket[hash[8:7]] = int'(hash[6:0]);
      end
    end
  endfunction

  function automatic bit [3:0] source_banks(int source);
    bit [3:0] banks;
    banks = 4'b0001 << ((source / 32) % 4);
    if (source % 32 + COMPARE_BYTES > 32)
      banks |= 4'b0001 << ((source / 32 + 1) % 4);
    return banks;
  endfunction

  // The sources that the lookups of a word offer to the bank grant, in its order (by byte, then by
  // way). The block starts at position 0 after a reset, so a way that was never written holds 0.
  function automatic void lookup_order(const ref byte unsigned data[$], input int word, ref int sources[$]);
    int index[4];
    int bucket[4];
    sources.delete();
    word_picks(data, word, index, bucket);
    for (int i = 0; i < 8; i++) begin
      for (int h = 0; h < 4; h++) begin
        if (index[h] == i) begin
          int ways[$];
          for (int w = word - 1; w >= 0 && ways.size() < 4; w--) begin
            int older_index[4];
            int older_bucket[4];
            word_picks(data, w, older_index, older_bucket);
            if (older_index[h] >= 0 && older_bucket[h] == bucket[h])
              ways.push_back(8 * w + older_index[h]);
          end
          while (ways.size() < 4)
            ways.push_back(0);
          foreach (ways[w])
            sources.push_back(ways[w]);
        end
      end
    end
  endfunction

  // A block from position 0 in which byte `place` of word `target` looks up `source` in hash bank
  // `bank`, behind the entries that the words at `newer` add to the same bucket, and copies a full
  // compare from it. The newer keys hash like the source key but differ in their first byte, so they
  // match nothing. The lower bytes of the target word use the other banks, so the lookup has rank
  // `place`, and every candidate ahead of the source in the grant order uses other history banks.
  function automatic bit build_lookup(ref byte unsigned data[$], input int size, input int bank, input int source,
                                      input int newer[$], input int target, input int place);
    for (int attempt = 0; attempt < 1000; attempt++) begin
      int at;
      int ahead;
      int sources[$];
      bit [3:0] used;
      bit clear;

      data.delete();
      stim.add_random(data, size);
      do
        set_random(data, source, 4);
      while (key_bank(data, source) != bank);
      make_lowest(data, source);
      foreach (newer[n]) begin
        for (int j = 0; j < 4; j++)
          data[newer[n] + j] = data[source + j];
        data[newer[n]] ^= 8'h01;
        data[newer[n] + 1] ^= 8'h02;
      end
      at = 8 * target + place;
      set_copy(data, at, COMPARE_BYTES, at - source);

      clear = 1'b0;
      for (int tries = 0; tries < 100 && !clear; tries++) begin
        set_random(data, 8 * target, place);
        used = 4'b0001 << bank;
        clear = 1'b1;
        for (int j = 0; j < place; j++) begin
          if (used[key_bank(data, 8 * target + j)])
            clear = 1'b0;
          used[key_bank(data, 8 * target + j)] = 1'b1;
        end
      end

      lookup_order(data, target, sources);
      ahead = 4 * place + newer.size();
      clear &= (sources.size() > ahead) && (sources[ahead] == source);
      for (int e = 0; clear && e < ahead; e++)
        if ((source_banks(sources[e]) & source_banks(source)) != 4'b0000)
          clear = 1'b0;
      if (clear)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Whether the model makes a single LIT for one word of a block that starts at position 0.
  function automatic bit literal_word(const ref byte unsigned data[$], input int word);
    engine_model scratch;
    int found;
    scratch = new();
    scratch.run_block(to_block(data), 1'b0);
    found = 0;
    foreach (scratch.tokens[t]) begin
      if (scratch.tokens[t].word == word) begin
        if (scratch.tokens[t].token[79:78] != KIND_LIT)
          return 1'b0;
        found++;
      end
    end
    return found == 1;
  endfunction

  task automatic expect_windows(int passed);
    if (windows_passed != passed)
      fail($sformatf("%0d of %0d token windows checked and passed", windows_passed, passed));
  endtask

  // Word 600 starts a copy at byte 4 with offset 4,096 and length 5, and word 596 won at offset
  // 1,024 before it. All eight bytes of word 601 equal the bytes 1,024 back, where its continuation
  // reads, but only its byte 0 is proven at 4,096, so the copy ends there with seven trailing bytes.
  task automatic test_proofs();
    byte unsigned data[$];
    token_window window;
    int w;
    int p;

    w = 600;
    p = 8 * w;
    data.delete();
    stim.add_fill(data, p + 64, 8'h00);

    // source at 4,096 back: word 88, byte 4
    set_random(data, 704, 16);
    // source at 1,024 back for word 596, and for word 601's continuation
    set_random(data, p - 1056, 10);
    set_random(data, p - 1016, 9);

    // words 590 to 595 break the zero run, so no match runs into word 596
    set_random(data, p - 80, 48);
    set_copy(data, p - 32, 9, 1024);
    set_random(data, p - 23, 23);
    set_other(data, p - 1047, data[p - 23]);

    // word 600 and 601
    set_random(data, p, 4);
    set_copy(data, p + 4, 4, 4096);
    set_copy(data, p + 8, 9, 1024);
    data[p + 8 - 4096] = data[p + 8];
    set_other(data, p + 9 - 4096, data[p + 9]);
    set_random(data, p + 17, 47);
    make_lowest(data, p + 4 - 4096);
    make_lowest(data, p + 4);

    window = new();
    window.name = "proof at the running offset";
    window.first = w - 4;
    window.last = w + 1;
    window.tokens = '{start_token(0, 1024, 2'd1, 64'd0),
                      end_token(1'b0, 7, 9, pack_bytes(data, p - 23, 7)),
                      lit_token(1'b0, 8, pack_bytes(data, p - 16, 8)),
                      lit_token(1'b0, 8, pack_bytes(data, p - 8, 8)),
                      start_token(4, 4096, 2'd1, pack_bytes(data, p, 4)),
                      end_token(1'b0, 7, 5, pack_bytes(data, p + 9, 7))};
    windows[blocks_queued] = window;
    add_block(data);
    drain();
    expect_windows(1);
  endtask

  // With an offset of 120 mod 128 the continuation needs the bank of row R in the slots of words
  // 4R-2 to 4R+2, so the write of row R is refused five times and made in its last try, at word 4R+3,
  // without refusing the continuation. One copy at 32,632 therefore runs through rows 1,022 to 1,059
  // (the first rows of the copy wait for byte-0 hash proofs, which the data leaves to chance). The
  // word after the copy repeats bytes 16 back, in the row written in the slot before it. Later words
  // copy the region and the words ahead of it from 1,408 back, which reads every row of the region
  // and finds it only if it was written. The offset 32,632 has no second period inside the window.
  task automatic test_rows();
    byte unsigned data[$];
    token_window rows;
    token_window next_slot;
    token_window far;
    token_window records;
    engine_model scratch;
    int first_row;
    int last_row;
    int starts;

    data.delete();
    stim.add_random(data, 1408);
    stim.add_fill(data, 32576 - 1408, 8'h00);
    stim.add_random(data, 64);
    set_other(data, 32576, 8'h00);
    stim.add_copy(data, 32632, 1280);
    stim.add_random(data, 64);
    set_copy(data, 33920, COMPARE_BYTES, 16);
    set_other(data, 33920 + COMPARE_BYTES, data[33920 + COMPARE_BYTES - 16]);
    stim.add_copy(data, 1408, 1344);
    stim.add_random(data, 64);
    set_other(data, 35328, data[33920]);

    first_row = 1022;
    last_row = 1059;
    scratch = new();
    scratch.run_block(to_block(data), 1'b0);
    for (int r = first_row; r <= last_row; r++)
      if (scratch.row_slots[r] != 4 * r + 3)
        fail($sformatf("rows: the model writes row %0d in the slot of word %0d, not in its last try", r,
                       scratch.row_slots[r]));

    rows = new();
    rows.name = "row writes against the continuation";
    rows.first = 4 * first_row;
    rows.last = 4 * last_row + 3;
    rows.offset = 32632;
    rows.one_copy = 1'b1;

    next_slot = new();
    next_slot.name = "copy from a row written in the slot before";
    next_slot.first = 4 * last_row + 4;
    next_slot.last = 4 * last_row + 4;
    next_slot.offset = 16;
    next_slot.cover_first = 33904;
    next_slot.cover_last = 33904 + COMPARE_BYTES - 1;
    rows.next = next_slot;

    far = new();
    far.name = "copies from every row of the region";
    far.first = 33984 / 8;
    far.last = 35328 / 8;
    far.offset = 1408;
    far.cover_first = 32 * first_row;
    far.cover_last = 32 * (last_row + 1) - 1;
    next_slot.next = far;
    windows[blocks_queued] = rows;
    add_block(data);

    // Repeated 96-byte records: row R gives way to the continuation until word 4R, and to the byte-0
    // hash candidates of the first words of the copy, so one copy runs from word 12 to the end. Words
    // 13 to 16 are proven only by those candidates, so a record is drawn again while one of them loses
    // its bank to a newer entry of its bucket.
    starts = 0;
    for (int attempt = 0; attempt < 20 && starts != 1; attempt++) begin
      engine_model trial;
      data.delete();
      stim.add_records(data, 96, 2048);
      trial = new scratch;
      trial.run_block(to_block(data), 1'b0);
      starts = 0;
      foreach (trial.tokens[t])
        if (trial.tokens[t].block == 1 && trial.tokens[t].token[79:78] == KIND_START)
          starts++;
    end
    if (starts != 1)
      fail("96-byte records: no record found whose first words keep their proofs");
    records = new();
    records.name = "96-byte records";
    records.first = 12;
    records.last = 2048 / 8 - 1;
    records.offset = 96;
    records.one_copy = 1'b1;
    windows[blocks_queued] = records;
    add_block(data);
    drain();
    expect_windows(4);
  endtask

  // The sink stalls before a block of literal words, a copy and a word that makes END and LIT,
  // followed by a configuration word or a short block and then a block that stays open. Every word
  // of the first two is taken during the stall only if the FIFO has room for all of their tokens,
  // which then leave in consecutive cycles. The FIFO ends full when the END and LIT pair is pushed
  // with 14 entries held and the next word is taken in the same cycle.
  task automatic stall_pass(int lead, int copy, int follow, bit measure);
    byte unsigned data[$];
    int blocks;
    int held;
    int taken;

    blocks = model.block_count;
    data.delete();
    stim.add_random(data, 8 * lead);
    stim.add_copy(data, 8 * lead, 8 * copy);
    stim.add_random(data, 8);
    drop_left = 60;
    add_block(data);
    data.delete();
    case (follow)
      0: add_word_cfg(OP_STATUS);
      1: stim.add_random(data, 8);
      default: stim.add_random(data, 16);
    endcase
    if (follow > 0)
      add_block(data);
    data.delete();
    stim.add_random(data, 8 * 12);
    add_block(data);

    while (drop_left > 0)
      @(negedge clk);
    held = expected.size();
    taken = tokens_seen;
    repeat (held + 2) @(negedge clk);
    if (measure) begin
      if (model.block_count == blocks || tokens_seen - taken < held)
        fail($sformatf("stall after %0d literal words and a copy of %0d: block %0staken, %0d tokens held, %0d taken after it",
                       lead, copy, (model.block_count == blocks) ? "not " : "", held, tokens_seen - taken));
      if (held > most_held)
        most_held = held;
    end
    drain(20);
  endtask

  task automatic test_fifo();
    byte unsigned data[$];
    int shapes [3][2];
    shapes = '{'{11, 2}, '{11, 3}, '{12, 2}};
    foreach (shapes[s])
      for (int follow = 0; follow < 3; follow++)
        stall_pass(shapes[s][0], shapes[s][1], follow, 1'b1);
    $display("most tokens held at the end of a stall: %0d", most_held);
    if (most_held != 16)
      fail($sformatf("the stalls filled %0d of the 16 FIFO entries", most_held));

    // the same blocks under random sink drops
    ready_mode = 1;
    for (int follow = 0; follow < 3; follow++)
      stall_pass(12, 2, follow, 1'b0);
    ready_mode = 0;
    drain();

    // A stall from an empty FIFO against an open block of literal words that arrive with pauses.
    // Each word becomes one token, so the free entries less the words held fall by one per word
    // taken, and the credit admits exactly 15 words, wherever they are in the engine.
    data.delete();
    stim.add_random(data, 8 * 40);
    drop_left = 200;
    add_block(data);
    foreach (word_queue[q])
      word_queue[q].gap = 3;
    while (drop_left > 0)
      @(negedge clk);
    if (open_words != 15)
      fail($sformatf("%0d literal words taken during a stall from an empty FIFO, expected 15", open_words));
    drain();
  endtask

  task automatic test_checks();
    byte unsigned data[$];
    token_window window;

    // INJ_PARITY before a block of six words, whose rows 0 and 1 are both written in the slot of
    // word 0. Only row 0 takes the inverted bit. Word 4 copies from 8 back and reads byte 0 of row 1.
    data.delete();
    stim.add_random(data, 32);
    stim.add_copy(data, 8, 16);
    window = new();
    window.name = "row 1 written beside an injected row 0";
    window.first = 4;
    window.last = 5;
    window.tokens = '{start_token(0, 8, 2'd2, 64'd0),
                      end_token(1'b1, 0, 16, 64'd0)};
    add_word_cfg(OP_INJ_PARITY);
    windows[blocks_queued] = window;
    add_block(data);
    add_word_cfg(OP_STATUS);
    drain();

    // A copy from byte 0 of the block that starts at byte 4 of word 1 has an offset equal to the
    // bytes before it, the largest that the window check passes. The block does not start at 0, so
    // the ways cleared by the reset give no candidate that takes the bank of row 0 first.
    data.delete();
    stim.add_random(data, 12);
    stim.add_copy(data, 12, 20);
    stim.add_random(data, 100);

    // byte 4 first in its hash bank, and nothing from word 0 found by the bytes below it
    forever begin
      int index[2][4];
      int bucket[2][4];
      bit clear;
      word_picks(data, 0, index[0], bucket[0]);
      word_picks(data, 1, index[1], bucket[1]);
      clear = (index[1][key_bank(data, 12)] == 4);
      for (int h = 0; h < 4; h++)
        if (index[1][h] >= 0 && index[1][h] < 4 && bucket[1][h] == bucket[0][h])
          clear = 1'b0;
      if (clear)
        break;
      set_random(data, 8, 4);
      set_copy(data, 12, 20, 12);
    end
    window = new();
    window.name = "copy from byte 0 at byte 4";
    window.first = 1;
    window.last = 1;
    window.offset = 12;
    window.cover_first = 0;
    window.cover_last = COMPARE_BYTES - 1;
    windows[blocks_queued] = window;
    add_block(data);
    drain();
    expect_windows(2);
  endtask

  // Each case runs from a reset, so that its block starts at position 0.
  task automatic lookup_case(string name, int bank, int source, int newer[$], int target, int place);
    byte unsigned data[$];
    token_window window;
    if (blocks_queued > 0)
      reset_engine(8);
    if (!build_lookup(data, 8 * target + 64, bank, source, newer, target, place)) begin
      fail($sformatf("%s: no block found", name));
      return;
    end
    window = new();
    window.name = name;
    window.first = target;
    window.last = target;
    window.offset = 8 * target + place - source;
    window.cover_first = source;
    window.cover_last = source + COMPARE_BYTES - 1;
    windows[blocks_queued] = window;
    add_block(data);
    drain();
  endtask

  // Sources found behind newer entries of their bucket, each granted and copied in full. For every
  // hash bank, way 2 gives a source that spans history rows in banks 1 and 2 at address 0, and one
  // with a single byte in bank 2 and the rest in bank 3. Last, way 3 of the fourth lookup of a word
  // gives a source in banks 2 and 3, in the slot after a granted first-try row write.
  task automatic test_ways();
    int newer[$];
    for (int bank = 0; bank < 4; bank++) begin
      newer = '{96, 104};
      lookup_case($sformatf("hash bank %0d, way 2, history banks 1 and 2", bank), bank, 56, newer, 15, 0);
      newer = '{128, 136};
      lookup_case($sformatf("hash bank %0d, way 2, history banks 2 and 3", bank), bank, 95, newer, 19, 0);
    end
    newer = '{128, 136, 144};
    lookup_case("fourth lookup, way 3, after a row write", 1, 88, newer, 31, 3);
    expect_windows(9);
  endtask

  // A reset in mid-traffic, and then for each hash bank: a one-word block whose only insert to the
  // bank is position 4, a reset, and a block that is taken as word_ready first rises. Its word 0
  // inserts to another bucket of that bank, word 1 leaves that bucket alone, and word 2 looks up
  // the bucket of position 4, whose bytes it repeats. The insert from before the reset must be
  // gone, so word 2 makes LIT.
  task automatic test_reset();
    byte unsigned data[$];

    data.delete();
    stim.add_mixed(data, 3000);
    add_block(data);
    repeat (200) @(negedge clk);
    if (tokens_seen == 0)
      fail("no token taken before the reset in mid-traffic");
    reset_engine(8);

    for (int bank = 0; bank < 4; bank++) begin
      byte unsigned previous[$];
      token_window window;
      bit [8:0] hash;
      bit found;

      if (bank > 0)
        reset_engine(8);
      previous.delete();
      stim.add_random(previous, 8);
      do
        set_random(previous, 4, 4);
      while (key_bank(previous, 4) != bank);
      make_lowest(previous, 4);
      hash = hash_key({previous[7], previous[6], previous[5], previous[4]});
      add_block(previous);
      drain();

      found = 1'b0;
      while (!found) begin
        int index[4];
        int bucket[4];
        data.delete();
        stim.add_random(data, 64);
        for (int j = 4; j < 8; j++)
          data[j] = previous[j];
        set_copy(data, 16, COMPARE_BYTES, 12);
        word_picks(data, 0, index, bucket);
        found = index[bank] >= 0 && index[bank] < 4 && bucket[bank] != int'(hash[6:0]);
        word_picks(data, 1, index, bucket);
        found &= index[bank] < 0 || bucket[bank] != int'(hash[6:0]);
        found &= literal_word(data, 2);
      end
      window = new();
      window.name = $sformatf("bank %0d after a reset", bank);
      window.first = 2;
      window.last = 2;
      window.tokens = '{lit_token(1'b0, 8, pack_bytes(data, 16, 8))};

      fork
        reset_engine(8);
        begin
          wait (rst_n === 1'b0);
          wait (rst_n === 1'b1);
          windows[blocks_queued] = window;
          add_block(data);
        end
      join
      if (open_words == 0 && model.block_count == 0)
        fail("the first word was not taken as word_ready rose after the reset");
      drain();
    end
    expect_windows(4);
  endtask

  // HELD READS
  // Each case copies a full compare from one half of a history bank at address 1, and the source
  // pauses for five cycles after word target + 5, while the copying word waits at E6 for its read
  // register to take the row. A macro that is enabled during the pause reads another address, so
  // the copy would then see the wrong bytes and parity.
  task automatic test_pauses();
    byte unsigned data[$];
    int none[$];
    int passed;

    passed = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int half = 0; half < 2; half++) begin
        token_window window;
        int row;
        int source;
        int target;
        int words;

        row = 4 + bank;
        source = 32 * row + 16 * half + 2;
        target = 4 * row + 8;
        if (blocks_queued > 0)
          reset_engine(8);
        if (!build_lookup(data, 8 * target + 64, bank, source, none, target, 0)) begin
          fail($sformatf("history bank %0d, half %0d: no block found", bank, half));
          continue;
        end
        window = new();
        window.name = $sformatf("history bank %0d, %s half, read held through a pause", bank, half ? "high" : "low");
        window.first = target;
        window.last = target;
        window.offset = 8 * target - source;
        window.cover_first = source;
        window.cover_last = source + COMPARE_BYTES - 1;
        windows[blocks_queued] = window;
        words = data.size() / 8;
        add_block(data);
        word_queue[word_queue.size() - words + target + 6].gap = 5;
        drain();
        passed++;
      end
    end
    expect_windows(passed);

    // Five-word blocks try row 1 beside row 0 in the slot of word 0. The last one is cut by ABORT.
    for (int size = 33; size <= 40; size++) begin
      data.delete();
      stim.add_random(data, size);
      add_block(data);
    end
    data.delete();
    stim.add_random(data, 40);
    add_block(data, 0, 1'b1);
    add_word_cfg(OP_STATUS);
    drain();
  endtask

  // STALE ENTRIES AFTER THE POSITIONS WRAP
  // The third block starts 65,536 bytes after the first, so the first block's entries in the hash
  // banks name positions of the third. At word 4R+3 of the third block, byte 7 finds such an entry at
  // a lower byte of its own word, and that compare reaches into row R+1. Row R+1 is written by the
  // first try in the slot ahead, so only the window with that try granted lets the copy start. Own
  // entries never reach the next row at a compare depth of 9. The zero fill between the blocks
  // inserts into bucket 0 of hash bank 0 alone. The sources lie in history banks 2 and 3, because
  // the ways never written since the reset name position 0 and are granted bank 0 first.
  function automatic bit stale_start(const ref byte unsigned first_block[$], const ref byte unsigned data[$],
                                     input int word, input int offset);
    engine_model scratch;
    scratch = new();
    scratch.run_block(to_block(first_block), 1'b0);
    scratch.block_start = '0;
    scratch.tokens.delete();
    scratch.run_block(to_block(data), 1'b0);
    foreach (scratch.tokens[t])
      if (scratch.tokens[t].word == word)
        return scratch.tokens[t].token == start_token(7, offset, 2'(offset % 3), pack_bytes(data, 8 * word, 7));
    return 1'b0;
  endfunction

  task automatic test_wrap();
    byte unsigned first_block[$];
    byte unsigned fill[$];
    byte unsigned data[$];
    token_window chain;
    int targets[4];
    int lowers[4];
    bit ready;

    targets = '{11, 27, 43, 59};
    lowers = '{1, 3, 5, 6};
    ready = 1'b0;
    for (int attempt = 0; attempt < 100 && !ready; attempt++) begin
      first_block.delete();
      data.delete();
      stim.add_random(first_block, 512);
      stim.add_random(data, 512);
      for (int c = 0; c < 4; c++) begin
        int p;
        int lower;
        bit clear;
        p = 8 * targets[c];
        lower = lowers[c];

        // byte 7 first in hash bank c, two bytes equal to those at the lower byte
        do begin
          bit [8:0] hash;
          set_random(data, p, 16);
          set_copy(data, p + 7, 2, 7 - lower);
          hash = hash_key({data[p + 10], data[p + 9], data[p + 8], data[p + 7]});
          clear = (hash[8:7] == 2'(c)) && (hash != 9'd0);
          for (int j = 0; j < 7; j++)
            if (key_bank(data, p + j) == c)
              clear = 1'b0;
        end while (!clear);

        // the first block inserts the same key at the lower byte
        for (int j = 0; j < 4; j++)
          first_block[p + lower + j] = data[p + 7 + j];
        make_lowest(first_block, p + lower);
      end
      ready = 1'b1;
      for (int c = 0; c < 4; c++)
        ready &= stale_start(first_block, data, targets[c], 7 - lowers[c]);
    end
    if (!ready) begin
      fail("stale entries after the wrap: no blocks found");
      return;
    end

    chain = null;
    for (int c = 3; c >= 0; c--) begin
      token_window window;
      int lower;
      lower = lowers[c];
      window = new();
      window.name = $sformatf("stale entry of hash bank %0d after the wrap, copy into the next row", c);
      window.first = targets[c];
      window.last = targets[c];
      window.offset = 7 - lower;
      window.cover_first = 8 * targets[c] + lower;
      window.cover_last = 8 * targets[c] + lower + 1;
      window.next = chain;
      chain = window;
    end

    stim.add_fill(fill, 65536 - first_block.size(), 8'h00);
    add_block(first_block);
    add_block(fill);
    windows[blocks_queued] = chain;
    add_block(data);
    drain();
    expect_windows(4);
  endtask

  // OVERWRITE FLOOR
  // Targets from row 1,022 on, three rows apart, each copying a full compare at byte 0. For each hash
  // bank, one source lies at the first row that the floor allows (offset 32,704), and one at byte 24
  // of the row below it, whose offset of 32,712 passes the offset limit but not the floor, so that
  // word makes LIT. The zero fill keeps these sources in their buckets. The other 16 targets find a
  // source two rows back in every hash bank and way, behind newer entries of its bucket in the row
  // between.
  typedef struct {
    int bank;
    int way;
    int kind;                             // 0 near, 1 at the floor, 2 below it
    int source;
    int target;
  } far_case_t;

  function automatic bit far_placed(const ref byte unsigned data[$], input far_case_t item);
    int sources[$];
    lookup_order(data, item.target, sources);
    if (item.kind == 0)
      return sources.size() > item.way && sources[item.way] == item.source;
    for (int w = 0; w < 4 && w < sources.size(); w++)
      if (sources[w] == item.source)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void far_build(ref byte unsigned data[$], input far_case_t item);
    set_random(data, item.source & ~7, 8);
    do
      set_random(data, item.source, 4);
    while (key_bank(data, item.source) != item.bank || hash_key({data[item.source + 3], data[item.source + 2],
                                                                  data[item.source + 1], data[item.source]}) == 9'd0);
    make_lowest(data, item.source);
    set_random(data, 8 * item.target - 8, 8);
    for (int n = 0; n < item.way; n++) begin
      int newer;
      newer = item.source + 32 + 8 * n;
      set_random(data, newer, 8);
      for (int j = 0; j < 4; j++)
        data[newer + j] = data[item.source + j];
      data[newer] ^= 8'h01;
      data[newer + 1] ^= 8'h02;
    end
    set_copy(data, 8 * item.target, COMPARE_BYTES, 8 * item.target - item.source);
    set_random(data, 8 * item.target + COMPARE_BYTES, 8);
  endfunction

  task automatic test_far();
    byte unsigned data[$];
    far_case_t cases[$];
    engine_model scratch;
    token_window chain;
    int rows;
    bit ready;

    for (int c = 0; c < 24; c++) begin
      far_case_t item;
      int row;
      row = 1022 + 3 * c;
      item.bank = (c < 8) ? c % 4 : (c - 8) / 4;
      item.way = (c < 8) ? 0 : (c - 8) % 4;
      item.kind = (c < 4) ? 1 : (c < 8) ? 2 : 0;
      item.target = 4 * row + ((item.kind == 0) ? 8 : 0);
      case (item.kind)
        0: item.source = 32 * row;
        1: item.source = 32 * (row - 1022);
        default: item.source = 32 * (row - 1023) + 24;
      endcase
      cases.push_back(item);
    end
    rows = 1022 + 3 * 24 + 1;

    data.delete();
    stim.add_random(data, 32 * 24);
    stim.add_fill(data, 32 * (1022 - 24), 8'h00);
    stim.add_random(data, 32 * (rows - 1022));
    foreach (cases[c])
      far_build(data, cases[c]);

    ready = 1'b0;
    for (int attempt = 0; attempt < 50 && !ready; attempt++) begin
      ready = 1'b1;
      scratch = new();
      scratch.run_block(to_block(data), 1'b0);
      foreach (cases[c]) begin
        bit good;
        int offset;
        offset = 8 * cases[c].target - cases[c].source;
        good = far_placed(data, cases[c]);
        foreach (scratch.tokens[t]) begin
          if (scratch.tokens[t].word == cases[c].target) begin
            if (cases[c].kind == 2)
              good &= scratch.tokens[t].token[79:78] == KIND_LIT;
            else
              good &= scratch.tokens[t].token == start_token(0, offset, 2'(offset % 3), 64'd0);
          end
        end
        if (!good) begin
          far_build(data, cases[c]);
          ready = 1'b0;
        end
      end
    end
    if (!ready) begin
      fail("overwrite floor: no block found");
      return;
    end

    chain = null;
    for (int c = cases.size() - 1; c >= 0; c--) begin
      token_window window;
      window = new();
      window.first = cases[c].target;
      window.last = cases[c].target;
      if (cases[c].kind == 2) begin
        window.name = $sformatf("hash bank %0d, source below the floor", cases[c].bank);
        window.tokens = '{lit_token(1'b0, 8, pack_bytes(data, 8 * cases[c].target, 8))};
      end else begin
        window.name = (cases[c].kind == 0) ? $sformatf("hash bank %0d, way %0d, at row %0d", cases[c].bank,
                                                       cases[c].way, cases[c].target / 4)
                                           : $sformatf("hash bank %0d, source at the floor", cases[c].bank);
        window.offset = 8 * cases[c].target - cases[c].source;
        window.cover_first = cases[c].source;
        window.cover_last = cases[c].source + COMPARE_BYTES - 1;
      end
      window.next = chain;
      chain = window;
    end
    windows[blocks_queued] = chain;
    add_block(data);
    drain();
    expect_windows(cases.size());
  endtask

  // RUN
  initial begin
    string test;
    int seed;

    rst_n = 1'b0;
    word_valid = 1'b0;
    word_data = '0;
    word_bytes = '0;
    word_last = 1'b0;
    word_cfg = 1'b0;
    tok_ready = 1'b1;
    bist_sel = 1'b0;
    bist_op_valid = 1'b0;
    bist_op_write = 1'b0;
    bist_op_addr = '0;
    bist_op_data = 1'b0;
    bist_op_compare = 1'b0;
    bist_clear = 1'b0;
    bist_end = 1'b0;
    test_se = 1'b0;
    test_si = '0;
    cycle = 0;
    errors = 0;
    cycle_limit = 100000;
    last_progress = 0;
    in_reset = 1'b1;
    reset_cycles = 0;
    cleared = 1'b0;
    have_current = 1'b0;
    gap_left = 0;
    ready_mode = 0;
    drop_left = 0;
    held_valid = 1'b0;
    head_seen_at = -1;
    latency_max = 0;
    measuring = 1'b0;
    expected_fail_bits = '0;
    open_block = 1'b0;
    open_words = 0;
    decoded_completed = 0;
    decoded_failed = 0;
    group_length = 0;
    windows_passed = 0;
    tokens_seen = 0;
    most_held = 0;
    model = new();
    model.trace = $test$plusargs("trace");

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    stim = new(seed);

    reset_engine(8);
    case (test)
      "workload": test_workload();
      "latency":  test_latency();
      "bist":     test_bist();
      "proofs":   test_proofs();
      "rows":     test_rows();
      "fifo":     test_fifo();
      "checks":   test_checks();
      "ways":     test_ways();
      "reset":    test_reset();
      "pauses":   test_pauses();
      "wrap":     test_wrap();
      "far":      test_far();
      default:    fail($sformatf("unknown test %s", test));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
