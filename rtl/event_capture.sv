// ============================================================================
// event_capture.sv -- S1 event registers beside one tile
// ============================================================================

module event_capture (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [9:0]  event_valid,
  input  logic [29:0] event_type,
  input  logic [9:0]  event_level,
  output logic [9:0]  captured_valid,
  output logic [29:0] captured_type,
  output logic [9:0]  captured_level
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      captured_valid <= '0;
    end else begin
      captured_valid <= event_valid;
    end
  end

  always_ff @(posedge clk) begin
    captured_type  <= event_type;
    captured_level <= event_level;
  end

endmodule
