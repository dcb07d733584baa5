// Four hash bank register files with insert forwarding and clearing.
module lzc_hash_banks
  import lzc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  word_t [STAGES-1:0]    stage,
  input  logic [STAGES-1:0]     move,

  input  logic [3:0]            read_en,
  input  logic [3:0][6:0]       read_addr,
  input  logic [3:0]            look2_valid,
  input  logic [3:0][6:0]       look2_bucket,
  input  logic [3:0]            look3_valid,
  input  logic [3:0][6:0]       look3_bucket,
  input  logic [3:0][2:0]       look3_index,

  input  logic                  clear,
  input  logic [6:0]            clear_addr,

  output logic [3:0][63:0]      bucket3,

  input  logic                  bist_sel,
  input  logic                  bist_valid,
  input  logic                  bist_write,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_compare,
  input  logic                  bist_clear,
  output logic [3:0]            bist_fail
);

  logic  ins_slot;
  logic  capture;
  word_t here2;
  word_t here3;

  assign here2 = stage[2];
  assign here3 = stage[3];
  assign ins_slot = move[3] & here3.valid & ~here3.cfg;
  assign capture = move[2] & here2.valid & ~here2.cfg;

  for (genvar h = 0; h < 4; h++) begin : g_bank

    // INSERT AT E3
    logic        ins_en;
    logic [63:0] ins_data;
    logic [63:0] read_q;
    logic        fwd_hit_q;
    logic [63:0] fwd_data_q;

    assign bucket3[h] = fwd_hit_q ? fwd_data_q : read_q;
    assign ins_en = ins_slot & look3_valid[h];
    assign ins_data = {bucket3[h][47:0], here3.pos + {13'd0, look3_index[h]}};

    // WRITE LOG
    // The last two writes of the bank, so that a lookup read before them still sees them.
    logic       new_valid_q;
    logic       old_valid_q;
    logic [6:0] new_bucket_q;
    logic [6:0] old_bucket_q;
    logic [63:0] new_data_q;
    logic [63:0] old_data_q;

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        new_valid_q <= 1'b0;
        old_valid_q <= 1'b0;
      end else if (ins_en) begin
        new_valid_q <= 1'b1;
        old_valid_q <= new_valid_q;
      end
    end

    always_ff @(posedge clk) begin
      if (ins_en) begin
        old_bucket_q <= new_bucket_q;
        old_data_q <= new_data_q;
        new_bucket_q <= look3_bucket[h];
        new_data_q <= ins_data;
      end
    end

    // FORWARDING AT E2
    logic        hit_now;
    logic        hit_new;
    logic        hit_old;
    logic [63:0] fwd_data;

    assign hit_now = here3.valid & ~here3.cfg & look3_valid[h] & (look3_bucket[h] == look2_bucket[h]);
    assign hit_new = new_valid_q & (new_bucket_q == look2_bucket[h]);
    assign hit_old = old_valid_q & (old_bucket_q == look2_bucket[h]);
    assign fwd_data = hit_now ? ins_data : (hit_new ? new_data_q : old_data_q);

    always_ff @(posedge clk) begin
      if (rst) begin
        fwd_hit_q <= 1'b0;
      end else if (move[2]) begin
        fwd_hit_q <= look2_valid[h] & (hit_now | hit_new | hit_old);
      end
    end

    always_ff @(posedge clk) begin
      if (move[2]) begin
        fwd_data_q <= fwd_data;
      end
    end

    // REGISTER FILE
    lzc_collar_rf u_collar (
      .clk          (clk),
      .rst          (rst),
      .func_ren     (read_en[h]),
      .func_raddr   (read_addr[h]),
      .func_wen     (clear | ins_en),
      .func_waddr   (clear ? clear_addr : look3_bucket[h]),
      .func_wdata   (clear ? 64'd0 : ins_data),
      .func_capture (capture),
      .read_q       (read_q),
      .bist_sel     (bist_sel),
      .bist_valid   (bist_valid),
      .bist_write   (bist_write),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_clear   (bist_clear),
      .fail         (bist_fail[h])
    );
  end

endmodule
