// ============================================================================
// histogram_mode_stage.sv -- two registered levels of the mode tree
// ============================================================================

module histogram_mode_stage #(
    parameter  int INPUTS      = 32,
    parameter  int INDEX_WIDTH = 5,
    localparam int OUTPUTS     = (INPUTS + 3) / 4
) (
    input  logic                   clk,
    input  logic [15:0]            in_count [INPUTS],
    input  logic [INDEX_WIDTH-1:0] in_index [INPUTS],
    output logic [15:0]            out_count [OUTPUTS],
    output logic [INDEX_WIDTH-1:0] out_index [OUTPUTS]
);

    // Each group of four entries gives one winner. The right entry wins only
    // when strictly larger, so ties go to the lower bin, and a missing entry
    // is filled with count 0, which never wins.
    for (genvar group = 0; group < OUTPUTS; group++) begin : g_group

        logic [15:0]            count [4];
        logic [INDEX_WIDTH-1:0] index [4];
        logic [15:0]            pair_count [2];
        logic [INDEX_WIDTH-1:0] pair_index [2];
        logic                   take_right;

        for (genvar slot = 0; slot < 4; slot++) begin : g_slot
            if (4 * group + slot < INPUTS) begin : g_entry
                assign count[slot] = in_count[4 * group + slot];
                assign index[slot] = in_index[4 * group + slot];
            end else begin : g_empty
                assign count[slot] = '0;
                assign index[slot] = '0;
            end
        end

        // First level
        for (genvar pair = 0; pair < 2; pair++) begin : g_pair
            logic right_larger;

            assign right_larger     = count[2 * pair + 1] > count[2 * pair];
            assign pair_count[pair] = right_larger ? count[2 * pair + 1] : count[2 * pair];
            assign pair_index[pair] = right_larger ? index[2 * pair + 1] : index[2 * pair];
        end

        // Second level
        assign take_right = pair_count[1] > pair_count[0];

        always_ff @(posedge clk) begin
            out_count[group] <= take_right ? pair_count[1] : pair_count[0];
            out_index[group] <= take_right ? pair_index[1] : pair_index[0];
        end

    end

endmodule
