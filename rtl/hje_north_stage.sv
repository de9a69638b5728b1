// North output stage
module hje_north_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Beat from the packer, sent only with a credit
  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic [3:0]   beat_count,
  input  logic         beat_last,
  output logic         beat_credit,

  // Accepted beats
  output logic         flush_done,
  output logic         beat_sent,
  output logic [3:0]   beat_results,

  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  import hje_pkg::*;

  // Each result lane has its own copy of the landing register, skid slots, pointers and output
  // register, so that no select crosses the strip. Lane 0 also carries the count and tlast.
  localparam int LANE_BITS = 65;
  localparam int FIRST_BITS = LANE_BITS + 5;

  // Only lane 0's valid drives the port, the other copies serve their own lane
  // verilator lint_off UNUSEDSIGNAL
  logic [LANES-1:0] lane_valid;
  // verilator lint_on UNUSEDSIGNAL
  logic [FIRST_BITS-1:0] first_data;
  logic [LANES-1:0][LANE_BITS-1:0] lane_data;
  logic [3:0] output_count;

  hje_north_lane #(
    .WIDTH(FIRST_BITS)
  ) u_lane_0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_data({beat_last, beat_count, beat_count != 4'd0, beat_data[63:0]}),
    .ready(m_axis_tready),
    .valid(lane_valid[0]),
    .data(first_data)
  );

  assign lane_data[0] = first_data[LANE_BITS-1:0];
  assign output_count = first_data[LANE_BITS +: 4];
  // The data registers have no reset, so tlast is qualified by valid to be known from reset on
  assign m_axis_tlast = first_data[LANE_BITS + 4] && lane_valid[0];

  for (genvar lane = 1; lane < LANES; lane++) begin : g_lane
    hje_north_lane #(
      .WIDTH(LANE_BITS)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .beat_valid(beat_valid),
      .beat_data({4'(lane) < beat_count, beat_data[64 * lane +: 64]}),
      .ready(m_axis_tready),
      .valid(lane_valid[lane]),
      .data(lane_data[lane])
    );
  end

  // Drive the port from lane 0's flags
  logic accepted;

  assign m_axis_tvalid = lane_valid[0];
  assign accepted = m_axis_tvalid && m_axis_tready;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_port
    assign m_axis_tdata[64 * lane +: 64] = lane_data[lane][63:0];
    assign m_axis_tkeep[8 * lane +: 8] = {8{lane_data[lane][64]}};
  end

  // Local copy of the reset for the reports
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Report accepted beats and return their slots
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_credit <= 1'b0;
      beat_sent <= 1'b0;
      beat_results <= '0;
      flush_done <= 1'b0;
    end else begin
      beat_credit <= accepted;
      beat_sent <= accepted;
      beat_results <= accepted ? output_count : 4'd0;
      flush_done <= accepted && m_axis_tlast;
    end
  end

endmodule
