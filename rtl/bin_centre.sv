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
    // just bin at shift 0. Only its low 12 bits are added, since any bit above
    // them puts the centre beyond full scale.
    logic [INDEX_WIDTH+16:0] position;
    logic                    beyond;
    logic [12:0]             sum;

    assign position = ({{16{1'b0}}, bin, 1'b1} << window_shift) >> 1;
    assign beyond   = |position[INDEX_WIDTH+16:12];
    assign sum      = {1'b0, position[11:0]} + {1'b0, window_offset};

    // Limit to full scale
    assign centre = (beyond | sum[12]) ? 12'd4095 : sum[11:0];

endmodule
