// Coriander-HJE top-level testbench
`timescale 1ns/1ps

`define CHECK_FAIL(message) begin failures++; $error message; end

module hje_tb;
  import hje_model_pkg::*;

  // Register offsets
  localparam bit [11:0] ADDRESS_ID = 12'h000;
  localparam bit [11:0] ADDRESS_CAPACITY = 12'h004;
  localparam bit [11:0] ADDRESS_OVERFLOW_CAPACITY = 12'h008;
  localparam bit [11:0] ADDRESS_CONTROL = 12'h010;
  localparam bit [11:0] ADDRESS_SALT = 12'h014;
  localparam bit [11:0] ADDRESS_IRQ_ENABLE = 12'h018;
  localparam bit [11:0] ADDRESS_STATUS = 12'h01C;
  localparam bit [11:0] ADDRESS_ERROR = 12'h020;
  localparam bit [11:0] ADDRESS_BUILD_TUPLES = 12'h030;
  localparam bit [11:0] ADDRESS_REFUSED = 12'h034;
  localparam bit [11:0] ADDRESS_SPILLED = 12'h038;
  localparam bit [11:0] ADDRESS_DROPPED = 12'h03C;
  localparam bit [11:0] ADDRESS_PROBE_TUPLES = 12'h040;
  localparam bit [11:0] ADDRESS_RESULTS = 12'h044;

  // Register values
  localparam bit [31:0] ID_VALUE = 32'h484A_4501;
  localparam bit [31:0] SALT_RESET = 32'h9E37_79B1;
  localparam bit [31:0] IRQ_ENABLE_BITS = 32'h0007_0300;
  localparam int RESET_CYCLES = 16;

  // Ports
  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [hje_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [hje_pkg::SCAN_CHAINS-1:0] scan_out;
  logic [511:0] s_axis_tdata;
  logic [63:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [63:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic s_axil_aclk;
  logic s_axil_aresetn;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic irq;

  hje_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .s_axil_aclk(s_axil_aclk),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq)
  );

  typedef struct {
    bit [511:0] data;
    bit [63:0] keep;
    bit last;
  } stream_beat;

  typedef struct {
    bit [31:0] key;
    bit [31:0] row;
    bit [7:0] keep;
  } tuple_entry;

  typedef tuple_entry tuple_list [$];

  string test_name;
  int unsigned seed;
  int unsigned idle_cycles;
  real period_ns;
  hje_model model;
  hje_random random;
  hje_random timing;
  hje_random scan_noise;
  int unsigned failures;
  longint unsigned cycle;
  longint unsigned axil_cycle;
  longint unsigned watchdog_cycles;

  // Shadow of the register file
  bit [31:0] salt_register;
  bit [31:0] irq_enable_register;

  // East source state
  stream_beat east_queue [$];
  int east_gap_percent;
  bit east_paused;
  bit east_valid;
  bit east_ready;
  bit east_after_last;
  longint unsigned east_beats;
  longint unsigned probe_tuples_taken;
  longint unsigned first_probe_cycle;
  longint unsigned last_probe_cycle;
  realtime first_probe_time;
  longint unsigned probe_stall_cycles;

  // Probe streams since START
  typedef struct {
    hje_result_set expected;
    longint unsigned tuples;
    longint unsigned first_cycle;
    longint unsigned last_cycle;
    longint unsigned stall_cycles;
    int unsigned stored_probes;
    int unsigned stored_overflow_reads;
    int unsigned absent_probes;
    int unsigned absent_overflow_reads;
  } stream_record;
  stream_record stream_records [$];

  // North sink state
  int north_ready_percent;
  bit north_valid;
  bit north_ready;
  stream_beat north_beat;
  hje_result_set north_results;
  longint unsigned results_received;
  int unsigned streams_done;

  // Reset monitors
  int core_reset_edges;
  bit core_reset_recent;
  bit check_axil_clock;

  // Forwarded clock monitor
  bit clk_edge_now;
  int both_reset_halves;
  int since_both_halves;
  logic axil_clock_before;
  int axil_clock_rises;
  int axil_clock_strays;

  bit used_keys [bit [31:0]];

  // Clock. clk_edge_now is high for the first 1 ps step after each edge,
  // which marks the time step of the edge for the forwarded clock monitor.
  initial begin
    period_ns = 0.714;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    clk_edge_now = 0;
    #(period_ns / 2.0);
    forever begin
      clk_edge_now = 1;
      clk = ~clk;
      #0.001;
      clk_edge_now = 0;
      #(period_ns / 2.0 - 0.001);
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (watchdog_cycles != 0 && cycle >= watchdog_cycles) begin
      `CHECK_FAIL(("watchdog: %s still running after %0d cycles", test_name, cycle))
      finish_run();
    end
  end

  always @(posedge s_axil_aclk) begin
    axil_cycle = axil_cycle + 1;
  end

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d failed checks", test_name, failures);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // East source. Inputs change at the falling edge and handshakes are
  // decided from values that hold across the next rising edge, so neither
  // simulator sees a race between the bench and the registered outputs.
  initial begin
    bit taken;

    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    east_valid = 0;
    east_ready = 0;
    forever begin
      @(negedge clk);
      taken = east_valid && east_ready;
      if (taken) begin
        east_accept(east_queue.pop_front());
      end

      // Count probe cycles lost to a low ready
      if (east_valid && !taken && model.phase == PHASE_PROBE && probe_tuples_taken != 0) begin
        probe_stall_cycles++;
      end
      if (east_valid && !taken && model.phase == PHASE_PROBE && model.input_open && stream_open()) begin
        stream_records[$].stall_cycles++;
      end

      // Sample ready for the coming edge
      east_ready = s_axis_tready === 1'b1;
      if (rst_n === 1'b1 && s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1) begin
        `CHECK_FAIL(("s_axis_tready is unknown at cycle %0d", cycle))
      end
      if (east_after_last) begin
        if (east_ready) begin
          `CHECK_FAIL(("s_axis_tready high in the cycle after a tlast beat, cycle %0d", cycle))
        end
        east_after_last = 0;
      end

      // Offer the next beat, holding an offered one until it is taken
      if (!east_valid || taken) begin
        east_valid = east_queue.size() > 0 && !east_paused;
        if (east_valid && east_gap_percent > 0) begin
          east_valid = timing.below(100) >= east_gap_percent;
        end
      end
      s_axis_tvalid = east_valid;
      if (east_valid) begin
        s_axis_tdata = east_queue[0].data;
        s_axis_tkeep = east_queue[0].keep;
        s_axis_tlast = east_queue[0].last;
      end
    end
  end

  function automatic int full_lanes(bit [63:0] keep);
    int lanes;
    lanes = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (keep[8 * lane +: 8] == 8'hFF) begin
        lanes++;
      end
    end
    return lanes;
  endfunction

  // A record is open once its stream's first beat is taken. An aborted
  // stream keeps its record, and the stream after it gets a new one.
  function automatic bit stream_open();
    return stream_records.size() != 0 && model.streams.size() != 0
           && stream_records[$].expected == model.streams[$];
  endfunction

  function automatic void count_stream_beat(stream_beat beat);
    stream_record record;
    int unsigned stored_before;
    int unsigned stored_reads_before;
    int unsigned absent_before;
    int unsigned absent_reads_before;

    if (!stream_open()) begin
      record.expected = model.streams[$];
      record.first_cycle = cycle;
      stream_records.push_back(record);
    end
    stored_before = model.stored_probes;
    stored_reads_before = model.stored_overflow_reads;
    absent_before = model.absent_probes;
    absent_reads_before = model.absent_overflow_reads;
    model.beat(beat.data, beat.keep, beat.last);
    stream_records[$].tuples += full_lanes(beat.keep);
    stream_records[$].last_cycle = cycle;
    stream_records[$].stored_probes += model.stored_probes - stored_before;
    stream_records[$].stored_overflow_reads += model.stored_overflow_reads - stored_reads_before;
    stream_records[$].absent_probes += model.absent_probes - absent_before;
    stream_records[$].absent_overflow_reads += model.absent_overflow_reads - absent_reads_before;
  endfunction

  function automatic void east_accept(stream_beat beat);
    east_beats++;
    if (rst_n !== 1'b1) begin
      $display("cycle %0d: east beat taken as the core reset began", cycle);
      probe_tuples_taken += full_lanes(beat.keep);
      return;
    end
    if (!model.takes_beats()) begin
      `CHECK_FAIL(("east beat taken in phase %0d at cycle %0d", model.phase, cycle))
      return;
    end
    if (model.phase == PHASE_PROBE) begin
      if (probe_tuples_taken == 0) begin
        first_probe_cycle = cycle;
        first_probe_time = $realtime;
      end
      probe_tuples_taken += full_lanes(beat.keep);
      last_probe_cycle = cycle;
      count_stream_beat(beat);
    end else begin
      model.beat(beat.data, beat.keep, beat.last);
    end
    if (beat.last) begin
      east_after_last = 1;
    end
  endfunction

  // North sink, on the same falling-edge scheme
  initial begin
    bit taken;

    m_axis_tready = 1'b0;
    north_valid = 0;
    north_ready = 0;
    north_results = new();
    forever begin
      @(negedge clk);
      taken = north_valid && north_ready;
      if (taken) begin
        north_accept(north_beat);
      end

      // Check that a stalled beat holds
      if (north_valid && !taken && !core_reset_recent) begin
        if (m_axis_tvalid !== 1'b1) begin
          `CHECK_FAIL(("m_axis_tvalid fell before its beat was taken, cycle %0d", cycle))
        end else if (m_axis_tdata !== north_beat.data || m_axis_tkeep !== north_beat.keep
                     || m_axis_tlast !== north_beat.last) begin
          `CHECK_FAIL(("m_axis beat changed while stalled, cycle %0d", cycle))
        end
      end
      if (rst_n === 1'b1 && m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
        `CHECK_FAIL(("m_axis_tvalid is unknown at cycle %0d", cycle))
      end

      // Sample the beat for the coming edge and choose ready
      north_valid = m_axis_tvalid === 1'b1;
      north_beat.data = m_axis_tdata;
      north_beat.keep = m_axis_tkeep;
      north_beat.last = m_axis_tlast === 1'b1;
      north_ready = north_ready_percent >= 100 || timing.below(100) < north_ready_percent;
      m_axis_tready = north_ready;
    end
  end

  function automatic void north_accept(stream_beat beat);
    int lanes;
    bit gap;
    bit [63:0] missing [$];
    bit [63:0] extra [$];
    int unsigned differing;
    int unsigned index;

    if (rst_n !== 1'b1) begin
      $display("cycle %0d: result beat taken as the core reset began", cycle);
      results_received += full_lanes(beat.keep);
      return;
    end
    lanes = 0;
    gap = 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (beat.keep[8 * lane +: 8] == 8'hFF) begin
        if (gap) begin
          `CHECK_FAIL(("result lane %0d follows an empty lane, cycle %0d", lane, cycle))
        end
        lanes++;
      end else if (beat.keep[8 * lane +: 8] == 8'h00) begin
        gap = 1;
      end else begin
        `CHECK_FAIL(("result lane %0d has tkeep %02h, cycle %0d", lane, beat.keep[8 * lane +: 8], cycle))
      end
    end
    if (!beat.last && lanes != 8) begin
      `CHECK_FAIL(("result beat without tlast carries %0d results, cycle %0d", lanes, cycle))
    end
    if (beat.last && lanes == 8) begin
      `CHECK_FAIL(("tlast beat carries eight results, cycle %0d", cycle))
    end

    // Add results to the oldest open stream
    index = model.streams_closed;
    if (model.phase != PHASE_PROBE || index >= model.streams.size()) begin
      `CHECK_FAIL(("result beat with no probe stream open, cycle %0d", cycle))
      return;
    end
    for (int lane = 0; lane < lanes; lane++) begin
      north_results.add(beat.data[64 * lane +: 64]);
    end
    results_received += lanes;
    if (!beat.last) begin
      return;
    end

    // Compare the stream at its tlast
    if (model.input_open) begin
      `CHECK_FAIL(("result tlast before the probe stream's tlast was taken, cycle %0d", cycle))
    end
    differing = model.streams[index].differences(north_results, missing, extra);
    for (int i = 0; i < missing.size() && i < 12; i++) begin
      `CHECK_FAIL(("stream %0d: missing result build row %08h probe row %08h", streams_done,
                   missing[i][31:0], missing[i][63:32]))
    end
    for (int i = 0; i < extra.size() && i < 12; i++) begin
      `CHECK_FAIL(("stream %0d: unexpected result build row %08h probe row %08h", streams_done,
                   extra[i][31:0], extra[i][63:32]))
    end
    if (differing > 24) begin
      `CHECK_FAIL(("stream %0d: %0d results missing and %0d unexpected in all", streams_done, missing.size(), extra.size()))
    end
    $display("cycle %0d: result stream %0d ended with %0d results, %0d expected", cycle, streams_done,
             north_results.total, model.streams[index].total);
    model.results_ended();
    north_results = new();
    streams_done++;
  endfunction

  // Core reset monitor
  initial begin
    forever begin
      @(negedge clk);
      if (rst_n === 1'b0) begin
        core_reset_edges++;
        core_reset_recent = 1;
      end else begin
        core_reset_edges = 0;
      end

      // Allow the reset pipeline three rising edges to s_axis_tready and four to m_axis_tvalid, and
      // one falling edge more for where rst_n fell in the cycle, then expect each shut
      if (core_reset_edges >= 4 && check_axil_clock && s_axis_tready !== 1'b0) begin
        `CHECK_FAIL(("s_axis_tready not low during the core reset, cycle %0d", cycle))
      end
      if (core_reset_edges >= 5 && check_axil_clock && m_axis_tvalid !== 1'b0) begin
        `CHECK_FAIL(("m_axis_tvalid not low during the core reset, cycle %0d", cycle))
      end

      // Check that the scan outputs stay at zero in operation, whatever the scan inputs do
      if (check_axil_clock && test_mode === 1'b0 && scan_out !== '0) begin
        `CHECK_FAIL(("scan_out is %h with test_mode low, cycle %0d", scan_out, cycle))
      end
      if (check_axil_clock) begin
        for (int chain = 0; chain < hje_pkg::SCAN_CHAINS; chain++) begin
          scan_in[chain] = scan_noise.next() >> 31;
        end
      end
    end
  end

  // Forwarded clock edges. An edge counts as with a clk edge only in the
  // time step of that edge, and only in the same direction.
  always @(s_axil_aclk) begin
    if (s_axil_aclk === 1'b1) begin
      axil_clock_rises++;
    end
    if (!clk_edge_now || s_axil_aclk !== clk) begin
      axil_clock_strays++;
    end
  end

  // Check that the forwarded clock rises with every second rising edge of
  // clk and falls with the next falling edge, and stays low once both resets
  // have held the divider for a few edges. s_axil_aclk falls in the time step
  // of the clk falling edge, so its level and the resets are read a quarter
  // period after each clk edge rather than at the edge.
  initial begin
    forever begin
      @(clk);
      #(period_ns / 4.0);

      // Count clk half periods in and since a reset of both domains
      if (rst_n === 1'b0 && s_axil_aresetn === 1'b0) begin
        both_reset_halves++;
        since_both_halves = 0;
      end else begin
        both_reset_halves = 0;
        since_both_halves += since_both_halves < 16;
      end

      // Leave the divider three clk cycles to start after both resets
      if (check_axil_clock && since_both_halves >= 7) begin
        if (axil_clock_strays != 0) begin
          `CHECK_FAIL(("s_axil_aclk changed %0d times away from a clk edge of its direction, cycle %0d",
                       axil_clock_strays, cycle))
        end
        if (clk === 1'b1) begin
          if (s_axil_aclk !== 1'b0 && s_axil_aclk !== 1'b1) begin
            `CHECK_FAIL(("s_axil_aclk is %b in the high half of clk, cycle %0d", s_axil_aclk, cycle))
          end else if (s_axil_aclk === 1'b1 && axil_clock_before === 1'b1) begin
            `CHECK_FAIL(("s_axil_aclk rose with two rising edges of clk in a row, cycle %0d", cycle))
          end else if (s_axil_aclk === 1'b0 && axil_clock_before === 1'b0) begin
            `CHECK_FAIL(("s_axil_aclk rose with neither of two rising edges of clk, cycle %0d", cycle))
          end
        end else if (s_axil_aclk !== 1'b0) begin
          `CHECK_FAIL(("s_axil_aclk is %b in the low half of clk, cycle %0d", s_axil_aclk, cycle))
        end
      end
      if (both_reset_halves >= 8 && test_mode === 1'b0 && (s_axil_aclk !== 1'b0 || axil_clock_rises != 0)) begin
        `CHECK_FAIL(("s_axil_aclk not held low with both resets asserted, cycle %0d", cycle))
      end
      if (clk === 1'b1) begin
        axil_clock_before = s_axil_aclk;
      end
      axil_clock_rises = 0;
      axil_clock_strays = 0;
    end
  end

  // AXI4-Lite master. Valids change at the falling edge of s_axil_aclk and
  // ready is read a quarter clk period later, which also covers a ready that
  // follows valid through logic.
  task automatic axil_access(input bit write, input bit [11:0] write_address, input bit [31:0] write_data,
                             input bit [3:0] strobe, input int data_lag, input bit read,
                             input bit [11:0] read_address, output bit [31:0] read_data,
                             output longint unsigned write_edge, output longint unsigned read_edge,
                             input bit immediate = 0);
    bit address_done;
    bit data_done;
    bit response_done;
    bit request_done;
    bit read_done;
    bit address_now;
    bit data_now;
    bit response_now;
    bit request_now;
    bit read_now;
    bit [1:0] response;
    bit [31:0] data_now_value;
    int waited;

    address_done = !write;
    data_done = !write;
    response_done = !write;
    request_done = !read;
    read_done = !read;
    write_edge = 0;
    read_edge = 0;
    read_data = '0;
    waited = 0;
    if (!immediate) begin
      @(negedge s_axil_aclk);
    end
    while (!(response_done && read_done)) begin
      s_axil_awaddr = write_address;
      s_axil_awvalid = !address_done && waited >= -data_lag;
      s_axil_wdata = write_data;
      s_axil_wstrb = strobe;
      s_axil_wvalid = !data_done && waited >= data_lag;
      s_axil_bready = !response_done;
      s_axil_araddr = read_address;
      s_axil_arvalid = !request_done;
      s_axil_rready = !read_done;
      #(period_ns / 4.0);
      address_now = s_axil_awvalid && s_axil_awready === 1'b1;
      data_now = s_axil_wvalid && s_axil_wready === 1'b1;
      response_now = s_axil_bready && s_axil_bvalid === 1'b1;
      request_now = s_axil_arvalid && s_axil_arready === 1'b1;
      read_now = s_axil_rready && s_axil_rvalid === 1'b1;
      response = s_axil_bresp;
      data_now_value = s_axil_rdata;
      if (read_now) begin
        read_data = s_axil_rdata;
        if (s_axil_rresp !== 2'b00) begin
          `CHECK_FAIL(("read of %03h answered with rresp %b", read_address, s_axil_rresp))
        end
      end
      @(negedge s_axil_aclk);
      if (response_now) begin
        response_done = 1;
        if (!(address_done && data_done)) begin
          `CHECK_FAIL(("write response to %03h before its address and data were taken", write_address))
        end
        if (response !== 2'b00) begin
          `CHECK_FAIL(("write to %03h answered with bresp %b", write_address, response))
        end
      end
      if (read_now) begin
        read_done = 1;
        if (!request_done) begin
          `CHECK_FAIL(("read data for %03h before its address was taken", read_address))
        end
      end
      if (address_now) begin
        address_done = 1;
      end
      if (data_now) begin
        data_done = 1;
      end
      if (request_now) begin
        request_done = 1;
        read_edge = axil_cycle;
      end
      if (write && address_done && data_done && write_edge == 0) begin
        write_edge = axil_cycle;
        register_written(write_address, write_data, strobe);
      end
      waited++;
      if (waited > 200) begin
        `CHECK_FAIL(("AXI4-Lite access to %03h/%03h did not complete", write_address, read_address))
        break;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic axil_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF,
                            input int data_lag = 0);
    bit [31:0] unused;
    longint unsigned write_edge;
    longint unsigned read_edge;
    axil_access(1, address, data, strobe, data_lag, 0, 12'h000, unused, write_edge, read_edge);
  endtask

  task automatic axil_read(input bit [11:0] address, output bit [31:0] data);
    longint unsigned write_edge;
    longint unsigned read_edge;
    axil_access(0, 12'h000, 32'h0, 4'h0, 0, 1, address, data, write_edge, read_edge);
  endtask

  // Apply a write to the register shadow and the model
  function automatic void register_written(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    bit [31:0] mask;
    bit taken;

    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    case ({address[11:2], 2'b00})
      ADDRESS_CONTROL: begin
        if (strobe[0] && data[1:0] != 2'd0) begin
          taken = model.command(int'(data[1:0]), salt_register);
          if (taken) begin
            $display("cycle %0d: command %0d taken", cycle, data[1:0]);
          end else begin
            $display("cycle %0d: command %0d refused", cycle, data[1:0]);
          end
          if (taken && data[1:0] == 2'(COMMAND_START)) begin
            probe_tuples_taken = 0;
            probe_stall_cycles = 0;
            stream_records.delete();
          end
        end
      end
      ADDRESS_SALT: begin
        salt_register = (salt_register & ~mask) | (data & mask);
      end
      ADDRESS_IRQ_ENABLE: begin
        irq_enable_register = ((irq_enable_register & ~mask) | (data & mask)) & IRQ_ENABLE_BITS;
      end
      ADDRESS_STATUS: begin
        if (strobe[1] && data[8]) begin
          model.done = 0;
        end
        if (strobe[1] && data[9]) begin
          model.aborted = 0;
        end
      end
      ADDRESS_ERROR: begin
        if (strobe[0]) begin
          model.errors = model.errors & ~data[2:0];
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Register checks
  function automatic bit [31:0] status_expected();
    bit [31:0] value;
    value = '0;
    value[0] = model.busy();
    value[3:1] = 3'(model.phase);
    value[4] = model.table_valid;
    value[8] = model.done;
    value[9] = model.aborted;
    return value;
  endfunction

  function automatic bit irq_expected();
    return |({model.aborted, model.done} & irq_enable_register[9:8])
           || |(model.errors & irq_enable_register[18:16]);
  endfunction

  task automatic expect_register(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask,
                                 input string name);
    bit [31:0] value;
    axil_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      `CHECK_FAIL(("%s (%03h) reads %08h, expected %08h under mask %08h", name, address, value, expected, mask))
    end
  endtask

  task automatic expect_irq();
    @(negedge clk);
    if (irq !== irq_expected()) begin
      `CHECK_FAIL(("irq is %b, expected %b (STATUS %08h, ERROR %0b, IRQ_ENABLE %08h)", irq, irq_expected(),
                   status_expected(), model.errors, irq_enable_register))
    end
  endtask

  task automatic expect_status();
    expect_register(ADDRESS_STATUS, status_expected(), 32'hFFFF_FFFF, "STATUS");
    expect_register(ADDRESS_ERROR, {29'd0, model.errors}, 32'hFFFF_FFFF, "ERROR");
    expect_irq();
  endtask

  task automatic expect_counters();
    expect_register(ADDRESS_BUILD_TUPLES, model.build_tuples, 32'hFFFF_FFFF, "BUILD_TUPLES");
    expect_register(ADDRESS_REFUSED, model.refused, 32'hFFFF_FFFF, "REFUSED");
    expect_register(ADDRESS_SPILLED, model.spilled, 32'hFFFF_FFFF, "SPILLED");
    expect_register(ADDRESS_DROPPED, model.dropped, 32'hFFFF_FFFF, "DROPPED");
    expect_register(ADDRESS_PROBE_TUPLES, model.probe_tuples, 32'hFFFF_FFFF, "PROBE_TUPLES");
    expect_register(ADDRESS_RESULTS, model.results, 32'hFFFF_FFFF, "RESULTS");
  endtask

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_streams(int unsigned count, int limit);
    int waited;
    waited = 0;
    while (streams_done < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (streams_done < count) begin
      `CHECK_FAIL(("%0d result streams ended, %0d expected, after waiting %0d cycles", streams_done, count, limit))
    end
  endtask

  task automatic wait_east_empty(int limit);
    int waited;
    waited = 0;
    while ((east_queue.size() > 0 || east_valid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (east_queue.size() > 0) begin
      `CHECK_FAIL(("%0d east beats still waiting after %0d cycles", east_queue.size(), limit))
    end
  endtask

  // Stimulus
  function automatic bit [31:0] fresh_row();
    bit [31:0] row;
    do begin
      row = random.next();
    end while (row == EMPTY_ROW);
    return row;
  endfunction

  function automatic bit [31:0] steered_key(int sub_bank, int home, bit [31:0] salt);
    bit [31:0] key;
    bit [31:0] low;
    do begin
      low = random.next();
      key = hje_model::key_for(sub_bank, home, low[15:0], salt);
    end while (used_keys.exists(key));
    used_keys[key] = 1;
    return key;
  endfunction

  function automatic int sub_bank_for(bit [31:0] key, bit [31:0] salt);
    bit [31:0] h;
    h = key * (salt | 32'd1);
    return int'(h[31:29]);
  endfunction

  function automatic bit [31:0] fresh_key();
    bit [31:0] key;
    do begin
      key = random.next();
    end while (used_keys.exists(key));
    used_keys[key] = 1;
    return key;
  endfunction

  function automatic tuple_entry tuple(bit [31:0] key, bit [31:0] row, bit [7:0] keep = 8'hFF);
    tuple_entry entry;
    entry.key = key;
    entry.row = row;
    entry.keep = keep;
    return entry;
  endfunction

  // Each of these functions draws its numbers in a fixed order, because the order in
  // which arguments are evaluated differs between simulators
  function automatic tuple_entry random_tuple();
    bit [31:0] key;
    key = fresh_key();
    return tuple(key, fresh_row());
  endfunction

  function automatic tuple_entry steered_tuple(int sub_bank, int home, bit [31:0] salt);
    bit [31:0] key;
    key = steered_key(sub_bank, home, salt);
    return tuple(key, fresh_row());
  endfunction

  function automatic tuple_entry uniform_tuple(bit [31:0] salt);
    int sub_bank;
    int home;
    sub_bank = random.below(SUB_BANK_COUNT);
    home = random.below(SLOTS);
    return steered_tuple(sub_bank, home, salt);
  endfunction

  function automatic tuple_entry probe_of(ref tuple_entry list [$]);
    int pick;
    pick = random.below(list.size());
    return tuple(list[pick].key, fresh_row());
  endfunction

  function automatic void shuffle(ref tuple_entry list [$]);
    tuple_entry swap;
    int other;
    for (int i = list.size() - 1; i > 0; i--) begin
      other = random.below(i + 1);
      swap = list[i];
      list[i] = list[other];
      list[other] = swap;
    end
  endfunction

  // Pack tuples eight to a beat, tlast on the last one
  function automatic void queue_stream(input tuple_entry list [$]);
    stream_beat beat;
    int lane;

    beat.data = '0;
    beat.keep = '0;
    beat.last = 0;
    if (list.size() == 0) begin
      beat.last = 1;
      east_queue.push_back(beat);
      return;
    end
    lane = 0;
    foreach (list[i]) begin
      beat.data[64 * lane +: 32] = list[i].key;
      beat.data[64 * lane + 32 +: 32] = list[i].row;
      beat.keep[8 * lane +: 8] = list[i].keep;
      lane++;
      if (lane == 8 || i == list.size() - 1) begin
        beat.last = i == list.size() - 1;
        east_queue.push_back(beat);
        beat.data = '0;
        beat.keep = '0;
        lane = 0;
      end
    end
  endfunction

  // Probe every build key once
  function automatic void probe_each(input tuple_entry build [$], ref tuple_entry probes [$]);
    bit seen [bit [31:0]];
    foreach (build[i]) begin
      if (build[i].keep == 8'hFF && !seen.exists(build[i].key)) begin
        seen[build[i].key] = 1;
        probes.push_back(tuple(build[i].key, fresh_row()));
      end
    end
  endfunction

  task automatic start_job(bit [31:0] salt);
    axil_write(ADDRESS_SALT, salt);
    axil_write(ADDRESS_CONTROL, 32'(COMMAND_START));
  endtask

  // Build, probe and check one whole job
  task automatic run_job(bit [31:0] salt, tuple_entry build [$], tuple_entry probes [$], int limit);
    int unsigned target;
    target = streams_done + 1;
    start_job(salt);
    queue_stream(build);
    queue_stream(build);
    queue_stream(probes);
    $display("cycle %0d: job with %0d build tuples and %0d probes, salt %08h", cycle, build.size(), probes.size(),
             salt);
    wait_streams(target, limit);
    wait_cycles(20);
    $display("cycle %0d: job done, fullest sub-bank %0d, spilled %0d, dropped %0d", cycle,
             model.fullest_sub_bank(), model.spilled, model.dropped);
    expect_status();
    expect_counters();
  endtask

  // Tests
  task automatic test_workload();
    tuple_entry build [$];
    tuple_entry probes [$];
    bit [31:0] salt;
    bit [31:0] key;
    real rate;
    int home;

    // The power workload: a full table of 2,048 keys in each sub-bank, so that no tuple spills and
    // every dense slot is written, then 32,768 probes of which seven in eight hit
    salt = random.next() | 32'd1;
    for (int i = 0; i < 16384; i++) begin
      home = random.below(SLOTS);
      build.push_back(steered_tuple(i % SUB_BANK_COUNT, home, salt));
    end
    shuffle(build);
    for (int i = 0; i < 32768; i++) begin
      if (random.below(8) == 0) begin
        key = random.next();
        probes.push_back(tuple(key, fresh_row()));
      end else begin
        probes.push_back(probe_of(build));
      end
    end
    run_job(salt, build, probes, 200000);
    rate = probe_tuples_taken / real'(last_probe_cycle - first_probe_cycle + 1);
    $display("probe stream: %0d tuples from cycle %0d to %0d, %0d cycles with s_axis_tready low, %.3f a cycle",
             probe_tuples_taken, first_probe_cycle, last_probe_cycle, probe_stall_cycles, rate);
    $display("FIGURE probe_start_ns %.3f", first_probe_time);
  endtask

  function automatic real percent(int unsigned part, int unsigned whole);
    return whole == 0 ? 0.0 : 100.0 * part / whole;
  endfunction

  // Probe throughput on uniform keys. Each draw builds 16,384 keys drawn uniformly at random, so that
  // the sub-banks' counts vary and some keys spill, and probes the table in one job. The first stream
  // has 32,768 tuples of which seven in eight hit, as the workload probes, and the second holds every
  // build key once in random order. The first draw is fixed, the low 32 bits of successive outputs of
  // std::mt19937_64 seeded 8226133556241921389, the first giving the salt (80F12BB9) and the next
  // 16,384 the keys, which put 2,154 keys in the fullest sub-bank and 226 past their sub-banks'
  // capacity. The others come from the bench's seed. The figure is the lowest rate of any stream over
  // the draws.
  //
  // Only the first draw gets a third stream, every build key once in the order of the build passes.
  // The keys that spilled come late in that order and bunch together, so it is the slowest stream.
  // It stays off the other draws, where it would add a fifth to the run's simulation time and bring
  // the bench too close to its time limit.
  task automatic test_uniform();
    tuple_entry build [$];
    tuple_entry probes [$];
    tuple_entry each_key [$];
    tuple_entry in_order [$];
    tuple_list streams [$];
    stream_record record;
    hje_mt64 fixed;
    hje_random order;
    hje_random shared;
    bit [31:0] salt;
    bit [31:0] key;
    string mixes [3];
    real rate;
    real lowest [3];
    int lowest_draw [3];
    int slowest;
    int draws;

    if (!$value$plusargs("draws=%d", draws)) begin
      draws = 12;
    end
    mixes = '{"workload mix", "random-order one-to-one mix", "build-order one-to-one mix"};
    lowest = '{8.0, 8.0, 8.0};
    lowest_draw = '{0, 0, 0};
    order = new(seed + 19);
    for (int draw = 0; draw < draws; draw++) begin
      build.delete();
      probes.delete();
      each_key.delete();

      // Build
      if (draw == 0) begin
        fixed = new(64'd8226133556241921389);
        salt = 32'(fixed.next());
        for (int i = 0; i < 16384; i++) begin
          key = 32'(fixed.next());
          used_keys[key] = 1;
          build.push_back(tuple(key, fresh_row()));
        end
      end else begin
        salt = random.next() | 32'd1;
        for (int i = 0; i < 16384; i++) begin
          build.push_back(random_tuple());
        end
      end

      // Workload mix
      for (int i = 0; i < 32768; i++) begin
        if (random.below(8) == 0) begin
          key = random.next();
          probes.push_back(tuple(key, fresh_row()));
        end else begin
          probes.push_back(probe_of(build));
        end
      end

      // One-to-one streams. They are drawn from a generator of their own, so that each draw's build
      // and workload mix depend on the seed alone. The build-order stream takes the same tuples
      // before the shuffle and draws nothing.
      shared = random;
      random = order;
      probe_each(build, each_key);
      in_order = each_key;
      shuffle(each_key);
      random = shared;

      streams = '{probes, each_key};
      if (draw == 0) begin
        streams.push_back(in_order);
      end
      probe_streams(salt, build, streams);
      $display("uniform draw %0d: salt %08h, fullest sub-bank %0d, spilled %0d, dropped %0d", draw, salt,
               model.fullest_sub_bank(), model.spilled, model.dropped);
      if (stream_records.size() != streams.size()) begin
        `CHECK_FAIL(("uniform draw %0d: %0d probe streams counted, %0d expected", draw, stream_records.size(),
                     streams.size()))
        continue;
      end

      // Rate of each stream
      for (int mix = 0; mix < streams.size(); mix++) begin
        record = stream_records[mix];
        rate = record.tuples / real'(record.last_cycle - record.first_cycle + 1);
        $display("uniform draw %0d, %s: %0d tuples from cycle %0d to %0d, %0d cycles with s_axis_tready low, %.3f probe tuples a cycle",
                 draw, mixes[mix], record.tuples, record.first_cycle, record.last_cycle, record.stall_cycles, rate);
        $display("uniform draw %0d, %s: overflow table read by %.2f%% of %0d probes of stored keys and %.2f%% of %0d of absent keys",
                 draw, mixes[mix], percent(record.stored_overflow_reads, record.stored_probes), record.stored_probes,
                 percent(record.absent_overflow_reads, record.absent_probes), record.absent_probes);
        if (rate < lowest[mix]) begin
          lowest[mix] = rate;
          lowest_draw[mix] = draw;
        end
      end
    end

    // Lowest rates
    slowest = 0;
    for (int mix = 0; mix < 3; mix++) begin
      $display("uniform: lowest %s rate %.3f tuples a cycle, draw %0d", mixes[mix], lowest[mix], lowest_draw[mix]);
      if (lowest[mix] < lowest[slowest]) begin
        slowest = mix;
      end
    end
    $display("uniform: lowest probe rate %.3f tuples a cycle over %0d draws, from the %s of draw %0d", lowest[slowest],
             draws, mixes[slowest], lowest_draw[slowest]);
    $display("FIGURE probe_tuples_per_cycle %.3f", lowest[slowest]);
  endtask

  task automatic test_r1();
    tuple_entry build [$];
    tuple_entry probes [$];
    bit [31:0] salt;
    int unsigned per_sub_bank [SUB_BANK_COUNT];
    int unsigned fullest;
    int home;

    // Find a salt that pushes a sub-bank past 2,048 keys
    for (int i = 0; i < 16384; i++) begin
      build.push_back(random_tuple());
    end
    salt = SALT_RESET;
    do begin
      per_sub_bank = '{default: 0};
      foreach (build[i]) begin
        per_sub_bank[sub_bank_for(build[i].key, salt)]++;
      end
      fullest = 0;
      foreach (per_sub_bank[b]) begin
        fullest = per_sub_bank[b] > fullest ? per_sub_bank[b] : fullest;
      end
      if (fullest <= SUB_BANK_CAPACITY) begin
        salt += 32'h0002_0002;
      end
    end while (fullest <= SUB_BANK_CAPACITY);
    $display("r1: salt %08h puts %0d keys in the fullest sub-bank", salt, fullest);
    probe_each(build, probes);
    run_job(salt, build, probes, 200000);
    if (model.spilled == 0) begin
      `CHECK_FAIL(("the build spilled nothing"))
    end

    // Steer 2,200 keys into sub-bank 5 and 1,900 into each other one, so
    // that the second job also reuses every rank that the first one filled
    build.delete();
    probes.delete();
    salt = random.next() | 32'd1;
    for (int i = 0; i < 2200 + 7 * 1900; i++) begin
      home = random.below(SLOTS);
      build.push_back(steered_tuple(i < 2200 ? 5 : i % 7 < 5 ? i % 7 : i % 7 + 1, home, salt));
    end
    shuffle(build);
    probe_each(build, probes);
    run_job(salt, build, probes, 100000);
  endtask

  // Adjacent duplicates and adjacent ranks
  task automatic test_r2();
    tuple_entry build [$];
    tuple_entry probes [$];
    bit [31:0] salt;
    bit [31:0] key;
    int sub_bank;
    int home;

    salt = random.next() | 32'd1;
    for (int group = 0; group < 480; group++) begin
      sub_bank = random.below(SUB_BANK_COUNT);
      home = 1 + random.below(SLOTS - 16);
      case (group % 4)
        0: begin
          key = steered_key(sub_bank, home, salt);
          build.push_back(tuple(key, fresh_row()));
          build.push_back(tuple(key, fresh_row()));
        end
        1: begin
          build.push_back(steered_tuple(sub_bank, home, salt));
          build.push_back(steered_tuple(sub_bank, home, salt));
        end
        2: begin
          key = steered_key(sub_bank, home, salt);
          build.push_back(tuple(key, fresh_row()));
          build.push_back(tuple(key, fresh_row()));
          build.push_back(tuple(key, fresh_row()));
        end
        default: begin
          // The third tuple's window starts on a filled slot and its first
          // empty candidate is the rank that the second one has just taken
          build.push_back(steered_tuple(sub_bank, home - 1, salt));
          build.push_back(steered_tuple(sub_bank, home, salt));
          build.push_back(steered_tuple(sub_bank, home - 1, salt));
        end
      endcase
    end
    probe_each(build, probes);
    run_job(salt, build, probes, 40000);
  endtask

  // Beats whose eight tuples all go to one sub-bank
  task automatic test_r3();
    tuple_entry build [$];
    tuple_entry probes [$];
    tuple_entry grouped [$];
    bit [31:0] salt;
    bit [31:0] key;
    int sub_bank;
    int home;

    salt = random.next() | 32'd1;
    for (int beat = 0; beat < 200; beat++) begin
      sub_bank = beat % SUB_BANK_COUNT;
      home = 24 * (beat / (2 * SUB_BANK_COUNT)) + random.below(8);
      key = steered_key(sub_bank, home, salt);
      build.push_back(tuple(key, fresh_row()));
      for (int lane = 1; lane < 8; lane++) begin
        case (beat < 100 ? random.below(4) : 3)
          0: begin
            build.push_back(tuple(key, fresh_row()));
          end
          1: begin
            key = steered_key(sub_bank, home, salt);
            build.push_back(tuple(key, fresh_row()));
          end
          2: begin
            home = home + 1 < SLOTS ? home + 1 : home;
            key = steered_key(sub_bank, home, salt);
            build.push_back(tuple(key, fresh_row()));
          end
          default: begin
            home = random.below(SLOTS);
            key = steered_key(sub_bank, home, salt);
            build.push_back(tuple(key, fresh_row()));
          end
        endcase
      end
    end

    // Fill slots 4,096 to 4,351 of every sub-bank one by one, so any error
    // in a rank leaves some tuple with no empty candidate
    for (int b = 0; b < SUB_BANK_COUNT; b++) begin
      for (int slot = 4096; slot < 4352; slot++) begin
        build.push_back(steered_tuple(b, slot, salt));
      end
    end

    // Crowd the clipped windows at the top slot
    for (int b = 0; b < SUB_BANK_COUNT; b++) begin
      for (int slot = SLOTS - 8; slot < SLOTS; slot++) begin
        build.push_back(steered_tuple(b, slot, salt));
      end
      for (int extra = 0; extra < 8; extra++) begin
        build.push_back(steered_tuple(b, SLOTS - 1 - extra % 3, salt));
      end
    end

    // Probe in beats of one sub-bank too
    probe_each(build, probes);
    for (int b = 0; b < SUB_BANK_COUNT; b++) begin
      foreach (probes[i]) begin
        if (sub_bank_for(probes[i].key, salt) == b) begin
          grouped.push_back(probes[i]);
        end
      end
    end
    run_job(salt, build, grouped, 60000);
  endtask

  // Build, then probe streams back to back. Each stream is offered right behind the one before it,
  // and its PROBE is written as soon as the results of the stream before it end.
  task automatic probe_streams(bit [31:0] salt, tuple_entry build [$], tuple_list streams [$]);
    int unsigned target;
    string sizes;

    target = streams_done + 1;
    start_job(salt);
    queue_stream(build);
    queue_stream(build);
    foreach (streams[i]) begin
      queue_stream(streams[i]);
      sizes = {sizes, i == 0 ? "" : ", ", $sformatf("%0d", streams[i].size())};
    end
    $display("cycle %0d: job with %0d build tuples, probe streams of %s", cycle, build.size(), sizes);

    wait_streams(target, 100000);
    for (int i = 1; i < streams.size(); i++) begin
      axil_write(ADDRESS_CONTROL, 32'(COMMAND_PROBE));
      wait_streams(target + i, 40000);
    end
    wait_cycles(20);
    expect_status();
    expect_counters();
  endtask

  // Back-to-back probe streams, after a mark stream that ends on the lowest bitmap words
  task automatic test_r4();
    tuple_entry build [$];
    tuple_entry tail [$];
    tuple_entry first [$];
    tuple_entry second [$];
    bit [31:0] salt;
    int sub_bank;
    int home;

    salt = random.next() | 32'd1;
    for (int i = 0; i < 4000; i++) begin
      sub_bank = random.below(SUB_BANK_COUNT);
      home = 64 + random.below(SLOTS - 64);
      build.push_back(steered_tuple(sub_bank, home, salt));
    end
    for (int i = 0; i < 32; i++) begin
      home = random.below(64);
      tail.push_back(steered_tuple(i % SUB_BANK_COUNT, home, salt));
    end
    build = {build, tail};
    for (int i = 0; i < 3000; i++) begin
      first.push_back(probe_of(build));
    end
    foreach (tail[i]) begin
      first.push_back(tuple(tail[i].key, fresh_row()));
    end
    for (int i = 0; i < 3000; i++) begin
      second.push_back(probe_of(build));
    end
    probe_streams(salt, build, '{first, second});
  endtask

  // Spill-flagged probes at the end of a stream, and a next job offered in the ready phase
  task automatic test_cases();
    tuple_entry build [$];
    tuple_entry flagged [$];
    tuple_entry first [$];
    tuple_entry second [$];
    tuple_entry next_build [$];
    tuple_entry next_probes [$];
    bit [31:0] salt;
    bit [31:0] key;
    int home;
    int unsigned target;
    longint unsigned taken_before;

    // Fill windows so that a key has one dense and one overflow copy
    salt = random.next() | 32'd1;
    for (int b = 0; b < SUB_BANK_COUNT; b++) begin
      home = 2 * (300 + 40 * b + random.below(8));
      for (int filler = 0; filler < 7; filler++) begin
        build.push_back(steered_tuple(b, home, salt));
      end
      key = steered_key(b, home, salt);
      build.push_back(tuple(key, fresh_row()));
      build.push_back(tuple(key, fresh_row()));
      flagged.push_back(tuple(key, fresh_row()));
    end
    for (int i = 0; i < 3000; i++) begin
      build.push_back(uniform_tuple(salt));
    end
    for (int i = 0; i < 2000; i++) begin
      first.push_back(probe_of(build));
    end
    first = {first, flagged};
    for (int i = 0; i < 1500; i++) begin
      second.push_back(probe_of(build));
    end
    second = {second, flagged};
    probe_streams(salt, build, '{first, second});

    // Offer the next job before START
    salt = random.next() | 32'd1;
    used_keys.delete();
    for (int i = 0; i < 600; i++) begin
      next_build.push_back(random_tuple());
    end
    probe_each(next_build, next_probes);
    queue_stream(next_build);
    queue_stream(next_build);
    queue_stream(next_probes);
    taken_before = east_beats;
    wait_cycles(200);
    if (east_beats != taken_before) begin
      `CHECK_FAIL(("%0d beats taken in the ready phase", east_beats - taken_before))
    end
    expect_status();
    target = streams_done + 1;
    start_job(salt);
    wait_streams(target, 40000);
    wait_cycles(20);
    expect_status();
    expect_counters();
  endtask

  // Overflow table full, reserved row IDs, unequal tkeep, an empty probe stream
  task automatic test_overflow_full();
    tuple_entry build [$];
    tuple_entry probes [$];
    tuple_entry empty [$];
    bit [31:0] salt;
    bit [31:0] key;
    int unsigned target;
    int home;

    salt = random.next() | 32'd1;
    axil_write(ADDRESS_IRQ_ENABLE, 32'h0007_0000);
    for (int i = 0; i < 420; i++) begin
      home = 1000 + random.below(32);
      build.push_back(steered_tuple(2, home, salt));
    end
    for (int i = 0; i < 300; i++) begin
      build.push_back(uniform_tuple(salt));
      key = build[build.size() - 1].key;
      case (random.below(8))
        0: begin
          build.push_back(tuple(key, EMPTY_ROW));
        end
        1: begin
          key = fresh_key();
          build.push_back(tuple(key, EMPTY_ROW));
        end
        2: begin
          build.push_back(random_tuple());
          build[build.size() - 1].keep = 8'h0F;
        end
        3: begin
          build.push_back(tuple(0, 0, 8'h00));
        end
        default: begin
        end
      endcase
    end
    probe_each(build, probes);
    foreach (build[i]) begin
      if (build[i].row == EMPTY_ROW || build[i].keep == 8'h0F) begin
        probes.push_back(tuple(build[i].key, fresh_row()));
      end
    end
    probes.push_back(random_tuple());
    probes[probes.size() - 1].keep = 8'hF0;
    probes.push_back(tuple(0, 0, 8'h00));
    run_job(salt, build, probes, 60000);
    if (model.dropped == 0 || model.refused == 0) begin
      `CHECK_FAIL(("the build dropped %0d and refused %0d tuples", model.dropped, model.refused))
    end

    // Clear the error bits one at a time
    axil_write(ADDRESS_ERROR, 32'h0000_0002);
    expect_status();
    axil_write(ADDRESS_ERROR, 32'h0000_0001);
    expect_status();

    // Send a probe stream of one empty beat
    target = streams_done + 1;
    axil_write(ADDRESS_CONTROL, 32'(COMMAND_PROBE));
    queue_stream(empty);
    wait_streams(target, 2000);
    wait_cycles(20);
    expect_status();
    expect_counters();
  endtask

  // Random gaps on both streams
  task automatic test_backpressure();
    tuple_entry build [$];
    tuple_entry probes [$];
    tuple_entry heavy [$];
    bit [31:0] salt;
    bit [31:0] key;
    int unsigned target;

    salt = random.next() | 32'd1;
    for (int i = 0; i < 2400; i++) begin
      key = uniform_tuple(salt).key;
      repeat (1 + random.below(3)) begin
        build.push_back(tuple(key, fresh_row()));
      end
    end
    shuffle(build);
    for (int i = 0; i < 5000; i++) begin
      probes.push_back(probe_of(build));
    end

    // Build one key of each sub-bank 12 times, so that at least 4 copies of it chain in the overflow table
    for (int b = 0; b < SUB_BANK_COUNT; b++) begin
      heavy.push_back(steered_tuple(b, random.below(SLOTS - WINDOW), salt));
    end
    for (int copy = 0; copy < 12; copy++) begin
      foreach (heavy[i]) begin
        build.push_back(copy == 0 ? heavy[i] : tuple(heavy[i].key, fresh_row()));
      end
    end
    east_gap_percent = 30;
    north_ready_percent = 40;
    run_job(salt, build, probes, 150000);
    if (model.spilled < 4 * SUB_BANK_COUNT) begin
      `CHECK_FAIL(("the build spilled %0d tuples, fewer than the heavy keys' %0d", model.spilled, 4 * SUB_BANK_COUNT))
    end

    // Probe again with a slower sink, ending with the heavy keys while the result path is full
    probes.delete();
    for (int i = 0; i < 2000; i++) begin
      probes.push_back(probe_of(build));
    end
    for (int round = 0; round < 4; round++) begin
      foreach (heavy[i]) begin
        probes.push_back(tuple(heavy[i].key, fresh_row()));
      end
    end
    north_ready_percent = 10;
    target = streams_done + 1;
    axil_write(ADDRESS_CONTROL, 32'(COMMAND_PROBE));
    queue_stream(probes);
    wait_streams(target, 100000);
    wait_cycles(20);
    expect_status();
    expect_counters();
  endtask

  // Windows and key bits in every sub-bank, then a second job over the stale table
  task automatic test_windows();
    tuple_entry build [$];
    tuple_entry probes [$];
    tuple_entry lists [SUB_BANK_COUNT][$];
    tuple_entry next_build [$];
    tuple_entry next_probes [$];
    bit [31:0] salt;
    bit [31:0] key;
    bit [15:0] low;
    bit [7:0] mix;
    bit [7:0] after;
    int window_low [5];
    int home;
    int last;
    int longest;

    // With salt 1 the hash is the key itself
    salt = 32'd1;
    window_low = '{0, 7, 23, 24, 31};
    for (int b = 0; b < SUB_BANK_COUNT; b++) begin
      // Fill slots 4,096 to 5,247 one by one, so the windows below take
      // ranks past 1,024, which only the second half of the clear walk covers
      for (int slot = 4096; slot < 5248; slot++) begin
        lists[b].push_back(steered_tuple(b, slot, salt));
      end

      // A key at each offset 0 to 7 of its window. The offsets below it are
      // taken by keys of its own home slot or of the slot itself, and the
      // offsets above it follow one of four patterns.
      for (int w = 0; w < 32; w++) begin
        home = 5280 + 24 * w + random.below(8);
        last = w / 4;
        mix = 8'(random.next());
        case (w % 4)
          0: after = '0;
          1: after = ~(8'd1 << (last + 2));
          2: after = 8'(random.next()) & ~(8'd1 << (last + 2));
          default: after = 8'(random.next()) | 8'h80;
        endcase
        after = after & ~((8'd2 << last) - 8'd1);
        if (w % 2 == 1) begin
          for (int offset = last + 1; offset < WINDOW; offset++) begin
            if (after[offset]) begin
              lists[b].push_back(steered_tuple(b, home + offset, salt));
            end
          end
        end
        for (int offset = 0; offset < last; offset++) begin
          lists[b].push_back(steered_tuple(b, mix[offset] ? home : home + offset, salt));
        end
        lists[b].push_back(steered_tuple(b, home, salt));
        if (w % 2 == 0) begin
          for (int offset = last + 1; offset < WINDOW; offset++) begin
            if (after[offset]) begin
              lists[b].push_back(steered_tuple(b, home + offset, salt));
            end
          end
        end
      end

      // Full windows with slots s + 8 and s + 9 free: the ninth key spills
      for (int i = 0; i < 5; i++) begin
        home = 6080 + 64 * i + window_low[(i + b) % 5];
        for (int k = 0; k < WINDOW + 1; k++) begin
          lists[b].push_back(steered_tuple(b, home, salt));
        end
      end

      // In sub-bank 0, a full window at every position of the home slot in its
      // bitmap word, since each position has its own window bound
      if (b == 0) begin
        for (int i = 0; i < 32; i++) begin
          home = 65 * i;
          for (int k = 0; k < WINDOW + 1; k++) begin
            lists[b].push_back(steered_tuple(b, home, salt));
          end
        end
      end

      // Keys one bit apart in bits 0 to 15 share a home slot. Build K and
      // probe K and every K xor (1 << i).
      for (int i = 0; i < 4; i++) begin
        home = 6400 + 12 * i;
        case (i)
          0: low = 16'h0000;
          1: low = 16'hFFFF;
          2: low = 16'h5555;
          default: low = 16'hAAAA;
        endcase
        key = hje_model::key_for(b, home, low, salt);
        used_keys[key] = 1;
        lists[b].push_back(tuple(key, fresh_row()));
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
          probes.push_back(tuple(key ^ (32'd1 << bit_index), fresh_row()));
        end
      end

      // Build K xor (1 << i) and probe K
      for (int i = 0; i < 32; i++) begin
        home = 6448 + 12 * i;
        low = i < 16 ? 16'h0000 : 16'hFFFF;
        key = hje_model::key_for(b, home, low, salt);
        used_keys[key] = 1;
        used_keys[key ^ (32'd1 << (i % 16))] = 1;
        lists[b].push_back(tuple(key ^ (32'd1 << (i % 16)), fresh_row()));
        probes.push_back(tuple(key, fresh_row()));
      end
    end

    // Interleave the sub-banks, keeping the order within each
    longest = 0;
    foreach (lists[b]) begin
      longest = lists[b].size() > longest ? lists[b].size() : longest;
    end
    for (int i = 0; i < longest; i++) begin
      for (int b = 0; b < SUB_BANK_COUNT; b++) begin
        if (i < lists[b].size()) begin
          build.push_back(lists[b][i]);
        end
      end
    end
    probe_each(build, probes);
    shuffle(probes);
    run_job(salt, build, probes, 60000);
    if (model.spilled != 5 * SUB_BANK_COUNT + 32) begin
      `CHECK_FAIL(("the build spilled %0d tuples, not %0d", model.spilled, 5 * SUB_BANK_COUNT + 32))
    end

    // Second job: no new key below slot 7,000 in sub-banks 0 to 3, so a
    // stale bit there keeps its old rank. Every first-job key must miss.
    for (int b = 0; b < SUB_BANK_COUNT; b++) begin
      for (int i = 0; i < 60; i++) begin
        home = 7000 + random.below(1150);
        next_build.push_back(steered_tuple(b, home, salt));
      end
      if (b >= 4) begin
        for (int i = 0; i < 400; i++) begin
          home = random.below(4000);
          next_build.push_back(steered_tuple(b, home, salt));
        end
      end
    end
    shuffle(next_build);
    probe_each(build, next_probes);
    probe_each(next_build, next_probes);
    run_job(salt, next_build, next_probes, 60000);
    if (model.results != next_build.size()) begin
      `CHECK_FAIL(("the model expects %0d results, not %0d", model.results, next_build.size()))
    end
  endtask

  task automatic test_axil();
    bit [31:0] value;
    bit [31:0] old_salt;
    longint unsigned write_edge;
    longint unsigned read_edge;
    tuple_entry build [$];
    tuple_entry probes [$];
    tuple_entry empty [$];
    bit [11:0] unmapped [$];
    int unsigned target;

    // Read the reset values
    $display("axil: reset values");
    expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_register(ADDRESS_CAPACITY, 32'd16384, 32'hFFFF_FFFF, "CAPACITY");
    expect_register(ADDRESS_OVERFLOW_CAPACITY, 32'd256, 32'hFFFF_FFFF, "OVERFLOW_CAPACITY");
    expect_register(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL");
    expect_register(ADDRESS_SALT, SALT_RESET, 32'hFFFF_FFFF, "SALT");
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE");
    expect_status();
    expect_counters();

    // Write and read unmapped addresses
    $display("axil: unmapped addresses");
    unmapped = '{12'h00C, 12'h024, 12'h028, 12'h02C, 12'h048, 12'h04C, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      axil_write(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped");
    end

    // Write the read-only registers
    $display("axil: access types");
    axil_write(ADDRESS_ID, 32'h0);
    axil_write(ADDRESS_CAPACITY, 32'h0);
    axil_write(ADDRESS_OVERFLOW_CAPACITY, 32'h0);
    axil_write(ADDRESS_BUILD_TUPLES, 32'hFFFF_FFFF);
    axil_write(ADDRESS_RESULTS, 32'hFFFF_FFFF);
    axil_write(ADDRESS_CONTROL, 32'hFFFF_FFFC);
    expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_register(ADDRESS_CAPACITY, 32'd16384, 32'hFFFF_FFFF, "CAPACITY");
    expect_register(ADDRESS_OVERFLOW_CAPACITY, 32'd256, 32'hFFFF_FFFF, "OVERFLOW_CAPACITY");
    expect_register(ADDRESS_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL");
    expect_counters();
    expect_status();

    // Write with byte strobes and low address bits. Bit 0 of SALT is not
    // compared, because only its use as 1 is defined.
    $display("axil: strobes");
    axil_write(ADDRESS_SALT, 32'h1234_5678, 4'b0101);
    expect_register(ADDRESS_SALT, salt_register, 32'hFFFF_FFFE, "SALT");
    axil_write(ADDRESS_SALT | 12'h002, 32'hA5A5_5A5A, 4'b1010);
    expect_register(ADDRESS_SALT | 12'h003, salt_register, 32'hFFFF_FFFE, "SALT");
    axil_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(ADDRESS_IRQ_ENABLE, IRQ_ENABLE_BITS, 32'hFFFF_FFFF, "IRQ_ENABLE");
    axil_write(ADDRESS_IRQ_ENABLE, 32'h0000_0000, 4'b0100);
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0000_0300, 32'hFFFF_FFFF, "IRQ_ENABLE");
    axil_write(ADDRESS_IRQ_ENABLE, 32'h0);
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE");

    // Split address and data
    $display("axil: split address and data");
    axil_write(ADDRESS_SALT, 32'h0BAD_F00D, 4'hF, 3);
    expect_register(ADDRESS_SALT, 32'h0BAD_F00D, 32'hFFFF_FFFE, "SALT");
    axil_write(ADDRESS_SALT, 32'h7654_3211, 4'hF, -2);
    expect_register(ADDRESS_SALT, 32'h7654_3211, 32'hFFFF_FFFE, "SALT");

    // Write and read SALT together
    $display("axil: write and read together");
    old_salt = salt_register;
    axil_access(1, ADDRESS_SALT, 32'h1357_9BDF, 4'hF, 0, 1, ADDRESS_SALT, value, write_edge, read_edge);
    if (read_edge != write_edge) begin
      $display("note: the read was taken at edge %0d and the write at %0d", read_edge, write_edge);
    end
    if (read_edge <= write_edge && (value & 32'hFFFF_FFFE) != (old_salt & 32'hFFFF_FFFE)) begin
      `CHECK_FAIL(("SALT read with its write returned %08h, expected the old %08h", value, old_salt))
    end
    if (read_edge > write_edge && (value & 32'hFFFF_FFFE) != 32'h1357_9BDE) begin
      `CHECK_FAIL(("SALT read after its write returned %08h", value))
    end
    expect_register(ADDRESS_SALT, 32'h1357_9BDF, 32'hFFFF_FFFE, "SALT");

    // Send commands in wrong phases
    $display("axil: commands in wrong phases");
    axil_write(ADDRESS_IRQ_ENABLE, 32'h0004_0000);
    axil_write(ADDRESS_CONTROL, 32'(COMMAND_PROBE));
    wait_cycles(16);
    expect_status();
    axil_write(ADDRESS_ERROR, 32'h0000_0004);
    wait_cycles(4);
    expect_status();

    // Hold the build source so the job waits in mark
    east_paused = 1;
    for (int i = 0; i < 40; i++) begin
      build.push_back(random_tuple());
    end
    probe_each(build, probes);
    start_job(32'h2468_ACE1);
    queue_stream(build);
    queue_stream(build);
    queue_stream(probes);
    axil_write(ADDRESS_CONTROL, 32'(COMMAND_START));
    wait_cycles(300);
    axil_write(ADDRESS_CONTROL, 32'(COMMAND_DISCARD));
    axil_write(ADDRESS_CONTROL, 32'(COMMAND_PROBE));
    wait_cycles(16);
    expect_status();
    axil_write(ADDRESS_ERROR, 32'hFFFF_FFFF);

    // Finish the job with the DONE interrupt enabled
    axil_write(ADDRESS_IRQ_ENABLE, 32'h0000_0100);
    target = streams_done + 1;
    east_paused = 0;
    wait_streams(target, 20000);
    wait_cycles(20);
    expect_status();
    expect_counters();
    axil_write(ADDRESS_STATUS, 32'h0000_00FF);
    expect_status();
    axil_write(ADDRESS_STATUS, 32'h0000_0100);
    wait_cycles(4);
    expect_status();

    // Discard in the ready phase
    $display("axil: discard in the ready phase");
    axil_write(ADDRESS_CONTROL, 32'(COMMAND_DISCARD));
    queue_stream(probes);
    wait_east_empty(2000);
    wait_cycles(20);
    expect_status();

    // Probe again and command during the stream
    $display("axil: second probe stream");
    east_paused = 1;
    axil_write(ADDRESS_CONTROL, 32'(COMMAND_PROBE));
    queue_stream(probes);
    wait_cycles(20);
    axil_write(ADDRESS_CONTROL, 32'(COMMAND_PROBE));
    axil_write(ADDRESS_CONTROL, 32'(COMMAND_START));
    target = streams_done + 1;
    east_paused = 0;
    wait_streams(target, 20000);
    wait_cycles(20);
    expect_status();
    expect_counters();

    // Restart to clear the counters
    $display("axil: restart");
    build.delete();
    probes.delete();
    for (int i = 0; i < 24; i++) begin
      build.push_back(random_tuple());
    end
    probe_each(build, probes);
    axil_write(ADDRESS_ERROR, 32'h7);
    axil_write(ADDRESS_IRQ_ENABLE, 32'h0007_0300);
    run_job(32'h1111_2223, build, probes, 20000);
  endtask

  task automatic test_resets();
    tuple_entry build [$];
    tuple_entry probes [$];
    tuple_entry again [$];
    bit [31:0] salt;
    bit [31:0] value;
    bit [31:0] probe_count_before;
    bit [31:0] result_count_before;
    bit [31:0] build_count;
    bit [31:0] core_build_count;
    bit [31:0] core_probe_count;
    bit [31:0] core_result_count;
    bit [31:0] register_build_count;
    bit [31:0] register_result_count;
    longint unsigned probe_count_after;
    longint unsigned result_count_after;
    longint unsigned results_at_release;
    longint unsigned results_at_assert;
    longint unsigned taken_before;
    longint unsigned edges_before;
    longint unsigned write_edge;
    longint unsigned read_edge;
    int unsigned target;
    int waited;

    // Cut a probe stream with rst_n alone
    salt = random.next() | 32'd1;
    for (int i = 0; i < 2000; i++) begin
      build.push_back(uniform_tuple(salt));
    end
    for (int i = 0; i < 8000; i++) begin
      probes.push_back(probe_of(build));
    end
    axil_write(ADDRESS_IRQ_ENABLE, 32'h0000_0200);
    start_job(salt);
    queue_stream(build);
    queue_stream(build);
    queue_stream(probes);
    while (!(model.phase == PHASE_PROBE && probe_tuples_taken > 2000)) begin
      @(negedge clk);
    end
    axil_read(ADDRESS_PROBE_TUPLES, probe_count_before);
    axil_read(ADDRESS_RESULTS, result_count_before);
    build_count = model.build_tuples;

    $display("resets: rst_n alone at cycle %0d with a read in flight", cycle);
    if (model.streams[model.streams.size() - 1].outside(north_results) != 0) begin
      `CHECK_FAIL(("results of the cut stream that no probe asked for"))
    end
    fork
      begin
        axil_read(ADDRESS_SALT, value);
        if ((value & 32'hFFFF_FFFE) != (salt_register & 32'hFFFF_FFFE)) begin
          `CHECK_FAIL(("SALT read across the core reset returned %08h", value))
        end
      end
      begin
        @(negedge s_axil_aclk);
        @(negedge clk);
        rst_n = 1'b0;
        model.core_reset();
        north_results = new();
        edges_before = axil_cycle;
        repeat (RESET_CYCLES) @(negedge clk);
        if (axil_cycle - edges_before != RESET_CYCLES / 2) begin
          `CHECK_FAIL(("s_axil_aclk gave %0d rising edges in the core reset", axil_cycle - edges_before))
        end
      end
    join

    // Release while s_axil_aclk is low, with a read offered for its next rising edge
    rst_n = 1'b1;
    edges_before = axil_cycle;
    axil_access(0, 12'h000, 32'h0, 4'h0, 0, 1, ADDRESS_STATUS, value, write_edge, read_edge, 1);
    $display("resets: first read after rst_n taken at rising edge %0d of s_axil_aclk", read_edge - edges_before);
    if (value != status_expected()) begin
      `CHECK_FAIL(("STATUS reads %08h in the first cycle after the core reset, expected %08h", value,
                   status_expected()))
    end
    wait_cycles(RESET_CYCLES);
    core_reset_recent = 0;
    $display("resets: %0d beats of the aborted stream still offered", east_queue.size());

    // Check the kept registers
    expect_status();
    expect_register(ADDRESS_SALT, salt_register, 32'hFFFF_FFFE, "SALT");
    expect_register(ADDRESS_IRQ_ENABLE, irq_enable_register, 32'hFFFF_FFFF, "IRQ_ENABLE");
    axil_read(ADDRESS_BUILD_TUPLES, core_build_count);
    axil_read(ADDRESS_PROBE_TUPLES, core_probe_count);
    axil_read(ADDRESS_RESULTS, core_result_count);
    probe_count_after = probe_tuples_taken;
    result_count_after = results_received;

    // Hold the aborted stream until DISCARD
    taken_before = east_beats;
    wait_cycles(50);
    if (east_beats != taken_before) begin
      `CHECK_FAIL(("%0d beats taken in the idle phase after the core reset", east_beats - taken_before))
    end
    axil_write(ADDRESS_STATUS, 32'h0000_0200);
    results_at_release = results_received;
    axil_write(ADDRESS_CONTROL, 32'(COMMAND_DISCARD));
    wait_east_empty(4000);
    wait_cycles(30);
    if (results_received != results_at_release) begin
      `CHECK_FAIL(("%0d results arrived for a discarded stream", results_received - results_at_release))
    end
    expect_status();

    // Run a new job after the abort
    build.delete();
    probes.delete();
    salt = random.next() | 32'd1;
    for (int i = 0; i < 1500; i++) begin
      build.push_back(uniform_tuple(salt));
    end
    for (int i = 0; i < 12000; i++) begin
      probes.push_back(probe_of(build));
    end
    axil_write(ADDRESS_IRQ_ENABLE, 32'h0000_0100);
    target = streams_done + 1;
    start_job(salt);
    queue_stream(build);
    queue_stream(build);
    queue_stream(probes);
    while (!(model.phase == PHASE_PROBE && probe_tuples_taken > 3000)) begin
      @(negedge clk);
    end

    // Reset the register file alone, with a read left open
    $display("resets: s_axil_aresetn alone at cycle %0d", cycle);
    @(negedge s_axil_aclk);
    s_axil_araddr = ADDRESS_ID;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    waited = 0;
    do begin
      #(period_ns / 4.0);
      value[0] = s_axil_arready === 1'b1;
      @(negedge s_axil_aclk);
      waited++;
    end while (!value[0] && waited < 20);
    s_axil_arvalid = 1'b0;
    @(negedge s_axil_aclk);
    @(negedge clk);
    s_axil_aresetn = 1'b0;
    results_at_assert = results_received;
    salt_register = SALT_RESET;
    irq_enable_register = 0;
    model.errors = 0;
    model.done = 0;
    model.aborted = 0;
    s_axil_rready = 1'b1;
    s_axil_bready = 1'b1;
    edges_before = axil_cycle;
    for (int i = 0; i < RESET_CYCLES; i++) begin
      @(negedge clk);
      if (s_axil_rvalid === 1'b1 || s_axil_bvalid === 1'b1 || s_axil_arready === 1'b1 && s_axil_arvalid
          || s_axil_awready === 1'b1 && s_axil_awvalid) begin
        `CHECK_FAIL(("AXI4-Lite handshake during s_axil_aresetn, cycle %0d", cycle))
      end
    end
    if (axil_cycle - edges_before != RESET_CYCLES / 2) begin
      `CHECK_FAIL(("s_axil_aclk gave %0d rising edges in the register reset", axil_cycle - edges_before))
    end

    // Release while s_axil_aclk is low, with a read offered for its next rising edge
    s_axil_aresetn = 1'b1;
    s_axil_rready = 1'b0;
    s_axil_bready = 1'b0;
    results_at_release = results_received;
    edges_before = axil_cycle;
    axil_access(0, 12'h000, 32'h0, 4'h0, 0, 1, ADDRESS_SALT, value, write_edge, read_edge, 1);
    $display("resets: first read after s_axil_aresetn taken at rising edge %0d of s_axil_aclk",
             read_edge - edges_before);
    if (value != SALT_RESET) begin
      `CHECK_FAIL(("SALT reads %08h after the register reset", value))
    end
    results_at_release = results_received;
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE");

    // Finish the job on its latched salt
    wait_streams(target, 100000);
    wait_cycles(20);
    expect_status();
    axil_read(ADDRESS_BUILD_TUPLES, register_build_count);
    axil_read(ADDRESS_RESULTS, register_result_count);
    results_at_assert = results_received - results_at_assert;
    results_at_release = results_received - results_at_release;

    // Probe the table once more
    again.delete();
    for (int i = 0; i < 200; i++) begin
      again.push_back(probe_of(build));
    end
    target = streams_done + 1;
    axil_write(ADDRESS_CONTROL, 32'(COMMAND_PROBE));
    queue_stream(again);
    wait_streams(target, 10000);
    wait_cycles(20);
    expect_status();

    // Reset both domains, which holds the clock divider
    $display("resets: both resets at cycle %0d", cycle);
    @(negedge s_axil_aclk);
    @(negedge clk);
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    model.core_reset();
    model.clear_counters();
    model.errors = 0;
    model.done = 0;
    model.aborted = 0;
    salt_register = SALT_RESET;
    irq_enable_register = 0;
    edges_before = axil_cycle;
    repeat (RESET_CYCLES) @(negedge clk);
    if (axil_cycle - edges_before > 2) begin
      `CHECK_FAIL(("s_axil_aclk gave %0d rising edges with both resets asserted", axil_cycle - edges_before))
    end

    // Enter test mode under both resets, where s_axil_aclk is clk itself
    $display("resets: test mode at cycle %0d", cycle);
    check_axil_clock = 0;
    test_mode = 1'b1;
    edges_before = axil_cycle;
    repeat (8) @(negedge clk);
    if (axil_cycle - edges_before != 8) begin
      `CHECK_FAIL(("s_axil_aclk gave %0d rising edges in 8 clk cycles of test mode", axil_cycle - edges_before))
    end

    // Write and read a register on the test clock, with the register-file reset released alone
    s_axil_aresetn = 1'b1;
    axil_write(ADDRESS_SALT, 32'h5A5A_C3C3);
    expect_register(ADDRESS_SALT, 32'h5A5A_C3C3, 32'hFFFF_FFFE, "SALT");
    expect_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");

    // Leave test mode under both resets, at a falling edge of clk where both clocks of the mux are low
    @(negedge clk);
    s_axil_aresetn = 1'b0;
    salt_register = SALT_RESET;
    repeat (RESET_CYCLES) @(negedge clk);
    test_mode = 1'b0;
    repeat (4) @(negedge clk);
    check_axil_clock = 1;
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    wait_cycles(RESET_CYCLES);
    core_reset_recent = 0;
    expect_status();
    expect_counters();
    expect_register(ADDRESS_SALT, SALT_RESET, 32'hFFFF_FFFF, "SALT");

    // Run a small job after both resets
    build.delete();
    probes.delete();
    for (int i = 0; i < 200; i++) begin
      build.push_back(random_tuple());
    end
    probe_each(build, probes);
    run_job(SALT_RESET, build, probes, 10000);

    // Check the counters across the resets of one domain. The core reset
    // keeps them, and the register reset clears them before later events.
    if (core_build_count != build_count) begin
      `CHECK_FAIL(("BUILD_TUPLES reads %0d after the core reset, expected the kept %0d", core_build_count,
                   build_count))
    end
    if (core_probe_count < probe_count_before || core_probe_count > probe_count_after) begin
      `CHECK_FAIL(("PROBE_TUPLES reads %0d after the core reset, outside %0d to %0d", core_probe_count,
                   probe_count_before, probe_count_after))
    end
    if (core_result_count < result_count_before || core_result_count > result_count_after) begin
      `CHECK_FAIL(("RESULTS reads %0d after the core reset, outside %0d to %0d", core_result_count,
                   result_count_before, result_count_after))
    end
    if (register_build_count != 0) begin
      `CHECK_FAIL(("BUILD_TUPLES reads %0d after the register reset, expected 0", register_build_count))
    end
    if (register_result_count > results_at_assert || register_result_count + 16 < results_at_release) begin
      `CHECK_FAIL(("RESULTS reads %0d; %0d results came after the register reset began and %0d after it ended",
                   register_result_count, results_at_assert, results_at_release))
    end
  endtask

  // Check the AXI4-Lite ready and valid outputs and irq, a quarter clk period after each clk edge, until
  // the first rising edge of s_axil_aclk after the register reset's release. The sample before that
  // edge is the value that the master takes at it.
  task automatic expect_axil_quiet(input string when, input bit released);
    longint unsigned edges_before;
    edges_before = axil_cycle;
    do begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_bvalid !== 1'b0
          || s_axil_arready !== 1'b0 || s_axil_rvalid !== 1'b0 || irq !== 1'b0) begin
        `CHECK_FAIL(("%s, cycle %0d: awready %b wready %b bvalid %b arready %b rvalid %b irq %b", when, cycle,
                     s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq))
      end
      @(clk);
      #(period_ns / 4.0);
    end while (!released || axil_cycle == edges_before);
  endtask

  // A reset of both domains while a write response and a read response wait, asserted in either
  // clk cycle of s_axil_aclk and released in one of three orders (0 together, 1 s_axil_aresetn
  // first, 2 rst_n first)
  task automatic both_resets_case(int phase, int order);
    bit [31:0] value;
    bit [31:0] written;
    bit address_done;
    bit data_done;
    bit request_done;
    bit address_now;
    bit data_now;
    bit request_now;
    int waited;
    string name;

    case (order)
      0: name = "together";
      1: name = "s_axil_aresetn first";
      default: name = "rst_n first";
    endcase
    name = $sformatf("both resets asserted in clk cycle %0d of s_axil_aclk, released %s", phase, name);
    $display("both_resets: %s at cycle %0d", name, cycle);

    // Raise irq with a command that the idle phase refuses
    axil_write(ADDRESS_IRQ_ENABLE, 32'h0004_0000);
    axil_write(ADDRESS_CONTROL, 32'(COMMAND_PROBE));
    wait_cycles(RESET_CYCLES);
    expect_irq();
    if (irq !== 1'b1) begin
      `CHECK_FAIL(("%s: irq not raised before the reset", name))
    end

    // Leave a write response and a read response waiting
    written = random.next();
    address_done = 0;
    data_done = 0;
    request_done = 0;
    waited = 0;
    @(negedge s_axil_aclk);
    s_axil_awaddr = ADDRESS_SALT;
    s_axil_wdata = written;
    s_axil_wstrb = 4'hF;
    s_axil_araddr = ADDRESS_ID;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    while (!(s_axil_bvalid === 1'b1 && s_axil_rvalid === 1'b1) && waited < 50) begin
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
      s_axil_arvalid = !request_done;
      #(period_ns / 4.0);
      address_now = s_axil_awvalid && s_axil_awready === 1'b1;
      data_now = s_axil_wvalid && s_axil_wready === 1'b1;
      request_now = s_axil_arvalid && s_axil_arready === 1'b1;
      @(negedge s_axil_aclk);
      address_done |= address_now;
      data_done |= data_now;
      request_done |= request_now;
      waited++;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    if (!(s_axil_bvalid === 1'b1 && s_axil_rvalid === 1'b1)) begin
      `CHECK_FAIL(("%s: no write and read response waiting", name))
    end

    // Assert both resets in the chosen clk cycle, with a master that would take any response
    repeat (phase) @(negedge clk);
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    model.core_reset();
    model.clear_counters();
    model.errors = 0;
    model.done = 0;
    model.aborted = 0;
    salt_register = SALT_RESET;
    irq_enable_register = 0;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    #(period_ns / 4.0);
    fork
      expect_axil_quiet({name, ": during the reset"}, 0);
    join_none
    repeat (RESET_CYCLES) @(negedge clk);
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    if (order == 2) begin
      rst_n = 1'b1;
      repeat (3) @(negedge clk);
    end
    disable fork;

    // Release the register reset, with rst_n too unless it went first, and offer a write for the
    // first rising edge of s_axil_aclk after the release. When s_axil_aresetn goes first, rst_n
    // follows three clk cycles later.
    s_axil_aresetn = 1'b1;
    if (order == 0) begin
      rst_n = 1'b1;
    end
    written = random.next();
    fork
      begin
        #(period_ns / 4.0);
        expect_axil_quiet({name, ": up to the first rising edge of s_axil_aclk after the release"}, 1);
      end
      axil_write_now(ADDRESS_SALT, written);
      begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    wait_cycles(RESET_CYCLES);
    core_reset_recent = 0;
    expect_register(ADDRESS_SALT, written, 32'hFFFF_FFFF, {name, ": SALT written at the release"});
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, {name, ": IRQ_ENABLE"});
    expect_status();
    expect_counters();
  endtask

  // Offer a write from the current falling edge of s_axil_aclk's low phase on
  task automatic axil_write_now(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    longint unsigned write_edge;
    longint unsigned read_edge;
    axil_access(1, address, data, 4'hF, 0, 0, 12'h000, unused, write_edge, read_edge, 1);
  endtask

  task automatic test_both_resets();
    tuple_entry build [$];
    tuple_entry probes [$];
    // Reset the core alone first, so that the idle phase refuses the PROBE that raises irq
    rst_n = 1'b0;
    model.core_reset();
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(RESET_CYCLES);
    core_reset_recent = 0;
    for (int order = 0; order < 3; order++) begin
      for (int phase = 0; phase < 2; phase++) begin
        both_resets_case(phase, order);
      end
    end

    // Run a small job after the resets
    for (int i = 0; i < 200; i++) begin
      build.push_back(random_tuple());
    end
    probe_each(build, probes);
    run_job(salt_register, build, probes, 10000);
  endtask

  // Select and run the test
  initial begin
    watchdog_cycles = 0;
    failures = 0;
    cycle = 0;
    axil_cycle = 0;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    timing = new(seed + 7);
    scan_noise = new(seed + 13);
    model = new();
    salt_register = SALT_RESET;
    irq_enable_register = 0;
    east_gap_percent = 0;
    north_ready_percent = 100;
    east_paused = 0;
    streams_done = 0;
    check_axil_clock = 0;
    core_reset_recent = 1;

    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;

    // Reset both domains together, which also starts the clock divider
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    $display("test %s, seed %0d, clk period %.3f ns", test_name, seed, period_ns);
    repeat (RESET_CYCLES + 4) @(negedge clk);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    repeat (8) @(negedge clk);
    check_axil_clock = 1;
    core_reset_recent = 0;

    case (test_name)
      "workload": begin
        watchdog_cycles = 120000;
        test_workload();
      end
      "r1": begin
        watchdog_cycles = 150000;
        test_r1();
      end
      "r2": begin
        watchdog_cycles = 40000;
        test_r2();
      end
      "r3": begin
        watchdog_cycles = 60000;
        test_r3();
      end
      "r4": begin
        watchdog_cycles = 60000;
        test_r4();
      end
      "cases": begin
        watchdog_cycles = 60000;
        test_cases();
      end
      "overflow_full": begin
        watchdog_cycles = 30000;
        test_overflow_full();
      end
      "backpressure": begin
        watchdog_cycles = 150000;
        test_backpressure();
      end
      "windows": begin
        watchdog_cycles = 40000;
        test_windows();
      end
      "axil": begin
        watchdog_cycles = 60000;
        test_axil();
      end
      "resets": begin
        watchdog_cycles = 100000;
        test_resets();
        test_both_resets();
      end
      "uniform": begin
        watchdog_cycles = 400000;
        test_uniform();
      end
      "r2_cases": begin
        watchdog_cycles = 100000;
        test_r2();
        test_cases();
      end
      default: begin
        `CHECK_FAIL(("unknown test %s", test_name))
      end
    endcase

    // Idle window for power, with the clocks running and no traffic
    if ($value$plusargs("idle_cycles=%d", idle_cycles)) begin
      watchdog_cycles = cycle + idle_cycles + 10;
      $display("FIGURE idle_start_ns %.3f", $realtime);
      repeat (idle_cycles) @(negedge clk);
      $display("FIGURE idle_end_ns %.3f", $realtime);
    end
    finish_run();
  end

endmodule
