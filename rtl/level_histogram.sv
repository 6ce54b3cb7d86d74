// ============================================================================
// level_histogram.sv -- one side's bin counters, mode and span
// ============================================================================

module level_histogram #(
    parameter  int BINS        = 24,
    parameter  bit SIDE        = 1'b1,
    localparam int INDEX_WIDTH = $clog2(BINS)
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      test_enable,

    // T2 word
    input  logic                      t2_valid,
    input  logic [9:0]                t2_side,
    input  logic [10*INDEX_WIDTH-1:0] t2_bin,

    // Bin control
    input  logic                      clear,
    input  logic                      stale,
    input  logic                      freeze,
    input  logic                      halve,
    input  logic [15:0]               min_count,

    // Mode, span and fill
    output logic                      level_given,
    output logic [INDEX_WIDTH-1:0]    next_mode_bin,
    output logic                      mode_hit,
    output logic                      span_split,
    output logic [INDEX_WIDTH-1:0]    span_lowest,
    output logic [INDEX_WIDTH-1:0]    span_highest,
    output logic                      near_full,

    // Read port
    input  logic [5:0]                read_bin,
    output logic [15:0]               read_count
);

    localparam int STAGE1_NODES = (BINS + 3) / 4;
    localparam int STAGE2_NODES = (STAGE1_NODES + 3) / 4;

    logic [15:0]     bin_count [BINS];
    logic [BINS-1:0] next_top_bit;
    logic [BINS-1:0] bin_hit;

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
    // Hit counts (H3)
    // ------------------------------------------------------------------------

    logic [9:0] lane_hit;
    logic [3:0] hit_count [BINS];

    assign lane_hit = (SIDE ? t2_side : ~t2_side) & {10{t2_valid}};

    for (genvar bin = 0; bin < BINS; bin++) begin : g_hits

        logic [9:0] match;
        logic [1:0] pair_sum [5];
        logic [2:0] quad_sum [2];
        logic [3:0] eight_sum;

        for (genvar lane = 0; lane < 10; lane++) begin : g_match
            assign match[lane] = lane_hit[lane]
                               & (t2_bin[INDEX_WIDTH*lane +: INDEX_WIDTH] == INDEX_WIDTH'(bin));
        end

        // Population count as a balanced adder tree
        for (genvar pair = 0; pair < 5; pair++) begin : g_pair
            assign pair_sum[pair] = {1'b0, match[2*pair]} + {1'b0, match[2*pair+1]};
        end

        assign quad_sum[0] = {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
        assign quad_sum[1] = {1'b0, pair_sum[2]} + {1'b0, pair_sum[3]};
        assign eight_sum   = {1'b0, quad_sum[0]} + {1'b0, quad_sum[1]};

        // Reset also empties this stage, so hits in flight at a short reset
        // are never added after it. It acts on the register rather than on
        // the lane hits, which keeps it out of the adders.
        always_ff @(posedge clk) begin
            if (!reset_n) begin
                hit_count[bin] <= '0;
            end else begin
                hit_count[bin] <= eight_sum + {2'b00, pair_sum[4]};
            end
        end

        assign bin_hit[bin] = |hit_count[bin];

    end

    // ------------------------------------------------------------------------
    // Bin counters (H4)
    // ------------------------------------------------------------------------

    for (genvar bin = 0; bin < BINS; bin++) begin : g_bin

        logic        update;
        logic        bin_clk;
        logic [15:0] count;
        logic [15:0] kept_count;
        logic [15:0] next_count;

        // Halve already excludes freeze and clear
        assign update = clear | halve | (~freeze & bin_hit[bin]);

        clock_gate u_gate (
            .clk         (clk),
            .enable      (update),
            .test_enable (test_enable),
            .reset       (reset),
            .gated_clk   (bin_clk)
        );

        assign kept_count = halve ? {1'b0, count[15:1]} : count;
        assign next_count = kept_count + {12'd0, hit_count[bin]};

        always_ff @(posedge bin_clk) begin
            if (!reset_n || clear) begin
                count <= '0;
            end else begin
                count <= next_count;
            end
        end

        assign bin_count[bin]    = count;
        assign next_top_bit[bin] = (reset_n & ~clear) & (update ? next_count[15] : count[15]);

    end

    // Near full
    // The flag is registered from the counters' next values, so it equals the
    // OR of their bit 15 in every cycle while the halving decision and its
    // fan-out to every bin start at a register.
    always_ff @(posedge clk) begin
        near_full <= |next_top_bit;
    end

    // ------------------------------------------------------------------------
    // Mode tree (M1 to M3)
    // ------------------------------------------------------------------------

    logic [INDEX_WIDTH-1:0] bin_index    [BINS];
    logic [15:0]            stage1_count [STAGE1_NODES];
    logic [INDEX_WIDTH-1:0] stage1_index [STAGE1_NODES];
    logic [15:0]            stage2_count [STAGE2_NODES];
    logic [INDEX_WIDTH-1:0] stage2_index [STAGE2_NODES];

    for (genvar bin = 0; bin < BINS; bin++) begin : g_index
        assign bin_index[bin] = INDEX_WIDTH'(bin);
    end

    histogram_mode_stage #(
        .INPUTS      (BINS),
        .INDEX_WIDTH (INDEX_WIDTH)
    ) u_mode_stage1 (
        .clk       (clk),
        .in_count  (bin_count),
        .in_index  (bin_index),
        .out_count (stage1_count),
        .out_index (stage1_index)
    );

    histogram_mode_stage #(
        .INPUTS      (STAGE1_NODES),
        .INDEX_WIDTH (INDEX_WIDTH)
    ) u_mode_stage2 (
        .clk       (clk),
        .in_count  (stage1_count),
        .in_index  (stage1_index),
        .out_count (stage2_count),
        .out_index (stage2_index)
    );

    // M3
    //
    // The last stage is written out here, because the centre of its winner
    // (in the tracker) and the occupied floor are registered beside its
    // index. Both then belong to the mode seen in the same cycle.
    logic [15:0]            winner_count;
    logic [INDEX_WIDTH-1:0] winner_index;
    logic [INDEX_WIDTH-1:0] mode_index;
    logic [INDEX_WIDTH-1:0] mode_bin;

    always_comb begin
        winner_count = stage2_count[0];
        winner_index = stage2_index[0];
        for (int node = 1; node < STAGE2_NODES; node++) begin
            if (stage2_count[node] > winner_count) begin
                winner_count = stage2_count[node];
                winner_index = stage2_index[node];
            end
        end
    end

    always_ff @(posedge clk) begin
        mode_index <= winner_index;
    end

    assign next_mode_bin = winner_index;

    // Tree fill
    //
    // One bit per stage follows the counts through the tree. The counts of a
    // reset cycle are not current, nor are those of the cycle after a clear
    // whose first edge was taken late (stale). The mode of such counts is
    // shown as bin 0, as an empty histogram gives.
    logic [2:0] tree_fill;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            tree_fill <= '0;
        end else begin
            tree_fill <= {tree_fill[1:0], ~stale};
        end
    end

    assign mode_bin = tree_fill[2] ? mode_index : '0;

    // ------------------------------------------------------------------------
    // Hits at the mode
    // ------------------------------------------------------------------------

    // The hit counts of this cycle against the mode that the tree shows now,
    // that of the bins three cycles before. Hits next to it do not count.
    always_comb begin
        mode_hit = 1'b0;
        for (int bin = 0; bin < BINS; bin++) begin
            mode_hit = mode_hit | (bin_hit[bin] & (mode_bin == INDEX_WIDTH'(bin)));
        end
    end

    // ------------------------------------------------------------------------
    // Occupied bins and span
    // ------------------------------------------------------------------------

    // A bin is occupied at min_count and at a sixteenth of the mode count,
    // rounded up, so bins that only edges cross stay out of the span. The
    // mode's count reaches the floor exactly when it reaches min_count, so the
    // level flag still comes from the occupied map, aligned with the mode tree.
    // A clear also flushes these flags, because the tree still holds counts
    // from before it.
    logic                   restart;
    logic [15:0]            sixteenth_mode;
    logic [15:0]            occupied_floor;
    logic [BINS-1:0]        occupied;
    logic                   occupied_valid;
    logic                   any_occupied;
    logic                   seen;

    assign restart = reset | clear;

    assign sixteenth_mode = {4'd0, winner_count[15:4]} + {15'd0, |winner_count[3:0]};

    always_ff @(posedge clk) begin
        occupied_floor <= (tree_fill[1] && sixteenth_mode > min_count) ? sixteenth_mode : min_count;
    end

    // M1
    //
    // The comparisons have a cycle to themselves, so they are written as
    // ripple chains. The adder map would give each of them a Kogge-Stone tree.
    function automatic logic at_least(input logic [15:0] value,
                                      input logic [15:0] limit);
        logic result;

        result = 1'b1;
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            result = (value[bit_index] & ~limit[bit_index])
                   | (~(value[bit_index] ^ limit[bit_index]) & result);
        end
        return result;
    endfunction

    always_ff @(posedge clk) begin
        for (int bin = 0; bin < BINS; bin++) begin
            occupied[bin] <= at_least(bin_count[bin], occupied_floor);
        end
    end

    always_ff @(posedge clk) begin
        if (restart) begin
            occupied_valid <= 1'b0;
        end else begin
            occupied_valid <= 1'b1;
        end
    end

    // M2: lowest and highest occupied bin, and a split into two groups (an
    // occupied bin above an empty one, with an occupied bin further down)
    always_comb begin
        span_lowest  = '0;
        span_highest = '0;
        for (int bin = BINS - 1; bin >= 0; bin--) begin
            if (occupied[bin]) begin
                span_lowest = INDEX_WIDTH'(bin);
            end
        end
        for (int bin = 0; bin < BINS; bin++) begin
            if (occupied[bin]) begin
                span_highest = INDEX_WIDTH'(bin);
            end
        end
    end

    always_comb begin
        seen       = 1'b0;
        span_split = 1'b0;
        for (int bin = 1; bin < BINS; bin++) begin
            seen       = seen | occupied[bin - 1];
            span_split = span_split | (occupied[bin] & ~occupied[bin - 1] & seen);
        end
    end

    always_ff @(posedge clk) begin
        if (restart) begin
            any_occupied <= 1'b0;
        end else begin
            any_occupied <= occupied_valid & (|occupied);
        end
    end

    // M3
    always_ff @(posedge clk) begin
        if (restart) begin
            level_given <= 1'b0;
        end else begin
            level_given <= any_occupied;
        end
    end

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------

    logic [15:0] selected_count;

    always_comb begin
        selected_count = '0;
        for (int bin = 0; bin < BINS; bin++) begin
            if (read_bin == 6'(bin)) begin
                selected_count = bin_count[bin];
            end
        end
    end

    always_ff @(posedge clk) begin
        read_count <= selected_count;
    end

endmodule
