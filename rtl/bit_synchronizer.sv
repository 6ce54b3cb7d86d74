// ============================================================================
// bit_synchronizer.sv -- two-flop synchronizer for one bit
// ============================================================================

module bit_synchronizer (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  // The stages have no reset, so they keep following the input while their
  // own domain is in reset and are valid as soon as that reset ends.
  always_ff @(posedge clk) begin
    first_stage  <= data_in;
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
