// Opcode decoder for configuration beats at the head of the input buffer.
module lzc_config_decoder (
  input  logic       beat_user,
  input  logic [7:0] beat_opcode,
  output logic       is_data,
  output logic       is_start,
  output logic       is_config,
  output logic       is_ignored
);

  localparam logic [7:0] ABORT = 8'h7F;
  localparam logic [7:0] BIST_START = 8'h80;

  logic opcode_start;
  logic opcode_abort;

  assign opcode_start = beat_opcode == BIST_START;
  assign opcode_abort = beat_opcode == ABORT;

  // The ABORT code is reserved for the spine, so a beat carrying it is taken without effect.
  assign is_data = ~beat_user;
  assign is_start = beat_user & opcode_start;
  assign is_ignored = beat_user & opcode_abort;
  assign is_config = beat_user & ~opcode_start & ~opcode_abort;

endmodule
