// ============================================================================
// channel_tile.sv -- one channel of the runt and metastable trigger
// ============================================================================

module channel_tile #(
    parameter  int BINS        = 24,
    localparam int INDEX_WIDTH = $clog2(BINS)
) (
    input  logic [119:0] sample_data,
    output logic [9:0]   event_valid,
    output logic [29:0]  event_type,
    output logic [9:0]   event_level,
    input  logic         cfg_req,
    input  logic         cfg_we,
    input  logic [7:0]   cfg_addr,
    input  logic [31:0]  cfg_wdata,
    output logic         cfg_ack,
    output logic [31:0]  cfg_rdata,
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    // Chains are stitched in layout
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]   scan_out
);

    assign scan_out = 4'd0;

    // ------------------------------------------------------------------------
    // Signals between units
    // ------------------------------------------------------------------------

    // Configuration
    logic                      manual;
    logic                      freeze;
    logic                      clear_request;
    logic                      manual_applied;
    logic                      command_apply;
    logic [11:0]               window_offset;
    logic [3:0]                window_shift;
    logic [15:0]               min_count;
    logic [23:0]               decay_interval;
    logic [11:0]               min_swing;
    logic [3:0]                filter_shift;
    logic [11:0]               lock_window;
    logic [11:0]               dwell_limit;
    logic [4:0]                type_enable;
    logic [4:0]                width_test;
    logic [4:0]                run_test;
    logic [7:0]                fraction_low;
    logic [7:0]                fraction_mid;
    logic [7:0]                fraction_high;
    logic [7:0]                hysteresis_low;
    logic [7:0]                hysteresis_mid;
    logic [7:0]                hysteresis_high;
    logic [11:0]               manual_low;
    logic [11:0]               manual_mid;
    logic [11:0]               manual_high;
    logic [11:0]               width_min;
    logic [11:0]               width_max;
    logic [11:0]               run_min;
    logic [11:0]               run_max;

    // Threshold set in use
    logic                      threshold_enable;
    logic [11:0]               low_threshold;
    logic [11:0]               mid_threshold;
    logic [11:0]               high_threshold;
    logic signed [13:0]        above_high_bound;
    logic signed [13:0]        below_high_bound;
    logic signed [13:0]        above_low_bound;
    logic signed [13:0]        below_low_bound;
    logic signed [13:0]        above_mid_bound;
    logic signed [13:0]        below_mid_bound;

    // T2 word
    logic                      t2_valid;
    logic                      t2_enable;
    logic [9:0]                t2_above_high;
    logic [9:0]                t2_below_high;
    logic [9:0]                t2_above_low;
    logic [9:0]                t2_below_low;
    logic [9:0]                t2_above_mid;
    logic [9:0]                t2_below_mid;
    logic [9:0]                t2_side;
    logic [10*INDEX_WIDTH-1:0] t2_bin;

    // Histograms
    logic                      histogram_clear;
    logic                      counts_stale;
    logic                      histogram_halve;
    logic                      above_level_given;
    logic [INDEX_WIDTH-1:0]    above_next_mode_bin;
    logic                      above_mode_hit;
    logic                      above_span_split;
    logic [INDEX_WIDTH-1:0]    above_span_lowest;
    logic [INDEX_WIDTH-1:0]    above_span_highest;
    logic                      above_near_full;
    logic                      below_level_given;
    logic [INDEX_WIDTH-1:0]    below_next_mode_bin;
    logic                      below_mode_hit;
    logic                      below_span_split;
    logic [INDEX_WIDTH-1:0]    below_span_lowest;
    logic [INDEX_WIDTH-1:0]    below_span_highest;
    logic                      below_near_full;
    logic [5:0]                read_bin;
    logic [15:0]               above_read_count;
    logic [15:0]               below_read_count;

    // Status
    logic                      events_enabled;
    logic [1:0]                lock_state;
    logic                      top_valid;
    logic                      base_valid;
    logic [11:0]               top_level;
    logic [11:0]               base_level;
    logic [15:0]               halving_count;

    // Classified events
    logic                      t5_valid;
    logic [9:0]                t5_event;
    logic [29:0]               t5_type;
    logic [9:0]                t5_level;
    logic [119:0]              t5_width;
    logic [119:0]              t5_run;

    // ------------------------------------------------------------------------
    // Input stage (T1, T2)
    // ------------------------------------------------------------------------

    input_stage #(
        .BINS (BINS)
    ) u_input (
        .clk              (clk),
        .rst_n            (rst_n),
        .sample_data      (sample_data),
        .window_offset    (window_offset),
        .window_shift     (window_shift),
        .threshold_enable (threshold_enable),
        .mid_threshold    (mid_threshold),
        .above_high_bound (above_high_bound),
        .below_high_bound (below_high_bound),
        .above_low_bound  (above_low_bound),
        .below_low_bound  (below_low_bound),
        .above_mid_bound  (above_mid_bound),
        .below_mid_bound  (below_mid_bound),
        .t2_valid         (t2_valid),
        .t2_enable        (t2_enable),
        .t2_above_high    (t2_above_high),
        .t2_below_high    (t2_below_high),
        .t2_above_low     (t2_above_low),
        .t2_below_low     (t2_below_low),
        .t2_above_mid     (t2_above_mid),
        .t2_below_mid     (t2_below_mid),
        .t2_side          (t2_side),
        .t2_bin           (t2_bin)
    );

    // ------------------------------------------------------------------------
    // Histograms
    // ------------------------------------------------------------------------

    level_histogram #(
        .BINS (BINS),
        .SIDE (1'b1)
    ) u_above (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (scan_en),
        .t2_valid      (t2_valid),
        .t2_side       (t2_side),
        .t2_bin        (t2_bin),
        .clear         (histogram_clear),
        .stale         (counts_stale),
        .freeze        (freeze),
        .halve         (histogram_halve),
        .min_count     (min_count),
        .level_given   (above_level_given),
        .next_mode_bin (above_next_mode_bin),
        .mode_hit      (above_mode_hit),
        .span_split    (above_span_split),
        .span_lowest   (above_span_lowest),
        .span_highest  (above_span_highest),
        .near_full     (above_near_full),
        .read_bin      (read_bin),
        .read_count    (above_read_count)
    );

    level_histogram #(
        .BINS (BINS),
        .SIDE (1'b0)
    ) u_below (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_enable   (scan_en),
        .t2_valid      (t2_valid),
        .t2_side       (t2_side),
        .t2_bin        (t2_bin),
        .clear         (histogram_clear),
        .stale         (counts_stale),
        .freeze        (freeze),
        .halve         (histogram_halve),
        .min_count     (min_count),
        .level_given   (below_level_given),
        .next_mode_bin (below_next_mode_bin),
        .mode_hit      (below_mode_hit),
        .span_split    (below_span_split),
        .span_lowest   (below_span_lowest),
        .span_highest  (below_span_highest),
        .near_full     (below_near_full),
        .read_bin      (read_bin),
        .read_count    (below_read_count)
    );

    // ------------------------------------------------------------------------
    // Level tracker
    // ------------------------------------------------------------------------

    level_tracker #(
        .BINS (BINS)
    ) u_tracker (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_enable         (scan_en),
        .manual              (manual),
        .freeze              (freeze),
        .clear_request       (clear_request),
        .manual_applied      (manual_applied),
        .command_apply       (command_apply),
        .window_offset       (window_offset),
        .window_shift        (window_shift),
        .min_swing           (min_swing),
        .min_count           (min_count),
        .filter_shift        (filter_shift),
        .decay_interval      (decay_interval),
        .lock_window         (lock_window),
        .fraction_low        (fraction_low),
        .fraction_mid        (fraction_mid),
        .fraction_high       (fraction_high),
        .hysteresis_low      (hysteresis_low),
        .hysteresis_mid      (hysteresis_mid),
        .hysteresis_high     (hysteresis_high),
        .manual_low          (manual_low),
        .manual_mid          (manual_mid),
        .manual_high         (manual_high),
        .t2_valid            (t2_valid),
        .t2_side             (t2_side),
        .above_level_given   (above_level_given),
        .above_next_mode_bin (above_next_mode_bin),
        .above_mode_hit      (above_mode_hit),
        .above_span_split    (above_span_split),
        .above_span_lowest   (above_span_lowest),
        .above_span_highest  (above_span_highest),
        .above_near_full     (above_near_full),
        .below_level_given   (below_level_given),
        .below_next_mode_bin (below_next_mode_bin),
        .below_mode_hit      (below_mode_hit),
        .below_span_split    (below_span_split),
        .below_span_lowest   (below_span_lowest),
        .below_span_highest  (below_span_highest),
        .below_near_full     (below_near_full),
        .histogram_clear     (histogram_clear),
        .counts_stale        (counts_stale),
        .histogram_halve     (histogram_halve),
        .threshold_enable    (threshold_enable),
        .low_threshold       (low_threshold),
        .mid_threshold       (mid_threshold),
        .high_threshold      (high_threshold),
        .above_high_bound    (above_high_bound),
        .below_high_bound    (below_high_bound),
        .above_low_bound     (above_low_bound),
        .below_low_bound     (below_low_bound),
        .above_mid_bound     (above_mid_bound),
        .below_mid_bound     (below_mid_bound),
        .events_enabled      (events_enabled),
        .lock_state          (lock_state),
        .top_valid           (top_valid),
        .base_valid          (base_valid),
        .top_level           (top_level),
        .base_level          (base_level),
        .halving_count       (halving_count)
    );

    // ------------------------------------------------------------------------
    // Transition classifier (T3 to T5)
    // ------------------------------------------------------------------------

    transition_classifier u_classifier (
        .clk            (clk),
        .rst_n          (rst_n),
        .dwell_limit    (dwell_limit),
        .t2_valid       (t2_valid),
        .t2_enable      (t2_enable),
        .t2_above_high  (t2_above_high),
        .t2_below_high  (t2_below_high),
        .t2_above_low   (t2_above_low),
        .t2_below_low   (t2_below_low),
        .t2_above_mid   (t2_above_mid),
        .t2_below_mid   (t2_below_mid),
        .t5_valid       (t5_valid),
        .t5_event       (t5_event),
        .t5_type        (t5_type),
        .t5_level       (t5_level),
        .t5_width       (t5_width),
        .t5_run         (t5_run)
    );

    // ------------------------------------------------------------------------
    // Width and pattern qualifier (T6, T7)
    // ------------------------------------------------------------------------

    event_qualifier u_qualifier (
        .clk         (clk),
        .rst_n       (rst_n),
        .t5_valid    (t5_valid),
        .t5_event    (t5_event),
        .t5_type     (t5_type),
        .t5_level    (t5_level),
        .t5_width    (t5_width),
        .t5_run      (t5_run),
        .type_enable (type_enable),
        .width_test  (width_test),
        .run_test    (run_test),
        .width_min   (width_min),
        .width_max   (width_max),
        .run_min     (run_min),
        .run_max     (run_max),
        .event_valid (event_valid),
        .event_type  (event_type),
        .event_level (event_level)
    );

    // ------------------------------------------------------------------------
    // Register block
    // ------------------------------------------------------------------------

    tile_registers #(
        .BINS (BINS)
    ) u_registers (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_enable      (scan_en),
        .cfg_req          (cfg_req),
        .cfg_we           (cfg_we),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_ack          (cfg_ack),
        .cfg_rdata        (cfg_rdata),
        .manual           (manual),
        .freeze           (freeze),
        .clear_request    (clear_request),
        .manual_applied   (manual_applied),
        .command_apply    (command_apply),
        .window_offset    (window_offset),
        .window_shift     (window_shift),
        .min_count        (min_count),
        .decay_interval   (decay_interval),
        .min_swing        (min_swing),
        .filter_shift     (filter_shift),
        .lock_window      (lock_window),
        .dwell_limit      (dwell_limit),
        .type_enable      (type_enable),
        .width_test       (width_test),
        .run_test         (run_test),
        .fraction_low     (fraction_low),
        .fraction_mid     (fraction_mid),
        .fraction_high    (fraction_high),
        .hysteresis_low   (hysteresis_low),
        .hysteresis_mid   (hysteresis_mid),
        .hysteresis_high  (hysteresis_high),
        .manual_low       (manual_low),
        .manual_mid       (manual_mid),
        .manual_high      (manual_high),
        .width_min        (width_min),
        .width_max        (width_max),
        .run_min          (run_min),
        .run_max          (run_max),
        .top_valid        (top_valid),
        .base_valid       (base_valid),
        .events_enabled   (events_enabled),
        .counts_stale     (counts_stale),
        .lock_state       (lock_state),
        .top_level        (top_level),
        .base_level       (base_level),
        .low_threshold    (low_threshold),
        .mid_threshold    (mid_threshold),
        .high_threshold   (high_threshold),
        .halving_count    (halving_count),
        .read_bin         (read_bin),
        .above_read_count (above_read_count),
        .below_read_count (below_read_count)
    );

endmodule
