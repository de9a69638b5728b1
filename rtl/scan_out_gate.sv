// Scan output gate
module scan_out_gate (
  input  logic chain_out,
  input  logic test_mode,
  output logic scan_out
);

  // Kit cell, so that the gate survives synthesis while the chain is still open
  AND2x2_ASAP7_75t_R u_and (
    .A(chain_out),
    .B(test_mode),
    .Y(scan_out)
  );

endmodule
