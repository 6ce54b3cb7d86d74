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
    input  logic                   command_clear,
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
    input  logic [INDEX_WIDTH-1:0] above_mode_bin,
    input  logic                   above_mode_hit,
    input  logic                   above_span_occupied,
    input  logic [INDEX_WIDTH-1:0] above_span_lowest,
    input  logic [INDEX_WIDTH-1:0] above_span_highest,
    input  logic                   above_near_full,

    // Below histogram
    input  logic                   below_level_given,
    input  logic [INDEX_WIDTH-1:0] below_mode_bin,
    input  logic                   below_mode_hit,
    input  logic                   below_span_occupied,
    input  logic [INDEX_WIDTH-1:0] below_span_lowest,
    input  logic [INDEX_WIDTH-1:0] below_span_highest,
    input  logic                   below_near_full,

    // Histogram control
    output logic                   histogram_clear,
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

    // The re-centring state lasts this many cycles after its edge
    localparam logic [2:0] RECENTRE_LAST = 3'd6;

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
    // Clears
    // ------------------------------------------------------------------------

    // A re-centring clears the histograms at its edge and through the seven
    // cycles of its state, until hits sorted by the new mid reach the bins
    logic recentre;
    logic recentring;
    logic restart;

    assign recentring      = lock_state == RECENTRING;
    assign histogram_clear = command_clear | recentre | recentring;
    assign restart         = reset | histogram_clear;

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
    logic [15:0] top_filter_next;
    logic [15:0] base_filter_next;
    logic        top_filter_load;
    logic        base_filter_load;
    logic        top_filter_clk;
    logic        base_filter_clk;

    assign top_filter_load  = top_sample_valid & ~histogram_clear;
    assign base_filter_load = base_sample_valid & ~histogram_clear;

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
    logic [11:0] level_swing;

    assign top_level_next  = top_filter_next[15:4];
    assign base_level_next = base_filter_next[15:4];

    always_ff @(posedge clk) begin
        level_swing <= (top_level_next > base_level_next) ? top_level_next - base_level_next : 12'd0;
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
    // Lock condition
    // ------------------------------------------------------------------------

    // Masks of the bin width 2^s: the bit of 2^s, the bits from s up and the
    // bits below s
    logic [11:0] width_bit;
    logic [11:0] width_and_above;
    logic [12:0] below_width;

    assign width_bit       = 12'd1 << window_shift;
    assign width_and_above = 12'hFFF << window_shift;
    assign below_width     = ~(13'h1FFF << window_shift);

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

    assign top_error  = {1'b0, top_sample} - {1'b0, top_level};
    assign base_error = {1'b0, base_sample} - {1'b0, base_level};
    assign top_near   = within_width(top_error, width_bit, width_and_above, below_width);
    assign base_near  = within_width(base_error, width_bit, width_and_above, below_width);

    // Edges since the last hit in or next to the mode bin, saturating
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

    // Every term but the margins (threshold set, stage 1)
    logic lock_terms;
    logic margins_clear;

    assign lock_terms = top_valid & base_valid
                      & top_sample_valid & base_sample_valid
                      & top_near & base_near
                      & ~top_quiet & ~base_quiet;

    // ------------------------------------------------------------------------
    // Lock state
    // ------------------------------------------------------------------------

    // The margin test ends late in its cycle, so the next state and lock run
    // are registered for a met and for a missed margin, and the registered
    // result of the test picks between them in the next cycle.
    logic [11:0] lock_run;
    logic [12:0] lock_run_next;
    logic        window_full;
    logic        restarting;
    logic        counting;
    logic [2:0]  recentre_count;
    logic [1:0]  state_if_met;
    logic [1:0]  state_if_missed;
    logic        margin_met;
    logic [11:0] run_if_met;
    logic        run_continues;

    assign lock_run_next = incremented(lock_run, 1'b1);
    assign window_full   = at_least(lock_run_next, {1'b0, lock_window});
    assign restarting    = command_clear | manual;
    assign counting      = ~recentre & ~recentring & ~restarting & (lock_state != LOCKED);

    function automatic logic [1:0] next_state(input logic [1:0] state,
                                              input logic       condition,
                                              input logic       recentre_now,
                                              input logic       recentre_done,
                                              input logic       restart_now,
                                              input logic       full);
        if (recentre_now) begin
            return RECENTRING;
        end
        if (state == RECENTRING) begin
            return recentre_done ? ACQUIRING : RECENTRING;
        end
        if (restart_now) begin
            return ACQUIRING;
        end
        if (state == LOCKED) begin
            return condition ? LOCKED : HOLDING;
        end
        if (condition && full) begin
            return LOCKED;
        end
        return state;
    endfunction

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            state_if_met    <= ACQUIRING;
            state_if_missed <= ACQUIRING;
            run_continues   <= 1'b0;
        end else begin
            state_if_met    <= next_state(lock_state, lock_terms, recentre,
                                          recentre_count == RECENTRE_LAST, restarting, window_full);
            state_if_missed <= next_state(lock_state, 1'b0, recentre,
                                          recentre_count == RECENTRE_LAST, restarting, window_full);
            run_continues   <= counting & lock_terms;
        end
    end

    always_ff @(posedge clk) begin
        margin_met <= margins_clear;
        run_if_met <= lock_run_next[11:0];
    end

    assign lock_state = margin_met ? state_if_met : state_if_missed;
    assign lock_run   = (margin_met & run_continues) ? run_if_met : 12'd0;

    always_ff @(posedge clk) begin
        if (recentring) begin
            recentre_count <= recentre_count + 3'd1;
        end else begin
            recentre_count <= 3'd0;
        end
    end

    assign events_enabled = manual ? manual_applied : lock_state == LOCKED;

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
    // the timer raises it. Freeze, manual mode and the state are checked when
    // it acts.

    // R1: interval end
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
        if (!reset_n) begin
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
        if (!reset_n) begin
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

    assign recentre        = tick_decided & recentre_ready & ~freeze & ~manual & ~recentring;
    assign decay_halving   = tick_decided & ~recentre;
    assign histogram_halve = ~freeze
                           & ~histogram_clear
                           & (above_near_full | below_near_full | decay_halving);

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
        if (!reset_n) begin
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
        if (!reset_n || histogram_clear) begin
            halving_count <= '0;
        end else begin
            halving_count <= halving_count + 16'd1;
        end
    end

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

    // Offsets above the base, (S * fraction) >> 8
    //
    // Each product takes its fraction two bits at a time, as 0, 1, 2 or 3
    // times the swing, and the three products share the triple.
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

    logic        levels_valid;
    logic [11:0] swing;
    logic [13:0] swing_triple;
    logic [11:0] low_product;
    logic [11:0] mid_product;
    logic [11:0] high_product;

    assign levels_valid = top_valid & base_valid;
    assign swing        = levels_valid ? level_swing : 12'd0;
    assign swing_triple = {2'b00, swing} + {1'b0, swing, 1'b0};
    assign low_product  = fraction_of(swing, swing_triple, fraction_low);
    assign mid_product  = fraction_of(swing, swing_triple, fraction_mid);
    assign high_product = fraction_of(swing, swing_triple, fraction_high);

    // Margins: low - B = low_product and T - high = S - high_product must
    // exceed half a bin, 2^(s-1) or 0 at s = 0, plus their hysteresis. The
    // limits are formed beside the products.
    logic [15:0]        half_bin;
    logic [15:0]        low_limit;
    logic signed [16:0] high_room;

    assign half_bin      = 16'(17'd1 << window_shift >> 1);
    assign low_limit     = half_bin + {8'd0, hysteresis_low};
    assign high_room     = signed'({5'd0, swing}) - signed'({1'b0, half_bin}) - signed'({9'd0, hysteresis_high});
    assign margins_clear = ({4'd0, low_product} > low_limit) && (high_room > signed'({5'd0, high_product}));

    // Stage 1: base and offsets, manual values above a base of 0, and the
    // starting mid until both levels are valid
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
        end else begin
            offset_base <= levels_valid ? base_level : starting_mid;
            low_offset  <= low_product;
            mid_offset  <= mid_product;
            high_offset <= high_product;
        end
    end

    always_ff @(posedge clk) begin
        offset_enable <= events_enabled;
    end

    // Stage 2: thresholds
    logic [11:0] formed_low;
    logic [11:0] formed_mid;
    logic [11:0] formed_high;
    logic        formed_enable;

    always_ff @(posedge clk) begin
        formed_low    <= offset_base + low_offset;
        formed_mid    <= offset_base + mid_offset;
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
