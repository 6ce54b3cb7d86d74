// ============================================================================
// reset_synchronizer.sv -- reset synchronizer with test bypass
// ============================================================================

module reset_synchronizer (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic reset_synchronized_n;

  // Two-flop synchronizer
  bit_synchronizer u_synchronizer (
    .clk      (clk),
    .data_in  (reset_in_n),
    .data_out (reset_synchronized_n)
  );

  // Test bypass
  assign reset_out_n = test_mode ? reset_in_n : reset_synchronized_n;

endmodule
