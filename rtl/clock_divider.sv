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

  assign divided_clk = phase;

endmodule
