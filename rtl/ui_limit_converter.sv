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

    // Steps in order: width minimum, width maximum, run minimum, run maximum
    localparam logic [1:0] LAST_STEP = 2'd3;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    // The four limits share one multiplier, one step per cycle. A new start
    // restarts the steps.
    logic       step_valid;
    logic [1:0] step;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            step_valid <= 1'b0;
            step       <= 2'd0;
        end else if (start) begin
            step_valid <= 1'b1;
            step       <= 2'd0;
        end else if (step_valid) begin
            step_valid <= step != LAST_STEP;
            step       <= step + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // A minimum of N UI is (2N - 1) q / 512 samples rounded up, and a maximum
    // is (2N + 1) q / 512 rounded up, less one.
    logic [7:0]  limit_ui;
    logic        maximum;
    logic [8:0]  odd_multiplier;
    logic        product_valid;
    logic [1:0]  product_step;
    logic        product_maximum;
    logic        product_disabled;
    logic [16:0] product_lower;
    logic [15:0] product_upper;

    always_comb begin
        case (step)
            2'd0:    limit_ui = width_min_ui;
            2'd1:    limit_ui = width_max_ui;
            2'd2:    limit_ui = run_min_ui;
            default: limit_ui = run_max_ui;
        endcase
    end

    assign maximum        = step[0];
    assign odd_multiplier = maximum ? {limit_ui, 1'b1} : {limit_ui - 8'd1, 1'b1};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= step_valid;
        end
    end

    always_ff @(posedge clk) begin
        product_step     <= step;
        product_maximum  <= maximum;
        product_disabled <= limit_ui == 8'd0;
        product_lower    <= unit_interval * odd_multiplier[4:0];
        product_upper    <= unit_interval * odd_multiplier[8:5];
    end

    // ------------------------------------------------------------------------
    // Rounding and result registers
    // ------------------------------------------------------------------------

    // Adding 511 rounds a minimum up. A maximum takes the product less one,
    // which is negative only for q = 0.
    logic signed [21:0] rounding;
    logic signed [21:0] rounded;
    logic [11:0]        samples;
    logic [11:0]        result;

    assign rounding = product_maximum ? -22'sd1 : 22'sd511;
    assign rounded  = signed'({5'd0, product_lower})
                    + signed'({1'b0, product_upper, 5'd0})
                    + rounding;
    assign samples  = rounded[21] ? 12'd0 : 12'(rounded >>> 9);

    always_comb begin
        if (product_disabled) begin
            result = product_maximum ? 12'd4095 : 12'd0;
        end else begin
            result = samples;
        end
    end

    // Limits in use
    //
    // The first three results wait in a shift register and all four limits
    // change at the last step, so that no event is tested against a mix of
    // old and new limits.
    logic        staging_clk;
    logic [35:0] staged;

    clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (product_valid && product_step != LAST_STEP),
        .test_enable (test_enable),
        .reset       (1'b0),
        .gated_clk   (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
        staged <= {staged[23:0], result};
    end

    config_register #(
        .WIDTH       (48),
        .RESET_VALUE ({12'd0, 12'd4095, 12'd0, 12'd4095})
    ) u_limits (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .write       (product_valid && product_step == LAST_STEP),
        .write_data  ({staged, result}),
        .value       ({width_min, width_max, run_min, run_max})
    );

endmodule
