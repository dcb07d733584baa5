// Scan shift testbench that loads and unloads every chain of a level's netlist and reads back each flop.
module scan_shift_tb;

  `include "scan_chains.svh"

  // Each load leaves one bit of a code (chain and position) in every flop, and a second round leaves
  // the inverted bits. Every flop then reads both values and a code of its own, so a flop out of place
  // in its chain, or a chain on the wrong port, is found whatever the lengths.
  localparam int POSITION_BITS = $clog2(LONGEST);
  localparam int CODE_BITS = $clog2(CHAINS) + POSITION_BITS;
  localparam int LOADS = 2 * CODE_BITS;
  localparam int CYCLES = LOADS * LONGEST;

  // DESIGN
  logic              clk = 1'b0;
  logic [PORTS-1:0]  scan_in = '0;
  logic [PORTS-1:0]  scan_out;

`ifdef SCAN_TOP
  lzc_top dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .s_axis_tdata  ('0),
    .s_axis_tkeep  ('0),
    .s_axis_tlast  (1'b0),
    .s_axis_tdest  ('0),
    .s_axis_tuser  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .m_tok0_data   (),
    .m_tok0_valid  (),
    .m_tok0_ready  (1'b0),
    .m_tok1_data   (),
    .m_tok1_valid  (),
    .m_tok1_ready  (1'b0),
    .m_tok2_data   (),
    .m_tok2_valid  (),
    .m_tok2_ready  (1'b0),
    .m_tok3_data   (),
    .m_tok3_valid  (),
    .m_tok3_ready  (1'b0),
    .test_se       (1'b1),
    .test_si       (scan_in),
    .test_so       (scan_out),
    .test_bist_done(),
    .test_bist_fail()
  );
`else
  lzc_engine dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .word_data       ('0),
    .word_bytes      ('0),
    .word_last       (1'b0),
    .word_cfg        (1'b0),
    .word_valid      (1'b0),
    .word_ready      (),
    .tok_data        (),
    .tok_valid       (),
    .tok_ready       (1'b0),
    .bist_sel        (1'b0),
    .bist_op_valid   (1'b0),
    .bist_op_write   (1'b0),
    .bist_op_addr    ('0),
    .bist_op_data    (1'b0),
    .bist_op_compare (1'b0),
    .bist_clear      (1'b0),
    .bist_end        (1'b0),
    .bist_fail       (),
    .test_se         (1'b1),
    .test_si         (scan_in),
    .test_so         (scan_out)
  );
`endif

  // PATTERN AND RESULTS
  bit pattern       [CHAINS][CYCLES];
  int flop_errors   [CHAINS];
  int first_flop    [CHAINS];
  int output_errors [CHAINS];
  int first_output  [CHAINS];

  // After a given number of shift edges, flop p of a chain holds the bit that entered p + 1 edges before,
  // inverted once by every flop it passed.
  function automatic bit expected_flop(input int chain, input int position, input int edges);
    return pattern[chain][edges - 1 - position] ^ bit'((position + 1) % 2);
  endfunction

  function automatic void check_flop(input int chain, input int position, input int edges, input logic value);
    if (value !== expected_flop(chain, position, edges)) begin
      if (flop_errors[chain] == 0 || position < first_flop[chain]) begin
        first_flop[chain] = position;
      end
      flop_errors[chain]++;
    end
  endfunction

  function automatic void check_outputs(input int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = CHAIN_LENGTH[chain];
      if (edges >= length) begin
        bit expected = pattern[chain][edges - length] ^ bit'(length % 2);
        if (scan_out[CHAIN_PORT[chain]] !== expected) begin
          if (output_errors[chain] == 0) begin
            first_output[chain] = edges;
          end
          output_errors[chain]++;
        end
      end
    end
  endfunction

  // SHIFT
  always #5 clk = ~clk;

  initial begin
    int failing = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int load = 0; load < LOADS; load++) begin
        for (int cycle = 0; cycle < LONGEST; cycle++) begin
          int position = LONGEST - 1 - cycle;
          int code = (chain << POSITION_BITS) | position;
          pattern[chain][load * LONGEST + cycle] = bit'(code >> (load % CODE_BITS)) ^ (load >= CODE_BITS) ^ bit'((position + 1) % 2);
        end
      end
    end

    // Inputs change and outputs are read at the falling edge.
    for (int edges = 0; edges <= CYCLES; edges++) begin
      @(negedge clk);
      check_outputs(edges);
      if (edges > 0 && edges % LONGEST == 0) begin
        check_flops(edges);
      end
      if (edges < CYCLES) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[CHAIN_PORT[chain]] = pattern[chain][edges];
        end
      end
    end

    // REPORT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (flop_errors[chain] == 0 && output_errors[chain] == 0) begin
        $display("ok:   test_si[%0d] to test_so[%0d], %0d flops", CHAIN_PORT[chain], CHAIN_PORT[chain], CHAIN_LENGTH[chain]);
      end else begin
        failing++;
        $display("FAIL: test_si[%0d] to test_so[%0d], %0d flops: %0d flop reads wrong (first at position %0d), %0d output bits wrong (first after %0d edges)",
          CHAIN_PORT[chain], CHAIN_PORT[chain], CHAIN_LENGTH[chain], flop_errors[chain],
          flop_errors[chain] ? first_flop[chain] : -1, output_errors[chain],
          output_errors[chain] ? first_output[chain] : -1);
      end
    end
    $display("scan_shift: %0d chains, %0d loads of %0d shift cycles, %0d failing", CHAINS, LOADS, LONGEST, failing);
    if (failing != 0) begin
      $fatal(1, "scan_shift: FAIL");
    end
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
