// Sub-bank bitmap stage
module hje_bitmap_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  phase,
  input  logic        clear_start,
  input  logic        sweep_start,

  // Issue from the input queue
  input  logic        issue,
  input  logic [31:0] issue_key,
  input  logic [31:0] issue_row,
  input  logic [12:0] issue_slot,

  // Tuple in the bitmap stage
  output logic        bitmap_valid,
  output logic [31:0] bitmap_key,
  output logic [31:0] bitmap_row,
  output logic [12:0] bitmap_slot,
  output logic        mark_placed,
  output logic        mark_spilled,
  output logic        probe_spill_flag,

  // Tuple in the rank stage
  output logic        rank_valid,
  output logic [31:0] rank_key,
  output logic [31:0] rank_row,
  output logic [7:0]  rank_window,
  output logic [23:0] rank_partial_counts,
  output logic [11:0] rank_prefix,

  output logic        clear_busy,
  output logic        sweep_busy
);

  import hje_pkg::*;

  // Read side
  logic        read_enable;
  logic [6:0]  even_read_address;
  logic [6:0]  odd_read_address;
  logic [63:0] even_read_data;
  logic [63:0] odd_read_data;

  // Write side
  logic        even_write_enable;
  logic [6:0]  even_write_address;
  logic [63:0] even_write_data;
  logic        odd_write_enable;
  logic [6:0]  odd_write_address;
  logic [63:0] odd_write_data;

  // Clear and sweep walks
  logic [7:0]  clear_counter;
  logic        clear_active;
  logic [7:0]  sweep_counter;
  logic        sweep_reading;
  logic        sweep_data_valid;
  logic [6:0]  sweep_data_address;
  logic        sweep_count_valid;
  logic [6:0]  sweep_count_address;
  logic [63:0] sweep_even_word;
  logic [63:0] sweep_odd_word;
  logic [5:0]  sweep_even_count;
  logic [5:0]  sweep_odd_count;
  logic [11:0] sweep_running;
  logic        sweep_write_valid;
  logic [6:0]  sweep_write_address;
  logic [63:0] sweep_write_even;
  logic [63:0] sweep_write_odd;

  // Bitmap stage registers
  logic [2:0]  bitmap_phase;
  logic [3:0]  bitmap_newer_match;
  logic [1:0]  bitmap_older_match;
  logic        bitmap_older_valid;
  logic [7:0]  bitmap_word;
  logic [63:0] bitmap_window_mask;
  logic [31:0] bitmap_below_mask;

  // Mark write-back and forwarding
  logic        forward_1_valid;
  logic        forward_1_high;
  logic [7:0]  forward_1_word;
  logic [63:0] forward_1_data;
  logic        forward_2_valid;
  logic [7:0]  forward_2_word;
  logic [63:0] forward_2_data;
  logic [11:0] key_count;

  // Address of words w and w + 1 in the two macros
  logic [7:0]  issue_word;
  assign issue_word = issue_slot[12:5];

  always_comb begin
    read_enable = issue;
    odd_read_address = issue_word[7:1];
    even_read_address = issue_word[7:1] + {6'd0, issue_word[0]};
    if (sweep_reading) begin
      read_enable = 1'b1;
      odd_read_address = sweep_counter[6:0];
      even_read_address = sweep_counter[6:0];
    end
  end

  regfile_128x64 u_even (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(even_read_address),
    .read_data(even_read_data),
    .write_enable(even_write_enable),
    .write_address(even_write_address),
    .write_data(even_write_data)
  );

  regfile_128x64 u_odd (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(odd_read_address),
    .read_data(odd_read_data),
    .write_enable(odd_write_enable),
    .write_address(odd_write_address),
    .write_data(odd_write_data)
  );

  // Window masks of the issued tuple, decoded a stage early
  logic [63:0] issue_window_mask;
  logic [31:0] issue_below_mask;

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      issue_window_mask[position] = (position >= int'(issue_slot[4:0]))
                                 && (position < int'(issue_slot[4:0]) + 8)
                                 && ((issue_word != 8'd255) || (position < 32));
    end
    for (int position = 0; position < 32; position++) begin
      issue_below_mask[position] = position < int'(issue_slot[4:0]);
    end
  end

  // Word matches against the two writes still in flight, found a stage early. The tuple ahead
  // writes word w or w + 1 of its own, so both are compared here and picked once it has chosen.
  logic [7:0] issue_next_word;
  logic [7:0] ahead_next_word;
  logic [3:0] newer_match;
  logic [1:0] older_match;

  assign issue_next_word = issue_word + 8'd1;
  assign ahead_next_word = bitmap_word + 8'd1;
  assign newer_match[0] = (issue_word == bitmap_word);
  assign newer_match[1] = (issue_word == ahead_next_word);
  assign newer_match[2] = (issue_next_word == bitmap_word);
  assign newer_match[3] = (issue_next_word == ahead_next_word);
  assign older_match[0] = (issue_word == forward_1_word);
  assign older_match[1] = (issue_next_word == forward_1_word);

  // Bitmap stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap_valid <= 1'b0;
    end else begin
      bitmap_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      bitmap_newer_match <= newer_match;
      bitmap_older_match <= older_match;
      bitmap_older_valid <= forward_1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      bitmap_phase <= phase;
      bitmap_key <= issue_key;
      bitmap_row <= issue_row;
      bitmap_slot <= issue_slot;
      bitmap_word <= issue_word;
      bitmap_window_mask <= issue_window_mask;
      bitmap_below_mask <= issue_below_mask;
    end
  end

  // Words w and w + 1 as read
  logic [63:0] low_word_read;
  logic [63:0] high_word_read;
  logic [7:0]  high_word_index;

  assign low_word_read = bitmap_word[0] ? odd_read_data : even_read_data;
  assign high_word_read = bitmap_word[0] ? even_read_data : odd_read_data;
  assign high_word_index = bitmap_word + 8'd1;

  // Merge the two writes that the read could not see
  logic [63:0] low_word;
  logic [63:0] high_word;
  logic        low_from_newer;
  logic        high_from_newer;
  logic        low_from_older;
  logic        high_from_older;

  assign low_from_newer = forward_1_valid && (forward_1_high ? bitmap_newer_match[1] : bitmap_newer_match[0]);
  assign high_from_newer = forward_1_valid && (forward_1_high ? bitmap_newer_match[3] : bitmap_newer_match[2]);
  assign low_from_older = forward_2_valid && bitmap_older_valid && bitmap_older_match[0];
  assign high_from_older = forward_2_valid && bitmap_older_valid && bitmap_older_match[1];

  always_comb begin
    low_word = low_word_read;
    if (low_from_newer) begin
      low_word = forward_1_data;
    end else if (low_from_older) begin
      low_word = forward_2_data;
    end
    high_word = high_word_read;
    if (high_from_newer) begin
      high_word = forward_1_data;
    end else if (high_from_older) begin
      high_word = forward_2_data;
    end
  end

  // First free bit of the window, found on the 64 bits of both words
  logic [63:0] occupancy;
  logic [63:0] free_bits;
  logic [63:0] first_free;
  logic        low_has_first;
  logic        found_free;
  logic        sub_bank_full;

  assign occupancy = {high_word[31:0], low_word[31:0]};
  assign free_bits = bitmap_window_mask & ~occupancy;

  always_comb begin
    for (int position = 0; position < 64; position++) begin
      first_free[position] = free_bits[position];
      for (int below = 1; below < 8; below++) begin
        if (position - below >= 0) begin
          if (free_bits[position - below]) begin
            first_free[position] = 1'b0;
          end
        end
      end
    end
  end

  assign low_has_first = |first_free[31:0];
  assign found_free = |free_bits;
  assign sub_bank_full = key_count[11];

  // New word for the write-back
  logic        mark_tuple;
  logic [7:0]  mark_word;
  logic [63:0] mark_data;
  logic [63:0] spill_flag_bit;

  assign mark_tuple = bitmap_valid && (bitmap_phase == PHASE_MARK);
  assign mark_placed = mark_tuple && found_free && !sub_bank_full;
  assign mark_spilled = mark_tuple && !(found_free && !sub_bank_full);

  always_comb begin
    spill_flag_bit = '0;
    spill_flag_bit[48 + int'(bitmap_slot[4:1])] = 1'b1;
    if (mark_placed && !low_has_first) begin
      mark_word = high_word_index;
      mark_data = {high_word[63:32], high_word[31:0] | first_free[63:32]};
    end else if (mark_placed) begin
      mark_word = bitmap_word;
      mark_data = {low_word[63:32], low_word[31:0] | first_free[31:0]};
    end else begin
      mark_word = bitmap_word;
      mark_data = low_word | spill_flag_bit;
    end
  end

  // Write-back history for forwarding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_1_valid <= 1'b0;
      forward_2_valid <= 1'b0;
    end else begin
      forward_1_valid <= mark_tuple;
      forward_2_valid <= forward_1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mark_tuple) begin
      forward_1_high <= mark_placed && !low_has_first;
      forward_1_word <= mark_word;
      forward_1_data <= mark_data;
    end
    if (forward_1_valid) begin
      forward_2_word <= forward_1_word;
      forward_2_data <= forward_1_data;
    end
  end

  // Keys held by the sub-bank
  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      key_count <= '0;
    end else if (mark_placed) begin
      key_count <= key_count + 12'd1;
    end
  end

  // Spill flag of the home slot pair
  assign probe_spill_flag = bitmap_valid && (bitmap_phase == PHASE_PROBE) && low_word_read[48 + int'(bitmap_slot[4:1])];

  // Window and first count levels for the rank stage
  logic [7:0]  window_bits;
  logic [31:0] below_bits;
  logic [23:0] partial_counts;

  always_comb begin
    window_bits = '0;
    for (int candidate = 0; candidate < 8; candidate++) begin
      window_bits[candidate] = occupancy[int'(bitmap_slot[4:0]) + candidate] && bitmap_window_mask[int'(bitmap_slot[4:0]) + candidate];
    end
    below_bits = low_word_read[31:0] & bitmap_below_mask;
    for (int group = 0; group < 8; group++) begin
      partial_counts[3 * group +: 3] = 3'(below_bits[4 * group]) + 3'(below_bits[4 * group + 1])
                                     + 3'(below_bits[4 * group + 2]) + 3'(below_bits[4 * group + 3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_valid <= 1'b0;
    end else begin
      rank_valid <= bitmap_valid && ((bitmap_phase == PHASE_PROBE) || (bitmap_phase == PHASE_PLACE));
    end
  end

  always_ff @(posedge clk) begin
    if (bitmap_valid) begin
      rank_key <= bitmap_key;
      rank_row <= bitmap_row;
      rank_window <= window_bits;
      rank_partial_counts <= partial_counts;
      rank_prefix <= low_word_read[43:32];
    end
  end

  // Clear walk: 128 writes of zero to each macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_counter <= '0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
      clear_counter <= '0;
    end else if (clear_active) begin
      clear_counter <= clear_counter + 8'd1;
      if (clear_counter == 8'd127) begin
        clear_active <= 1'b0;
      end
    end
  end

  // Sweep walk: read a word pair, count, then write the prefix counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_reading <= 1'b0;
      sweep_counter <= '0;
      sweep_data_valid <= 1'b0;
      sweep_count_valid <= 1'b0;
      sweep_write_valid <= 1'b0;
    end else begin
      if (sweep_start) begin
        sweep_reading <= 1'b1;
        sweep_counter <= '0;
      end else if (sweep_reading) begin
        sweep_counter <= sweep_counter + 8'd1;
        if (sweep_counter == 8'd127) begin
          sweep_reading <= 1'b0;
        end
      end
      sweep_data_valid <= sweep_reading;
      sweep_count_valid <= sweep_data_valid;
      sweep_write_valid <= sweep_count_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_reading) begin
      sweep_data_address <= sweep_counter[6:0];
    end
    if (sweep_data_valid) begin
      sweep_count_address <= sweep_data_address;
      sweep_even_word <= even_read_data;
      sweep_odd_word <= odd_read_data;
      sweep_even_count <= 6'($countones(even_read_data[31:0]));
      sweep_odd_count <= 6'($countones(odd_read_data[31:0]));
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep_running <= '0;
    end else if (sweep_count_valid) begin
      sweep_running <= sweep_running + 12'(sweep_even_count) + 12'(sweep_odd_count);
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_count_valid) begin
      sweep_write_address <= sweep_count_address;
      sweep_write_even <= {sweep_even_word[63:48], 4'd0, sweep_running, sweep_even_word[31:0]};
      sweep_write_odd <= {sweep_odd_word[63:48], 4'd0, sweep_running + 12'(sweep_even_count), sweep_odd_word[31:0]};
    end
  end

  // Write ports: mark write-back, sweep or clear
  always_comb begin
    even_write_enable = 1'b0;
    even_write_address = forward_1_word[7:1];
    even_write_data = forward_1_data;
    odd_write_enable = 1'b0;
    odd_write_address = forward_1_word[7:1];
    odd_write_data = forward_1_data;
    if (clear_active) begin
      even_write_enable = 1'b1;
      even_write_address = clear_counter[6:0];
      even_write_data = '0;
      odd_write_enable = 1'b1;
      odd_write_address = clear_counter[6:0];
      odd_write_data = '0;
    end else if (sweep_write_valid) begin
      even_write_enable = 1'b1;
      even_write_address = sweep_write_address;
      even_write_data = sweep_write_even;
      odd_write_enable = 1'b1;
      odd_write_address = sweep_write_address;
      odd_write_data = sweep_write_odd;
    end else if (forward_1_valid) begin
      even_write_enable = !forward_1_word[0];
      odd_write_enable = forward_1_word[0];
    end
  end

  assign clear_busy = clear_active;
  assign sweep_busy = sweep_reading || sweep_data_valid || sweep_count_valid || sweep_write_valid;

endmodule
