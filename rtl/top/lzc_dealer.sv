// Dealer that routes input beats to the four engines' beat buffers and serializers.
module lzc_dealer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             beat_valid,
  output logic             beat_ready,
  input  logic [255:0]     beat_data,
  input  logic [31:0]      beat_keep,
  input  logic             beat_last,
  input  logic [1:0]       beat_dest,
  input  logic             beat_user,
  input  logic             bist_idle,
  output logic             bist_start,
  output logic [3:0]       word_valid,
  input  logic [3:0]       word_ready,
  output logic [3:0][63:0] word_data,
  output logic [3:0][3:0]  word_bytes,
  output logic [3:0]       word_last,
  output logic [3:0]       word_cfg,
  output logic [3:0]       lane_busy
);

  localparam int ENTRY_WIDTH = 265;

  logic                        is_data;
  logic                        is_start;
  logic                        is_config;
  logic                        is_ignored;
  logic [3:0]                  open_q;                 // a block is being forwarded
  logic [3:0]                  discard_q;              // drop data up to tlast
  logic [3:0]                  full;
  logic [3:0]                  empty;
  logic [3:0]                  pop;
  logic [3:0]                  dest_select;
  logic [3:0]                  data_push;
  logic [3:0]                  config_push;
  logic [3:0]                  abort_push;
  logic [3:0]                  push;
  logic                        abort_room;
  logic                        take;
  logic [1:0]                  final_word;
  logic [7:1]                  final_group;
  logic [3:0]                  final_bytes;
  logic [ENTRY_WIDTH-1:0]      data_entry;
  logic [ENTRY_WIDTH-1:0]      config_entry;
  logic [ENTRY_WIDTH-1:0]      abort_entry;
  logic [3:0][ENTRY_WIDTH-1:0] push_entry;
  logic [3:0][ENTRY_WIDTH-1:0] head_entry;

  lzc_config_decoder u_config_decoder (
    .beat_user   (beat_user),
    .beat_opcode (beat_data[7:0]),
    .is_data     (is_data),
    .is_start    (is_start),
    .is_config   (is_config),
    .is_ignored  (is_ignored)
  );

  // WORD COUNT OF THE LAST BEAT
  assign final_word = ~beat_last ? 2'd3
                    : beat_keep[24] ? 2'd3
                    : beat_keep[16] ? 2'd2
                    : beat_keep[8] ? 2'd1
                    : 2'd0;

  assign final_group = beat_keep[8 * final_word + 1 +: 7];

  assign final_bytes = (~beat_last | final_group[7]) ? 4'd8
                     : final_group[6] ? 4'd7
                     : final_group[5] ? 4'd6
                     : final_group[4] ? 4'd5
                     : final_group[3] ? 4'd4
                     : final_group[2] ? 4'd3
                     : final_group[1] ? 4'd2
                     : 4'd1;

  // Entry fields: abort, cfg, last, final word, final bytes, data.
  assign data_entry = {1'b0, 1'b0, beat_last, final_word, final_bytes, beat_data};
  assign config_entry = {1'b0, 1'b1, 1'b1, 2'd0, 4'd8, beat_data};
  assign abort_entry = {1'b1, 1'b1, 1'b1, 2'd0, 4'd8, beat_data};

  // PUSH DECISIONS
  assign dest_select = 4'b0001 << beat_dest;
  assign abort_room = &(~open_q | ~full);

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      data_push[e] = beat_valid & is_data & dest_select[e] & ~discard_q[e] & ~full[e];
      config_push[e] = beat_valid & is_config & dest_select[e] & ~open_q[e] & ~discard_q[e] & ~full[e];
      abort_push[e] = beat_valid & is_start & bist_idle & abort_room & open_q[e];
      push[e] = data_push[e] | config_push[e] | abort_push[e];
    end
  end

  // A beat for an engine that cannot take it waits at the head, so the other engines' beats wait too.
  always_comb begin
    if (is_data) begin
      beat_ready = discard_q[beat_dest] | ~full[beat_dest];
    end else if (is_config) begin
      beat_ready = open_q[beat_dest] | discard_q[beat_dest] | ~full[beat_dest];
    end else if (is_start) begin
      beat_ready = bist_idle & abort_room;
    end else begin
      beat_ready = is_ignored;
    end
  end

  assign take = beat_valid & beat_ready;
  assign bist_start = take & is_start;

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= 4'd0;
      discard_q <= 4'd0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (abort_push[e]) begin
          open_q[e] <= 1'b0;
          discard_q[e] <= 1'b1;
        end else if (take & is_data & dest_select[e]) begin
          if (discard_q[e]) begin
            discard_q[e] <= ~beat_last;
          end else begin
            open_q[e] <= ~beat_last;
          end
        end
      end
    end
  end

  // LANES
  for (genvar e = 0; e < 4; e++) begin : g_lane
    assign push_entry[e] = abort_push[e] ? abort_entry : config_push[e] ? config_entry : data_entry;

    lzc_beat_buffer #(
      .WIDTH (ENTRY_WIDTH)
    ) u_beat_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (push[e]),
      .push_data (push_entry[e]),
      .pop       (pop[e]),
      .head_data (head_entry[e]),
      .full      (full[e]),
      .empty     (empty[e])
    );

    lzc_serializer u_serializer (
      .clk              (clk),
      .rst_n            (rst_n),
      .head_valid       (~empty[e]),
      .head_data        (head_entry[e][255:0]),
      .head_last        (head_entry[e][262]),
      .head_cfg         (head_entry[e][263]),
      .head_abort       (head_entry[e][264]),
      .head_final_word  (head_entry[e][261:260]),
      .head_final_bytes (head_entry[e][259:256]),
      .pop              (pop[e]),
      .word_valid       (word_valid[e]),
      .word_ready       (word_ready[e]),
      .word_data        (word_data[e]),
      .word_bytes       (word_bytes[e]),
      .word_last        (word_last[e]),
      .word_cfg         (word_cfg[e]),
      .busy             (lane_busy[e])
    );
  end

endmodule
