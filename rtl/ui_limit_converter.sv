// ============================================================================
// ui_limit_converter.sv -- unit-interval limits to sample counts
// ============================================================================

module ui_limit_converter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // Applied limits
    input  logic        start,
    input  logic [11:0] unit_interval,
    input  logic [7:0]  width_min_ui,
    input  logic [7:0]  width_max_ui,
    input  logic [7:0]  run_min_ui,
    input  logic [7:0]  run_max_ui,

    // Limits in samples
    output logic [11:0] width_min,
    output logic [11:0] width_max,
    output logic [11:0] run_min,
    output logic [11:0] run_max
);

    // ------------------------------------------------------------------------
    // Delay line
    // ------------------------------------------------------------------------

    // The applied values wait three cycles and all four limits are then
    // converted side by side. Every apply's limits therefore come into use
    // at the same cycle after it, however closely applies follow each other.
    localparam int DELAY = 3;

    logic [DELAY+1:0]      stage_valid;
    logic [DELAY:1][43:0]  held;
    logic                  delay_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[DELAY:0], start};
        end
    end

    // The line shifts as a whole while any apply is in it
    clock_gate u_delay_gate (
        .clk         (clk),
        .enable      (|stage_valid[DELAY-1:0]),
        .test_enable (test_enable),
        .reset       (1'b0),
        .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
        held <= {held[DELAY-1:1], unit_interval, width_min_ui, width_max_ui, run_min_ui, run_max_ui};
    end

    // ------------------------------------------------------------------------
    // Conversion
    // ------------------------------------------------------------------------

    // Limits in order: width minimum, width maximum, run minimum, run maximum
    logic [11:0]      held_unit_interval;
    logic [3:0][7:0]  limit_ui;
    logic [3:0][11:0] result;
    logic             product_clk;

    assign {held_unit_interval, limit_ui[0], limit_ui[1], limit_ui[2], limit_ui[3]} = held[DELAY];

    clock_gate u_product_gate (
        .clk         (clk),
        .enable      (stage_valid[DELAY]),
        .test_enable (test_enable),
        .reset       (1'b0),
        .gated_clk   (product_clk)
    );

    for (genvar index = 0; index < 4; index++) begin : g_limit

        // A minimum of N UI is (2N - 1) q / 512 samples rounded up, and a
        // maximum is (2N + 1) q / 512 rounded up, less one.
        localparam bit MAXIMUM = index % 2 == 1;

        logic [8:0]         odd_multiplier;
        logic               product_disabled;
        logic [16:0]        product_lower;
        logic [15:0]        product_upper;
        logic signed [21:0] rounding;
        logic signed [21:0] rounded;
        logic [11:0]        samples;

        if (MAXIMUM) begin : g_maximum
            assign odd_multiplier = {limit_ui[index], 1'b1};
        end else begin : g_minimum
            assign odd_multiplier = {limit_ui[index] - 8'd1, 1'b1};
        end

        // Partial products
        always_ff @(posedge product_clk) begin
            product_disabled <= limit_ui[index] == 8'd0;
            product_lower    <= held_unit_interval * odd_multiplier[4:0];
            product_upper    <= held_unit_interval * odd_multiplier[8:5];
        end

        // Adding 511 rounds a minimum up. A maximum takes the product less
        // one, which is negative only for q = 0.
        assign rounding = MAXIMUM ? -22'sd1 : 22'sd511;
        assign rounded  = signed'({5'd0, product_lower})
                        + signed'({1'b0, product_upper, 5'd0})
                        + rounding;
        assign samples  = rounded[21] ? 12'd0 : 12'(rounded >>> 9);

        always_comb begin
            if (product_disabled) begin
                result[index] = MAXIMUM ? 12'd4095 : 12'd0;
            end else begin
                result[index] = samples;
            end
        end

    end

    // ------------------------------------------------------------------------
    // Limits in use
    // ------------------------------------------------------------------------

    config_register #(
        .WIDTH       (48),
        .RESET_VALUE ({12'd0, 12'd4095, 12'd0, 12'd4095})
    ) u_limits (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .write       (stage_valid[DELAY+1]),
        .write_data  ({result[0], result[1], result[2], result[3]}),
        .value       ({width_min, width_max, run_min, run_max})
    );

endmodule
