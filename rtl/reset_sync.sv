// Reset synchronizer wrapper
module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n,
  output logic synced_n
);

  logic stage_1;
  logic stage_2;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= 1'b1;
      stage_2 <= stage_1;
    end
  end

  // Test mode passes the raw reset so that scan controls it
  assign rst_n = test_mode ? raw_rst_n : stage_2;

  // The synchronized reset in every mode, for logic that must not see the raw input through the bypass
  assign synced_n = stage_2;

endmodule
