// Sub-bank: bitmap, rank, dense and match stages
module hje_sub_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  phase,
  input  logic        clear_start,
  input  logic        sweep_start,

  // Port registers of the slice
  input  logic        in_valid,
  input  logic [31:0] in_key,
  input  logic [31:0] in_row,
  input  logic [12:0] in_slot,
  input  logic        res_credit,
  input  logic        ovf_credit,

  // To the output port registers of the slice
  output logic        in_credit,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic        res_retire,
  output logic        res_fork,
  output logic        ovf_valid,
  output logic [31:0] ovf_key,
  output logic [31:0] ovf_row,
  output logic [12:0] ovf_slot,

  output logic        busy,
  output logic        walk_busy,
  output logic        uncontended
);

  import hje_pkg::*;

  localparam int MATCH_SLOTS = 6;
  localparam int TUPLE_WIDTH = 32 + 32 + SLOT_BITS;
  localparam int MATCH_WIDTH = 8 + 256 + 32;

  // Input queue, bypassed while empty
  logic                       queue_not_empty;
  logic [TUPLE_WIDTH-1:0]     queue_head;
  logic [$clog2(TUPLE_SLOTS+1)-1:0] queue_count;
  logic                       head_valid;
  logic [TUPLE_WIDTH-1:0]     head;
  logic                       issue;
  logic                       queue_push;
  logic                       queue_pop;

  assign head_valid = queue_not_empty || in_valid;
  assign head = queue_not_empty ? queue_head : {in_key, in_row, in_slot};
  assign queue_pop = issue && queue_not_empty;
  assign queue_push = in_valid && !(issue && !queue_not_empty);

  hje_fifo #(
    .WIDTH(TUPLE_WIDTH),
    .DEPTH(TUPLE_SLOTS)
  ) u_input_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(queue_push),
    .push_data({in_key, in_row, in_slot}),
    .pop(queue_pop),
    .head(queue_head),
    .not_empty(queue_not_empty),
    .count(queue_count)
  );

  logic [31:0] head_key;
  logic [31:0] head_row;
  logic [12:0] head_slot;

  assign head_key = head[TUPLE_WIDTH-1 -: 32];
  assign head_row = head[SLOT_BITS +: 32];
  assign head_slot = head[SLOT_BITS-1:0];

  // Pipeline
  logic        bitmap_valid;
  logic [31:0] bitmap_key;
  logic [31:0] bitmap_row;
  logic [12:0] bitmap_slot;
  logic        mark_placed;
  logic        mark_spilled;
  logic        probe_spill_flag;
  logic        rank_valid;
  logic [31:0] rank_key;
  logic [31:0] rank_row;
  logic [7:0]  rank_window;
  logic [23:0] rank_partial_counts;
  logic [11:0] rank_prefix;
  logic        dense_valid;
  logic        dense_place;
  logic [31:0] dense_key;
  logic [31:0] dense_row;
  logic [11:0] dense_base;
  logic [3:0]  dense_candidates;
  logic        probe_valid;
  logic [7:0]  probe_matches;
  logic [255:0] probe_build_rows;
  logic [31:0] probe_row;
  logic        place_retired;
  logic        bitmap_clear_busy;
  logic        sweep_busy;
  logic        dense_clear_busy;
  logic        dense_write_busy;

  hje_bitmap_stage u_bitmap (
    .clk(clk),
    .rst_n(rst_n),
    .phase(phase),
    .clear_start(clear_start),
    .sweep_start(sweep_start),
    .issue(issue),
    .issue_key(head_key),
    .issue_row(head_row),
    .issue_slot(head_slot),
    .bitmap_valid(bitmap_valid),
    .bitmap_key(bitmap_key),
    .bitmap_row(bitmap_row),
    .bitmap_slot(bitmap_slot),
    .mark_placed(mark_placed),
    .mark_spilled(mark_spilled),
    .probe_spill_flag(probe_spill_flag),
    .rank_valid(rank_valid),
    .rank_key(rank_key),
    .rank_row(rank_row),
    .rank_window(rank_window),
    .rank_partial_counts(rank_partial_counts),
    .rank_prefix(rank_prefix),
    .clear_busy(bitmap_clear_busy),
    .sweep_busy(sweep_busy)
  );

  hje_rank_stage u_rank (
    .clk(clk),
    .rst_n(rst_n),
    .phase(phase),
    .rank_valid(rank_valid),
    .rank_key(rank_key),
    .rank_row(rank_row),
    .rank_window(rank_window),
    .rank_partial_counts(rank_partial_counts),
    .rank_prefix(rank_prefix),
    .dense_valid(dense_valid),
    .dense_place(dense_place),
    .dense_key(dense_key),
    .dense_row(dense_row),
    .dense_base(dense_base),
    .dense_candidates(dense_candidates)
  );

  hje_dense_stage u_dense (
    .clk(clk),
    .rst_n(rst_n),
    .clear_start(clear_start),
    .dense_valid(dense_valid),
    .dense_place(dense_place),
    .dense_key(dense_key),
    .dense_row(dense_row),
    .dense_base(dense_base),
    .dense_candidates(dense_candidates),
    .probe_valid(probe_valid),
    .probe_matches(probe_matches),
    .probe_build_rows(probe_build_rows),
    .probe_row(probe_row),
    .place_retired(place_retired),
    .write_busy(dense_write_busy),
    .clear_busy(dense_clear_busy)
  );

  // Overflow request queue
  logic                   overflow_push;
  logic                   overflow_pop;
  logic                   overflow_not_empty;
  logic [TUPLE_WIDTH-1:0] overflow_head;
  logic [$clog2(OVERFLOW_SLOTS+1)-1:0] overflow_count;
  logic [2:0]             overflow_credits;

  // Register the request first: the spill decision ends the mark update's cycle
  logic                   overflow_request;
  logic [TUPLE_WIDTH-1:0] overflow_request_tuple;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_request <= 1'b0;
    end else begin
      overflow_request <= mark_spilled || probe_spill_flag;
    end
  end

  always_ff @(posedge clk) begin
    if (bitmap_valid) begin
      overflow_request_tuple <= {bitmap_key, bitmap_row, bitmap_slot};
    end
  end

  assign overflow_push = overflow_request;
  assign overflow_pop = overflow_not_empty && (overflow_credits != 3'd0);

  hje_fifo #(
    .WIDTH(TUPLE_WIDTH),
    .DEPTH(OVERFLOW_SLOTS)
  ) u_overflow_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(overflow_push),
    .push_data(overflow_request_tuple),
    .pop(overflow_pop),
    .head(overflow_head),
    .not_empty(overflow_not_empty),
    .count(overflow_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_credits <= 3'(OVERFLOW_SLOTS);
    end else begin
      overflow_credits <= overflow_credits - (overflow_pop ? 3'd1 : 3'd0) + (ovf_credit ? 3'd1 : 3'd0);
    end
  end

  assign ovf_valid = overflow_pop;
  assign ovf_key = overflow_head[TUPLE_WIDTH-1 -: 32];
  assign ovf_row = overflow_head[SLOT_BITS +: 32];
  assign ovf_slot = overflow_head[SLOT_BITS-1:0];

  // Match queue, one entry for each probe, behind a head register that the compare stage loads
  // straight while the queue is empty. Selecting from a register keeps the queue's read mux off
  // the result path.
  logic                   match_push;
  logic                   match_pop;
  logic                   match_not_empty;
  logic [MATCH_WIDTH-1:0] match_head;
  logic [$clog2(MATCH_SLOTS)-1:0] match_count;
  logic                   head_loaded;
  logic [MATCH_WIDTH-1:0] head_entry;
  logic                   head_retire;
  logic                   head_free;
  logic                   head_from_compare;
  logic                   head_from_queue;

  assign head_free = !head_loaded || head_retire;
  assign head_from_compare = head_free && !match_not_empty && probe_valid;
  assign head_from_queue = head_free && match_not_empty;
  assign match_push = probe_valid && !head_from_compare;
  assign match_pop = head_from_queue;

  hje_fifo #(
    .WIDTH(MATCH_WIDTH),
    .DEPTH(MATCH_SLOTS - 1)
  ) u_match_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(match_push),
    .push_data({probe_matches, probe_build_rows, probe_row}),
    .pop(match_pop),
    .head(match_head),
    .not_empty(match_not_empty),
    .count(match_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_loaded <= 1'b0;
    end else begin
      head_loaded <= head_from_compare || head_from_queue || (head_loaded && !head_retire);
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_queue) begin
      head_entry <= match_head;
    end else if (head_from_compare) begin
      head_entry <= {probe_matches, probe_build_rows, probe_row};
    end
  end

  // Match select: one result a cycle, lowest candidate first
  logic [7:0]   head_matches;
  logic [255:0] head_build_rows;
  logic [31:0]  head_probe_row;
  logic         select_started;
  logic [7:0]   select_remaining;
  logic [7:0]   current_matches;
  logic [2:0]   selected;
  logic [7:0]   left_after;
  logic [3:0]   result_credits;
  logic         emit;

  assign head_matches = head_entry[MATCH_WIDTH-1 -: 8];
  assign head_build_rows = head_entry[32 +: 256];
  assign head_probe_row = head_entry[31:0];
  assign current_matches = select_started ? select_remaining : head_matches;

  always_comb begin
    selected = '0;
    for (int candidate = 7; candidate >= 0; candidate--) begin
      if (current_matches[candidate]) begin
        selected = 3'(candidate);
      end
    end
    left_after = current_matches & ~(8'd1 << selected);
  end

  assign emit = head_loaded && (current_matches != 8'd0) && (result_credits != 4'd0);
  assign head_retire = head_loaded && ((current_matches == 8'd0) || (emit && (left_after == 8'd0)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_started <= 1'b0;
    end else if (head_retire) begin
      select_started <= 1'b0;
    end else if (emit) begin
      select_started <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      select_remaining <= left_after;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_credits <= 4'(RESULT_SLOTS);
    end else begin
      result_credits <= result_credits - (emit ? 4'd1 : 4'd0) + (res_credit ? 4'd1 : 4'd0);
    end
  end

  assign res_valid = emit;
  assign res_data = {head_probe_row, head_build_rows[32 * selected +: 32]};

  // Retire: mark at the bitmap write, place at the dense write, probe with its last result
  assign res_retire = mark_placed || place_retired || head_retire;
  assign res_fork = probe_spill_flag;

  // Issue: place leaves two cycles in four for its dense writes
  logic [1:0] place_slot;
  logic       overflow_room;
  logic       match_room;
  logic [3:0] probes_in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_slot <= '0;
    end else begin
      place_slot <= place_slot + 2'd1;
    end
  end

  assign probes_in_flight = 4'(match_count) + 4'(head_loaded) + 4'(bitmap_valid) + 4'(rank_valid) + 4'(dense_valid)
                          + 4'(probe_valid);
  assign overflow_room = (4'(overflow_count) + 4'(overflow_request) + 4'(bitmap_valid)) < 4'(OVERFLOW_SLOTS);
  assign match_room = probes_in_flight < 4'(MATCH_SLOTS);

  always_comb begin
    issue = 1'b0;
    if (head_valid) begin
      case (phase)
        PHASE_MARK: issue = overflow_room;
        PHASE_PLACE: issue = !place_slot[1];
        PHASE_PROBE: issue = overflow_room && match_room;
        default: issue = 1'b0;
      endcase
    end
  end

  assign in_credit = issue;

  // Activity for the clock gate
  assign walk_busy = bitmap_clear_busy || sweep_busy || dense_clear_busy;
  assign busy = head_valid || bitmap_valid || rank_valid || dense_valid || probe_valid || place_retired
             || head_loaded || match_not_empty || overflow_request || overflow_not_empty || walk_busy
             || (overflow_credits != 3'(OVERFLOW_SLOTS)) || (result_credits != 4'(RESULT_SLOTS))
             || dense_write_busy;
  assign uncontended = !queue_not_empty && !bitmap_valid && !rank_valid && !dense_valid && !probe_valid
                    && !head_loaded && !match_not_empty && !overflow_request && !overflow_not_empty && (result_credits == 4'(RESULT_SLOTS));

endmodule
