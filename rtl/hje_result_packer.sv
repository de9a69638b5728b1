// Result packer
module hje_result_packer
  import hje_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         north_rst_n,
  input  logic                         scan_en,
  input  logic [SUB_BANK_COUNT-1:0]    res_valid,
  input  logic [64*SUB_BANK_COUNT-1:0] res_data,
  output logic [SUB_BANK_COUNT-1:0]    res_credit,
  input  logic                         ovf_res_valid,
  input  logic [63:0]                  ovf_res_data,
  output logic                         ovf_res_ready,
  input  logic                         flush,
  output logic                         flush_done,
  output logic                         beat_sent,
  output logic [3:0]                   beat_results,
  output logic [511:0]                 m_axis_tdata,
  output logic [63:0]                  m_axis_tkeep,
  output logic                         m_axis_tlast,
  output logic                         m_axis_tvalid,
  input  logic                         m_axis_tready
);

  localparam int S = SUB_BANK_COUNT;
  localparam int SOURCES = S + 1;
  localparam int BUFFER_SLOTS = 24;
  localparam int BUFFER_GROUPS = BUFFER_SLOTS / LANES;
  localparam int OVERFLOW_DEPTH = 2;
  localparam int SOURCE_COUNT_BITS = $clog2(SOURCES + 1);

  logic gate_enable;
  logic gate_enable_next;
  logic gated_clk;
  logic busy;

  // Capture the slice results, with their valid flags on the free clock
  logic [S-1:0] port_valid;
  logic [63:0]  port_data [S];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= res_valid;
    end
  end

  // Load each port's data register through a gate that its arriving result opens
  for (genvar b = 0; b < S; b++) begin : g_port
    logic        port_clk;
    logic [63:0] data;

    clock_gate u_port_gate (
      .clk(clk),
      .enable(res_valid[b]),
      .test_enable(scan_en),
      .gated_clk(port_clk)
    );

    always_ff @(posedge port_clk) begin
      data <= res_data[64*b +: 64];
    end

    assign port_data[b] = data;
  end

  // Queue each source
  logic [SOURCES-1:0] source_valid;
  logic [63:0]        source_data [SOURCES];
  logic [SOURCES-1:0] source_pop;

  for (genvar b = 0; b < S; b++) begin : g_queue
    logic [$clog2(RESULT_SLOTS+1)-1:0] fill_level;

    hje_fifo #(
      .WIDTH(64),
      .DEPTH(RESULT_SLOTS)
    ) u_queue (
      .clk(gated_clk),
      .rst_n(rst_n),
      .push(port_valid[b]),
      .push_data(port_data[b]),
      .pop(source_pop[b]),
      .head(source_data[b]),
      .not_empty(source_valid[b]),
      .count(fill_level)
    );

    // Check the credit bound only after a reset of five cycles, since the state before it is
    // arbitrary and a reset pipeline that powers up at random can pulse low for a cycle first
