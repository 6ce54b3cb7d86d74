// ============================================================================
// clock_gate.sv -- integrated clock gate with reset opening
// ============================================================================

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    input  logic reset,
    output logic gated_clk
);

    // A synchronous reset behind a closed gate never sees an edge, so reset
    // opens the gate as well.
    logic cell_enable;

    assign cell_enable = enable | reset;

    ICGx1_ASAP7_75t_L u_cell (
        .CLK  (clk),
        .ENA  (cell_enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
