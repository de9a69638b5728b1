// Divide-by-two clock wrapper
module clock_divider (
  input  logic clk,
  input  logic rst_n,
  output logic divided_clk
);

  logic phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Pass every second pulse of clk through a clock gate. Taking the clock from the phase register
  // would put its edges a register's delay after clk's, so registers on the two clocks would race.
  clock_gate u_gate (
    .clk(clk),
    .enable(phase),
    .test_enable(1'b0),
    .gated_clk(divided_clk)
  );

endmodule