`ifndef SYNTHESIS
    logic       checks_on;
    logic [2:0] reset_cycles;

    initial begin
      checks_on = 1'b0;
      reset_cycles = '0;
    end

    always @(posedge clk) begin
      if (rst_n !== 1'b0) begin
        reset_cycles <= '0;
      end else if (reset_cycles == 3'd4) begin
        checks_on <= 1'b1;
      end else begin
        reset_cycles <= reset_cycles + 3'd1;
      end
    end

    queue_bound : assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      fill_level <= $bits(fill_level)'(RESULT_SLOTS));
`endif
  end

  logic [$clog2(OVERFLOW_DEPTH+1)-1:0] overflow_fill;
  logic [$clog2(OVERFLOW_DEPTH+1)-1:0] overflow_fill_next;
  logic overflow_push;

  assign overflow_push = ovf_res_valid & ovf_res_ready;

  hje_fifo #(
    .WIDTH(64),
    .DEPTH(OVERFLOW_DEPTH)
  ) u_overflow_queue (
    .clk(gated_clk),
    .rst_n(rst_n),
    .push(overflow_push),
    .push_data(ovf_res_data),
    .pop(source_pop[S]),
    .head(source_data[S]),
    .not_empty(source_valid[S]),
    .count(overflow_fill)
  );

  // Count the overflow queue ahead
  always_comb begin
    overflow_fill_next = overflow_fill;
    if (overflow_push) begin
      overflow_fill_next = overflow_fill_next + 1'b1;
    end
    if (source_pop[S]) begin
      overflow_fill_next = overflow_fill_next - 1'b1;
    end
  end

  // Raise ready only when the gate is open at the next edge. A handshake on a closed gate would be lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ovf_res_ready <= 1'b0;
    end else begin
      ovf_res_ready <= gate_enable_next && (overflow_fill_next < $bits(overflow_fill_next)'(OVERFLOW_DEPTH));
    end
  end

  // Track the ring buffer
  logic [63:0] buffer [BUFFER_SLOTS];
  logic [4:0]  write_index;
  logic [1:0]  read_group;
  logic [4:0]  fill;
  logic [4:0]  stored;
  logic        flush_pending;
  logic [2:0]  north_credits;

  // Stage results with their slots
  logic [SOURCES-1:0] staged_valid;
  logic [63:0]        staged_data [SOURCES];
  logic [4:0]         staged_target [SOURCES];
  logic [4:0]         staged_count;

  // Decide the beat and the take
  logic push_full;
  logic push_last;
  logic push;
  logic take;
  logic sources_idle;

  assign sources_idle = (port_valid == '0) && (source_valid == '0) && (staged_valid == '0);
  assign push_full = (stored >= 5'd8) && (north_credits != 3'd0);
  assign push_last = flush_pending && sources_idle && (stored < 5'd8) && (north_credits != 3'd0);
  assign push = push_full || push_last;
  assign take = push_full ? (fill <= 5'd23) : (fill <= 5'd15);
  assign source_pop = take ? source_valid : '0;

  // Reserve slots in source order
  logic [SOURCE_COUNT_BITS-1:0] prefix [SOURCES+1];
  logic [4:0] target [SOURCES];

  always_comb begin
    prefix[0] = '0;
    for (int j = 0; j < SOURCES; j++) begin
      prefix[j+1] = prefix[j] + SOURCE_COUNT_BITS'(source_valid[j]);
    end
    for (int j = 0; j < SOURCES; j++) begin
      target[j] = write_index + 5'(prefix[j]);
      if (target[j] >= 5'(BUFFER_SLOTS)) begin
        target[j] = target[j] - 5'(BUFFER_SLOTS);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      staged_valid <= '0;
    end else begin
      staged_valid <= source_pop;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < SOURCES; j++) begin
      if (source_pop[j]) begin
        staged_data[j] <= source_data[j];
        staged_target[j] <= target[j];
      end
    end
  end

  // Write staged results
  logic [BUFFER_SLOTS-1:0] slot_write;
  logic [63:0]             slot_data [BUFFER_SLOTS];

  always_comb begin
    for (int p = 0; p < BUFFER_SLOTS; p++) begin
      slot_write[p] = 1'b0;
      slot_data[p] = '0;
      for (int j = 0; j < SOURCES; j++) begin
        if (staged_valid[j] && (staged_target[j] == 5'(p))) begin
          slot_write[p] = 1'b1;
          slot_data[p] = slot_data[p] | staged_data[j];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < BUFFER_SLOTS; p++) begin
      if (slot_write[p]) begin
        buffer[p] <= slot_data[p];
      end
    end
  end

  // Advance the pointers
  logic [4:0] taken;
  logic [5:0] write_index_sum;
  logic [1:0] read_group_next;
  logic [4:0] pushed;

  assign taken = take ? 5'(prefix[SOURCES]) : 5'd0;
  assign write_index_sum = {1'b0, write_index} + {1'b0, taken};
  assign read_group_next = (read_group == 2'(BUFFER_GROUPS - 1)) ? 2'd0 : read_group + 1'b1;
  assign pushed = push_full ? 5'd8 : 5'd0;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_group <= '0;
      fill <= '0;
      stored <= '0;
      staged_count <= '0;
    end else if (push_last) begin
      write_index <= {read_group_next, 3'b000};
      read_group <= read_group_next;
      fill <= '0;
      stored <= '0;
      staged_count <= '0;
    end else begin
      write_index <= 5'((write_index_sum >= 6'(BUFFER_SLOTS)) ? write_index_sum - 6'(BUFFER_SLOTS) : write_index_sum);
      if (push_full) begin
        read_group <= read_group_next;
      end
      fill <= fill + taken - pushed;
      stored <= stored + staged_count - pushed;
      staged_count <= taken;
    end
  end

  // Hold the flush request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
    end else if (flush) begin
      flush_pending <= 1'b1;
    end else if (push_last) begin
      flush_pending <= 1'b0;
    end
  end

  // Assemble the beat
  logic [511:0] beat_data;
  logic [3:0]   beat_count;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      case (read_group)
        2'd1: beat_data[64*k +: 64] = buffer[LANES + k];
        2'd2: beat_data[64*k +: 64] = buffer[2*LANES + k];
        default: beat_data[64*k +: 64] = buffer[k];
      endcase
    end
    beat_count = push_last ? {1'b0, stored[2:0]} : 4'd8;
  end

  // Send the beat north through a transit register. The output stage sits in the north strip, a
  // cycle of wire away, and holds one credit for each of its slots.
  logic         transit_valid;
  logic [511:0] transit_data;
  logic [3:0]   transit_count;
  logic         transit_last;
  logic         north_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transit_valid <= 1'b0;
      north_credits <= 3'(NORTH_SLOTS);
    end else begin
      transit_valid <= push;
      north_credits <= north_credits - (push ? 3'd1 : 3'd0) + (north_credit ? 3'd1 : 3'd0);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push) begin
      transit_data <= beat_data;
      transit_count <= beat_count;
      transit_last <= push_last;
    end
  end

  logic       north_flush_done;
  logic       north_beat_sent;
  logic [3:0] north_beat_results;

  hje_north_stage u_north_stage (
    .clk(clk),
    .rst_n(north_rst_n),
    .scan_en(scan_en),
    .beat_valid(transit_valid),
    .beat_data(transit_data),
    .beat_count(transit_count),
    .beat_last(transit_last),
    .beat_credit(north_credit),
    .flush_done(north_flush_done),
    .beat_sent(north_beat_sent),
    .beat_results(north_beat_results),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

  // Relay the north stage's reports
  // The north strip lies two cycles of wire from the sequencer, so the reports take a register in
  // the spine on their way.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_done <= 1'b0;
      beat_sent <= 1'b0;
      beat_results <= '0;
    end else begin
      flush_done <= north_flush_done;
      beat_sent <= north_beat_sent;
      beat_results <= north_beat_results;
    end
  end

  // Return the slices' credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_credit <= '0;
    end else begin
      res_credit <= source_pop[S-1:0];
    end
  end

  // Gate the clock one cycle ahead
  assign busy = (port_valid != '0) || (source_valid != '0) || (staged_valid != '0) || (fill != '0)
                || flush_pending;
  assign gate_enable_next = !rst_n || (res_valid != '0) || ovf_res_valid || flush || busy;

  always_ff @(posedge clk) begin
    gate_enable <= gate_enable_next;
  end

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

endmodule
