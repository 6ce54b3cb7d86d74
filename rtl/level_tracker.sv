// ============================================================================
// level_tracker.sv -- level filters, decay, re-centring and thresholds
// ============================================================================

module level_tracker #(
    parameter  int BINS        = 24,
    localparam int INDEX_WIDTH = $clog2(BINS)
) (
    input  logic                   clk,
    input  logic                   rst_n,
    input  logic                   test_enable,

    // Control
    input  logic                   manual,
    input  logic                   freeze,
    input  logic                   command_clear,
    input  logic                   manual_applied,

    // Configuration
    input  logic [11:0]            window_offset,
    input  logic [3:0]             window_shift,
    input  logic [11:0]            min_swing,
    input  logic [15:0]            min_count,
    input  logic [3:0]             filter_shift,
    input  logic [23:0]            decay_interval,
    input  logic [7:0]             fraction_low,
    input  logic [7:0]             fraction_mid,
    input  logic [7:0]             fraction_high,
    input  logic [7:0]             hysteresis_low,
    input  logic [7:0]             hysteresis_mid,
    input  logic [7:0]             hysteresis_high,
    input  logic [11:0]            manual_low,
    input  logic [11:0]            manual_mid,
    input  logic [11:0]            manual_high,

    // Sorted samples of the T2 word
    input  logic                   t2_valid,
    input  logic [9:0]             t2_side,

    // Above histogram
    input  logic                   above_level_given,
    input  logic [INDEX_WIDTH-1:0] above_mode_bin,
    input  logic                   above_span_occupied,
    input  logic [INDEX_WIDTH-1:0] above_span_lowest,
    input  logic [INDEX_WIDTH-1:0] above_span_highest,
    input  logic                   above_near_full,

    // Below histogram
    input  logic                   below_level_given,
    input  logic [INDEX_WIDTH-1:0] below_mode_bin,
    input  logic                   below_span_occupied,
    input  logic [INDEX_WIDTH-1:0] below_span_lowest,
    input  logic [INDEX_WIDTH-1:0] below_span_highest,
    input  logic                   below_near_full,

    // Histogram control
    output logic                   histogram_clear,
    output logic                   histogram_halve,

    // Thresholds in use
    output logic [11:0]            low_threshold,
    output logic [11:0]            mid_threshold,
    output logic [11:0]            high_threshold,
    output logic signed [13:0]     above_high_bound,
    output logic signed [13:0]     below_high_bound,
    output logic signed [13:0]     above_low_bound,
    output logic signed [13:0]     below_low_bound,
    output logic signed [13:0]     above_mid_bound,
    output logic signed [13:0]     below_mid_bound,
    output logic                   events_enabled,

    // Status
    output logic                   top_valid,
    output logic                   base_valid,
    output logic [11:0]            top_level,
    output logic [11:0]            base_level,
    output logic [15:0]            halving_count
);

    localparam logic [11:0] RESET_MID = 12'd2048;

    logic reset;
    logic restart;
    logic recentre;

    logic [2:0] recentre_flush;

    assign reset           = ~rst_n;
    assign histogram_clear = command_clear | recentre | (|recentre_flush);
    assign restart         = reset | histogram_clear;

    // ------------------------------------------------------------------------
    // Levels from the modes
    // ------------------------------------------------------------------------

    logic [11:0] top_centre;
    logic [11:0] base_centre;
    logic [11:0] top_sample;
    logic [11:0] base_sample;
    logic        top_sample_valid;
    logic        base_sample_valid;

    bin_centre #(
        .INDEX_WIDTH (INDEX_WIDTH)
    ) u_top_centre (
        .bin           (above_mode_bin),
        .window_offset (window_offset),
        .window_shift  (window_shift),
        .centre        (top_centre)
    );

    bin_centre #(
        .INDEX_WIDTH (INDEX_WIDTH)
    ) u_base_centre (
        .bin           (below_mode_bin),
        .window_offset (window_offset),
        .window_shift  (window_shift),
        .centre        (base_centre)
    );

    always_ff @(posedge clk) begin
        top_sample  <= top_centre;
        base_sample <= base_centre;
    end

    always_ff @(posedge clk) begin
        if (restart) begin
            top_sample_valid  <= 1'b0;
            base_sample_valid <= 1'b0;
        end else begin
            top_sample_valid  <= above_level_given;
            base_sample_valid <= below_level_given;
        end
    end

    // ------------------------------------------------------------------------
    // Level filters
    // ------------------------------------------------------------------------

    function automatic logic [15:0] filter_step(input logic [15:0] filter,
                                                input logic [11:0] sample,
                                                input logic [3:0]  shift);
        logic signed [16:0] difference;

        difference = signed'({1'b0, sample, 4'b0000}) - signed'({1'b0, filter});
        return filter + 16'(difference >>> shift);
    endfunction

    logic [15:0] top_filter;
    logic [15:0] base_filter;
    logic        top_filter_clk;
    logic        base_filter_clk;

    clock_gate u_top_filter_gate (
        .clk         (clk),
        .enable      (top_sample_valid & ~histogram_clear),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (top_filter_clk)
    );

    clock_gate u_base_filter_gate (
        .clk         (clk),
        .enable      (base_sample_valid & ~histogram_clear),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (base_filter_clk)
    );

    always_ff @(posedge top_filter_clk) begin
        if (!rst_n) begin
            top_filter <= '0;
        end else if (top_valid) begin
            top_filter <= filter_step(top_filter, top_sample, filter_shift);
        end else begin
            top_filter <= {top_sample, 4'b0000};
        end
    end

    always_ff @(posedge base_filter_clk) begin
        if (!rst_n) begin
            base_filter <= '0;
        end else if (base_valid) begin
            base_filter <= filter_step(base_filter, base_sample, filter_shift);
        end else begin
            base_filter <= {base_sample, 4'b0000};
        end
    end

    always_ff @(posedge clk) begin
        if (restart) begin
            top_valid  <= 1'b0;
            base_valid <= 1'b0;
        end else begin
            top_valid  <= top_valid | top_sample_valid;
            base_valid <= base_valid | base_sample_valid;
        end
    end

    assign top_level  = top_filter[15:4];
    assign base_level = base_filter[15:4];

    // ------------------------------------------------------------------------
    // Decay timer
    // ------------------------------------------------------------------------

    logic        timer_running;
    logic        timer_clk;
    logic [23:0] decay_elapsed;
    logic [24:0] elapsed_next;
    logic        decay_due;

    assign timer_running = ~freeze & (|decay_interval);
    assign elapsed_next  = {1'b0, decay_elapsed} + 25'd1;
    assign decay_due     = timer_running & (elapsed_next >= {1'b0, decay_interval});

    clock_gate u_timer_gate (
        .clk         (clk),
        .enable      (timer_running),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (timer_clk)
    );

    always_ff @(posedge timer_clk) begin
        if (!rst_n || decay_due) begin
            decay_elapsed <= '0;
        end else begin
            decay_elapsed <= elapsed_next[23:0];
        end
    end

    // Hits of each histogram in the interval, saturating at min_count
    logic [9:0]  above_lanes;
    logic [9:0]  below_lanes;
    logic [3:0]  above_hits;
    logic [3:0]  below_hits;
    logic [15:0] above_interval;
    logic [15:0] below_interval;
    logic [16:0] above_total;
    logic [16:0] below_total;
    logic        above_fed;
    logic        below_fed;

    assign above_lanes = {10{t2_valid}} & t2_side;
    assign below_lanes = {10{t2_valid}} & ~t2_side;

    always_ff @(posedge clk) begin
        above_hits <= 4'($countones(above_lanes));
        below_hits <= 4'($countones(below_lanes));
    end

    assign above_total = {1'b0, above_interval} + {13'd0, above_hits};
    assign below_total = {1'b0, below_interval} + {13'd0, below_hits};
    assign above_fed   = above_total >= {1'b0, min_count};
    assign below_fed   = below_total >= {1'b0, min_count};

    always_ff @(posedge clk) begin
        if (!rst_n || decay_due) begin
            above_interval <= '0;
            below_interval <= '0;
        end else begin
            above_interval <= above_fed ? min_count : above_total[15:0];
            below_interval <= below_fed ? min_count : below_total[15:0];
        end
    end

    // ------------------------------------------------------------------------
    // Tick decision (R1 to R3)
    // ------------------------------------------------------------------------

    // The span test takes three cycles, so every tick acts three cycles after
    // the timer raises it. Freeze is checked again when it acts.

    // R1: interval end
    logic tick_captured;
    logic captured_wanted;
    logic captured_from_above;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tick_captured <= 1'b0;
        end else begin
            tick_captured <= decay_due;
        end
    end

    // Exactly one histogram starved: the other one's span is examined
    always_ff @(posedge clk) begin
        captured_wanted     <= above_fed ^ below_fed;
        captured_from_above <= above_fed;
    end

    // R2: centres of the lowest and highest occupied bins
    logic                   tick_centred;
    logic                   centred_wanted;
    logic [INDEX_WIDTH-1:0] lowest_bin;
    logic [INDEX_WIDTH-1:0] highest_bin;
    logic                   span_occupied;
    logic [11:0]            lowest_centre;
    logic [11:0]            highest_centre;
    logic [11:0]            span_low;
    logic [11:0]            span_high;

    assign lowest_bin    = captured_from_above ? above_span_lowest   : below_span_lowest;
    assign highest_bin   = captured_from_above ? above_span_highest  : below_span_highest;
    assign span_occupied = captured_from_above ? above_span_occupied : below_span_occupied;

    bin_centre #(
        .INDEX_WIDTH (INDEX_WIDTH)
    ) u_lowest_centre (
        .bin           (lowest_bin),
        .window_offset (window_offset),
        .window_shift  (window_shift),
        .centre        (lowest_centre)
    );

    bin_centre #(
        .INDEX_WIDTH (INDEX_WIDTH)
    ) u_highest_centre (
        .bin           (highest_bin),
        .window_offset (window_offset),
        .window_shift  (window_shift),
        .centre        (highest_centre)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tick_centred <= 1'b0;
        end else begin
            tick_centred <= tick_captured;
        end
    end

    always_ff @(posedge clk) begin
        centred_wanted <= captured_wanted & span_occupied;
        span_low       <= lowest_centre;
        span_high      <= highest_centre;
    end

    // R3: minimum swing and new mid
    logic        tick_decided;
    logic        recentre_ready;
    logic [11:0] recentre_mid;
    logic [12:0] span_sum;

    assign span_sum = {1'b0, span_low} + {1'b0, span_high};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tick_decided <= 1'b0;
        end else begin
            tick_decided <= tick_centred;
        end
    end

    always_ff @(posedge clk) begin
        recentre_ready <= centred_wanted & ((span_high - span_low) >= min_swing);
        recentre_mid   <= 12'(span_sum >> 1);
    end

    // Tick action
    logic decay_halving;

    assign recentre        = tick_decided & recentre_ready & ~freeze & ~manual;
    assign decay_halving   = tick_decided & ~recentre;
    assign histogram_halve = ~freeze
                           & ~histogram_clear
                           & (above_near_full | below_near_full | decay_halving);

    // Hits already in the pipeline at a re-centring were sorted by the old
    // mid, so the clear is held for three more cycles, until samples sorted
    // by the new mid reach the bins.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            recentre_flush <= 3'd0;
        end else begin
            recentre_flush <= {recentre_flush[1:0], recentre};
        end
    end

    // Starting mid
    logic        start_clk;
    logic [11:0] starting_mid;

    clock_gate u_start_gate (
        .clk         (clk),
        .enable      (recentre),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
        if (!rst_n) begin
            starting_mid <= RESET_MID;
        end else begin
            starting_mid <= recentre_mid;
        end
    end

    // Halving count
    logic halving_clk;

    clock_gate u_halving_gate (
        .clk         (clk),
        .enable      (histogram_halve | histogram_clear),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (halving_clk)
    );

    always_ff @(posedge halving_clk) begin
        if (!rst_n || histogram_clear) begin
            halving_count <= '0;
        end else begin
            halving_count <= halving_count + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Thresholds (S, P, threshold and bound stages)
    // ------------------------------------------------------------------------

    // S: swing
    logic [11:0] swing_base;
    logic [11:0] swing;
    logic        swing_ready;

    // Hysteresis travels with the fractions, so that an apply changes both
    // in the same cycle in either mode
    logic [23:0] swing_hysteresis;
    logic [23:0] product_hysteresis;
    logic [23:0] threshold_hysteresis;

    always_ff @(posedge clk) begin
        swing_hysteresis <= {hysteresis_high, hysteresis_mid, hysteresis_low};
    end

    always_ff @(posedge clk) begin
        swing_base <= base_level;
        swing      <= (top_level > base_level) ? top_level - base_level : 12'd0;
    end

    always_ff @(posedge clk) begin
        if (restart) begin
            swing_ready <= 1'b0;
        end else begin
            swing_ready <= top_valid & base_valid;
        end
    end

    // P: partial products, fraction split into two nibbles
    logic [11:0] product_base;
    logic [15:0] low_lower;
    logic [15:0] low_upper;
    logic [15:0] mid_lower;
    logic [15:0] mid_upper;
    logic [15:0] high_lower;
    logic [15:0] high_upper;
    logic        product_ready;

    logic swing_enough;

    always_ff @(posedge clk) begin
        swing_enough <= swing >= min_swing;
    end

    always_ff @(posedge clk) begin
        product_hysteresis <= swing_hysteresis;
    end

    always_ff @(posedge clk) begin
        product_base <= swing_base;
        low_lower    <= swing * fraction_low[3:0];
        low_upper    <= swing * fraction_low[7:4];
        mid_lower    <= swing * fraction_mid[3:0];
        mid_upper    <= swing * fraction_mid[7:4];
        high_lower   <= swing * fraction_high[3:0];
        high_upper   <= swing * fraction_high[7:4];
    end

    always_ff @(posedge clk) begin
        if (restart) begin
            product_ready <= 1'b0;
        end else begin
            product_ready <= swing_ready;
        end
    end

    // Threshold: base + ((swing * fraction) >> 8)
    function automatic logic [11:0] fraction_point(input logic [11:0] base,
                                                   input logic [15:0] lower_product,
                                                   input logic [15:0] upper_product);
        logic [19:0] sum;

        sum = {base, 8'd0} + {4'd0, lower_product} + {upper_product, 4'd0};
        return 12'(sum >> 8);
    endfunction

    logic thresholds_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            low_threshold  <= RESET_MID;
            mid_threshold  <= RESET_MID;
            high_threshold <= RESET_MID;
        end else if (manual) begin
            low_threshold  <= manual_low;
            mid_threshold  <= manual_mid;
            high_threshold <= manual_high;
        end else if (product_ready) begin
            low_threshold  <= fraction_point(product_base, low_lower,  low_upper);
            mid_threshold  <= fraction_point(product_base, mid_lower,  mid_upper);
            high_threshold <= fraction_point(product_base, high_lower, high_upper);
        end else begin
            low_threshold  <= starting_mid;
            mid_threshold  <= starting_mid;
            high_threshold <= starting_mid;
        end
    end

    always_ff @(posedge clk) begin
        if (manual) begin
            threshold_hysteresis <= {hysteresis_high, hysteresis_mid, hysteresis_low};
        end else begin
            threshold_hysteresis <= product_hysteresis;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            thresholds_ready <= 1'b0;
        end else begin
            thresholds_ready <= manual ? manual_applied : product_ready & swing_enough;
        end
    end

    // Bounds, formed once as signed 14-bit values so that none wraps
    function automatic logic signed [13:0] upper_bound(input logic [11:0] threshold,
                                                       input logic [7:0]  hysteresis);
        return signed'({2'b00, threshold}) + signed'({6'd0, hysteresis});
    endfunction

    function automatic logic signed [13:0] lower_bound(input logic [11:0] threshold,
                                                       input logic [7:0]  hysteresis);
        return signed'({2'b00, threshold}) - signed'({6'd0, hysteresis});
    endfunction

    always_ff @(posedge clk) begin
        above_high_bound <= upper_bound(high_threshold, threshold_hysteresis[23:16]);
        below_high_bound <= lower_bound(high_threshold, threshold_hysteresis[23:16]);
        above_low_bound  <= upper_bound(low_threshold,  threshold_hysteresis[7:0]);
        below_low_bound  <= lower_bound(low_threshold,  threshold_hysteresis[7:0]);
        above_mid_bound  <= upper_bound(mid_threshold,  threshold_hysteresis[15:8]);
        below_mid_bound  <= lower_bound(mid_threshold,  threshold_hysteresis[15:8]);
    end

    // Events follow the bounds they are classified with
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            events_enabled <= 1'b0;
        end else begin
            events_enabled <= thresholds_ready;
        end
    end

endmodule
