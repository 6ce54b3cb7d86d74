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

    // ------------------------------------------------------------------------
    // Apply pipeline
    // ------------------------------------------------------------------------

    // After a start in cycle s the values are held from edge s + 2, the width
    // limits are converted in cycle s + 4 and the run limits in cycle s + 5,
    // and all four come into use together at edge s + 5.
    logic [4:0] stage_valid;
    logic       load_width;
    logic       load_run;
    logic       convert_width;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[3:0], start};
        end
    end

    // The run limits of one apply take the converters ahead of the width
    // limits of an apply one cycle later. No register is written between
    // two such applies, so that one's width limits are already staged.
    assign load_run      = stage_valid[3];
    assign load_width    = stage_valid[2] & ~load_run;
    assign convert_width = stage_valid[3] & ~stage_valid[4];

    // ------------------------------------------------------------------------
    // Held values
    // ------------------------------------------------------------------------

    // The inputs change at the end of the next apply's cycle, s + 2 at the
    // earliest, and are taken then.
    logic        capture_clk;
    logic [11:0] held_unit_interval;
    logic [7:0]  held_width_min;
    logic [7:0]  held_width_max;
    logic [7:0]  held_run_min;
    logic [7:0]  held_run_max;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (stage_valid[1]),
        .test_enable (test_enable),
        .reset       (1'b0),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        held_unit_interval <= unit_interval;
        held_width_min     <= width_min_ui;
        held_width_max     <= width_max_ui;
        held_run_min       <= run_min_ui;
        held_run_max       <= run_max_ui;
    end

    // Operands of the next conversion
    logic            operand_clk;
    logic [11:0]     multiplicand;
    logic [1:0][7:0] limit_ui;

    clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (load_width | load_run),
        .test_enable (test_enable),
        .reset       (1'b0),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        multiplicand <= held_unit_interval;
        limit_ui[0]  <= load_run ? held_run_min : held_width_min;
        limit_ui[1]  <= load_run ? held_run_max : held_width_max;
    end

    // ------------------------------------------------------------------------
    // Conversion
    // ------------------------------------------------------------------------

    logic [1:0][11:0] result;

    // Three rows to two, bit by bit
    function automatic logic [45:0] compress(input logic [22:0] first,
                                             input logic [22:0] second,
                                             input logic [22:0] third);
        logic [22:0] sum;
        logic [22:0] carry;

        sum   = first ^ second ^ third;
        carry = (first & second) | (first & third) | (second & third);
        return {sum, carry[21:0], 1'b0};
    endfunction

    for (genvar index = 0; index < 2; index++) begin : g_limit

        // A minimum of N UI is (2N - 1) q / 512 samples rounded up, and a
        // maximum is (2N + 1) q / 512 rounded up, less one. Adding 511 rounds
        // a minimum up. A maximum less one is negative only for q = 0.
        localparam bit MAXIMUM = index == 1;

        logic [9:0][22:0] row;
        logic [6:0][22:0] first_level;
        logic [4:0][22:0] second_level;
        logic [3:0][22:0] third_level;
        logic [2:0][22:0] fourth_level;
        logic [1:0][22:0] fifth_level;
        logic [22:0]      rounded;
        logic [11:0]      samples;

        // Partial products of 2 N q, then q, then the constant
        for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_row
            assign row[bit_index] = limit_ui[index][bit_index] ? 23'(multiplicand) << (bit_index + 1) : '0;
        end

        if (MAXIMUM) begin : g_maximum
            assign row[8] = 23'(multiplicand);
            assign row[9] = '1;
        end else begin : g_minimum
            assign row[8] = {11'h7ff, ~multiplicand};
            assign row[9] = 23'd512;
        end

        // Carry-save tree and one carry-propagate adder
        assign {first_level[0], first_level[1]}   = compress(row[0], row[1], row[2]);
        assign {first_level[2], first_level[3]}   = compress(row[3], row[4], row[5]);
        assign {first_level[4], first_level[5]}   = compress(row[6], row[7], row[8]);
        assign first_level[6]                     = row[9];
        assign {second_level[0], second_level[1]} = compress(first_level[0], first_level[1], first_level[2]);
        assign {second_level[2], second_level[3]} = compress(first_level[3], first_level[4], first_level[5]);
        assign second_level[4]                    = first_level[6];
        assign {third_level[0], third_level[1]}   = compress(second_level[0], second_level[1], second_level[2]);
        assign third_level[2]                     = second_level[3];
        assign third_level[3]                     = second_level[4];
        assign {fourth_level[0], fourth_level[1]} = compress(third_level[0], third_level[1], third_level[2]);
        assign fourth_level[2]                    = third_level[3];
        assign {fifth_level[0], fifth_level[1]}   = compress(fourth_level[0], fourth_level[1], fourth_level[2]);

        // The limits have most of the cycle, so the carry ripples
        logic [23:0] carry;

        assign carry[0] = 1'b0;

        for (genvar bit_index = 0; bit_index < 23; bit_index++) begin : g_sum
            assign rounded[bit_index]   = fifth_level[0][bit_index] ^ fifth_level[1][bit_index] ^ carry[bit_index];
            assign carry[bit_index + 1] = (fifth_level[0][bit_index] & fifth_level[1][bit_index])
                                        | (carry[bit_index] & (fifth_level[0][bit_index] ^ fifth_level[1][bit_index]));
        end

        assign samples = rounded[22] ? 12'd0 : rounded[20:9];

        always_comb begin
            if (limit_ui[index] == 8'd0) begin
                result[index] = MAXIMUM ? 12'd4095 : 12'd0;
            end else begin
                result[index] = samples;
            end
        end

    end

    // ------------------------------------------------------------------------
    // Width limits until the run limits are converted
    // ------------------------------------------------------------------------

    logic [23:0] width_result;
    logic        width_result_clk;

    clock_gate u_width_result_gate (
        .clk         (clk),
        .enable      (convert_width),
        .test_enable (test_enable),
        .reset       (1'b0),
        .gated_clk   (width_result_clk)
    );

    always_ff @(posedge width_result_clk) begin
        width_result <= {result[0], result[1]};
    end

    // ------------------------------------------------------------------------
    // Limits in use
    // ------------------------------------------------------------------------

    config_register #(
        .WIDTH       (48),
        .RESET_VALUE ({12'd0, 12'd4095, 12'd0, 12'd4095})
    ) u_limits (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .write       (stage_valid[4]),
        .write_data  ({width_result, result[0], result[1]}),
        .value       ({width_min, width_max, run_min, run_max})
    );

endmodule
