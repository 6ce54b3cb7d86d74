// ============================================================================
// level_tracker.sv -- level filters, lock state, re-centring and thresholds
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
    input  logic                   clear_request,
    input  logic                   manual_applied,
    input  logic                   command_apply,

    // Configuration
    input  logic [11:0]            window_offset,
    input  logic [3:0]             window_shift,
    input  logic [11:0]            min_swing,
    input  logic [15:0]            min_count,
    input  logic [3:0]             filter_shift,
    input  logic [23:0]            decay_interval,
    input  logic [11:0]            lock_window,

    // Active threshold set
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
    input  logic [INDEX_WIDTH-1:0] above_next_mode_bin,
    input  logic                   above_mode_hit,
    input  logic                   above_span_split,
    input  logic [INDEX_WIDTH-1:0] above_span_lowest,
    input  logic [INDEX_WIDTH-1:0] above_span_highest,
    input  logic                   above_near_full,

    // Below histogram
    input  logic                   below_level_given,
    input  logic [INDEX_WIDTH-1:0] below_next_mode_bin,
    input  logic                   below_mode_hit,
    input  logic                   below_span_split,
    input  logic [INDEX_WIDTH-1:0] below_span_lowest,
    input  logic [INDEX_WIDTH-1:0] below_span_highest,
    input  logic                   below_near_full,

    // Histogram control
    output logic                   histogram_clear,
    output logic                   counts_stale,
    output logic                   histogram_halve,

    // Threshold set in use
    output logic                   threshold_enable,
    output logic [11:0]            low_threshold,
    output logic [11:0]            mid_threshold,
    output logic [11:0]            high_threshold,
    output logic signed [13:0]     above_high_bound,
    output logic signed [13:0]     below_high_bound,
    output logic signed [13:0]     above_low_bound,
    output logic signed [13:0]     below_low_bound,
    output logic signed [13:0]     above_mid_bound,
    output logic signed [13:0]     below_mid_bound,

    // Status
    output logic                   events_enabled,
    output logic [1:0]             lock_state,
    output logic                   top_valid,
    output logic                   base_valid,
    output logic [11:0]            top_level,
    output logic [11:0]            base_level,
    output logic [15:0]            halving_count
);

    localparam logic [11:0] RESET_MID            = 12'd2048;
    localparam logic [23:0] HYSTERESIS_RESET     = {8'd8, 8'd8, 8'd8};
    localparam logic [7:0]  HYSTERESIS_MID_RESET = 8'd8;

    // Lock states, as STATUS[5:4] shows them
    localparam logic [1:0] ACQUIRING  = 2'd0;
    localparam logic [1:0] LOCKED     = 2'd1;
    localparam logic [1:0] HOLDING    = 2'd2;
    localparam logic [1:0] RECENTRING = 2'd3;

    // Edges of a clear after its first
    localparam logic [2:0] CLEAR_REST = 3'd7;

    // ------------------------------------------------------------------------
    // Unit reset
    // ------------------------------------------------------------------------

    logic reset_n;
    logic reset;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    assign reset = ~reset_n;

    // ------------------------------------------------------------------------
    // Ripple arithmetic
    // ------------------------------------------------------------------------

    // The lock counters and tests have a cycle to spare, so they are written
    // as ripple chains. The adder map would give each one a Kogge-Stone tree.
    function automatic logic [12:0] incremented(input logic [11:0] value,
                                                input logic        carry_in);
        logic [12:0] result;
        logic        carry;

        carry = carry_in;
        for (int bit_index = 0; bit_index < 12; bit_index++) begin
            result[bit_index] = value[bit_index] ^ carry;
            carry             = value[bit_index] & carry;
        end
        result[12] = carry;
        return result;
    endfunction

    function automatic logic at_least(input logic [12:0] value,
                                      input logic [12:0] limit);
        logic result;

        result = 1'b1;
        for (int bit_index = 0; bit_index < 13; bit_index++) begin
            result = (value[bit_index] & ~limit[bit_index])
                   | (~(value[bit_index] ^ limit[bit_index]) & result);
        end
        return result;
    endfunction

    // value - subtrahend as a 13-bit two's complement
    function automatic logic [12:0] ripple_difference(input logic [11:0] value,
                                                      input logic [11:0] subtrahend);
        logic [12:0] result;
        logic        carry;

        carry = 1'b1;
        for (int bit_index = 0; bit_index < 12; bit_index++) begin
            result[bit_index] = value[bit_index] ^ ~subtrahend[bit_index] ^ carry;
            carry             = (value[bit_index] & ~subtrahend[bit_index])
                              | (carry & (value[bit_index] | ~subtrahend[bit_index]));
        end
        result[12] = ~carry;
        return result;
    endfunction

    // ------------------------------------------------------------------------
    // Signals between steps
    // ------------------------------------------------------------------------

    // Clear starts: those known early in the cycle (a request or a
    // re-centring), and a loss of lock or a sorting, known in the cycle after
    // the edge at which they start
    logic        early_start;
    logic        late_start;
    logic        clear_running;
    logic [2:0]  clear_count;
    logic [2:0]  clear_left;

    // Tick action
    logic        recentre;
    logic        recentre_due;
    logic        tick_decided;

    // Lock decision
    logic        window_full;

    // Levels and thresholds
    logic        levels_valid;
    logic [11:0] starting_mid;
    logic        mid_pending;
    logic [11:0] mid_sum;

    // ------------------------------------------------------------------------
    // Levels from the modes
    // ------------------------------------------------------------------------

    // The centres are formed from the winners of the tree's last stage and
    // registered beside them, so each cycle sees the centre of its own mode
    logic [11:0] top_centre;
    logic [11:0] base_centre;
    logic [11:0] top_sample;
    logic [11:0] base_sample;

    bin_centre #(
        .INDEX_WIDTH (INDEX_WIDTH)
    ) u_top_centre (
        .bin           (above_next_mode_bin),
        .window_offset (window_offset),
        .window_shift  (window_shift),
        .centre        (top_centre)
    );

    bin_centre #(
        .INDEX_WIDTH (INDEX_WIDTH)
    ) u_base_centre (
        .bin           (below_next_mode_bin),
        .window_offset (window_offset),
        .window_shift  (window_shift),
        .centre        (base_centre)
    );

    always_ff @(posedge clk) begin
        top_sample  <= top_centre;
        base_sample <= base_centre;
    end

    // ------------------------------------------------------------------------
    // Level filters
    // ------------------------------------------------------------------------

    // A step towards the level is rounded away from zero: an arithmetic
    // shift rounds down, and a rising step gains one when bits fall off
    function automatic logic [15:0] filter_step(input logic [15:0] filter,
                                                input logic [11:0] sample,
                                                input logic [3:0]  shift);
        logic signed [16:0] difference;
        logic [15:0]        below_shift;
        logic               round_up;

        difference  = signed'({1'b0, sample, 4'b0000}) - signed'({1'b0, filter});
        below_shift = ~(16'hFFFF << shift);
        round_up    = ~difference[16] & (|(difference[15:0] & below_shift));
        return filter + 16'(difference >>> shift) + {15'd0, round_up};
    endfunction

    logic [15:0] top_filter;
    logic [15:0] base_filter;
    logic [15:0] top_filter_next;
    logic [15:0] base_filter_next;
    logic        top_filter_load;
    logic        base_filter_load;
    logic        top_filter_clk;
    logic        base_filter_clk;

    assign top_filter_load  = above_level_given & ~histogram_clear;
    assign base_filter_load = below_level_given & ~histogram_clear;

    always_comb begin
        if (!reset_n) begin
            top_filter_next = '0;
        end else if (!top_filter_load) begin
            top_filter_next = top_filter;
        end else if (top_valid) begin
            top_filter_next = filter_step(top_filter, top_sample, filter_shift);
        end else begin
            top_filter_next = {top_sample, 4'b0000};
        end
    end

    always_comb begin
        if (!reset_n) begin
            base_filter_next = '0;
        end else if (!base_filter_load) begin
            base_filter_next = base_filter;
        end else if (base_valid) begin
            base_filter_next = filter_step(base_filter, base_sample, filter_shift);
        end else begin
            base_filter_next = {base_sample, 4'b0000};
        end
    end

    clock_gate u_top_filter_gate (
        .clk         (clk),
        .enable      (top_filter_load),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (top_filter_clk)
    );

    clock_gate u_base_filter_gate (
        .clk         (clk),
        .enable      (base_filter_load),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (base_filter_clk)
    );

    always_ff @(posedge top_filter_clk) begin
        top_filter <= top_filter_next;
    end

    always_ff @(posedge base_filter_clk) begin
        base_filter <= base_filter_next;
    end

    // Swing of the levels, max(T - B, 0), registered from the filters' next
    // values so that it is ready at the start of the cycle of those levels.
    // The margin test of that cycle needs it there.
    logic [11:0] top_level_next;
    logic [11:0] base_level_next;
    logic [12:0] level_difference;
    logic [11:0] level_swing;
    logic [11:0] top_filtered;
    logic [11:0] base_filtered;

    assign top_level_next   = top_filter_next[15:4];
    assign base_level_next  = base_filter_next[15:4];
    assign level_difference = {1'b0, top_level_next} - {1'b0, base_level_next};

    always_ff @(posedge clk) begin
        level_swing <= level_difference[12] ? 12'd0 : level_difference[11:0];
    end

    // Valid flags, cleared at every edge of a clear. The first edge of a
    // late clear is applied to them in the next cycle.
    logic top_valid_held;
    logic base_valid_held;

    always_ff @(posedge clk) begin
        if (reset || histogram_clear) begin
            top_valid_held  <= 1'b0;
            base_valid_held <= 1'b0;
        end else begin
            top_valid_held  <= top_valid | above_level_given;
            base_valid_held <= base_valid | below_level_given;
        end
    end

    assign top_valid  = top_valid_held & ~late_start;
    assign base_valid = base_valid_held & ~late_start;

    assign levels_valid  = top_valid & base_valid;
    assign top_filtered  = top_filter[15:4];
    assign base_filtered = base_filter[15:4];

    // Levels shown after a late clear start
    //
    // A filter may take a level at the first edge of a late clear. The level
    // that it showed before is kept from every load and shown instead until
    // the filter takes a level again.
    logic [11:0] top_before;
    logic [11:0] base_before;
    logic        top_loaded;
    logic        base_loaded;
    logic        top_restored;
    logic        base_restored;
    logic        top_shows_before;
    logic        base_shows_before;

    always_ff @(posedge top_filter_clk) begin
        top_before <= top_filtered;
    end

    always_ff @(posedge base_filter_clk) begin
        base_before <= base_filtered;
    end

    always_ff @(posedge clk) begin
        top_loaded  <= top_filter_load;
        base_loaded <= base_filter_load;
    end

    assign top_shows_before  = top_restored | (late_start & top_loaded);
    assign base_shows_before = base_restored | (late_start & base_loaded);

    always_ff @(posedge clk) begin
        if (!reset_n || top_filter_load) begin
            top_restored <= 1'b0;
        end else begin
            top_restored <= top_shows_before;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n || base_filter_load) begin
            base_restored <= 1'b0;
        end else begin
            base_restored <= base_shows_before;
        end
    end

    assign top_level  = top_shows_before ? top_before : top_filtered;
    assign base_level = base_shows_before ? base_before : base_filtered;

    // ------------------------------------------------------------------------
    // Lock condition
    // ------------------------------------------------------------------------

    // The tests below take the shift from a register of their own, a cycle
    // after WINDOW changes. A write to WINDOW clears the levels, and every
    // test that uses the shift needs valid levels, so the lag is never seen.
    // It keeps the register block's fanout off the margin test.
    logic [3:0] test_shift;

    always_ff @(posedge clk) begin
        test_shift <= window_shift;
    end

    // Masks of the bin width 2^s: the bit of 2^s, the bits from s up and the
    // bits below s
    logic [11:0] width_bit;
    logic [11:0] width_and_above;
    logic [12:0] below_width;

    assign width_bit       = 12'd1 << test_shift;
    assign width_and_above = 12'hFFF << test_shift;
    assign below_width     = ~(13'h1FFF << test_shift);

    // A difference d lies in [-2^s, 2^s] when, for d >= 0, it has no bit from
    // s up or equals 2^s, and, for d < 0, all its bits from s up are set
    function automatic logic within_width(input logic [12:0] difference,
                                          input logic [11:0] one_bit,
                                          input logic [11:0] upper_bits,
                                          input logic [12:0] lower_bits);
        if (difference[12]) begin
            return &(difference | lower_bits);
        end
        return ~|(difference[11:0] & upper_bits) | (difference[11:0] == one_bit);
    endfunction

    // Mode centres within one bin of their levels
    logic [12:0] top_error;
    logic [12:0] base_error;
    logic        top_near;
    logic        base_near;

    assign top_error  = {1'b0, top_sample} - {1'b0, top_filtered};
    assign base_error = {1'b0, base_sample} - {1'b0, base_filtered};
    assign top_near   = within_width(top_error, width_bit, width_and_above, below_width);
    assign base_near  = within_width(base_error, width_bit, width_and_above, below_width);

    // Edges since the last hit in the mode bin, saturating
    logic [11:0] top_silence;
    logic [11:0] base_silence;
    logic [12:0] top_silence_next;
    logic [12:0] base_silence_next;
    logic        top_quiet;
    logic        base_quiet;

    assign top_silence_next  = incremented(top_silence, 1'b1);
    assign base_silence_next = incremented(base_silence, 1'b1);

    always_ff @(posedge clk) begin
        if (!reset_n || above_mode_hit) begin
            top_silence <= '0;
        end else if (!top_silence_next[12]) begin
            top_silence <= top_silence_next[11:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n || below_mode_hit) begin
            base_silence <= '0;
        end else if (!base_silence_next[12]) begin
            base_silence <= base_silence_next[11:0];
        end
    end

    // A window of 0 acts as 1
    assign top_quiet  = (|top_silence) & at_least({1'b0, top_silence}, {1'b0, lock_window});
    assign base_quiet = (|base_silence) & at_least({1'b0, base_silence}, {1'b0, lock_window});

    // Every term but the margins
    logic lock_terms;

    assign lock_terms = levels_valid
                      & above_level_given & below_level_given
                      & top_near & base_near
                      & ~top_quiet & ~base_quiet;

    // Offsets above the base, (S * fraction) >> 8
    //
    // Each product takes its fraction two bits at a time, as 0, 1, 2 or 3
    // times the swing, and the three products share the triple. The swing
    // is taken unmasked: every use of a product also requires valid levels.
    function automatic logic [13:0] swing_multiple(input logic [1:0]  digit,
                                                   input logic [11:0] value,
                                                   input logic [13:0] triple);
        case (digit)
            2'd0:    return 14'd0;
            2'd1:    return {2'b00, value};
            2'd2:    return {1'b0, value, 1'b0};
            default: return triple;
        endcase
    endfunction

    function automatic logic [11:0] fraction_of(input logic [11:0] value,
                                                input logic [13:0] triple,
                                                input logic [7:0]  fraction);
        return 12'(({6'd0, swing_multiple(fraction[1:0], value, triple)}
                  + {4'd0, swing_multiple(fraction[3:2], value, triple), 2'd0}
                  + {2'd0, swing_multiple(fraction[5:4], value, triple), 4'd0}
                  + {swing_multiple(fraction[7:6], value, triple), 6'd0}) >> 8);
    endfunction

    logic [13:0] swing_triple;
    logic [11:0] low_product;
    logic [11:0] mid_product;
    logic [11:0] high_product;

    assign swing_triple = {2'b00, level_swing} + {1'b0, level_swing, 1'b0};
    assign low_product  = fraction_of(level_swing, swing_triple, fraction_low);
    assign mid_product  = fraction_of(level_swing, swing_triple, fraction_mid);
    assign high_product = fraction_of(level_swing, swing_triple, fraction_high);

    // Margins: low - B = low_product and T - high = S - high_product must
    // exceed half a bin, 2^(s-1) or 0 at s = 0, plus their hysteresis. The
    // limits are formed beside the products.
    logic [15:0]        half_bin;
    logic [15:0]        low_limit;
    logic signed [16:0] high_room;
    logic               margins_clear;

    assign half_bin      = 16'(17'd1 << test_shift >> 1);
    assign low_limit     = half_bin + {8'd0, hysteresis_low};
    assign high_room     = signed'({5'd0, level_swing}) - signed'({1'b0, half_bin}) - signed'({9'd0, hysteresis_high});
    assign margins_clear = ({4'd0, low_product} > low_limit) && (high_room > signed'({5'd0, high_product}));

    // Sorting test: the mid in use, B + mid_product while the levels are
    // valid, more than one bin from the starting mid. B minus the starting
    // mid is ready early, so only one adder follows the product.
    logic [12:0] base_offset;
    logic [12:0] mid_distance;
    logic        mid_far;

    assign base_offset  = ripple_difference(base_filtered, starting_mid);
    assign mid_distance = {1'b0, mid_product} + base_offset;
    assign mid_far      = ~within_width(mid_distance, width_bit, width_and_above, below_width);

    // ------------------------------------------------------------------------
    // Lock state
    // ------------------------------------------------------------------------

    // Rules 2 and 3 and the end of a re-centring act on signals that are
    // ready early in the cycle. A loss of lock, a sorting and a lock follow
    // the margin and sorting tests, which end late, so those two results are
    // registered alone. Every decision that needs them is registered without
    // them and completed from the two registers in the next cycle.
    logic       recentring;
    logic       locked;
    logic       early_rule;
    logic [1:0] early_state;
    logic       judged_locked;
    logic       judged_free;
    logic [1:0] sortings;
    logic       sortable;

    assign recentring = lock_state == RECENTRING;
    assign locked     = lock_state == LOCKED;
    assign early_rule = recentre | recentring | clear_request | manual;

    always_comb begin
        if (recentre) begin
            early_state = RECENTRING;
        end else if (recentring && (clear_request || clear_left != 3'd1)) begin
            early_state = RECENTRING;
        end else begin
            early_state = ACQUIRING;
        end
    end

    assign judged_locked = ~early_rule & locked;
    assign judged_free   = ~early_rule & ~locked;
    assign sortable      = judged_free & levels_valid & ~sortings[1];

    // Decision parts known early: a loss of lock whatever the margins, a
    // loss unless they are met, a sorting if the mid lies far, and a lock
    // run that goes on if they are met
    logic       loss_sure;
    logic       loss_unless_met;
    logic       sort_if_far;
    logic       run_if_met;
    logic [1:0] settled_state;
    logic       window_held;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            loss_sure       <= 1'b0;
            loss_unless_met <= 1'b0;
            sort_if_far     <= 1'b0;
            run_if_met      <= 1'b0;
            settled_state   <= ACQUIRING;
        end else begin
            loss_sure       <= judged_locked & ~lock_terms;
            loss_unless_met <= judged_locked & lock_terms;
            sort_if_far     <= sortable;
            run_if_met      <= judged_free & lock_terms;
            settled_state   <= early_rule ? early_state : lock_state;
        end
    end

    always_ff @(posedge clk) begin
        window_held <= window_full;
    end

    // Late results
    logic margin_met;
    logic mid_far_met;

    always_ff @(posedge clk) begin
        margin_met  <= margins_clear;
        mid_far_met <= mid_far;
    end

    // The previous edge completed: sorting, loss of lock, lock run and state
    logic sorted;
    logic lock_lost;
    logic run_on;

    assign sorted     = sort_if_far & mid_far_met;
    assign lock_lost  = loss_sure | (loss_unless_met & ~margin_met);
    assign late_start = lock_lost | sorted;
    assign run_on     = run_if_met & margin_met & ~sorted;

    always_comb begin
        if (lock_lost) begin
            lock_state = HOLDING;
        end else if (run_on && window_held) begin
            lock_state = LOCKED;
        end else begin
            lock_state = settled_state;
        end
    end

    // Lock run: the cycles of the lock condition since the last clear start
    // and manual cycle
    logic [11:0] lock_run;
    logic [12:0] lock_run_next;
    logic [11:0] run_plus;

    assign lock_run_next = incremented(lock_run, 1'b1);
    assign window_full   = at_least(lock_run_next, {1'b0, lock_window});

    always_ff @(posedge clk) begin
        run_plus <= lock_run_next[11:0];
    end

    assign lock_run = run_on ? run_plus : 12'd0;

    // Sortings in a row, at most two. A tick, a lock or another clear allows
    // them again, and a sorting at the same edge as a tick still counts.
    logic [1:0] sortings_kept;
    logic [1:0] sortings_plus;

    always_ff @(posedge clk) begin
        if (!reset_n || tick_decided || early_start || locked) begin
            sortings_kept <= 2'd0;
        end else begin
            sortings_kept <= sortings;
        end
    end

    always_ff @(posedge clk) begin
        sortings_plus <= sortings + 2'd1;
    end

    assign sortings = sorted ? sortings_plus : (lock_lost ? 2'd0 : sortings_kept);

    // ------------------------------------------------------------------------
    // Clears
    // ------------------------------------------------------------------------

    // A clear lasts eight edges. One that starts early clears the histograms
    // at its first edge. A loss of lock or a sorting is known only in the
    // cycle after its first edge, so the histograms take it from its second
    // edge, after which their counts are the same. The counts of the cycle
    // between are marked stale, and the mode tree and the bin reads take them
    // as empty.
    assign early_start     = recentre | clear_request;
    assign clear_left      = late_start ? CLEAR_REST : clear_count;
    assign clear_running   = |clear_left;
    assign histogram_clear = recentre_due | clear_request | clear_running;
    assign counts_stale    = late_start;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            clear_count <= 3'd0;
        end else if (early_start) begin
            clear_count <= CLEAR_REST;
        end else if (clear_running) begin
            clear_count <= clear_left - 3'd1;
        end
    end

    // Event enable of the set formed in a cycle, completed in the next
    logic enable_base;
    logic enable_needs_margin;

    always_ff @(posedge clk) begin
        enable_base         <= manual ? manual_applied : locked & lock_terms;
        enable_needs_margin <= ~manual;
    end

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
        if (!reset_n || decay_due) begin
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
        if (!reset_n || decay_due) begin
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
    // the timer raises it. Its hits, levels, bins and mode are those of the
    // cycle in which the timer raises it. Freeze, manual mode and a running
    // clear are checked when it acts.

    // R1: interval end, with the bins and the floor of this cycle registered
    // as occupied flags in the histograms
    logic tick_captured;
    logic captured_wanted;
    logic captured_from_above;
    logic above_starved;
    logic below_starved;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            tick_captured <= 1'b0;
        end else begin
            tick_captured <= decay_due;
        end
    end

    // Starved by too few hits or by no level. Exactly one histogram starved:
    // the other one's span is examined.
    assign above_starved = ~above_fed | ~above_level_given;
    assign below_starved = ~below_fed | ~below_level_given;

    always_ff @(posedge clk) begin
        captured_wanted     <= above_starved ^ below_starved;
        captured_from_above <= below_starved;
    end

    // R2: two groups of occupied bins, and the centres of the lowest and
    // highest
    logic                   tick_centred;
    logic                   centred_wanted;
    logic [INDEX_WIDTH-1:0] lowest_bin;
    logic [INDEX_WIDTH-1:0] highest_bin;
    logic                   span_split;
    logic [11:0]            lowest_centre;
    logic [11:0]            highest_centre;
    logic [11:0]            span_low;
    logic [11:0]            span_high;

    assign lowest_bin  = captured_from_above ? above_span_lowest  : below_span_lowest;
    assign highest_bin = captured_from_above ? above_span_highest : below_span_highest;
    assign span_split  = captured_from_above ? above_span_split   : below_span_split;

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
        if (!reset_n) begin
            tick_centred <= 1'b0;
        end else begin
            tick_centred <= tick_captured;
        end
    end

    always_ff @(posedge clk) begin
        centred_wanted <= captured_wanted & span_split;
        span_low       <= lowest_centre;
        span_high      <= highest_centre;
    end

    // R3: minimum swing and new mid
    logic        recentre_armed;
    logic [11:0] recentre_mid;
    logic [12:0] span_sum;

    assign span_sum = {1'b0, span_low} + {1'b0, span_high};

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            tick_decided   <= 1'b0;
            recentre_armed <= 1'b0;
        end else begin
            tick_decided   <= tick_centred;
            recentre_armed <= tick_centred & centred_wanted & ((span_high - span_low) >= min_swing);
        end
    end

    always_ff @(posedge clk) begin
        recentre_mid <= 12'(span_sum >> 1);
    end

    // Tick action. A re-centring also clears, so the clear and the halving
    // take the tick's candidate directly and leave out the running clear
    // that it checks.
    assign recentre_due    = recentre_armed & ~freeze & ~manual;
    assign recentre        = recentre_due & ~clear_running;
    assign histogram_halve = ~freeze
                           & ~histogram_clear
                           & (above_near_full | below_near_full | tick_decided);

    // ------------------------------------------------------------------------
    // Starting mid
    // ------------------------------------------------------------------------

    // A re-centring loads its mean at its edge. A clear in automatic mode, a
    // loss of lock and a sorting load the mid in use of their cycle, which
    // the threshold set's stage 2 adds up in the next cycle. The load is
    // taken there, and stage 1 takes the sum in that cycle in place of the
    // starting mid.
    logic start_clk;
    logic early_load;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            early_load <= 1'b0;
        end else begin
            early_load <= clear_request & ~manual & ~recentre;
        end
    end

    assign mid_pending = early_load | late_start;

    clock_gate u_start_gate (
        .clk         (clk),
        .enable      (recentre | mid_pending),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
        if (!reset_n) begin
            starting_mid <= RESET_MID;
        end else if (recentre) begin
            starting_mid <= recentre_mid;
        end else begin
            starting_mid <= mid_sum;
        end
    end

    // ------------------------------------------------------------------------
    // Halving count
    // ------------------------------------------------------------------------

    // The count is shown as 0 in the cycle after a late clear start, whose
    // first edge it did not take
    logic        halving_clk;
    logic [15:0] halvings;

    clock_gate u_halving_gate (
        .clk         (clk),
        .enable      (histogram_halve | histogram_clear),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (halving_clk)
    );

    always_ff @(posedge halving_clk) begin
        if (!reset_n || histogram_clear) begin
            halvings <= '0;
        end else begin
            halvings <= halvings + 16'd1;
        end
    end

    assign halving_count = counts_stale ? 16'd0 : halvings;

    // ------------------------------------------------------------------------
    // Threshold set (stages 1 to 5)
    // ------------------------------------------------------------------------

    // The set formed from the state of cycle c reaches the comparisons in
    // cycle c + 5, which classify the samples of input cycle c + 4. Its
    // enable goes on with those comparisons through T2 and T3.

    // Hysteresis of the set at stage 5
    //
    // The active hysteresis is copied twice, each time by the apply delayed
    // two cycles more, so that the second copy shows it four cycles late. Two
    // applies with different values are at least two cycles apart, since a
    // shadow write lies between them, so each copy holds long enough.
    logic [3:0]  apply_delay;
    logic [23:0] delayed_hysteresis;
    logic [23:0] bound_hysteresis;

    always_ff @(posedge clk) begin
        apply_delay <= {apply_delay[2:0], command_apply};
    end

    config_register #(
        .WIDTH       (24),
        .RESET_VALUE (HYSTERESIS_RESET)
    ) u_delayed_hysteresis (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_enable (test_enable),
        .write       (apply_delay[1]),
        .write_data  ({hysteresis_high, hysteresis_mid, hysteresis_low}),
        .value       (delayed_hysteresis)
    );

    config_register #(
        .WIDTH       (24),
        .RESET_VALUE (HYSTERESIS_RESET)
    ) u_bound_hysteresis (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_enable (test_enable),
        .write       (apply_delay[3]),
        .write_data  (delayed_hysteresis),
        .value       (bound_hysteresis)
    );

    // Stage 1: base and offsets, manual values above a base of 0, and the
    // starting mid with no offsets until both levels are valid
    logic [11:0] offset_base;
    logic [11:0] low_offset;
    logic [11:0] mid_offset;
    logic [11:0] high_offset;
    logic        offset_enable;

    always_ff @(posedge clk) begin
        if (manual) begin
            offset_base <= 12'd0;
            low_offset  <= manual_low;
            mid_offset  <= manual_mid;
            high_offset <= manual_high;
        end else if (levels_valid) begin
            offset_base <= base_filtered;
            low_offset  <= low_product;
            mid_offset  <= mid_product;
            high_offset <= high_product;
        end else begin
            offset_base <= mid_pending ? mid_sum : starting_mid;
            low_offset  <= 12'd0;
            mid_offset  <= 12'd0;
            high_offset <= 12'd0;
        end
    end

    assign offset_enable = enable_base & (~enable_needs_margin | margin_met);

    // STATUS shows the enable of the set formed in the cycle of its read,
    // which is complete here one cycle later
    assign events_enabled = offset_enable;

    // Stage 2: thresholds
    logic [11:0] formed_low;
    logic [11:0] formed_mid;
    logic [11:0] formed_high;
    logic        formed_enable;

    assign mid_sum = offset_base + mid_offset;

    always_ff @(posedge clk) begin
        formed_low    <= offset_base + low_offset;
        formed_mid    <= mid_sum;
        formed_high   <= offset_base + high_offset;
        formed_enable <= offset_enable;
    end

    // Stages 3 and 4
    logic [11:0] carried_low;
    logic [11:0] carried_mid;
    logic [11:0] carried_high;
    logic        carried_enable;
    logic [11:0] queued_low;
    logic [11:0] queued_mid;
    logic [11:0] queued_high;
    logic        queued_enable;

    always_ff @(posedge clk) begin
        carried_low    <= formed_low;
        carried_mid    <= formed_mid;
        carried_high   <= formed_high;
        carried_enable <= formed_enable;
        queued_low     <= carried_low;
        queued_mid     <= carried_mid;
        queued_high    <= carried_high;
        queued_enable  <= carried_enable;
    end

    // Stage 5: the set in use, with its bounds
    //
    // Stages 1 to 4 are not reset, so at the reset and for four cycles after
    // it this stage takes the reset set instead: every threshold at 2048 and
    // events off. Only the mid bounds need the reset hysteresis then, since
    // the zone ignores the others while events are off.
    logic [3:0]  stage_ready;
    logic        set_ready;
    logic [11:0] ready_low;
    logic [11:0] ready_mid;
    logic [11:0] ready_high;
    logic [7:0]  ready_hysteresis_mid;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            stage_ready <= 4'd0;
        end else begin
            stage_ready <= {stage_ready[2:0], 1'b1};
        end
    end

    assign set_ready            = reset_n & stage_ready[3];
    assign ready_low            = set_ready ? queued_low  : RESET_MID;
    assign ready_mid            = set_ready ? queued_mid  : RESET_MID;
    assign ready_high           = set_ready ? queued_high : RESET_MID;
    assign ready_hysteresis_mid = set_ready ? bound_hysteresis[15:8] : HYSTERESIS_MID_RESET;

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
        threshold_enable <= set_ready & queued_enable;
        low_threshold    <= ready_low;
        mid_threshold    <= ready_mid;
        high_threshold   <= ready_high;
        above_high_bound <= upper_bound(ready_high, bound_hysteresis[23:16]);
        below_high_bound <= lower_bound(ready_high, bound_hysteresis[23:16]);
        above_low_bound  <= upper_bound(ready_low,  bound_hysteresis[7:0]);
        below_low_bound  <= lower_bound(ready_low,  bound_hysteresis[7:0]);
        above_mid_bound  <= upper_bound(ready_mid,  ready_hysteresis_mid);
        below_mid_bound  <= lower_bound(ready_mid,  ready_hysteresis_mid);
    end

endmodule
