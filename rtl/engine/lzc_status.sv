// STATUS counters and the armed fault injections.
module lzc_status
  import lzc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  word_t [STAGES-1:0]    stage,
  input  logic [STAGES-1:0]     move,

  input  logic                  block_done,
  input  logic                  block_failed,
  output logic [15:0]           blocks_done,
  output logic [15:0]           blocks_failed,

  input  logic                  parity_used,
  input  logic                  start_made,
  output logic                  inject_parity,
  output logic                  inject_residue,
  output logic                  inject_position
);

  // COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      blocks_done <= 16'd0;
      blocks_failed <= 16'd0;
    end else begin
      blocks_done <= blocks_done + {15'd0, block_done};
      blocks_failed <= blocks_failed + {15'd0, block_failed};
    end
  end

  // INJECTIONS
  // Parity arms as its slot leaves the history request, residue and position as theirs leave the decision.
  logic arm_parity;
  logic arm_residue;
  logic arm_position;

  assign arm_parity = move[5] & stage[5].valid & stage[5].cfg & (stage[5].opcode == OP_INJ_PARITY);
  assign arm_residue = move[9] & stage[9].valid & stage[9].cfg & (stage[9].opcode == OP_INJ_RESIDUE);
  assign arm_position = move[9] & stage[9].valid & stage[9].cfg & (stage[9].opcode == OP_INJ_POSITION);

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_parity <= 1'b0;
      inject_residue <= 1'b0;
      inject_position <= 1'b0;
    end else begin
      inject_parity <= arm_parity | (inject_parity & ~parity_used);
      inject_residue <= arm_residue | (inject_residue & ~start_made);
      inject_position <= arm_position | (inject_position & ~start_made);
    end
  end

endmodule
