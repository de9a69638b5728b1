// North output lane
module hje_north_lane #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Beat from the spine, sent only with a credit
  input  logic             beat_valid,
  input  logic [WIDTH-1:0] beat_data,

  // Output register
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  import hje_pkg::*;

  localparam int SKID_SLOTS = NORTH_SLOTS - 1;
  localparam int SKID_POINTER_BITS = $clog2(SKID_SLOTS);

  // Local copy of the reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Land the beat from the spine
  // The wires from the spine take a whole cycle, so the beat is registered before any logic.
  logic             landing_clk;
  logic             landing_valid;
  logic [WIDTH-1:0] landing_data;

  clock_gate u_landing_gate (
    .clk(clk),
    .enable(beat_valid),
    .test_enable(scan_en),
    .gated_clk(landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    landing_data <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      landing_valid <= 1'b0;
    end else begin
      landing_valid <= beat_valid;
    end
  end

  // Skid slots, written at the write slot whenever a beat lands. The pointers decide whether the
  // write counts, so ready never steers the data registers.
  logic skid_clk;

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(landing_valid),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  logic [WIDTH-1:0]             skid_data [SKID_SLOTS];
  logic [SKID_SLOTS-1:0]        skid_valid;
  logic [SKID_POINTER_BITS-1:0] skid_write;
  logic [SKID_POINTER_BITS-1:0] skid_read;

  always_ff @(posedge skid_clk) begin
    skid_data[skid_write] <= landing_data;
  end

  // Load the output register from the oldest skid slot or from the landed beat
  logic from_skid;
  logic output_load;
  logic output_clk;

  assign from_skid = skid_valid[skid_read];
  assign output_load = (!valid || ready) && (from_skid || landing_valid);

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    data <= from_skid ? skid_data[skid_read] : landing_data;
  end

  // Update the valid flags and pointers
  logic beat_to_skid;

  assign beat_to_skid = landing_valid && !(output_load && !from_skid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= 1'b0;
      skid_valid <= '0;
      skid_write <= '0;
      skid_read <= '0;
    end else begin
      valid <= output_load || (valid && !ready);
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

endmodule
