// Hashes of the eight word positions and the per-bank lookup requests.
module lzc_hash_unit
  import lzc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  word_t [STAGES-1:0]    stage,
  input  logic [STAGES-1:0]     move,

  // E1 READ REQUEST
  output logic [3:0]            read_en,
  output logic [3:0][6:0]       read_addr,

  // E2 LOOKUPS
  output logic [3:0]            look2_valid,
  output logic [3:0][6:0]       look2_bucket,

  // E3 LOOKUPS
  output logic [3:0]            look3_valid,
  output logic [3:0][6:0]       look3_bucket,
  output logic [3:0][2:0]       look3_index,
  output logic [3:0][1:0]       look3_rank
);

  // E1 HASH
  word_t      cur;
  word_t      nxt;
  logic       next_same;
  logic [7:0] window [11];
  logic       avail [11];
  logic [31:0] key [8];
  logic [8:0]  hash [8];
  logic [7:0]  hash_valid;

  logic [63:0] cur_data;
  logic [63:0] nxt_data;

  assign cur = stage[1];
  assign nxt = stage[0];
  assign cur_data = cur.data;
  assign nxt_data = nxt.data;
  assign next_same = nxt.valid & ~nxt.cfg & ~cur.last;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      window[j] = cur_data[8*j +: 8];
      avail[j] = (j < cur.nbytes);
    end
    for (int j = 8; j < 11; j++) begin
      window[j] = nxt_data[8*(j-8) +: 8];
      avail[j] = next_same & ((j - 8) < nxt.nbytes);
    end
    for (int i = 0; i < 8; i++) begin
      key[i] = {window[i+3], window[i+2], window[i+1], window[i]};
      hash[i] = key[i][8:0] ^ key[i][17:9] ^ key[i][26:18] ^ {4'b0000, key[i][31:27]};
      hash_valid[i] = cur.valid & ~cur.cfg & avail[i+3];
    end
  end

  // LOWEST POSITION PER BANK
  logic [3:0]      pick_valid;
  logic [3:0][6:0] pick_bucket;
  logic [3:0][2:0] pick_index;

  always_comb begin
    pick_valid = '0;
    pick_bucket = '0;
    pick_index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (hash_valid[i]) begin
        pick_valid[hash[i][8:7]] = 1'b1;
        pick_bucket[hash[i][8:7]] = hash[i][6:0];
        pick_index[hash[i][8:7]] = 3'(i);
      end
    end
  end

  // E1 READ REQUEST
  // The lookup is read as the word leaves E1, so the candidates are known one stage early.
  logic issue;

  assign issue = move[1] & cur.valid & ~cur.cfg;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      read_en[h] = issue & pick_valid[h];
      read_addr[h] = pick_bucket[h];
    end
  end

  // E2 REGISTERS
  logic [3:0][2:0] look2_index;
  logic [3:0][1:0] look2_rank;

  always_ff @(posedge clk) begin
    if (rst) begin
      look2_valid <= '0;
    end else if (move[1]) begin
      look2_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move[1]) begin
      look2_bucket <= pick_bucket;
      look2_index <= pick_index;
    end
  end

  // Lookups are granted by position order, so each bank gets its rank among the valid ones.
  always_comb begin
    for (int h = 0; h < 4; h++) begin
      look2_rank[h] = 2'd0;
      for (int g = 0; g < 4; g++) begin
        if (look2_valid[g] && look2_index[g] < look2_index[h]) begin
          look2_rank[h] = look2_rank[h] + 2'd1;
        end
      end
    end
  end

  // E3 REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      look3_valid <= '0;
    end else if (move[2]) begin
      look3_valid <= look2_valid & {4{stage[2].valid & ~stage[2].cfg}};
    end
  end

  always_ff @(posedge clk) begin
    if (move[2]) begin
      look3_bucket <= look2_bucket;
      look3_index <= look2_index;
      look3_rank <= look2_rank;
    end
  end

endmodule
