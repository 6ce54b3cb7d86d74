// ============================================================================
// config_register.sv -- clock-gated register loaded by one write
// ============================================================================

module config_register #(
    parameter int                 WIDTH       = 8,
    parameter logic [WIDTH-1:0]   RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    input  logic             write,
    input  logic [WIDTH-1:0] write_data,
    output logic [WIDTH-1:0] value
);

    logic register_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (test_enable),
        .reset       (~rst_n),
        .gated_clk   (register_clk)
    );

    always_ff @(posedge register_clk) begin
        if (!rst_n) begin
            value <= RESET_VALUE;
        end else begin
            value <= write_data;
        end
    end

endmodule
