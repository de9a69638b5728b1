// Coriander-HJE join engine
module hje_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [hje_pkg::SCAN_CHAINS-1:0] scan_in,
  output logic [hje_pkg::SCAN_CHAINS-1:0] scan_out,

  // East: column stream
  input  logic [511:0] s_axis_tdata,
  input  logic [63:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // North: results
  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // South: AXI4-Lite
  output logic         s_axil_aclk,
  input  logic         s_axil_aresetn,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq
);

  import hje_pkg::*;

  // Clocks
  logic divider_reset_n;
  logic divided_clk;
  logic axil_clk;

  // Restart the divider only when both domains are in reset
  reset_sync u_divider_reset (
    .clk(clk),
    .raw_rst_n(rst_n | s_axil_aresetn),
    .test_mode(test_mode),
    .rst_n(divider_reset_n),
    .synced_n()
  );

  clock_divider u_clock_divider (
    .clk(clk),
    .rst_n(divider_reset_n),
    .divided_clk(divided_clk)
  );

  clock_mux u_clock_mux (
    .functional_clk(divided_clk),
    .test_clk(clk),
    .test_mode(test_mode),
    .clk_out(axil_clk)
  );

  assign s_axil_aclk = axil_clk;

  // Resets
  logic core_sync_n;
  logic core_reset_n;
  logic axil_reset_n;
  logic axil_synced_n;

  reset_sync u_core_reset (
    .clk(clk),
    .raw_rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_sync_n),
    .synced_n()
  );

  always_ff @(posedge clk) begin
    core_reset_n <= core_sync_n;
  end

  // Copies of the core reset for each unit and partition, so that each copy is placed beside its
  // loads and the reset crosses the floorplan on its own cycle
  logic              east_reset_n;
  logic              sequencer_reset_n;
  logic              overflow_reset_n;
  logic              packer_reset_n;
  logic              north_reset_n;
  logic              dispatch_reset_n;
  logic [SLICES-1:0] slice_reset_n;

  always_ff @(posedge clk) begin
    east_reset_n <= core_reset_n;
    sequencer_reset_n <= core_reset_n;
    overflow_reset_n <= core_reset_n;
    packer_reset_n <= core_reset_n;
    north_reset_n <= core_reset_n;
    dispatch_reset_n <= core_reset_n;
    slice_reset_n <= {SLICES{core_reset_n}};
  end

  // Counters of the register map take the register-file reset, in the core's clock
  logic counter_sync_n;
  logic counter_reset_n;

  reset_sync u_counter_reset (
    .clk(clk),
    .raw_rst_n(s_axil_aresetn),
    .test_mode(test_mode),
    .rst_n(counter_sync_n),
    .synced_n()
  );

  always_ff @(posedge clk) begin
    counter_reset_n <= counter_sync_n;
  end

  reset_sync u_axil_reset (
    .clk(axil_clk),
    .raw_rst_n(s_axil_aresetn),
    .test_mode(test_mode),
    .rst_n(axil_reset_n),
    .synced_n(axil_synced_n)
  );

  // Register file
  logic [31:0] salt;
  logic        command_valid;
  logic [1:0]  command;
  logic [2:0]  phase;
  logic        table_valid;
  logic        event_done;
  logic        event_overflow_full;
  logic        event_keep;
  logic        event_command;
  logic [31:0] build_tuples;
  logic [31:0] refused;
  logic [31:0] spilled;
  logic [31:0] dropped;
  logic [31:0] probe_tuples;
  logic [31:0] results;

  // Copy the counters beside the register file
  // The counters count in the spine, a cycle of wire from the register file's read mux, so a read
  // takes the copy that the south strip made one cycle earlier.
  logic [31:0] build_tuples_copy;
  logic [31:0] refused_copy;
  logic [31:0] spilled_copy;
  logic [31:0] dropped_copy;
  logic [31:0] probe_tuples_copy;
  logic [31:0] results_copy;

  always_ff @(posedge clk) begin
    build_tuples_copy <= build_tuples;
    refused_copy <= refused;
    spilled_copy <= spilled;
    dropped_copy <= dropped;
    probe_tuples_copy <= probe_tuples;
    results_copy <= results;
  end

  hje_axil_regs u_axil_regs (
    .axil_clk(axil_clk),
    .rst_n(axil_reset_n),
    .rst_synced_n(axil_synced_n),
    .scan_en(scan_en),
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
    .irq(irq),
    .salt(salt),
    .command_valid(command_valid),
    .command(command),
    .core_in_reset(!core_reset_n),
    .phase(phase),
    .table_valid(table_valid),
    .event_done(event_done),
    .event_overflow_full(event_overflow_full),
    .event_keep(event_keep),
    .event_command(event_command),
    .build_tuples(build_tuples_copy),
    .refused(refused_copy),
    .spilled(spilled_copy),
    .dropped(dropped_copy),
    .probe_tuples(probe_tuples_copy),
    .results(results_copy)
  );

  // East input stage
  logic         stream_open;
  logic         beat_valid;
  logic [511:0] beat_data;
  logic [7:0]   beat_lanes;
  logic         beat_credit;
  logic         last_taken;
  logic         east_empty;
  logic [3:0]   tuples_sent;
  logic [3:0]   tuples_refused;
  logic         keep_error;

  hje_east_stage u_east_stage (
    .clk(clk),
    .rst_n(east_reset_n),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .phase(phase),
    .stream_open(stream_open),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_lanes(beat_lanes),
    .beat_credit(beat_credit),
    .last_taken(last_taken),
    .empty(east_empty),
    .tuples_sent(tuples_sent),
    .tuples_refused(tuples_refused),
    .keep_error(keep_error)
  );

  // Dispatch
  logic [31:0]                       job_salt;
  logic [SUB_BANK_COUNT-1:0]         tuple_valid;
  logic [32*SUB_BANK_COUNT-1:0]      tuple_key;
  logic [32*SUB_BANK_COUNT-1:0]      tuple_row;
  logic [SLOT_BITS*SUB_BANK_COUNT-1:0] tuple_slot;
  logic [SUB_BANK_COUNT-1:0]         tuple_credit;
  logic [DISPATCH_CHAINS-1:0]        dispatch_scan_out;

  hje_dispatch u_dispatch (
    .clk(clk),
    .rst_n(dispatch_reset_n),
    .cfg_salt(dispatch_salt),
    .in_valid(beat_valid),
    .in_data(beat_data),
    .in_lane(beat_lanes),
    .in_credit(beat_credit),
    .out_valid(tuple_valid),
    .out_key(tuple_key),
    .out_row(tuple_row),
    .out_slot(tuple_slot),
    .out_credit(tuple_credit),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICES * SLICE_CHAINS +: DISPATCH_CHAINS]),
    .scan_out(dispatch_scan_out)
  );



  // Copies of the phase and the salt for each partition, placed beside its pins
  logic [2:0]  slice_phase [SLICES];
  logic [31:0] dispatch_salt;

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_phase[slice] <= phase;
    end
    dispatch_salt <= job_salt;
  end

  // Slices: 0 and 1 above the spine, 2 and 3 mirrored below it
  localparam int SB = SUB_BANKS;

  logic [SUB_BANK_COUNT-1:0]    result_valid;
  logic [64*SUB_BANK_COUNT-1:0] result_data;
  logic [SUB_BANK_COUNT-1:0]    result_retire;
  logic [SUB_BANK_COUNT-1:0]    result_fork;
  logic [SUB_BANK_COUNT-1:0]    result_credit;
  logic [SUB_BANK_COUNT-1:0]    overflow_valid;
  logic [32*SUB_BANK_COUNT-1:0] overflow_key;
  logic [32*SUB_BANK_COUNT-1:0] overflow_row;
  logic [SLOT_BITS*SUB_BANK_COUNT-1:0] overflow_slot;
  logic [SUB_BANK_COUNT-1:0]    overflow_credit;
  logic [SLICES-1:0]            slice_busy;
  logic [SLICE_CHAINS-1:0]      slice_scan_out [SLICES];

  hje_slice u_slice_0 (
    .clk(clk),
    .rst_n(slice_reset_n[0]),
    .cfg_phase(slice_phase[0]),
    .in_valid(tuple_valid[0 * SB +: SB]),
    .in_key(tuple_key[32 * 0 * SB +: 32 * SB]),
    .in_row(tuple_row[32 * 0 * SB +: 32 * SB]),
    .in_slot(tuple_slot[SLOT_BITS * 0 * SB +: SLOT_BITS * SB]),
    .in_credit(tuple_credit[0 * SB +: SB]),
    .res_valid(result_valid[0 * SB +: SB]),
    .res_data(result_data[64 * 0 * SB +: 64 * SB]),
    .res_retire(result_retire[0 * SB +: SB]),
    .res_fork(result_fork[0 * SB +: SB]),
    .res_credit(result_credit[0 * SB +: SB]),
    .ovf_valid(overflow_valid[0 * SB +: SB]),
    .ovf_key(overflow_key[32 * 0 * SB +: 32 * SB]),
    .ovf_row(overflow_row[32 * 0 * SB +: 32 * SB]),
    .ovf_slot(overflow_slot[SLOT_BITS * 0 * SB +: SLOT_BITS * SB]),
    .ovf_credit(overflow_credit[0 * SB +: SB]),
    .status_busy(slice_busy[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[0 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[0])
  );

  hje_slice u_slice_1 (
    .clk(clk),
    .rst_n(slice_reset_n[1]),
    .cfg_phase(slice_phase[1]),
    .in_valid(tuple_valid[1 * SB +: SB]),
    .in_key(tuple_key[32 * 1 * SB +: 32 * SB]),
    .in_row(tuple_row[32 * 1 * SB +: 32 * SB]),
    .in_slot(tuple_slot[SLOT_BITS * 1 * SB +: SLOT_BITS * SB]),
    .in_credit(tuple_credit[1 * SB +: SB]),
    .res_valid(result_valid[1 * SB +: SB]),
    .res_data(result_data[64 * 1 * SB +: 64 * SB]),
    .res_retire(result_retire[1 * SB +: SB]),
    .res_fork(result_fork[1 * SB +: SB]),
    .res_credit(result_credit[1 * SB +: SB]),
    .ovf_valid(overflow_valid[1 * SB +: SB]),
    .ovf_key(overflow_key[32 * 1 * SB +: 32 * SB]),
    .ovf_row(overflow_row[32 * 1 * SB +: 32 * SB]),
    .ovf_slot(overflow_slot[SLOT_BITS * 1 * SB +: SLOT_BITS * SB]),
    .ovf_credit(overflow_credit[1 * SB +: SB]),
    .status_busy(slice_busy[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[1 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[1])
  );

  hje_slice u_slice_2 (
    .clk(clk),
    .rst_n(slice_reset_n[2]),
    .cfg_phase(slice_phase[2]),
    .in_valid(tuple_valid[2 * SB +: SB]),
    .in_key(tuple_key[32 * 2 * SB +: 32 * SB]),
    .in_row(tuple_row[32 * 2 * SB +: 32 * SB]),
    .in_slot(tuple_slot[SLOT_BITS * 2 * SB +: SLOT_BITS * SB]),
    .in_credit(tuple_credit[2 * SB +: SB]),
    .res_valid(result_valid[2 * SB +: SB]),
    .res_data(result_data[64 * 2 * SB +: 64 * SB]),
    .res_retire(result_retire[2 * SB +: SB]),
    .res_fork(result_fork[2 * SB +: SB]),
    .res_credit(result_credit[2 * SB +: SB]),
    .ovf_valid(overflow_valid[2 * SB +: SB]),
    .ovf_key(overflow_key[32 * 2 * SB +: 32 * SB]),
    .ovf_row(overflow_row[32 * 2 * SB +: 32 * SB]),
    .ovf_slot(overflow_slot[SLOT_BITS * 2 * SB +: SLOT_BITS * SB]),
    .ovf_credit(overflow_credit[2 * SB +: SB]),
    .status_busy(slice_busy[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[2 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[2])
  );

  hje_slice u_slice_3 (
    .clk(clk),
    .rst_n(slice_reset_n[3]),
    .cfg_phase(slice_phase[3]),
    .in_valid(tuple_valid[3 * SB +: SB]),
    .in_key(tuple_key[32 * 3 * SB +: 32 * SB]),
    .in_row(tuple_row[32 * 3 * SB +: 32 * SB]),
    .in_slot(tuple_slot[SLOT_BITS * 3 * SB +: SLOT_BITS * SB]),
    .in_credit(tuple_credit[3 * SB +: SB]),
    .res_valid(result_valid[3 * SB +: SB]),
    .res_data(result_data[64 * 3 * SB +: 64 * SB]),
    .res_retire(result_retire[3 * SB +: SB]),
    .res_fork(result_fork[3 * SB +: SB]),
    .res_credit(result_credit[3 * SB +: SB]),
    .ovf_valid(overflow_valid[3 * SB +: SB]),
    .ovf_key(overflow_key[32 * 3 * SB +: 32 * SB]),
    .ovf_row(overflow_row[32 * 3 * SB +: 32 * SB]),
    .ovf_slot(overflow_slot[SLOT_BITS * 3 * SB +: SLOT_BITS * SB]),
    .ovf_credit(overflow_credit[3 * SB +: SB]),
    .status_busy(slice_busy[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[3 * SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out(slice_scan_out[3])
  );

  // Overflow table
  logic        overflow_clear_busy;
  logic        overflow_result_valid;
  logic [63:0] overflow_result_data;
  logic        overflow_result_ready;
  logic        overflow_retire;
  logic        overflow_inserted;
  logic        overflow_dropped;

  hje_overflow_table u_overflow_table (
    .clk(clk),
    .rst_n(overflow_reset_n),
    .scan_en(scan_en),
    .phase(phase),
    .clear_busy(overflow_clear_busy),
    .ovf_valid(overflow_valid),
    .ovf_key(overflow_key),
    .ovf_row(overflow_row),
    .ovf_slot(overflow_slot),
    .ovf_credit(overflow_credit),
    .res_valid(overflow_result_valid),
    .res_data(overflow_result_data),
    .res_ready(overflow_result_ready),
    .retire(overflow_retire),
    .inserted(overflow_inserted),
    .dropped(overflow_dropped)
  );

  // Result packer
  logic       flush;
  logic       flush_done;
  logic       beat_sent;
  logic [3:0] beat_results;

  hje_result_packer u_result_packer (
    .clk(clk),
    .rst_n(packer_reset_n),
    .north_rst_n(north_reset_n),
    .scan_en(scan_en),
    .res_valid(result_valid),
    .res_data(result_data),
    .res_credit(result_credit),
    .ovf_res_valid(overflow_result_valid),
    .ovf_res_data(overflow_result_data),
    .ovf_res_ready(overflow_result_ready),
    .flush(flush),
    .flush_done(flush_done),
    .beat_sent(beat_sent),
    .beat_results(beat_results),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

  // Sequencer
  hje_sequencer u_sequencer (
    .clk(clk),
    .rst_n(sequencer_reset_n),
    .counter_rst_n(counter_reset_n),
    .command_valid(command_valid),
    .command(command),
    .salt(salt),
    .last_taken(last_taken),
    .east_empty(east_empty),
    .tuples_sent(tuples_sent),
    .tuples_refused(tuples_refused),
    .keep_error(keep_error),
    .stream_open(stream_open),
    .slice_busy(slice_busy),
    .slice_retire(result_retire),
    .slice_fork(result_fork),
    .overflow_clear_busy(overflow_clear_busy),
    .overflow_retire(overflow_retire),
    .overflow_inserted(overflow_inserted),
    .overflow_dropped(overflow_dropped),
    .flush(flush),
    .flush_done(flush_done),
    .beat_sent(beat_sent),
    .beat_results(beat_results),
    .phase(phase),
    .job_salt(job_salt),
    .table_valid(table_valid),
    .event_done(event_done),
    .event_overflow_full(event_overflow_full),
    .event_keep(event_keep),
    .event_command(event_command),
    .build_tuples(build_tuples),
    .refused(refused),
    .spilled(spilled),
    .dropped(dropped),
    .probe_tuples(probe_tuples),
    .results(results)
  );

  // Scan outputs, constant in operation
  logic [SCAN_CHAINS-1:0] chain_out;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      chain_out[slice * SLICE_CHAINS +: SLICE_CHAINS] = slice_scan_out[slice];
    end
    chain_out[SLICES * SLICE_CHAINS +: DISPATCH_CHAINS] = dispatch_scan_out;
    chain_out[SCAN_CHAINS - 1 -: ENGINE_CHAINS] = '0;
  end

  for (genvar chain = 0; chain < SCAN_CHAINS; chain++) begin : g_scan_out
    scan_out_gate u_gate (
      .chain_out(chain_out[chain]),
      .test_mode(test_mode),
      .scan_out(scan_out[chain])
    );
  end

endmodule
