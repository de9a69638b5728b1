// Coriander-HJE reference model
`timescale 1ns/1ps

package hje_model_pkg;

  // Phase codes
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_CLEAR = 1;
  localparam int PHASE_MARK = 2;
  localparam int PHASE_SWEEP = 3;
  localparam int PHASE_PLACE = 4;
  localparam int PHASE_PROBE = 5;
  localparam int PHASE_READY = 6;
  localparam int PHASE_DISCARD = 7;

  // Commands
  localparam int COMMAND_START = 1;
  localparam int COMMAND_PROBE = 2;
  localparam int COMMAND_DISCARD = 3;

  // Error bits
  localparam int ERROR_OVERFLOW_FULL = 0;
  localparam int ERROR_KEEP = 1;
  localparam int ERROR_COMMAND = 2;

  // Sizes
  localparam int SUB_BANK_COUNT = 8;
  localparam int SLOTS = 8192;
  localparam int WORDS = 256;
  localparam int WINDOW = 8;
  localparam int SUB_BANK_CAPACITY = 2048;
  localparam int OVERFLOW_ENTRIES = 256;
  localparam bit [31:0] EMPTY_ROW = 32'hFFFF_FFFF;

  // Stimulus generator, the same in every simulator
  class hje_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
      if (state == 0) begin
        state = 32'h2545_F491;
      end
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] product;
      product = 64'(next()) * 64'(limit);
      return int'(product[63:32]);
    endfunction
  endclass

  // The 64-bit Mersenne Twister (MT19937-64), so that a draw made with the C++ standard library's
  // std::mt19937_64 can be repeated here
  class hje_mt64;
    bit [63:0] state [312];
    int index;

    function new(bit [63:0] seed);
      state[0] = seed;
      for (int i = 1; i < 312; i++) begin
        state[i] = 64'd6364136223846793005 * (state[i - 1] ^ (state[i - 1] >> 62)) + 64'(i);
      end
      index = 312;
    endfunction

    function void twist();
      bit [63:0] x;
      bit [63:0] shifted;
      for (int i = 0; i < 312; i++) begin
        x = (state[i] & 64'hFFFF_FFFF_8000_0000) | (state[(i + 1) % 312] & 64'h0000_0000_7FFF_FFFF);
        shifted = x >> 1;
        if (x[0]) begin
          shifted ^= 64'hB502_6F5A_A966_19E9;
        end
        state[i] = state[(i + 156) % 312] ^ shifted;
      end
      index = 0;
    endfunction

    function bit [63:0] next();
      bit [63:0] x;
      if (index >= 312) begin
        twist();
      end
      x = state[index];
      index++;
      x ^= (x >> 29) & 64'h5555_5555_5555_5555;
      x ^= (x << 17) & 64'h71D6_7FFF_EDA6_0000;
      x ^= (x << 37) & 64'hFFF7_EEE0_0000_0000;
      x ^= x >> 43;
      return x;
    endfunction
  endclass

  // Multiset of results
  class hje_result_set;
    int unsigned count [bit [63:0]];
    int unsigned total;

    function void add(bit [63:0] result);
      if (count.exists(result)) begin
        count[result]++;
      end else begin
        count[result] = 1;
      end
      total++;
    endfunction

    function int unsigned occurrences(bit [63:0] result);
      if (count.exists(result)) begin
        return count[result];
      end
      return 0;
    endfunction

    // Collect the results that one set lacks and the ones it has too many of
    function int unsigned differences(hje_result_set actual, ref bit [63:0] missing [$], ref bit [63:0] extra [$]);
      bit [63:0] result;

      missing.delete();
      extra.delete();
      if (count.first(result) != 0) begin
        do begin
          for (int unsigned i = actual.occurrences(result); i < count[result]; i++) begin
            missing.push_back(result);
          end
        end while (count.next(result) != 0);
      end
      if (actual.count.first(result) != 0) begin
        do begin
          for (int unsigned i = occurrences(result); i < actual.count[result]; i++) begin
            extra.push_back(result);
          end
        end while (actual.count.next(result) != 0);
      end
      return missing.size() + extra.size();
    endfunction

    // Count results that this set does not hold
    function int unsigned outside(hje_result_set actual);
      int unsigned extra;
      bit [63:0] result;

      extra = 0;
      if (actual.count.first(result) != 0) begin
        do begin
          if (actual.count[result] > occurrences(result)) begin
            extra += actual.count[result] - occurrences(result);
          end
        end while (actual.count.next(result) != 0);
      end
      return extra;
    endfunction
  endclass

  // Whole engine at the transaction level
  class hje_model;

    // Each switch takes out the fix of one design review finding
    bit without_spill_flags;
    bit without_rank_forwarding;

    int phase;
    int discard_return;
    bit input_open;
    bit table_valid;
    bit [31:0] salt;

    // Bitmap words: occupancy [31:0], prefix count [47:32], spill flags [63:48]
    bit [63:0] bitmap [SUB_BANK_COUNT][WORDS];
    bit [31:0] dense_key [SUB_BANK_COUNT][SUB_BANK_CAPACITY];
    bit [31:0] dense_row [SUB_BANK_COUNT][SUB_BANK_CAPACITY];
    int unsigned held [SUB_BANK_COUNT];

    // Overflow table
    bit [31:0] overflow_key [OVERFLOW_ENTRIES];
    bit [31:0] overflow_row [OVERFLOW_ENTRIES];
    bit overflow_next_valid [OVERFLOW_ENTRIES];
    bit [7:0] overflow_next [OVERFLOW_ENTRIES];
    bit head_valid [OVERFLOW_ENTRIES];
    bit [7:0] head [OVERFLOW_ENTRIES];
    int unsigned overflow_used;

    // Place pairs per sub-bank
    int unsigned place_index [SUB_BANK_COUNT];
    bit pending_valid [SUB_BANK_COUNT];
    int unsigned pending_rank [SUB_BANK_COUNT];
    bit [31:0] pending_key [SUB_BANK_COUNT];
    bit [31:0] pending_row [SUB_BANK_COUNT];

    // Counters and sticky flags
    bit [31:0] build_tuples;
    bit [31:0] refused;
    bit [31:0] spilled;
    bit [31:0] dropped;
    // Probes of stored and of absent keys since START, and how many of each read the overflow table
    int unsigned stored_probes;
    int unsigned stored_overflow_reads;
    int unsigned absent_probes;
    int unsigned absent_overflow_reads;
    bit [31:0] probe_tuples;
    bit [31:0] results;
    bit [2:0] errors;
    bit done;
    bit aborted;

    // Expected results of each probe stream since START, oldest first
    hje_result_set streams [$];
    int unsigned streams_closed;

    function new();
      without_spill_flags = 0;
      without_rank_forwarding = 0;
      phase = PHASE_IDLE;
      discard_return = PHASE_IDLE;
      input_open = 0;
      table_valid = 0;
      salt = 32'h9E37_79B1;
      errors = 0;
      done = 0;
      aborted = 0;
      clear_counters();
      clear_table();
    endfunction

    // Split the hash into fields
    function bit [31:0] hash(bit [31:0] key);
      bit [31:0] product;
      product = key * (salt | 32'd1);
      return product;
    endfunction

    function int sub_bank_of(bit [31:0] key);
      bit [31:0] h;
      h = hash(key);
      return int'(h[31:29]);
    endfunction

    function int home_of(bit [31:0] key);
      bit [31:0] h;
      h = hash(key);
      return int'(h[28:16]);
    endfunction

    // Inverse of an odd salt, so keys can be chosen by their hash
    static function bit [31:0] inverse(bit [31:0] value);
      bit [31:0] result;
      result = value;
      for (int i = 0; i < 5; i++) begin
        result = result * (32'd2 - value * result);
      end
      return result;
    endfunction

    static function bit [31:0] key_for_hash(bit [31:0] h, bit [31:0] use_salt);
      return h * inverse(use_salt | 32'd1);
    endfunction

    static function bit [31:0] key_for(int sub_bank, int home, bit [15:0] low, bit [31:0] use_salt);
      bit [31:0] h;
      h = {sub_bank[2:0], home[12:0], low};
      return key_for_hash(h, use_salt);
    endfunction

    function bit busy();
      return (phase >= PHASE_CLEAR && phase <= PHASE_PROBE) || phase == PHASE_DISCARD;
    endfunction

    // Beats are taken from the start of a stream phase up to its tlast
    function bit takes_beats();
      return input_open;
    endfunction

    function void clear_counters();
      build_tuples = 0;
      refused = 0;
      spilled = 0;
      dropped = 0;
      probe_tuples = 0;
      results = 0;
      stored_probes = 0;
      stored_overflow_reads = 0;
      absent_probes = 0;
      absent_overflow_reads = 0;
    endfunction

    static function bit [31:0] saturating_add(bit [31:0] value, int unsigned amount);
      bit [32:0] sum;
      sum = {1'b0, value} + amount;
      return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    endfunction

    // Clear the table
    function void clear_table();
      for (int b = 0; b < SUB_BANK_COUNT; b++) begin
        for (int w = 0; w < WORDS; w++) begin
          bitmap[b][w] = '0;
        end
        for (int r = 0; r < SUB_BANK_CAPACITY; r++) begin
          dense_key[b][r] = '0;
          dense_row[b][r] = EMPTY_ROW;
        end
        held[b] = 0;
        place_index[b] = 0;
        pending_valid[b] = 0;
      end
      for (int i = 0; i < OVERFLOW_ENTRIES; i++) begin
        head_valid[i] = 0;
        overflow_next_valid[i] = 0;
      end
      overflow_used = 0;
    endfunction

    // Slot and rank functions
    function bit slot_set(int b, int slot);
      return bitmap[b][slot / 32][slot % 32];
    endfunction

    function int window_end(int home);
      return (home + WINDOW - 1 > SLOTS - 1) ? SLOTS - 1 : home + WINDOW - 1;
    endfunction

    function int unsigned rank_of(int b, int slot);
      bit [63:0] word;
      int unsigned rank;
      word = bitmap[b][slot / 32];
      rank = 32'(word[47:32]);
      for (int i = 0; i < slot % 32; i++) begin
        rank += word[i];
      end
      return rank;
    endfunction

    function bit spill_flag(int b, int home);
      int pair;
      pair = home / 2;
      return bitmap[b][pair / 16][48 + pair % 16];
    endfunction

    function bit window_full(int b, int home);
      for (int slot = home; slot <= window_end(home); slot++) begin
        if (!slot_set(b, slot)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Insert at the head of the bucket
    function void overflow_insert(bit [31:0] key, bit [31:0] row, int home);
      int bucket;
      int entry;
      bucket = home % 256;
      if (overflow_used >= OVERFLOW_ENTRIES) begin
        errors[ERROR_OVERFLOW_FULL] = 1;
        dropped = saturating_add(dropped, 1);
        return;
      end
      entry = overflow_used;
      overflow_used++;
      overflow_key[entry] = key;
      overflow_row[entry] = row;
      overflow_next_valid[entry] = head_valid[bucket];
      overflow_next[entry] = head[bucket];
      head_valid[bucket] = 1;
      head[bucket] = entry[7:0];
      spilled = saturating_add(spilled, 1);
    endfunction

    function void overflow_lookup(bit [31:0] key, bit [31:0] row, int home, hje_result_set found);
      int bucket;
      bit valid;
      int entry;
      bucket = home % 256;
      valid = head_valid[bucket];
      entry = head[bucket];
      while (valid) begin
        if (overflow_key[entry] == key) begin
          found.add({row, overflow_row[entry]});
        end
        valid = overflow_next_valid[entry];
        entry = overflow_next[entry];
      end
    endfunction

    // Mark one tuple
    function void mark_tuple(bit [31:0] key, bit [31:0] row);
      int b;
      int home;
      int pair;
      b = sub_bank_of(key);
      home = home_of(key);
      build_tuples = saturating_add(build_tuples, 1);
      if (held[b] < SUB_BANK_CAPACITY) begin
        for (int slot = home; slot <= window_end(home); slot++) begin
          if (!slot_set(b, slot)) begin
            bitmap[b][slot / 32][slot % 32] = 1;
            held[b]++;
            return;
          end
        end
      end
      pair = home / 2;
      bitmap[b][pair / 16][48 + pair % 16] = 1;
      overflow_insert(key, row, home);
    endfunction

    static function int unsigned ones(bit [31:0] bits);
      int unsigned total;
      total = 0;
      for (int i = 0; i < 32; i++) begin
        total += bits[i];
      end
      return total;
    endfunction

    // Sweep the prefix counts
    function void sweep();
      int unsigned prefix;
      for (int b = 0; b < SUB_BANK_COUNT; b++) begin
        prefix = 0;
        for (int w = 0; w < WORDS; w++) begin
          bitmap[b][w][47:32] = prefix[15:0];
          prefix += ones(bitmap[b][w][31:0]);
        end
      end
    endfunction

    // First empty candidate as seen in the dense table, -1 for none
    function int first_empty(int b, int home);
      int unsigned rank;
      for (int slot = home; slot <= window_end(home); slot++) begin
        if (slot_set(b, slot)) begin
          rank = rank_of(b, slot);
          if (dense_row[b][rank] == EMPTY_ROW) begin
            return int'(rank);
          end
        end
      end
      return -1;
    endfunction

    function void commit_pending(int b);
      if (pending_valid[b]) begin
        dense_key[b][pending_rank[b]] = pending_key[b];
        dense_row[b][pending_rank[b]] = pending_row[b];
        pending_valid[b] = 0;
      end
    endfunction

    // Place pass. Tuples of a sub-bank issue in pairs. Without rank forwarding
    // the second of a pair tests the dense entries before the first one's write.
    function void place_tuple(bit [31:0] key, bit [31:0] row);
      int b;
      int home;
      int rank;
      bit second;
      b = sub_bank_of(key);
      home = home_of(key);
      second = place_index[b] % 2 == 1;
      place_index[b]++;
      rank = first_empty(b, home);
      if (without_rank_forwarding) begin
        if (second) begin
          commit_pending(b);
          if (rank >= 0) begin
            dense_key[b][rank] = key;
            dense_row[b][rank] = row;
          end
        end else if (rank >= 0) begin
          pending_valid[b] = 1;
          pending_rank[b] = rank;
          pending_key[b] = key;
          pending_row[b] = row;
        end
      end else if (rank >= 0) begin
        dense_key[b][rank] = key;
        dense_row[b][rank] = row;
      end
    endfunction

    function void end_place();
      for (int b = 0; b < SUB_BANK_COUNT; b++) begin
        commit_pending(b);
      end
    endfunction

    // Probe one tuple
    function void probe_tuple(bit [31:0] key, bit [31:0] row, hje_result_set found);
      int b;
      int home;
      int unsigned rank;
      bit lookup;
      int unsigned results_before;
      results_before = found.total;
      b = sub_bank_of(key);
      home = home_of(key);
      probe_tuples = saturating_add(probe_tuples, 1);
      for (int slot = home; slot <= window_end(home); slot++) begin
        if (slot_set(b, slot)) begin
          rank = rank_of(b, slot);
          if (dense_key[b][rank] == key) begin
            found.add({row, dense_row[b][rank]});
          end
        end
      end
      lookup = without_spill_flags ? window_full(b, home) : spill_flag(b, home);
      if (lookup) begin
        overflow_lookup(key, row, home, found);
      end
      if (found.total != results_before) begin
        stored_probes++;
        stored_overflow_reads += lookup;
      end else begin
        absent_probes++;
        absent_overflow_reads += lookup;
      end
    endfunction

    // Take a command as the core does, returning 1 when it is taken
    function bit command(int code, bit [31:0] salt_register);
      case (code)
        COMMAND_START: begin
          if (phase == PHASE_IDLE || phase == PHASE_READY) begin
            clear_counters();
            clear_table();
            salt = salt_register | 32'd1;
            table_valid = 0;
            streams.delete();
            streams_closed = 0;
            phase = PHASE_MARK;
            input_open = 1;
            return 1;
          end
        end
        COMMAND_PROBE: begin
          if (phase == PHASE_READY) begin
            open_stream();
            return 1;
          end
        end
        COMMAND_DISCARD: begin
          if (phase == PHASE_IDLE || phase == PHASE_READY) begin
            discard_return = phase;
            phase = PHASE_DISCARD;
            input_open = 1;
            return 1;
          end
        end
        default: begin
          return 0;
        end
      endcase
      errors[ERROR_COMMAND] = 1;
      return 0;
    endfunction

    function void open_stream();
      hje_result_set stream;
      stream = new();
      streams.push_back(stream);
      phase = PHASE_PROBE;
      input_open = 1;
    endfunction

    // Apply one accepted east beat
    function void beat(bit [511:0] data, bit [63:0] keep, bit last);
      bit [7:0] lane_keep;
      bit [31:0] key;
      bit [31:0] row;
      if (!input_open) begin
        return;
      end
      for (int lane = 0; lane < 8; lane++) begin
        lane_keep = keep[8 * lane +: 8];
        key = data[64 * lane +: 32];
        row = data[64 * lane + 32 +: 32];
        if (phase == PHASE_DISCARD || lane_keep == 8'h00) begin
          continue;
        end
        if (lane_keep != 8'hFF) begin
          errors[ERROR_KEEP] = 1;
          continue;
        end
        case (phase)
          PHASE_MARK: begin
            if (row == EMPTY_ROW) begin
              refused = saturating_add(refused, 1);
            end else begin
              mark_tuple(key, row);
            end
          end
          PHASE_PLACE: begin
            if (row != EMPTY_ROW) begin
              place_tuple(key, row);
            end
          end
          PHASE_PROBE: begin
            probe_tuple(key, row, streams[$]);
          end
          default: begin
          end
        endcase
      end
      if (last) begin
        case (phase)
          PHASE_MARK: begin
            sweep();
            phase = PHASE_PLACE;
          end
          PHASE_PLACE: begin
            end_place();
            table_valid = 1;
            open_stream();
          end
          PHASE_PROBE: begin
            input_open = 0;
          end
          PHASE_DISCARD: begin
            phase = discard_return;
            input_open = 0;
          end
          default: begin
          end
        endcase
      end
    endfunction

    // Close the stream at its north tlast
    function void results_ended();
      if (phase == PHASE_PROBE) begin
        results = saturating_add(results, streams[$].total);
        streams_closed++;
        done = 1;
        phase = PHASE_READY;
      end
    endfunction

    // Abort on a core reset alone
    function void core_reset();
      if (busy()) begin
        aborted = 1;
      end
      if (phase == PHASE_PROBE && streams.size() > streams_closed) begin
        void'(streams.pop_back());
      end
      end_place();
      phase = PHASE_IDLE;
      input_open = 0;
      table_valid = 0;
    endfunction

    // Report the fullest sub-bank
    function int unsigned fullest_sub_bank();
      int unsigned most;
      most = 0;
      for (int b = 0; b < SUB_BANK_COUNT; b++) begin
        if (held[b] > most) begin
          most = held[b];
        end
      end
      return most;
    endfunction

  endclass

endpackage
