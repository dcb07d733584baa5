// Extend-or-end decision of the running match, one word per cycle.
module lzc_decision
  import lzc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  word_t [STAGES-1:0]    stage,
  input  logic [STAGES-1:0]     move,

  input  logic [3:0]            proof9_valid,
  input  logic [3:0][4:0]       proof9_length,
  input  logic [3:0]            proof9_parity,
  input  logic [3:0]            proof9_run,
  input  logic [3:0]            proof9_start,
  input  logic                  start9_valid,
  input  logic [2:0]            start9_index,
  input  logic [4:0]            start9_length,
  input  logic [15:0]           start9_offset,
  input  logic [1:0]            start9_residue,
  input  logic                  start9_parity,

  input  logic                  inject_residue,
  input  logic                  inject_position,
  output logic                  start_made,

  // RUNNING MATCH AFTER THE LAST DECISION
  output logic                  run_valid,
  output logic [15:0]           run_offset,

  // E10 TOKENS OF THE WORD
  output logic                  end10_valid,
  output logic [2:0]            end10_trail,
  output logic [2:0]            end10_skip,
  output logic [15:0]           end10_length,
  output logic [1:0]            end10_length_residue,
  output logic                  end10_parity,
  output logic [15:0]           end10_offset,
  output logic [1:0]            end10_offset_residue,
  output logic [15:0]           end10_source_room,
  output logic                  own10_valid,
  output logic                  own10_start,
  output logic [2:0]            own10_index,
  output logic [15:0]           own10_offset,
  output logic [1:0]            own10_residue
);

  // MATCH STATE
  logic        run_q;
  logic [15:0] offset_q;
  logic [15:0] length_q;
  logic [1:0]  length_res_q;
  logic [1:0]  offset_res_q;
  logic [4:0]  cover_q;
  logic        parity_q;
  logic [15:0] room_q;                              // bytes of the block before the match
  logic        started_q;
  logic        started_moved_q;                     // that START had its position replaced

  assign run_valid = run_q;
  assign run_offset = offset_q;

  word_t      here;
  logic       slot;
  logic       decide;
  logic [4:0] bytes;
  logic       running;

  assign here = stage[9];
  assign slot = here.valid & ~here.cfg;
  assign decide = slot & move[9];
  assign bytes = {1'b0, here.nbytes};
  assign running = run_q & ~here.first;

  // PROOF AT THE RUNNING OFFSET
  logic [3:0] proof_ok;
  logic [4:0] proof_length;
  logic       proof_parity;
  logic [4:0] reach;
  logic       covered;

  always_comb begin
    proof_length = 5'd0;
    proof_parity = 1'b0;
    for (int a = 0; a < 4; a++) begin
      proof_ok[a] = proof9_valid[a] & (started_q ? (~started_moved_q & proof9_start[a]) : proof9_run[a]);
      proof_length = proof_length | (proof_ok[a] ? proof9_length[a] : 5'd0);
      proof_parity = proof_parity | (proof_ok[a] & proof9_parity[a]);
    end
  end

  // At most one proof can hold: equal offsets give the same first bank.
  assign reach = (cover_q > proof_length) ? cover_q : proof_length;
  assign covered = running & (reach >= bytes);

  // EXTEND OR END
  logic        end_now;
  logic        own;
  logic        start_now;
  logic [4:0]  grow;
  logic [15:0] grown_length;
  logic [1:0]  grown_residue;
  logic        grown_parity;

  assign end_now = running & (~covered | here.last);
  assign own = slot & (~running | (~covered & (reach == 5'd0)));
  assign start_now = own & start9_valid;
  assign start_made = decide & start_now;
  assign grow = covered ? bytes : reach;
  assign grown_length = length_q + {11'd0, grow};
  assign grown_residue = mod3_add(length_res_q, mod3_16({11'd0, grow}));
  assign grown_parity = parity_q | proof_parity;

  // NEW MATCH
  logic [3:0]  head;
  logic [15:0] new_offset;
  logic [1:0]  new_residue;

  assign head = 4'd8 - {1'b0, start9_index};
  assign new_offset = inject_position ? 16'd0 : start9_offset;
  assign new_residue = mod3_add(inject_position ? 2'd0 : start9_residue, {1'b0, inject_residue});

  always_ff @(posedge clk) begin
    if (rst) begin
      run_q <= 1'b0;
      started_q <= 1'b0;
      started_moved_q <= 1'b0;
    end else if (decide) begin
      run_q <= start_now | (covered & ~here.last);
      started_q <= start_now;
      started_moved_q <= start_now & inject_position;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      if (start_now) begin
        offset_q <= new_offset;
        length_q <= {12'd0, head};
        length_res_q <= mod3_4(head);
        offset_res_q <= new_residue;
        cover_q <= start9_length - {1'b0, head};
        parity_q <= start9_parity;
        room_q <= here.rel + {13'd0, start9_index};
      end else begin
        length_q <= grown_length;
        length_res_q <= grown_residue;
        cover_q <= reach - bytes;
        parity_q <= grown_parity;
      end
    end
  end

  // E10 REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      end10_valid <= 1'b0;
      own10_valid <= 1'b0;
    end else if (move[9]) begin
      end10_valid <= decide & end_now;
      own10_valid <= decide & own;
    end
  end

  always_ff @(posedge clk) begin
    if (move[9]) begin
      end10_trail <= (covered || reach == 5'd0) ? 3'd0 : 3'(bytes - reach);
      end10_skip <= reach[2:0];
      end10_length <= grown_length;
      end10_length_residue <= grown_residue;
      end10_parity <= grown_parity;
      end10_offset <= offset_q;
      end10_offset_residue <= offset_res_q;
      end10_source_room <= room_q;
      own10_start <= start9_valid;
      own10_index <= start9_index;
      own10_offset <= new_offset;
      own10_residue <= new_residue;
    end
  end

endmodule
