// ============================================================================
// bin_centre.sv -- centre code of a histogram bin
// ============================================================================

module bin_centre #(
    parameter int INDEX_WIDTH = 5
) (
    input  logic [INDEX_WIDTH-1:0] bin,
    input  logic [11:0]            window_offset,
    input  logic [3:0]             window_shift,
    output logic [11:0]            centre
);

    // (2 bin + 1) << shift >> 1 is bin << shift plus half a bin width, and
    // just bin at shift 0.
    logic [INDEX_WIDTH+16:0] position;
    logic [INDEX_WIDTH+17:0] sum;

    assign position = ({{16{1'b0}}, bin, 1'b1} << window_shift) >> 1;
    assign sum      = {1'b0, position} + {{(INDEX_WIDTH+6){1'b0}}, window_offset};

    // Limit to full scale
    assign centre = (|sum[INDEX_WIDTH+17:12]) ? 12'd4095 : sum[11:0];

endmodule
