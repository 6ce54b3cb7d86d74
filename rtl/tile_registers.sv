// ============================================================================
// tile_registers.sv -- tile register port, configuration and readback
// ============================================================================

module tile_registers #(
    parameter int BINS = 24
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // Register port
    input  logic        cfg_req,
    input  logic        cfg_we,
    input  logic [7:0]  cfg_addr,
    // No register has bits above 23
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] cfg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    // Control and commands
    output logic        manual,
    output logic        freeze,
    output logic        clear_request,
    output logic        manual_applied,
    output logic        command_apply,

    // Configuration
    output logic [11:0] window_offset,
    output logic [3:0]  window_shift,
    output logic [15:0] min_count,
    output logic [23:0] decay_interval,
    output logic [11:0] min_swing,
    output logic [3:0]  filter_shift,
    output logic [11:0] lock_window,
    output logic [11:0] dwell_limit,
    output logic [4:0]  type_enable,
    output logic [4:0]  width_test,
    output logic [4:0]  run_test,

    // Active set
    output logic [7:0]  fraction_low,
    output logic [7:0]  fraction_mid,
    output logic [7:0]  fraction_high,
    output logic [7:0]  hysteresis_low,
    output logic [7:0]  hysteresis_mid,
    output logic [7:0]  hysteresis_high,
    output logic [11:0] manual_low,
    output logic [11:0] manual_mid,
    output logic [11:0] manual_high,

    // Limits in samples
    output logic [11:0] width_min,
    output logic [11:0] width_max,
    output logic [11:0] run_min,
    output logic [11:0] run_max,

    // Status and levels
    input  logic        top_valid,
    input  logic        base_valid,
    input  logic        events_enabled,
    input  logic        counts_stale,
    input  logic [1:0]  lock_state,
    input  logic [11:0] top_level,
    input  logic [11:0] base_level,
    input  logic [11:0] low_threshold,
    input  logic [11:0] mid_threshold,
    input  logic [11:0] high_threshold,
    input  logic [15:0] halving_count,

    // Histogram read ports
    output logic [5:0]  read_bin,
    input  logic [15:0] above_read_count,
    input  logic [15:0] below_read_count
);

    // Addresses
    localparam logic [7:0] CONTROL        = 8'h00;
    localparam logic [7:0] COMMAND        = 8'h01;
    localparam logic [7:0] STATUS         = 8'h02;
    localparam logic [7:0] WINDOW         = 8'h03;
    localparam logic [7:0] MIN_COUNT      = 8'h04;
    localparam logic [7:0] DECAY          = 8'h05;
    localparam logic [7:0] MIN_SWING      = 8'h06;
    localparam logic [7:0] FILTER         = 8'h07;
    localparam logic [7:0] DWELL          = 8'h08;
    localparam logic [7:0] QUALIFY        = 8'h09;
    localparam logic [7:0] LOCK_WINDOW    = 8'h0A;
    localparam logic [7:0] FRACTION       = 8'h10;
    localparam logic [7:0] HYSTERESIS     = 8'h11;
    localparam logic [7:0] MANUAL_LOW     = 8'h12;
    localparam logic [7:0] MANUAL_MID     = 8'h13;
    localparam logic [7:0] MANUAL_HIGH    = 8'h14;
    localparam logic [7:0] UNIT_INTERVAL  = 8'h15;
    localparam logic [7:0] WIDTH_LIMIT    = 8'h16;
    localparam logic [7:0] RUN_LIMIT      = 8'h17;
    localparam logic [7:0] TOP_LEVEL      = 8'h20;
    localparam logic [7:0] BASE_LEVEL     = 8'h21;
    localparam logic [7:0] THRESHOLD_LOW  = 8'h22;
    localparam logic [7:0] THRESHOLD_MID  = 8'h23;
    localparam logic [7:0] THRESHOLD_HIGH = 8'h24;
    localparam logic [7:0] HALVINGS       = 8'h25;

    // Reset values
    localparam logic [1:0]  CONTROL_RESET       = 2'd0;
    localparam logic [15:0] WINDOW_RESET        = {4'd7, 12'd0};
    localparam logic [15:0] MIN_COUNT_RESET     = 16'd64;
    localparam logic [23:0] DECAY_RESET         = 24'd65536;
    localparam logic [11:0] MIN_SWING_RESET     = 12'd256;
    localparam logic [3:0]  FILTER_RESET        = 4'd4;
    localparam logic [11:0] DWELL_RESET         = 12'd0;
    localparam logic [14:0] QUALIFY_RESET       = {5'd0, 5'd0, 5'h1F};
    localparam logic [11:0] LOCK_WINDOW_RESET   = 12'd32;
    localparam logic [23:0] FRACTION_RESET      = {8'd230, 8'd128, 8'd26};
    localparam logic [23:0] HYSTERESIS_RESET    = {8'd8, 8'd8, 8'd8};
    localparam logic [11:0] MANUAL_LOW_RESET    = 12'd1024;
    localparam logic [11:0] MANUAL_MID_RESET    = 12'd2048;
    localparam logic [11:0] MANUAL_HIGH_RESET   = 12'd3072;
    localparam logic [11:0] UNIT_INTERVAL_RESET = 12'h400;
    localparam logic [15:0] LIMIT_RESET         = 16'd0;

    // ------------------------------------------------------------------------
    // Unit reset
    // ------------------------------------------------------------------------

    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    // ------------------------------------------------------------------------
    // Request stage
    // ------------------------------------------------------------------------

    // A request in a reset cycle is dropped here, so it is never acknowledged
    logic        request;
    logic        request_write;
    logic [7:0]  request_address;
    logic [23:0] request_data;
    logic        request_clear;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            request <= 1'b0;
        end else begin
            request <= cfg_req;
        end
    end

    // A clear, by COMMAND.clear or by a write to WINDOW, is decoded at the
    // port, because it reaches every bin of both histograms in its cycle
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            request_clear <= 1'b0;
        end else begin
            request_clear <= cfg_req & cfg_we & ((cfg_addr == COMMAND && cfg_wdata[0]) || cfg_addr == WINDOW);
        end
    end

    always_ff @(posedge clk) begin
        request_write   <= cfg_we;
        request_address <= cfg_addr;
        request_data    <= cfg_wdata[23:0];
    end

    // Write strobes
    logic write;
    logic write_control;
    logic write_command;
    logic write_window;
    logic write_min_count;
    logic write_decay;
    logic write_min_swing;
    logic write_filter;
    logic write_dwell;
    logic write_qualify;
    logic write_lock_window;
    logic write_fraction;
    logic write_hysteresis;
    logic write_manual_low;
    logic write_manual_mid;
    logic write_manual_high;
    logic write_unit_interval;
    logic write_width_limit;
    logic write_run_limit;

    assign write               = request & request_write;
    assign write_control       = write && request_address == CONTROL;
    assign write_command       = write && request_address == COMMAND;
    assign write_window        = write && request_address == WINDOW;
    assign write_min_count     = write && request_address == MIN_COUNT;
    assign write_decay         = write && request_address == DECAY;
    assign write_min_swing     = write && request_address == MIN_SWING;
    assign write_filter        = write && request_address == FILTER;
    assign write_dwell         = write && request_address == DWELL;
    assign write_qualify       = write && request_address == QUALIFY;
    assign write_lock_window   = write && request_address == LOCK_WINDOW;
    assign write_fraction      = write && request_address == FRACTION;
    assign write_hysteresis    = write && request_address == HYSTERESIS;
    assign write_manual_low    = write && request_address == MANUAL_LOW;
    assign write_manual_mid    = write && request_address == MANUAL_MID;
    assign write_manual_high   = write && request_address == MANUAL_HIGH;
    assign write_unit_interval = write && request_address == UNIT_INTERVAL;
    assign write_width_limit   = write && request_address == WIDTH_LIMIT;
    assign write_run_limit     = write && request_address == RUN_LIMIT;

    // Commands
    logic apply;

    assign clear_request = request_clear;
    assign apply         = write_command & request_data[1];
    assign command_apply = apply;

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    logic [15:0] window;
    logic [14:0] qualify;

    config_register #(
        .WIDTH       (2),
        .RESET_VALUE (CONTROL_RESET)
    ) u_control (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_enable (test_enable),
        .write       (write_control),
        .write_data  (request_data[1:0]),
        .value       ({freeze, manual})
    );

    config_register #(
        .WIDTH       (16),
        .RESET_VALUE (WINDOW_RESET)
    ) u_window (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_enable (test_enable),
        .write       (write_window),
        .write_data  ({request_data[19:16], request_data[11:0]}),
        .value       (window)
    );

    config_register #(
        .WIDTH       (16),
        .RESET_VALUE (MIN_COUNT_RESET)
    ) u_min_count (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_enable (test_enable),
        .write       (write_min_count),
        .write_data  (request_data[15:0]),
        .value       (min_count)
    );

    config_register #(
        .WIDTH       (24),
        .RESET_VALUE (DECAY_RESET)
    ) u_decay (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_enable (test_enable),
        .write       (write_decay),
        .write_data  (request_data[23:0]),
        .value       (decay_interval)
    );

    config_register #(
        .WIDTH       (12),
        .RESET_VALUE (MIN_SWING_RESET)
    ) u_min_swing (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_enable (test_enable),
        .write       (write_min_swing),
        .write_data  (request_data[11:0]),
        .value       (min_swing)
    );

    config_register #(
        .WIDTH       (4),
        .RESET_VALUE (FILTER_RESET)
    ) u_filter (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_enable (test_enable),
        .write       (write_filter),
        .write_data  (request_data[3:0]),
        .value       (filter_shift)
    );

    config_register #(
        .WIDTH       (12),
        .RESET_VALUE (DWELL_RESET)
    ) u_dwell (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_enable (test_enable),
        .write       (write_dwell),
        .write_data  (request_data[11:0]),
        .value       (dwell_limit)
    );

    config_register #(
        .WIDTH       (15),
        .RESET_VALUE (QUALIFY_RESET)
    ) u_qualify (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_enable (test_enable),
        .write       (write_qualify),
        .write_data  ({request_data[20:16], request_data[12:8], request_data[4:0]}),
        .value       (qualify)
    );

    config_register #(
        .WIDTH       (12),
        .RESET_VALUE (LOCK_WINDOW_RESET)
    ) u_lock_window (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_enable (test_enable),
        .write       (write_lock_window),
        .write_data  (request_data[11:0]),
        .value       (lock_window)
    );

    assign window_offset = window[11:0];
    assign window_shift  = window[15:12];
    assign type_enable   = qualify[4:0];
    assign width_test    = qualify[9:5];
    assign run_test      = qualify[14:10];

    // ------------------------------------------------------------------------
    // Shadow registers
    // ------------------------------------------------------------------------

    logic [23:0] shadow_fraction;
    logic [23:0] shadow_hysteresis;
    logic [11:0] shadow_manual_low;
    logic [11:0] shadow_manual_mid;
    logic [11:0] shadow_manual_high;
    logic [11:0] shadow_unit_interval;
    logic [15:0] shadow_width_limit;
    logic [15:0] shadow_run_limit;

    config_register #(
        .WIDTH       (24),
        .RESET_VALUE (FRACTION_RESET)
    ) u_shadow_fraction (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_enable (test_enable),
        .write       (write_fraction),
        .write_data  (request_data[23:0]),
        .value       (shadow_fraction)
    );

    config_register #(
        .WIDTH       (24),
        .RESET_VALUE (HYSTERESIS_RESET)
    ) u_shadow_hysteresis (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_enable (test_enable),
        .write       (write_hysteresis),
        .write_data  (request_data[23:0]),
        .value       (shadow_hysteresis)
    );

    config_register #(
        .WIDTH       (12),
        .RESET_VALUE (MANUAL_LOW_RESET)
    ) u_shadow_manual_low (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_enable (test_enable),
        .write       (write_manual_low),
        .write_data  (request_data[11:0]),
        .value       (shadow_manual_low)
    );

    config_register #(
        .WIDTH       (12),
        .RESET_VALUE (MANUAL_MID_RESET)
    ) u_shadow_manual_mid (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_enable (test_enable),
        .write       (write_manual_mid),
        .write_data  (request_data[11:0]),
        .value       (shadow_manual_mid)
    );

    config_register #(
        .WIDTH       (12),
        .RESET_VALUE (MANUAL_HIGH_RESET)
    ) u_shadow_manual_high (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_enable (test_enable),
        .write       (write_manual_high),
        .write_data  (request_data[11:0]),
        .value       (shadow_manual_high)
    );

    config_register #(
        .WIDTH       (12),
        .RESET_VALUE (UNIT_INTERVAL_RESET)
    ) u_shadow_unit_interval (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_enable (test_enable),
        .write       (write_unit_interval),
        .write_data  (request_data[11:0]),
        .value       (shadow_unit_interval)
    );

    config_register #(
        .WIDTH       (16),
        .RESET_VALUE (LIMIT_RESET)
    ) u_shadow_width_limit (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_enable (test_enable),
        .write       (write_width_limit),
        .write_data  (request_data[15:0]),
        .value       (shadow_width_limit)
    );

    config_register #(
        .WIDTH       (16),
        .RESET_VALUE (LIMIT_RESET)
    ) u_shadow_run_limit (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_enable (test_enable),
        .write       (write_run_limit),
        .write_data  (request_data[15:0]),
        .value       (shadow_run_limit)
    );

    // ------------------------------------------------------------------------
    // Active set
    // ------------------------------------------------------------------------

    logic [11:0] unit_interval;
    logic [15:0] width_limit;
    logic [15:0] run_limit;

    config_register #(
        .WIDTH       (128),
        .RESET_VALUE ({FRACTION_RESET, HYSTERESIS_RESET, MANUAL_LOW_RESET, MANUAL_MID_RESET,
                       MANUAL_HIGH_RESET, UNIT_INTERVAL_RESET, LIMIT_RESET, LIMIT_RESET})
    ) u_active (
        .clk         (clk),
        .rst_n       (reset_n),
        .test_enable (test_enable),
        .write       (apply),
        .write_data  ({shadow_fraction, shadow_hysteresis, shadow_manual_low, shadow_manual_mid,
                       shadow_manual_high, shadow_unit_interval, shadow_width_limit,
                       shadow_run_limit}),
        .value       ({fraction_high, fraction_mid, fraction_low,
                       hysteresis_high, hysteresis_mid, hysteresis_low,
                       manual_low, manual_mid, manual_high,
                       unit_interval, width_limit, run_limit})
    );

    // Limits in samples, converted once per apply
    ui_limit_converter u_limits (
        .clk           (clk),
        .rst_n         (reset_n),
        .test_enable   (test_enable),
        .start         (apply),
        .unit_interval (unit_interval),
        .width_min_ui  (width_limit[7:0]),
        .width_max_ui  (width_limit[15:8]),
        .run_min_ui    (run_limit[7:0]),
        .run_max_ui    (run_limit[15:8]),
        .width_min     (width_min),
        .width_max     (width_max),
        .run_min       (run_min),
        .run_max       (run_max)
    );

    // Manual thresholds applied, cleared on leaving manual mode
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            manual_applied <= 1'b0;
        end else begin
            manual_applied <= manual & (manual_applied | apply);
        end
    end

    // ------------------------------------------------------------------------
    // Read stage 1: registers and halving count as in cycle m + 1
    // ------------------------------------------------------------------------

    localparam logic [7:0] BIN_LIMIT = 8'(BINS);

    logic [31:0] register_data;
    logic [31:0] stage_data;
    logic        bin_in_range;
    logic        above_bin_read;
    logic        below_bin_read;
    logic        acknowledge_pending;
    logic        read_pending;
    logic        read_above;
    logic        read_below;
    logic        read_status;
    logic [31:0] read_data;

    assign read_bin     = request_address[5:0];
    assign bin_in_range = {2'b00, request_address[5:0]} < BIN_LIMIT;

    always_comb begin
        case (request_address)
            CONTROL:        register_data = {30'd0, freeze, manual};
            STATUS:         register_data = {26'd0, lock_state, manual_applied, 1'b0,
                                             base_valid, top_valid};
            WINDOW:         register_data = {12'd0, window_shift, 4'd0, window_offset};
            MIN_COUNT:      register_data = {16'd0, min_count};
            DECAY:          register_data = {8'd0, decay_interval};
            MIN_SWING:      register_data = {20'd0, min_swing};
            FILTER:         register_data = {28'd0, filter_shift};
            DWELL:          register_data = {20'd0, dwell_limit};
            QUALIFY:        register_data = {11'd0, run_test, 3'd0, width_test, 3'd0, type_enable};
            LOCK_WINDOW:    register_data = {20'd0, lock_window};
            FRACTION:       register_data = {8'd0, shadow_fraction};
            HYSTERESIS:     register_data = {8'd0, shadow_hysteresis};
            MANUAL_LOW:     register_data = {20'd0, shadow_manual_low};
            MANUAL_MID:     register_data = {20'd0, shadow_manual_mid};
            MANUAL_HIGH:    register_data = {20'd0, shadow_manual_high};
            UNIT_INTERVAL:  register_data = {20'd0, shadow_unit_interval};
            WIDTH_LIMIT:    register_data = {16'd0, shadow_width_limit};
            RUN_LIMIT:      register_data = {16'd0, shadow_run_limit};
            TOP_LEVEL:      register_data = {20'd0, top_level};
            BASE_LEVEL:     register_data = {20'd0, base_level};
            THRESHOLD_LOW:  register_data = {20'd0, low_threshold};
            THRESHOLD_MID:  register_data = {20'd0, mid_threshold};
            THRESHOLD_HIGH: register_data = {20'd0, high_threshold};
            HALVINGS:       register_data = {16'd0, halving_count};
            default:        register_data = 32'd0;
        endcase
    end

    // Bins carry the halving count in the upper half. The counts of the
    // cycle after a loss of lock or a sorting read as empty, because the
    // histograms take that clear from its second edge.
    always_comb begin
        above_bin_read = request_address[7:6] == 2'b01 && bin_in_range;
        below_bin_read = request_address[7:6] == 2'b10 && bin_in_range;
        if (above_bin_read || below_bin_read) begin
            stage_data = {halving_count, 16'd0};
        end else begin
            stage_data = register_data;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            acknowledge_pending <= 1'b0;
            read_pending       <= 1'b0;
        end else begin
            acknowledge_pending <= request;
            read_pending       <= request & ~request_write;
        end
    end

    always_ff @(posedge clk) begin
        read_above  <= above_bin_read & ~counts_stale;
        read_below  <= below_bin_read & ~counts_stale;
        read_status <= request_address == STATUS;
        read_data   <= stage_data;
    end

    // ------------------------------------------------------------------------
    // Read stage 2: bin counts and the port registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            cfg_ack <= 1'b0;
        end else begin
            cfg_ack <= acknowledge_pending;
        end
    end

    // The event enable of the set formed in the cycle of stage 1 ends late in
    // that cycle, so it joins a STATUS read here, from the tracker's register
    always_ff @(posedge clk) begin
        if (!reset_n || !read_pending) begin
            cfg_rdata <= 32'd0;
        end else begin
            cfg_rdata <= read_data
                       | {29'd0, read_status & events_enabled, 2'd0}
                       | {16'd0, read_above ? above_read_count : 16'd0}
                       | {16'd0, read_below ? below_read_count : 16'd0};
        end
    end

endmodule
