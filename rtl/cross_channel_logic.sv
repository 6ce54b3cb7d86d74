// ============================================================================
// cross_channel_logic.sv -- S2 source mask, level qualifier, channel priority
// ============================================================================

module cross_channel_logic (
  input  logic             clk,
  input  logic             reset_n,

  // Configuration
  input  logic [7:0]       source_mask,
  input  logic [15:0]      level_qualify,

  // Captured events, by channel
  input  logic [7:0][9:0]  event_valid,
  input  logic [7:0][29:0] event_type,
  input  logic [7:0][9:0]  event_level,

  // Lowest qualifying channel of each lane
  output logic [9:0]       lane_valid,
  output logic [9:0][2:0]  lane_channel,
  output logic [9:0][2:0]  lane_type
);

  logic [7:0]      must_be_high;
  logic [7:0]      must_be_low;
  logic [9:0]      any_qualify;
  logic [9:0][2:0] lowest_channel;
  logic [9:0][2:0] lowest_type;

  // Level conditions by channel
  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      must_be_high[channel] = level_qualify[2 * channel];
      must_be_low[channel]  = level_qualify[2 * channel + 1];
    end
  end

  // Per lane
  for (genvar lane = 0; lane < 10; lane++) begin : g_lane
    logic [7:0]      level;
    logic [7:0]      qualify;
    logic [7:0][2:0] channel_type;
    logic            level_pass;
    logic [2:0]      first_channel;
    logic [2:0]      first_type;

    for (genvar channel = 0; channel < 8; channel++) begin : g_channel
      assign level[channel]        = event_level[channel][lane];
      assign qualify[channel]      = event_valid[channel][lane] && source_mask[channel];
      assign channel_type[channel] = event_type[channel][3 * lane +: 3];
    end

    assign level_pass = ((level & must_be_high) == must_be_high) && ((level & must_be_low) == 8'd0);

    // Lowest channel
    always_comb begin
      first_channel = '0;
      first_type    = '0;
      for (int channel = 7; channel >= 0; channel--) begin
        if (qualify[channel]) begin
          first_channel = 3'(channel);
          first_type    = channel_type[channel];
        end
      end
    end

    assign any_qualify[lane]    = level_pass && (|qualify);
    assign lowest_channel[lane] = first_channel;
    assign lowest_type[lane]    = first_type;
  end

  // S2 registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= any_qualify;
    end
  end

  always_ff @(posedge clk) begin
    lane_channel <= lowest_channel;
    lane_type    <= lowest_type;
  end

endmodule
