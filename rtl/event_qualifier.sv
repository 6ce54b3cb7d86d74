// ============================================================================
// event_qualifier.sv -- width and run tests, event pin registers
// ============================================================================

module event_qualifier (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         t5_valid,
    input  logic [9:0]   t5_event,
    input  logic [29:0]  t5_type,
    input  logic [9:0]   t5_level,
    input  logic [119:0] t5_width,
    input  logic [119:0] t5_run,
    input  logic [4:0]   type_enable,
    input  logic [4:0]   width_test,
    input  logic [4:0]   run_test,
    input  logic [11:0]  width_min,
    input  logic [11:0]  width_max,
    input  logic [11:0]  run_min,
    input  logic [11:0]  run_max,
    output logic [9:0]   event_valid,
    output logic [29:0]  event_type,
    output logic [9:0]   event_level
);

    localparam int LANES = 10;

    // ------------------------------------------------------------------------
    // Unit reset
    // ------------------------------------------------------------------------

    logic reset_n;

    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    // Bit t-1 of a QUALIFY field for type t, 0 for other codes
    function automatic logic type_selected(logic [4:0] field, logic [2:0] event_type_code);
        logic [7:0] padded;
        padded = {2'b00, field, 1'b0};
        return padded[event_type_code];
    endfunction

    // ------------------------------------------------------------------------
    // T6: width and run tests
    // ------------------------------------------------------------------------

    logic [9:0] passed;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            logic [2:0]  lane_type;
            logic [11:0] lane_width;
            logic [11:0] lane_run;
            logic        width_pass;
            logic        run_pass;
            lane_type    = t5_type[3 * lane +: 3];
            lane_width   = t5_width[12 * lane +: 12];
            lane_run     = t5_run[12 * lane +: 12];
            width_pass   = (lane_width >= width_min) && (lane_width <= width_max);
            run_pass     = (lane_run >= run_min) && (lane_run <= run_max);
            passed[lane] = t5_valid
                         && t5_event[lane]
                         && type_selected(type_enable, lane_type)
                         && (!type_selected(width_test, lane_type) || width_pass)
                         && (!type_selected(run_test, lane_type) || run_pass);
        end
    end

    logic [9:0]  t6_valid;
    logic [29:0] t6_type;
    logic [9:0]  t6_level;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            t6_valid <= 10'd0;
            t6_type  <= 30'd0;
            t6_level <= 10'd0;
        end else begin
            t6_valid <= passed;
            t6_level <= t5_level;
            for (int lane = 0; lane < LANES; lane++) begin
                t6_type[3 * lane +: 3] <= passed[lane] ? t5_type[3 * lane +: 3] : 3'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // T7: event registers at the pins
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            event_valid <= 10'd0;
            event_type  <= 30'd0;
            event_level <= 10'd0;
        end else begin
            event_valid <= t6_valid;
            event_type  <= t6_type;
            event_level <= t6_level;
        end
    end

endmodule
