// March C- controller for the 64 macros of the four engines.
module lzc_bist_controller (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       start_seen,
  output logic       idle,
  input  logic       lanes_idle,
  input  logic       fail_any,
  output logic       bist_sel,
  output logic       bist_op_valid,
  output logic       bist_op_write,
  output logic [7:0] bist_op_addr,
  output logic       bist_op_data,
  output logic       bist_op_compare,
  output logic       bist_clear,
  output logic       bist_end,
  output logic       release_hold,
  output logic       test_bist_done,
  output logic       test_bist_fail
);

  // Drain counts idle cycles as seen through the two-register status return, so 34 here is 32 at the engines.
  localparam logic [5:0] DRAIN_CYCLES = 6'd34;
  localparam logic [5:0] SELECT_CYCLES = 6'd4;
  // Broadcast, engine port, collar, read register, compare, sticky bit and the fail return fit well inside 32.
  localparam logic [5:0] SETTLE_CYCLES = 6'd32;
  // The engines clear their hash banks for 128 cycles after bist_end, and the next run must not overlap that.
  localparam logic [7:0] CLEAR_GUARD = 8'd160;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    SELECT,
    RUN,
    SETTLE,
    DESELECT
  } state_t;

  state_t     state;
  logic [5:0] wait_count;
  logic [7:0] guard_count;
  logic [2:0] element;
  logic [7:0] index;
  logic       phase;                  // second operation of a read-write element
  logic       two_operations;
  logic       descending;
  logic       write;
  logic       polarity;
  logic       last_operation;
  logic       element_step;

  // MARCH C- ELEMENTS
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign two_operations = (element != 3'd0) & (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign write = (element == 3'd0) | (two_operations & phase);
  assign polarity = write ? ((element == 3'd1) | (element == 3'd3)) : ((element == 3'd2) | (element == 3'd4));
  assign element_step = ~two_operations | phase;
  assign last_operation = (element == LAST_ELEMENT) & (index == 8'hFF);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 6'd0;
      guard_count <= 8'd0;
      element <= 3'd0;
      index <= 8'd0;
      phase <= 1'b0;
      bist_sel <= 1'b0;
      bist_op_valid <= 1'b0;
      bist_clear <= 1'b0;
      bist_end <= 1'b0;
      release_hold <= 1'b0;
      test_bist_done <= 1'b0;
      test_bist_fail <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      bist_end <= 1'b0;
      release_hold <= 1'b0;
      bist_op_valid <= 1'b0;
      if (guard_count != 8'd0) begin
        guard_count <= guard_count - 8'd1;
      end

      case (state)
        IDLE: begin
          wait_count <= 6'd0;
          if (start) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (!lanes_idle || guard_count != 8'd0) begin
            wait_count <= 6'd0;
          end else if (wait_count == DRAIN_CYCLES - 6'd1) begin
            wait_count <= 6'd0;
            bist_sel <= 1'b1;
            state <= SELECT;
          end else begin
            wait_count <= wait_count + 6'd1;
          end
        end

        SELECT: begin
          bist_clear <= wait_count == 6'd0;
          if (wait_count == SELECT_CYCLES - 6'd1) begin
            wait_count <= 6'd0;
            element <= 3'd0;
            index <= 8'd0;
            phase <= 1'b0;
            state <= RUN;
          end else begin
            wait_count <= wait_count + 6'd1;
          end
        end

        RUN: begin
          bist_op_valid <= 1'b1;
          if (last_operation) begin
            state <= SETTLE;
          end
          if (element_step) begin
            phase <= 1'b0;
            index <= index + 8'd1;
            if (index == 8'hFF) begin
              element <= element + 3'd1;
            end
          end else begin
            phase <= 1'b1;
          end
        end

        SETTLE: begin
          if (wait_count == SETTLE_CYCLES - 6'd1) begin
            wait_count <= 6'd0;
            bist_sel <= 1'b0;
            state <= DESELECT;
          end else begin
            wait_count <= wait_count + 6'd1;
          end
        end

        DESELECT: begin
          if (wait_count == SELECT_CYCLES - 6'd1) begin
            wait_count <= 6'd0;
            test_bist_done <= 1'b1;
            test_bist_fail <= fail_any;
            bist_end <= 1'b1;
            release_hold <= 1'b1;
            guard_count <= CLEAR_GUARD;
            state <= IDLE;
          end else begin
            wait_count <= wait_count + 6'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // The status falls with the start beat's take at the pins, which can lead the dealer's take by many cycles.
      if (start_seen) begin
        test_bist_done <= 1'b0;
        test_bist_fail <= 1'b0;
      end
    end
  end

  // OPERATION FIELDS
  // Loaded every cycle from the reset counters, so they are never unknown, and qualified by bist_op_valid.
  always_ff @(posedge clk) begin
    bist_op_write <= write;
    bist_op_addr <= descending ? ~index : index;
    bist_op_data <= polarity;
    bist_op_compare <= ~write;
  end

  assign idle = state == IDLE;

endmodule
