// ============================================================================
// transition_classifier.sv -- zone and mid-side loops, events, counters
// ============================================================================

module transition_classifier (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [11:0]  dwell_limit,
    input  logic         t2_valid,
    input  logic         t2_enable,
    input  logic [9:0]   t2_above_high,
    input  logic [9:0]   t2_below_high,
    input  logic [9:0]   t2_above_low,
    input  logic [9:0]   t2_below_low,
    input  logic [9:0]   t2_above_mid,
    input  logic [9:0]   t2_below_mid,
    output logic         t5_valid,
    output logic [9:0]   t5_event,
    output logic [29:0]  t5_type,
    output logic [9:0]   t5_level,
    output logic [119:0] t5_width,
    output logic [119:0] t5_run
);

    localparam int LANES = 10;

    // Zone codes: {in band, known, high side}
    localparam logic [2:0] ZONE_UNKNOWN = 3'b000;
    localparam logic [2:0] ZONE_LOW     = 3'b010;
    localparam logic [2:0] ZONE_HIGH    = 3'b011;
    localparam logic [2:0] ZONE_RISE    = 3'b110;
    localparam logic [2:0] ZONE_FALL    = 3'b111;

    // Map entries by present zone
    localparam int FROM_UNKNOWN = 0;
    localparam int FROM_LOW     = 1;
    localparam int FROM_RISE    = 2;
    localparam int FROM_HIGH    = 3;
    localparam int FROM_FALL    = 4;

    // Event types
    localparam logic [2:0] TYPE_NONE      = 3'd0;
    localparam logic [2:0] TYPE_RISE      = 3'd1;
    localparam logic [2:0] TYPE_FALL      = 3'd2;
    localparam logic [2:0] TYPE_RUNT_HIGH = 3'd3;
    localparam logic [2:0] TYPE_RUNT_LOW  = 3'd4;
    localparam logic [2:0] TYPE_DWELL     = 3'd5;

    localparam logic [11:0] COUNT_MAX = 12'd4095;

    typedef logic [4:0][2:0]             zone_map_t;
    typedef zone_map_t [LANES-1:0]       lane_maps_t;
    typedef logic [LANES-1:0][2:0]       lane_codes_t;
    typedef logic [LANES-1:0][11:0]      lane_counts_t;

    // Mid-side actions: change and value rows, hold when change is 0
    localparam int ACTION_CHANGE = 1;
    localparam int ACTION_VALUE  = 0;

    typedef logic [1:0][LANES-1:0]       mid_actions_t;

    // ------------------------------------------------------------------------
    // Functions
    // ------------------------------------------------------------------------

    function automatic zone_map_t lane_map(
        logic above_high,
        logic below_high,
        logic above_low,
        logic below_low
    );
        zone_map_t map;
        map[FROM_UNKNOWN] = above_high ? ZONE_HIGH : (below_low  ? ZONE_LOW  : ZONE_UNKNOWN);
        map[FROM_LOW]     = above_high ? ZONE_HIGH : (above_low  ? ZONE_RISE : ZONE_LOW);
        map[FROM_RISE]    = above_high ? ZONE_HIGH : (below_low  ? ZONE_LOW  : ZONE_RISE);
        map[FROM_HIGH]    = below_low  ? ZONE_LOW  : (below_high ? ZONE_FALL : ZONE_HIGH);
        map[FROM_FALL]    = below_low  ? ZONE_LOW  : (above_high ? ZONE_HIGH : ZONE_FALL);
        return map;
    endfunction

    function automatic logic [2:0] map_entry(zone_map_t map, logic [2:0] zone);
        logic [2:0] known_entry;
        if (zone[2]) begin
            known_entry = zone[0] ? map[FROM_FALL] : map[FROM_RISE];
        end else begin
            known_entry = zone[0] ? map[FROM_HIGH] : map[FROM_LOW];
        end
        return zone[1] ? known_entry : map[FROM_UNKNOWN];
    endfunction

    // Earlier map applied first
    function automatic zone_map_t compose_maps(zone_map_t earlier, zone_map_t later);
        zone_map_t result;
        for (int entry = 0; entry < 5; entry++) begin
            result[entry] = map_entry(later, earlier[entry]);
        end
        return result;
    endfunction

    // Last lane of the block below a lane with bit `level` set
    function automatic int prefix_partner(int lane, int level);
        return ((lane >> level) << level) - 1;
    endfunction

    // One Sklansky level
    function automatic lane_maps_t map_prefix_level(lane_maps_t maps, int level);
        lane_maps_t result;
        result = maps;
        for (int lane = 0; lane < LANES; lane++) begin
            if (((lane >> level) & 1) == 1) begin
                result[lane] = compose_maps(maps[prefix_partner(lane, level)], maps[lane]);
            end
        end
        return result;
    endfunction

    function automatic mid_actions_t action_prefix_level(mid_actions_t actions, int level);
        mid_actions_t result;
        result = actions;
        for (int lane = 0; lane < LANES; lane++) begin
            if (((lane >> level) & 1) == 1) begin
                result[ACTION_CHANGE][lane] = actions[ACTION_CHANGE][lane]
                                            | actions[ACTION_CHANGE][prefix_partner(lane, level)];
                if (!actions[ACTION_CHANGE][lane]) begin
                    result[ACTION_VALUE][lane] = actions[ACTION_VALUE][prefix_partner(lane, level)];
                end
            end
        end
        return result;
    endfunction

    function automatic logic [11:0] saturating_add(logic [11:0] count, logic [3:0] increment);
        logic [12:0] sum;
        sum = {1'b0, count} + {9'd0, increment};
        return sum[12] ? COUNT_MAX : sum[11:0];
    endfunction

    // Lanes up to `lane` since the last lane whose flag is set
    function automatic logic [3:0] lanes_since(logic [LANES-1:0] flags, int lane, int offset);
        logic [3:0] count;
        count = 4'd0;
        for (int start = 0; start < LANES; start++) begin
            if (start <= lane && flags[start]) begin
                count = 4'(lane - start + offset);
            end
        end
        return count;
    endfunction

    // Run at the latest latch up to `lane`, as an AND-OR select for depth
    function automatic logic [11:0] latched_run(
        logic [LANES-1:0] latch,
        lane_counts_t     run_before,
        logic [11:0]      carried,
        int               lane
    );
        logic        later_latch;
        logic [11:0] result;
        later_latch = 1'b0;
        result      = 12'd0;
        for (int start = LANES - 1; start >= 0; start--) begin
            if (start <= lane) begin
                result      = result | ({12{latch[start] & ~later_latch}} & run_before[start]);
                later_latch = later_latch | latch[start];
            end
        end
        return result | ({12{~later_latch}} & carried);
    endfunction

    function automatic logic [2:0] classify_event(
        logic [2:0] from_zone,
        logic [2:0] to_zone,
        logic       dwell_reached
    );
        logic at_level;
        logic full_swing;
        logic runt;
        at_level   = to_zone[1] & ~to_zone[2];
        full_swing = at_level & from_zone[1] & (from_zone[0] != to_zone[0]);
        runt       = at_level & from_zone[2] & (from_zone[0] == to_zone[0]);
        if (full_swing) begin
            return to_zone[0] ? TYPE_RISE : TYPE_FALL;
        end else if (runt) begin
            return to_zone[0] ? TYPE_RUNT_LOW : TYPE_RUNT_HIGH;
        end else if (dwell_reached) begin
            return TYPE_DWELL;
        end
        return TYPE_NONE;
    endfunction

    // ------------------------------------------------------------------------
    // Unit reset
    // ------------------------------------------------------------------------

    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    // ------------------------------------------------------------------------
    // T3: lane maps and prefix composition
    // ------------------------------------------------------------------------

    lane_maps_t   lane_maps;
    lane_maps_t   level1_maps;
    lane_maps_t   level2_maps;
    lane_maps_t   level3_maps;
    lane_maps_t   prefix_maps;
    mid_actions_t lane_actions;
    mid_actions_t level1_actions;
    mid_actions_t level2_actions;
    mid_actions_t level3_actions;
    mid_actions_t prefix_actions;

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_map_gen
        assign lane_maps[lane] = lane_map(t2_above_high[lane],
                                          t2_below_high[lane],
                                          t2_above_low[lane],
                                          t2_below_low[lane]);
    end

    // Set wins if both mid comparisons hold
    assign lane_actions[ACTION_CHANGE] = t2_above_mid | t2_below_mid;
    assign lane_actions[ACTION_VALUE]  = t2_above_mid;

    assign level1_maps    = map_prefix_level(lane_maps, 0);
    assign level2_maps    = map_prefix_level(level1_maps, 1);
    assign level3_maps    = map_prefix_level(level2_maps, 2);
    assign prefix_maps    = map_prefix_level(level3_maps, 3);
    assign level1_actions = action_prefix_level(lane_actions, 0);
    assign level2_actions = action_prefix_level(level1_actions, 1);
    assign level3_actions = action_prefix_level(level2_actions, 2);
    assign prefix_actions = action_prefix_level(level3_actions, 3);

    logic         t3_valid;
    logic         t3_enable;
    lane_maps_t   t3_maps;
    mid_actions_t t3_actions;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            t3_valid <= 1'b0;
        end else begin
            t3_valid <= t2_valid;
        end
    end

    always_ff @(posedge clk) begin
        t3_enable  <= t2_enable;
        t3_maps    <= prefix_maps;
        t3_actions <= prefix_actions;
    end

    // ------------------------------------------------------------------------
    // T4: zone and mid-side loops
    // ------------------------------------------------------------------------

    logic [2:0]       zone_state;
    logic             mid_state;
    lane_codes_t      zone_after;
    logic [LANES-1:0] mid_after;

    // Invalid words hold the mid-side bit, so event_level stays defined
    for (genvar lane = 0; lane < LANES; lane++) begin : loop_gen
        assign zone_after[lane] = t3_enable ? map_entry(t3_maps[lane], zone_state) : ZONE_UNKNOWN;
        assign mid_after[lane]  = (t3_valid & t3_actions[ACTION_CHANGE][lane]) ? t3_actions[ACTION_VALUE][lane]
                                                                                : mid_state;
    end

    logic             t4_valid;
    logic [2:0]       t4_zone_before;
    logic             t4_mid_before;
    lane_codes_t      t4_zone;
    logic [LANES-1:0] t4_mid;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            t4_valid   <= 1'b0;
            zone_state <= ZONE_UNKNOWN;
            mid_state  <= 1'b0;
        end else begin
            t4_valid <= t3_valid;
            if (t3_valid) begin
                zone_state <= zone_after[LANES-1];
                mid_state  <= mid_after[LANES-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        t4_zone_before <= zone_state;
        t4_mid_before  <= mid_state;
        t4_zone        <= zone_after;
        t4_mid         <= mid_after;
    end

    // ------------------------------------------------------------------------
    // T5: events, in-band count, run count, preceding run
    // ------------------------------------------------------------------------

    logic [11:0]      inband_state;
    logic [11:0]      run_state;
    logic [11:0]      preceding_state;

    lane_codes_t      zone_before;
    logic [LANES-1:0] mid_before;
    logic [LANES-1:0] in_band;
    logic [LANES-1:0] out_of_band;
    logic [LANES-1:0] mid_change;
    logic [LANES-1:0] left_level;
    lane_counts_t     inband_count;
    lane_counts_t     run_count;
    lane_counts_t     inband_before;
    lane_counts_t     run_before;
    lane_counts_t     preceding_run;
    logic [LANES-1:0] dwell;
    lane_codes_t      lane_type;

    // Dwell once per stay: the count steps from dwell_limit - 1 to dwell_limit
    logic [11:0] dwell_step;
    logic        dwell_on;

    assign dwell_step = dwell_limit - 12'd1;
    assign dwell_on   = dwell_limit != 12'd0;

    assign zone_before = {t4_zone[LANES-2:0], t4_zone_before};
    assign mid_before  = {t4_mid[LANES-2:0], t4_mid_before};
    assign run_before  = {run_count[LANES-2:0], run_state};

    for (genvar lane = 0; lane < LANES; lane++) begin : lane_gen

        // Lane flags
        assign in_band[lane]     = t4_zone[lane][2];
        assign out_of_band[lane] = ~t4_zone[lane][2];
        assign mid_change[lane]  = t4_mid[lane] ^ mid_before[lane];
        assign left_level[lane]  = zone_before[lane][1]
                                 & ~zone_before[lane][2]
                                 & (t4_zone[lane] != zone_before[lane]);

        // Counts: carried count plus lanes, or lanes since the last break
        assign inband_count[lane] = (&in_band[lane:0]) ? saturating_add(inband_state, 4'(lane + 1))
                                                       : {8'd0, lanes_since(out_of_band, lane, 0)};
        assign run_count[lane]    = (~|mid_change[lane:0]) ? saturating_add(run_state, 4'(lane + 1))
                                                           : {8'd0, lanes_since(mid_change, lane, 1)};

        if (lane == 0) begin : first_lane
            assign inband_before[lane] = inband_state;
        end else begin : later_lane
            assign inband_before[lane] = inband_count[lane - 1];
        end

        assign preceding_run[lane] = latched_run(left_level, run_before, preceding_state, lane);

        // Events
        assign dwell[lane]     = dwell_on & in_band[lane] & (inband_before[lane] == dwell_step);
        assign lane_type[lane] = t4_valid ? classify_event(zone_before[lane], t4_zone[lane], dwell[lane])
                                          : TYPE_NONE;

    end

    // Loop states
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            inband_state    <= 12'd0;
            run_state       <= 12'd0;
            preceding_state <= 12'd0;
        end else if (t4_valid) begin
            inband_state    <= inband_count[LANES-1];
            run_state       <= run_count[LANES-1];
            preceding_state <= preceding_run[LANES-1];
        end
    end

    // Output registers
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            t5_valid <= 1'b0;
            t5_event <= 10'd0;
            t5_type  <= 30'd0;
        end else begin
            t5_valid <= t4_valid;
            t5_type  <= lane_type;
            for (int lane = 0; lane < LANES; lane++) begin
                t5_event[lane] <= lane_type[lane] != TYPE_NONE;
            end
        end
    end

    // Dwell width is the limit, every other width the count before the sample
    always_ff @(posedge clk) begin
        t5_level <= t4_mid;
        t5_run   <= preceding_run;
        for (int lane = 0; lane < LANES; lane++) begin
            t5_width[12 * lane +: 12] <= in_band[lane] ? dwell_limit : inband_before[lane];
        end
    end

endmodule
