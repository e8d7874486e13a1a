module cal_scan_out #(
  parameter int CHAINS = 16
) (
  input  logic              test_mode,
  output logic [CHAINS-1:0] scan_out
);

  // the chain tails are tied low here; the flow connects each B pin to its stitched tail
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    sg13g2_and2_1 u_gate (
      .A(test_mode),
      .B(1'b0),
      .X(scan_out[chain])
    );
  end

endmodule
