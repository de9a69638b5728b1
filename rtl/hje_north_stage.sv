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

  localparam int SKID_SLOTS = NORTH_SLOTS - 1;
  localparam int SKID_POINTER_BITS = $clog2(SKID_SLOTS);

  // Local copy of the reset, since the stage stands in the north strip away from the packer
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Skid slots, written at the write slot whenever a beat arrives, through a gate that the arriving
  // beat opens. The pointers decide whether the write counts, so m_axis_tready never steers the data
  // registers.
  logic skid_clk;

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(beat_valid),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  logic [511:0] skid_data [SKID_SLOTS];
  logic [3:0]   skid_count [SKID_SLOTS];
  logic         skid_last [SKID_SLOTS];
  logic [SKID_SLOTS-1:0] skid_valid;
  logic [SKID_POINTER_BITS-1:0] skid_write;
  logic [SKID_POINTER_BITS-1:0] skid_read;

  always_ff @(posedge skid_clk) begin
    skid_data[skid_write] <= beat_data;
    skid_count[skid_write] <= beat_count;
    skid_last[skid_write] <= beat_last;
  end

  // Output register, loaded from the oldest skid slot or straight from the arriving beat
  logic       accepted;
  logic       output_load;
  logic       from_skid;
  logic [3:0] output_count;

  assign accepted = m_axis_tvalid && m_axis_tready;
  assign from_skid = skid_valid[skid_read];
  assign output_load = (!m_axis_tvalid || m_axis_tready) && (from_skid || beat_valid);

  // Clock the output register through a gate of its own. m_axis_tready arrives late from the pin,
  // and as a gate enable it meets one latch instead of the load muxes of 520 flops.
  logic output_clk;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= from_skid ? skid_data[skid_read] : beat_data;
    output_count <= from_skid ? skid_count[skid_read] : beat_count;
    m_axis_tlast <= from_skid ? skid_last[skid_read] : beat_last;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_keep
    assign m_axis_tkeep[8 * lane +: 8] = {8{4'(lane) < output_count}};
  end

  // Valid flags and pointers
  logic beat_to_skid;

  assign beat_to_skid = beat_valid && !(output_load && !from_skid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= '0;
      skid_write <= '0;
      skid_read <= '0;
    end else begin
      m_axis_tvalid <= output_load || (m_axis_tvalid && !m_axis_tready);
      if (beat_to_skid) begin
        skid_valid[skid_write] <= 1'b1;
        skid_write <= (skid_write == SKID_POINTER_BITS'(SKID_SLOTS - 1)) ? '0 : skid_write + 1'b1;
      end
      if (output_load && from_skid) begin
        skid_valid[skid_read] <= 1'b0;
        skid_read <= (skid_read == SKID_POINTER_BITS'(SKID_SLOTS - 1)) ? '0 : skid_read + 1'b1;
      end
    end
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
