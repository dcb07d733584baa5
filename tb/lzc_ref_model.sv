package lzc_ref_model;

  // SIZES AND LIMITS
  localparam int COMPARE_BYTES  = 9;
  localparam int LARGEST_OFFSET = 32735;
  localparam int OVERWRITE_ROWS = 1022;

  // TOKEN KINDS AND CODES
  localparam bit [1:0] KIND_LIT   = 2'd0;
  localparam bit [1:0] KIND_START = 2'd1;
  localparam bit [1:0] KIND_END   = 2'd2;
  localparam bit [1:0] KIND_CTRL  = 2'd3;

  localparam bit [3:0] CODE_ERROR  = 4'd1;
  localparam bit [3:0] CODE_ABORT  = 4'd2;
  localparam bit [3:0] CODE_STATUS = 4'd3;
  localparam bit [3:0] CODE_BIST   = 4'd4;

  // CONFIGURATION OPCODES
  localparam bit [7:0] OP_INJ_PARITY   = 8'h01;
  localparam bit [7:0] OP_INJ_RESIDUE  = 8'h02;
  localparam bit [7:0] OP_INJ_POSITION = 8'h03;
  localparam bit [7:0] OP_STATUS       = 8'h04;
  localparam bit [7:0] OP_ABORT        = 8'h7F;
  localparam bit [7:0] OP_BIST_START   = 8'h80;

  typedef bit [79:0] token_t;
  typedef byte unsigned block_t[];

  typedef struct {
    token_t token;
    int     word;                         // word of its block, -1 for a configuration word
    int     block;                        // block number on its engine
  } expected_t;

  // HASH
  function automatic bit [8:0] hash_key(bit [31:0] key);
    return key[8:0] ^ key[17:9] ^ key[26:18] ^ {4'b0000, key[31:27]};
  endfunction

  // TOKEN BUILDERS
  function automatic bit [63:0] pack_bytes(const ref byte unsigned data[], input int first, input int count);
    bit [63:0] field;
    field = '0;
    for (int j = 0; j < count; j++) begin
      field[8*j +: 8] = data[first + j];
    end
    return field;
  endfunction

  function automatic token_t lit_token(bit last, int count, bit [63:0] bytes);
    token_t token;
    token = '0;
    token[79:78] = KIND_LIT;
    token[77] = last;
    token[76:73] = 4'(count);
    token[63:0] = bytes;
    return token;
  endfunction

  function automatic token_t start_token(int prefix, int offset, bit [1:0] residue, bit [63:0] bytes);
    token_t token;
    token = '0;
    token[79:78] = KIND_START;
    token[76:74] = 3'(prefix);
    token[73:59] = 15'(offset - 1);
    token[58:57] = residue;
    token[55:0] = bytes[55:0];
    return token;
  endfunction

  function automatic token_t end_token(bit last, int trailing, int length, bit [63:0] bytes);
    token_t token;
    token = '0;
    token[79:78] = KIND_END;
    token[77] = last;
    token[76:74] = 3'(trailing);
    token[73:58] = 16'(length);
    token[57:56] = 2'(length % 3);
    token[55:0] = bytes[55:0];
    return token;
  endfunction

  function automatic token_t ctrl_token(bit [3:0] code, bit [63:0] payload);
    token_t token;
    token = '0;
    token[79:78] = KIND_CTRL;
    token[77] = 1'b1;
    token[76:73] = code;
    token[63:0] = payload;
    return token;
  endfunction

  function automatic string token_text(token_t token);
    case (token[79:78])
      KIND_LIT:   return $sformatf("LIT last=%0d count=%0d bytes=%016h", token[77], token[76:73], token[63:0]);
      KIND_START: return $sformatf("START prefix=%0d offset=%0d residue=%0d bytes=%014h",
                                   token[76:74], int'(token[73:59]) + 1, token[58:57], token[55:0]);
      KIND_END:   return $sformatf("END last=%0d trailing=%0d length=%0d residue=%0d bytes=%014h",
                                   token[77], token[76:74], token[73:58], token[57:56], token[55:0]);
      default:    return $sformatf("CTRL last=%0d code=%0d payload=%016h", token[77], token[76:73], token[63:0]);
    endcase
  endfunction

  function automatic block_t to_block(const ref byte unsigned data[$]);
    block_t block;
    block = new[data.size()];
    foreach (data[j])
      block[j] = data[j];
    return block;
  endfunction

  // TEST DATA
  // Each generator appends to a block, so test data is built from pieces.
  class block_source;

    bit [31:0] state;

    function new(int seed);
      state = 32'h9E37_79B9 ^ 32'(seed * 7919);
      if (state == 0)
        state = 32'h1234_5678;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int pick(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function void add_random(ref byte unsigned data[$], input int count);
      for (int j = 0; j < count; j++)
        data.push_back(8'(next()));
    endfunction

    function void add_fill(ref byte unsigned data[$], input int count, input byte unsigned value);
      for (int j = 0; j < count; j++)
        data.push_back(value);
    endfunction

    function void add_copy(ref byte unsigned data[$], input int offset, input int count);
      for (int j = 0; j < count; j++)
        data.push_back(data[data.size() - offset]);
    endfunction

    function void add_text(ref byte unsigned data[$], input int count);
      string words [8];
      words = '{"block ", "match ", "offset ", "length ", "token ", "engine ", "window ", "history "};
      while (count > 0) begin
        string word;
        word = words[next() % 8];
        for (int j = 0; j < word.len() && count > 0; j++) begin
          data.push_back(word[j]);
          count--;
        end
      end
    endfunction

    function void add_records(ref byte unsigned data[$], input int record, input int count);
      int first;
      first = data.size();
      add_random(data, record < count ? record : count);
      for (int j = record; j < count; j++)
        data.push_back(data[first + j - record]);
    endfunction

    // Word-aligned copies of random words: each copy ends at a word boundary and is followed by
    // literal words, so an END with no trailing bytes is followed by the word's own LIT.
    function void add_aligned(ref byte unsigned data[$], input int count);
      int target;
      target = data.size() + count;
      if (data.size() < 64)
        add_random(data, 64);
      while (data.size() < target) begin
        int offset;
        int length;
        offset = 8 * pick(1, (data.size() / 8 < 60) ? data.size() / 8 : 60);
        length = 8 * pick(2, 40);
        add_copy(data, offset, length);
        add_random(data, 8 * pick(1, 3));
      end
      while (data.size() > target)
        void'(data.pop_back());
    endfunction

    function void add_mixed(ref byte unsigned data[$], input int count);
      int target;
      target = data.size() + count;
      add_random(data, 16);
      while (data.size() < target) begin
        case (next() % 6)
          0: add_random(data, pick(1, 64));
          1: add_text(data, pick(16, 200));
          2: add_copy(data, pick(1, data.size() < 4000 ? data.size() : 4000), pick(4, 300));
          3: add_fill(data, pick(4, 100), 8'(next()));
          4: add_records(data, pick(8, 120), pick(50, 400));
          default: add_aligned(data, pick(64, 256));
        endcase
      end
      while (data.size() > target)
        void'(data.pop_back());
    endfunction

  endclass

  // ENGINE MODEL
  class engine_model;

    bit [15:0] bucket [4][128][4];
    bit [15:0] block_start;
    bit        arm_parity;
    bit        arm_residue;
    bit        arm_position;
    bit [15:0] blocks_completed;
    bit [15:0] blocks_failed;
    int        block_count;
    bit        trace;                     // print every slot
    int        row_slots[$];              // slot of each row write of the last block, in order
    expected_t tokens[$];

    function new();
      trace = 1'b0;
      reset();
    endfunction

    function void clear_buckets();
      for (int b = 0; b < 4; b++)
        for (int q = 0; q < 128; q++)
          for (int w = 0; w < 4; w++)
            bucket[b][q][w] = '0;
    endfunction

    function void reset();
      clear_buckets();
      block_start = '0;
      arm_parity = 1'b0;
      arm_residue = 1'b0;
      arm_position = 1'b0;
      blocks_completed = '0;
      blocks_failed = '0;
      block_count = 0;
      tokens.delete();
    endfunction

    function void push(token_t token, int word);
      expected_t entry;
      entry.token = token;
      entry.word = word;
      entry.block = block_count;
      tokens.push_back(entry);
    endfunction

    // CONFIGURATION WORDS
    function void config_word(bit [7:0] opcode);
      case (opcode)
        OP_INJ_PARITY:   arm_parity = 1'b1;
        OP_INJ_RESIDUE:  arm_residue = 1'b1;
        OP_INJ_POSITION: arm_position = 1'b1;
        OP_STATUS:       push(ctrl_token(CODE_STATUS, {32'd0, blocks_failed, blocks_completed}), -1);
        OP_ABORT:        push(ctrl_token(CODE_ABORT, 64'd0), -1);
        default:         ;
      endcase
    endfunction

    function void bist_end(bit [15:0] fail_bits);
      push(ctrl_token(CODE_BIST, {48'd0, fail_bits}), -1);
      clear_buckets();
    endfunction

    // ONE BLOCK, SLOT BY SLOT
    // An aborted block is decided as if it ended after its received words, with last clear on
    // its tokens, and its ABORT token follows.
    function void run_block(block_t data, bit aborted);
      int length;
      int words;
      int rows;
      int base_row;
      int written_at[];
      int first_try[];
      int last_try[];
      int next_row;
      int flip_position;
      bit run_after[];
      int run_offset_after[];
      bit best_valid[];
      int best_offset[];

      bit running;
      int match_offset;
      int match_length;
      int match_cover;
      int match_start;
      bit [1:0] offset_residue;
      bit parity_fault;
      bit failed;

      length = data.size();
      words = (length + 7) / 8;
      rows = (length + 31) / 32;
      base_row = int'(block_start) >> 5;
      flip_position = -1;
      running = 1'b0;
      match_offset = 0;
      match_length = 0;
      match_cover = 0;
      match_start = 0;
      offset_residue = '0;
      parity_fault = 1'b0;
      failed = 1'b0;

      // try window of each row
      written_at = new[rows];
      first_try = new[rows];
      last_try = new[rows];
      for (int r = 0; r < rows; r++) begin
        int early;
        last_try[r] = (4 * r + 3 < words - 1) ? 4 * r + 3 : words - 1;
        early = (aborted && r == rows - 1 && length % 32 != 0) ? 4 : 5;
        first_try[r] = (last_try[r] - early > 0) ? last_try[r] - early : 0;
        written_at[r] = -1;
      end
      next_row = 0;
      row_slots.delete();
      run_after = new[words];
      run_offset_after = new[words];
      best_valid = new[words];
      best_offset = new[words];

      for (int k = 0; k < words; k++) begin
        int p;
        int n;
        bit last_word;
        bit [15:0] position;
        int pick [4];
        int pick_bucket [4];
        bit [15:0] ways [4][4];
        int cand_i [$];
        int cand_offset [$];
        int cand_length [$];
        int cand_bank [$];
        bit cand_parity [$];
        int granted_i [$];
        int granted_offset [$];
        bit [3:0] taken;
        bit [3:0] needed;
        int lower;
        int upper;
        bit have_continuation;
        bit continuation_valid;
        int continuation_offset;
        int best;
        int proof_length;
        bit proof_parity;
        bit own_token;

        cand_i.delete();
        cand_offset.delete();
        cand_length.delete();
        cand_bank.delete();
        cand_parity.delete();
        p = 8 * k;
        last_word = (k == words - 1);
        n = last_word ? length - p : 8;
        position = block_start + 16'(p);

        // hash requests, lowest byte per hash bank
        for (int b = 0; b < 4; b++) begin
          pick[b] = -1;
          pick_bucket[b] = 0;
        end
        for (int i = 0; i < 8; i++) begin
          if (p + i + 3 < length) begin
            bit [31:0] key;
            bit [8:0] hash;
            key = {data[p + i + 3], data[p + i + 2], data[p + i + 1], data[p + i]};
            hash = hash_key(key);
            if (pick[hash[8:7]] < 0) begin
              pick[hash[8:7]] = i;
              pick_bucket[hash[8:7]] = int'(hash[6:0]);
              for (int w = 0; w < 4; w++)
                ways[hash[8:7]][w] = bucket[hash[8:7]][hash[6:0]][w];
            end
          end
        end

        // continuation offset
        have_continuation = 1'b0;
        continuation_offset = 0;
        if (k >= 6 && run_after[k - 6]) begin
          have_continuation = 1'b1;
          continuation_offset = run_offset_after[k - 6];
        end else if (k >= 5 && best_valid[k - 5]) begin
          have_continuation = 1'b1;
          continuation_offset = best_offset[k - 5];
        end

        // rows tried in this slot, the two lowest unwritten ones whose tries have started
        lower = (next_row < rows && first_try[next_row] <= k) ? next_row : -1;
        upper = (lower >= 0 && lower + 1 < rows && first_try[lower + 1] <= k) ? lower + 1 : -1;

        // valid reads and the banks they need
        continuation_valid = have_continuation && window_ok(p, 0, continuation_offset, k, rows, written_at);
        needed = '0;
        for (int i = 0; i < 8; i++) begin
          for (int b = 0; b < 4; b++) begin
            if (pick[b] == i) begin
              for (int w = 0; w < 4; w++) begin
                int offset;
                offset = int'(16'(position + 16'(i) - ways[b][w]));
                if (window_ok(p, i, offset, k, rows, written_at)) begin
                  cand_i.push_back(i);
                  cand_offset.push_back(offset);
                  needed |= source_banks(p + i - offset, base_row);
                end
              end
            end
          end
        end

        // bank grant: last try, continuation, other writes behind a valid continuation, hash
        // candidates, other writes on banks that no valid hash candidate needs
        taken = '0;
        if (lower >= 0 && last_try[lower] == k)
          write_row(lower, k, base_row, taken, written_at, flip_position);
        granted_i.delete();
        granted_offset.delete();
        if (continuation_valid && grant_read(p - continuation_offset, base_row, taken)) begin
          granted_i.push_back(0);
          granted_offset.push_back(continuation_offset);
        end
        if (continuation_valid)
          try_rows(lower, upper, k, base_row, 4'b0000, taken, written_at, flip_position);
        foreach (cand_i[c]) begin
          if (grant_read(p + cand_i[c] - cand_offset[c], base_row, taken)) begin
            granted_i.push_back(cand_i[c]);
            granted_offset.push_back(cand_offset[c]);
          end
        end
        if (!continuation_valid)
          try_rows(lower, upper, k, base_row, needed, taken, written_at, flip_position);
        while (next_row < rows && written_at[next_row] >= 0)
          next_row++;
        cand_i = granted_i;
        cand_offset = granted_offset;
        foreach (cand_i[c])
          cand_bank.push_back((base_row + (p + cand_i[c] - cand_offset[c]) / 32) & 3);

        // compare
        for (int c = 0; c < cand_i.size(); c++) begin
          int source;
          int target;
          int equal;
          bit parity;
          source = p + cand_i[c] - cand_offset[c];
          target = p + cand_i[c];
          equal = 0;
          while (equal < COMPARE_BYTES && target + equal < length && data[source + equal] == data[target + equal])
            equal++;
          parity = (flip_position >= source) && (flip_position < source + equal);
          cand_length.push_back(equal);
          cand_parity.push_back(parity);
        end

        best = -1;
        if (!last_word) begin
          for (int c = 0; c < cand_i.size(); c++) begin
            if (cand_length[c] >= 9 - cand_i[c]) begin
              if (best < 0 || cand_length[c] > cand_length[best] ||
                  (cand_length[c] == cand_length[best] && cand_i[c] < cand_i[best]) ||
                  (cand_length[c] == cand_length[best] && cand_i[c] == cand_i[best] && cand_bank[c] < cand_bank[best]))
                best = c;
            end
          end
        end
        if (trace) begin
          string line;
          line = $sformatf("word %0d pos %0d cont %0d:%0d run %0d off %0d cover %0d taken %04b |", k, position,
                           have_continuation, continuation_offset, running, match_offset, match_cover, taken);
          for (int c = 0; c < cand_i.size(); c++)
            line = {line, $sformatf(" i%0d d%0d l%0d", cand_i[c], cand_offset[c], cand_length[c])};
          $display("%s best %0d", line, best);
        end
        best_valid[k] = (best >= 0);
        best_offset[k] = (best >= 0) ? cand_offset[best] : 0;

        // decision
        proof_length = 0;
        proof_parity = 1'b0;
        if (running) begin
          for (int c = 0; c < cand_i.size(); c++) begin
            if (cand_i[c] == 0 && cand_offset[c] == match_offset) begin
              if (cand_length[c] > proof_length)
                proof_length = cand_length[c];
              proof_parity |= cand_parity[c];
            end
          end
        end

        own_token = 1'b1;
        if (running) begin
          own_token = 1'b0;
          parity_fault |= proof_parity;
          if (match_cover >= n || proof_length >= n) begin
            int remaining;
            match_length += n;
            remaining = match_cover - n;
            if (proof_length - n > remaining)
              remaining = proof_length - n;
            match_cover = (remaining > 0) ? remaining : 0;
            if (last_word) begin
              finish_match(k, 0, 64'd0, !aborted, match_offset, match_length, match_start, offset_residue,
                           parity_fault, failed);
              running = 1'b0;
            end
          end else begin
            int matched;
            matched = (match_cover > proof_length) ? match_cover : proof_length;
            match_length += matched;
            finish_match(k, (matched > 0) ? n - matched : 0,
                         (matched > 0) ? pack_bytes(data, p + matched, n - matched) : 64'd0,
                         last_word && matched > 0 && !aborted, match_offset, match_length, match_start,
                         offset_residue, parity_fault, failed);
            running = 1'b0;
            own_token = (matched == 0);
          end
        end

        if (own_token) begin
          if (best >= 0) begin
            int i;
            i = cand_i[best];
            running = 1'b1;
            match_offset = arm_position ? 0 : cand_offset[best];
            offset_residue = 2'(match_offset % 3);
            if (arm_residue)
              offset_residue = 2'((match_offset + 1) % 3);
            arm_position = 1'b0;
            arm_residue = 1'b0;
            match_length = 8 - i;
            match_cover = cand_length[best] - (8 - i);
            match_start = p + i;
            parity_fault = cand_parity[best];
            if (!failed)
              push(start_token(i, match_offset, offset_residue, pack_bytes(data, p, i)), k);
          end else begin
            if (!failed) begin
              push(lit_token(last_word && !aborted, n, pack_bytes(data, p, n)), k);
              if (last_word && !aborted)
                blocks_completed++;
            end
          end
        end

        run_after[k] = running;
        run_offset_after[k] = match_offset;

        // inserts, newest first
        for (int b = 0; b < 4; b++) begin
          if (pick[b] >= 0) begin
            bucket[b][pick_bucket[b]][3] = ways[b][2];
            bucket[b][pick_bucket[b]][2] = ways[b][1];
            bucket[b][pick_bucket[b]][1] = ways[b][0];
            bucket[b][pick_bucket[b]][0] = position + 16'(pick[b]);
          end
        end
      end

      if (aborted) begin
        push(ctrl_token(CODE_ABORT, 64'd0), -1);
        blocks_completed++;
      end

      block_start = block_start + 16'(((length + 31) / 32) * 32);
      block_count++;
    endfunction

    // WINDOW RULES
    function bit window_ok(int p, int i, int offset, int k, int rows, const ref int written_at[]);
      int source;
      int first_row;
      int last_row;
      if (offset < 1 || offset > p + i)
        return 1'b0;
      source = p + i - offset;
      first_row = source / 32;
      last_row = (source + COMPARE_BYTES - 1) / 32;
      if (first_row < p / 32 - OVERWRITE_ROWS)
        return 1'b0;
      for (int r = first_row; r <= last_row; r++) begin
        if (r >= rows || written_at[r] < 0 || written_at[r] >= k)
          return 1'b0;
      end
      return 1'b1;
    endfunction

    // BANK GRANT
    function bit [3:0] source_banks(int source, int base_row);
      bit [3:0] banks;
      banks = '0;
      banks[(base_row + source / 32) & 3] = 1'b1;
      banks[(base_row + (source + COMPARE_BYTES - 1) / 32) & 3] = 1'b1;
      return banks;
    endfunction

    function bit grant_read(int source, int base_row, ref bit [3:0] taken);
      bit [3:0] banks;
      banks = source_banks(source, base_row);
      if ((taken & banks) != '0)
        return 1'b0;
      taken |= banks;
      return 1'b1;
    endfunction

    function void write_row(int r, int k, int base_row, ref bit [3:0] taken, ref int written_at[],
                            ref int flip_position);
      taken[(base_row + r) & 3] = 1'b1;
      written_at[r] = k;
      row_slots.push_back(k);
      if (arm_parity) begin
        flip_position = 32 * r;
        arm_parity = 1'b0;
      end
    endfunction

    // The upper row is granted only in a slot in which the lower one is granted.
    function void try_rows(int lower, int upper, int k, int base_row, bit [3:0] blocked, ref bit [3:0] taken,
                           ref int written_at[], ref int flip_position);
      if (lower < 0)
        return;
      if (written_at[lower] < 0) begin
        if (taken[(base_row + lower) & 3] || blocked[(base_row + lower) & 3])
          return;
        write_row(lower, k, base_row, taken, written_at, flip_position);
      end
      if (upper < 0 || taken[(base_row + upper) & 3] || blocked[(base_row + upper) & 3])
        return;
      write_row(upper, k, base_row, taken, written_at, flip_position);
    endfunction

    // END OR ERROR
    function void finish_match(int k, int trailing, bit [63:0] bytes, bit last, int offset, int length,
                               int start, bit [1:0] residue, bit parity, ref bit failed);
      bit [2:0] checks;
      checks[0] = parity;
      checks[1] = (residue != 2'(offset % 3));
      checks[2] = (offset == 0) || (offset > LARGEST_OFFSET) || (start - offset < 0);
      if (failed)
        return;
      if (checks != 3'b000) begin
        push(ctrl_token(CODE_ERROR, {61'd0, checks}), k);
        failed = 1'b1;
        blocks_completed++;
        blocks_failed++;
      end else begin
        push(end_token(last, trailing, length, bytes), k);
        if (last)
          blocks_completed++;
      end
    endfunction

  endclass

  // DECODER
  // Rebuilds a block from its tokens without the model. A block ended by ERROR must decode to a
  // prefix of its input, and a faulty START must be followed by ERROR with the matching bit.
  function automatic bit decode_block(const ref token_t tokens[$], input block_t data, input bit aborted,
                                      output string reason, output int copies, output int largest_offset,
                                      output bit ended_by_error);
    byte unsigned decoded[$];
    int checked;
    bit open;
    int offset;
    bit [2:0] expected_checks;
    copies = 0;
    largest_offset = 0;
    ended_by_error = 1'b0;
    open = 1'b0;
    offset = 0;
    checked = 0;
    expected_checks = '0;
    reason = "";

    for (int t = 0; t < tokens.size(); t++) begin
      token_t token;
      bit final_token;
      token = tokens[t];
      final_token = (t == tokens.size() - 1);
      if (token[77] != final_token) begin
        reason = $sformatf("token %0d has last=%0d: %s", t, token[77], token_text(token));
        return 1'b0;
      end
      case (token[79:78])
        KIND_LIT: begin
          int count;
          count = int'(token[76:73]);
          if (open) begin
            reason = $sformatf("token %0d: LIT inside an open copy", t);
            return 1'b0;
          end
          if (count < 1 || count > 8 || token[72:64] != '0 || (count < 8 && (token[63:0] >> (8 * count)) != '0)) begin
            reason = $sformatf("token %0d: malformed %s", t, token_text(token));
            return 1'b0;
          end
          for (int j = 0; j < count; j++)
            decoded.push_back(token[8 * j +: 8]);
        end
        KIND_START: begin
          int prefix;
          prefix = int'(token[76:74]);
          if (open) begin
            reason = $sformatf("token %0d: START inside an open copy", t);
            return 1'b0;
          end
          if (token[56] != 1'b0 || (prefix < 7 && (token[55:0] >> (8 * prefix)) != '0)) begin
            reason = $sformatf("token %0d: malformed %s", t, token_text(token));
            return 1'b0;
          end
          for (int j = 0; j < prefix; j++)
            decoded.push_back(token[8 * j +: 8]);
          // the field holds offset - 1, so an offset of 0 reads as 0x7FFF
          offset = (int'(token[73:59]) + 1) % 32768;
          copies++;
          if (offset > largest_offset)
            largest_offset = offset;
          expected_checks = '0;
          if (token[58:57] != 2'(offset % 3))
            expected_checks[1] = 1'b1;
          if (offset == 0 || offset > LARGEST_OFFSET || offset > decoded.size())
            expected_checks[2] = 1'b1;
          open = 1'b1;
        end
        KIND_END: begin
          int trailing;
          int length;
          trailing = int'(token[76:74]);
          length = int'(token[73:58]);
          if (!open) begin
            reason = $sformatf("token %0d: END without START", t);
            return 1'b0;
          end
          if (expected_checks != '0) begin
            reason = $sformatf("token %0d: END after a START that fails checks %03b", t, expected_checks);
            return 1'b0;
          end
          if (token[57:56] != 2'(length % 3) || length < 1 || (trailing < 7 && (token[55:0] >> (8 * trailing)) != '0)) begin
            reason = $sformatf("token %0d: malformed %s", t, token_text(token));
            return 1'b0;
          end
          for (int j = 0; j < length; j++)
            decoded.push_back(decoded[decoded.size() - offset]);
          for (int j = 0; j < trailing; j++)
            decoded.push_back(token[8 * j +: 8]);
          open = 1'b0;
        end
        default: begin
          if (!final_token) begin
            reason = $sformatf("token %0d: CTRL inside a block", t);
            return 1'b0;
          end
          if (token[76:73] == CODE_ERROR) begin
            if (!open || token[63:3] != '0 || token[2:0] == '0 || (token[2:0] & expected_checks) != expected_checks) begin
              reason = $sformatf("token %0d: ERROR %03b does not fit its copy (open=%0d, START faults %03b)",
                                 t, token[2:0], open, expected_checks);
              return 1'b0;
            end
            ended_by_error = 1'b1;
            open = 1'b0;
          end else if (token[76:73] == CODE_ABORT) begin
            if (!aborted || open || token[63:0] != '0) begin
              reason = $sformatf("token %0d: unexpected ABORT", t);
              return 1'b0;
            end
          end else begin
            reason = $sformatf("token %0d: %s inside a block", t, token_text(token));
            return 1'b0;
          end
        end
      endcase
      if (decoded.size() > data.size()) begin
        reason = $sformatf("token %0d: decoded %0d bytes from a block of %0d", t, decoded.size(), data.size());
        return 1'b0;
      end
      for (; checked < decoded.size(); checked++) begin
        if (decoded[checked] != data[checked]) begin
          reason = $sformatf("token %0d: byte %0d decodes as %02h, input %02h", t, checked, decoded[checked],
                             data[checked]);
          return 1'b0;
        end
      end
    end

    if (tokens.size() == 0) begin
      reason = "no tokens";
      return 1'b0;
    end
    if (aborted && tokens[tokens.size() - 1][79:73] != {KIND_CTRL, 1'b1, CODE_ABORT} && !ended_by_error) begin
      reason = "aborted block does not end with ABORT";
      return 1'b0;
    end
    if (!aborted && tokens[tokens.size() - 1][79:78] == KIND_CTRL && !ended_by_error) begin
      reason = "block ends with a CTRL token other than ERROR";
      return 1'b0;
    end
    if (open) begin
      reason = "copy left open";
      return 1'b0;
    end
    if (!ended_by_error && decoded.size() != data.size()) begin
      reason = $sformatf("decoded %0d bytes from a block of %0d", decoded.size(), data.size());
      return 1'b0;
    end
    return 1'b1;
  endfunction

endpackage
