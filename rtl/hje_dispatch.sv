// Coriander-HJE dispatch partition
module hje_dispatch
  import hje_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  // Bit 0 of the salt is always taken as 1
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] cfg_salt,
  // verilator lint_on UNUSEDSIGNAL
  input  logic in_valid,
  input  logic [511:0] in_data,
  input  logic [7:0] in_lane,
  output logic in_credit,
  output logic [SUB_BANK_COUNT-1:0] out_valid,
  output logic [32*SUB_BANK_COUNT-1:0] out_key,
  output logic [32*SUB_BANK_COUNT-1:0] out_row,
  output logic [SLOT_BITS*SUB_BANK_COUNT-1:0] out_slot,
  input  logic [SUB_BANK_COUNT-1:0] out_credit,
  input  logic scan_en,
  // Scan chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [DISPATCH_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [DISPATCH_CHAINS-1:0] scan_out
);

  localparam int BEAT_BITS = 512 + LANES;

  // Port registers
  logic                      rst_n_q;
  logic [31:1]               salt_q;
  logic                      in_valid_q;
  logic [511:0]              in_data_q;
  logic [LANES-1:0]          in_lane_q;
  logic [SUB_BANK_COUNT-1:0] out_credit_q;
  logic [SUB_BANK_COUNT-1:0] out_credit_held;

  // Clock gates
  logic root_enable;
  logic hash_enable;
  logic crossbar_enable;
  logic root_clk;
  logic hash_clk;
  logic crossbar_clk;

  // Beat queue
  logic                 beat_ready;
  logic [LANES:0]       queue_empty;
  logic [BEAT_BITS-1:0] queue_head;
  logic [BEAT_BITS-1:0] next_beat;
  logic                 beat_take;

  // Beat register
  logic                   beat_valid;
  logic [BEAT_BITS-1:0]   beat;

  // Hash lanes
  logic                    advance;
  logic                    product_valid;
  logic                    hash_valid;
  logic [LANES-1:0]        hash_tuple;
  logic [LANES-1:0][31:0]  hash_key;
  logic [LANES-1:0][31:0]  hash_row;
  logic [LANES-1:0][15:0]  hash_top;

  // Routed beat
  logic                                 hashed_valid;
  logic                                 route_valid;
  logic [SUB_BANK_COUNT-1:0][LANES-1:0] route_lanes;
  logic [SUB_BANK_COUNT-1:0][3:0]       route_count;
  logic [SUB_BANK_COUNT-1:0][LANES-1:0][2:0] route_offset;
  logic [LANES-1:0][31:0]               route_key;
  logic [LANES-1:0][31:0]               route_row;
  logic [LANES-1:0][SLOT_BITS-1:0]      route_slot;

  // Sub-bank queues
  logic [SUB_BANK_COUNT-1:0]                bank_fits;
  logic [SUB_BANK_COUNT-1:0]                bank_busy;
  logic [SUB_BANK_COUNT-1:0]                bank_send;
  logic [SUB_BANK_COUNT-1:0][31:0]          bank_key;
  logic [SUB_BANK_COUNT-1:0][31:0]          bank_row;
  logic [SUB_BANK_COUNT-1:0][SLOT_BITS-1:0] bank_slot;
  logic                                     beat_write;

  // Capture the inputs
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    salt_q <= cfg_salt[31:1];
    in_data_q <= in_data;
    in_lane_q <= in_lane;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      in_valid_q <= 1'b0;
      out_credit_q <= '0;
      out_credit_held <= '0;
    end else begin
      in_valid_q <= in_valid;
      out_credit_q <= out_credit;
      out_credit_held <= out_credit_q;
    end
  end

  // Compute the gate enables a cycle ahead
  // The raw in_valid feeds these registers because the port register hands its beat to a gated
  // register on the very next edge. Credits take one more free-running register instead, since
  // the eight credit inputs did not reach the enables in time straight from the pins.
  always_ff @(posedge clk) begin
    hash_enable <= !rst_n_q || in_valid || beat_ready || beat_valid || product_valid
                   || hash_valid || hashed_valid || route_valid;
    crossbar_enable <= !rst_n_q || (|out_credit_q) || product_valid || hash_valid || hashed_valid || route_valid
                       || (|bank_busy);
    root_enable <= !rst_n_q || in_valid || beat_ready || beat_valid || product_valid
                   || hash_valid || hashed_valid || route_valid || (|out_credit_q) || (|bank_busy);
  end

  clock_gate u_root_gate (
    .clk(clk),
    .enable(root_enable),
    .test_enable(scan_en),
    .gated_clk(root_clk)
  );

  clock_gate u_hash_gate (
    .clk(root_clk),
    .enable(hash_enable),
    .test_enable(scan_en),
    .gated_clk(hash_clk)
  );

  clock_gate u_crossbar_gate (
    .clk(root_clk),
    .enable(crossbar_enable),
    .test_enable(scan_en),
    .gated_clk(crossbar_clk)
  );

  // Queue the beats
  hje_dispatch_beat_queue #(
    .WIDTH(BEAT_BITS),
    .DEPTH(BEAT_SLOTS),
    .EMPTY_COPIES(LANES + 1)
  ) u_beat_queue (
    .clk(root_clk),
    .rst_n(rst_n_q),
    .push(in_valid_q),
    .push_data({in_lane_q, in_data_q}),
    .take(beat_take),
    .ready(beat_ready),
    .empty(queue_empty),
    .head(queue_head)
  );

  assign beat_take = beat_ready && advance;

  // Hold the hash pipeline while the routed beat does not fit
  assign beat_write = route_valid && (&bank_fits);
  assign advance = !route_valid || (&bank_fits);

  // Return a beat credit
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= beat_take;
    end
  end

  // Clock the hash pipeline through a gate that the stall closes. The stall comes late, from
  // the queues' room, and as a gate enable it meets one latch instead of 2,000 load muxes.
  logic pipeline_clk;

  clock_gate u_pipeline_gate (
    .clk(hash_clk),
    .enable(advance || !rst_n_q),
    .test_enable(scan_en),
    .gated_clk(pipeline_clk)
  );

  // Load the beat register
  always_ff @(posedge pipeline_clk) begin
    if (!rst_n_q) begin
      beat_valid <= 1'b0;
      product_valid <= 1'b0;
      hash_valid <= 1'b0;
    end else begin
      beat_valid <= beat_ready;
      product_valid <= beat_valid;
      hash_valid <= product_valid;
    end
  end

  // Take the queue head, or the input register straight while the queue is empty
  // Each lane has its own copy of the empty flag to keep the select off the adders' path.
  always_comb begin
    next_beat[512 +: LANES] = queue_empty[LANES] ? in_lane_q : queue_head[512 +: LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      next_beat[64*lane +: 64] = queue_empty[lane] ? in_data_q[64*lane +: 64] : queue_head[64*lane +: 64];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    beat <= next_beat;
  end

  // Hash the keys
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    hje_hash_lane u_hash_lane (
      .clk(pipeline_clk),
      .salt(salt_q),
      .in_tuple(beat[512 + lane]),
      .in_key(beat[64*lane +: 32]),
      .in_row(beat[64*lane + 32 +: 32]),
      .hash_tuple(hash_tuple[lane]),
      .hash_key(hash_key[lane]),
      .hash_row(hash_row[lane]),
      .hash_top(hash_top[lane])
    );
  end

  // Route the beat to the sub-banks
  hje_dispatch_route u_route (
    .clk(pipeline_clk),
    .rst_n(rst_n_q),
    .hash_valid(hash_valid),
    .hash_tuple(hash_tuple),
    .hash_key(hash_key),
    .hash_row(hash_row),
    .hash_top(hash_top),
    .hashed_valid(hashed_valid),
    .route_valid(route_valid),
    .route_lanes(route_lanes),
    .route_count(route_count),
    .route_offset(route_offset),
    .route_key(route_key),
    .route_row(route_row),
    .route_slot(route_slot)
  );

  // Sub-bank queues
  for (genvar bank = 0; bank < SUB_BANK_COUNT; bank++) begin : g_bank
    hje_dispatch_bank_queue u_queue (
      .clk(crossbar_clk),
      .rst_n(rst_n_q),
      .write(beat_write),
      .lanes(route_lanes[bank]),
      .count(route_count[bank]),
      .offset(route_offset[bank]),
      .key(route_key),
      .row(route_row),
      .slot(route_slot),
      .fits(bank_fits[bank]),
      .busy(bank_busy[bank]),
      .credit_return(out_credit_held[bank]),
      .send(bank_send[bank]),
      .head_key(bank_key[bank]),
      .head_row(bank_row[bank]),
      .head_slot(bank_slot[bank])
    );
  end

  // Drive the outputs
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      out_valid <= '0;
    end else begin
      out_valid <= bank_send;
    end
  end

  always_ff @(posedge clk) begin
    out_key <= bank_key;
    out_row <= bank_row;
    out_slot <= bank_slot;
  end

  assign scan_out = '0;

endmodule
