// ============================================================================
// input_stage.sv -- sample capture, threshold comparisons and bin index
// ============================================================================

module input_stage #(
    parameter  int BINS        = 24,
    localparam int INDEX_WIDTH = $clog2(BINS)
) (
    input  logic                          clk,
    input  logic                          rst_n,

    // Sample bus
    input  logic [119:0]                  sample_data,

    // Histogram window
    input  logic [11:0]                   window_offset,
    input  logic [3:0]                    window_shift,

    // Threshold set
    input  logic                          threshold_enable,
    input  logic [11:0]                   mid_threshold,
    input  logic signed [13:0]            above_high_bound,
    input  logic signed [13:0]            below_high_bound,
    input  logic signed [13:0]            above_low_bound,
    input  logic signed [13:0]            below_low_bound,
    input  logic signed [13:0]            above_mid_bound,
    input  logic signed [13:0]            below_mid_bound,

    // T2 word
    output logic                          t2_valid,
    output logic                          t2_enable,
    output logic [9:0]                    t2_above_high,
    output logic [9:0]                    t2_below_high,
    output logic [9:0]                    t2_above_low,
    output logic [9:0]                    t2_below_low,
    output logic [9:0]                    t2_above_mid,
    output logic [9:0]                    t2_below_mid,
    output logic [9:0]                    t2_side,
    output logic [10*INDEX_WIDTH-1:0]     t2_bin
);

    localparam logic [11:0]            LAST_POSITION = 12'(BINS - 1);
    localparam logic [INDEX_WIDTH-1:0] LAST_BIN      = INDEX_WIDTH'(BINS - 1);

    // ------------------------------------------------------------------------
    // T1: capture at the pins
    // ------------------------------------------------------------------------

    logic [119:0] t1_sample;
    logic         t1_valid;

    always_ff @(posedge clk) begin
        t1_sample <= sample_data;
    end

    // Valid bit of a cycle is rst_n of that cycle
    always_ff @(posedge clk) begin
        t1_valid <= rst_n;
    end

    // ------------------------------------------------------------------------
    // Unit reset
    // ------------------------------------------------------------------------

    // The pin reaches only the T1 valid bit and one such register in each
    // unit. The register resets its unit and opens its clock gates a cycle
    // later, so the pin's input delay stays off the gate enables.
    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    // ------------------------------------------------------------------------
    // T2: comparisons, bin index and side per lane
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            t2_valid <= 1'b0;
        end else begin
            t2_valid <= t1_valid;
        end
    end

    // The event enable of the threshold set, registered with its comparisons
    always_ff @(posedge clk) begin
        t2_enable <= threshold_enable;
    end

    for (genvar lane = 0; lane < 10; lane++) begin : g_lane

        logic [11:0]            code;
        logic signed [13:0]     level;
        logic [12:0]            window_difference;
        logic [11:0]            window_position;
        logic [INDEX_WIDTH-1:0] bin;

        // Code conversion follows the capture flop, which keeps the pin path
        // to the flop alone. It is one inverter on bit 11.
        assign code  = t1_sample[12*lane +: 12] ^ 12'h800;
        assign level = signed'({2'b00, code});

        // Bin index
        assign window_difference = {1'b0, code} - {1'b0, window_offset};

        always_comb begin
            if (window_difference[12]) begin
                window_position = 12'd0;
            end else begin
                window_position = window_difference[11:0] >> window_shift;
            end
        end

        assign bin = (window_position > LAST_POSITION) ? LAST_BIN
                                                       : window_position[INDEX_WIDTH-1:0];

        always_ff @(posedge clk) begin
            t2_above_high[lane]                     <= level > above_high_bound;
            t2_below_high[lane]                     <= level < below_high_bound;
            t2_above_low[lane]                      <= level > above_low_bound;
            t2_below_low[lane]                      <= level < below_low_bound;
            t2_above_mid[lane]                      <= level > above_mid_bound;
            t2_below_mid[lane]                      <= level < below_mid_bound;
            t2_side[lane]                           <= code >= mid_threshold;
            t2_bin[INDEX_WIDTH*lane +: INDEX_WIDTH] <= bin;
        end

    end

endmodule
