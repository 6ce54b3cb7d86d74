// ============================================================================
// trigger_select.sv -- S3 holdoff loop and first qualifying lane
// ============================================================================

module trigger_select (
  input  logic            clk,
  input  logic            reset_n,

  // Configuration
  input  logic            arm,
  input  logic [23:0]     holdoff,

  // Lowest qualifying channel of each lane
  input  logic [9:0]      lane_valid,
  input  logic [9:0][2:0] lane_channel,
  input  logic [9:0][2:0] lane_type,

  // Selected record
  output logic            record_valid,
  output logic [2:0]      record_channel,
  output logic [3:0]      record_lane,
  output logic [2:0]      record_type
);

  // Samples of the current cycle, counted from lane 0, that are still held off
  logic [23:0]       holdoff_remaining;
  logic [9:0]        lane_open;
  logic [9:0]        candidate;
  logic [9:0]        first_lane;
  logic              found;
  logic [9:0][23:0]  remaining_after_lane;
  logic [23:0]       remaining_after_record;
  logic [23:0]       remaining_without_record;
  logic [2:0]        selected_channel;
  logic [3:0]        selected_lane;
  logic [2:0]        selected_type;

  // Candidate lanes
  always_comb begin
    for (int lane = 0; lane < 10; lane++) begin
      lane_open[lane] = holdoff_remaining <= 24'(lane);
    end
  end

  assign candidate = lane_valid & lane_open & {10{arm}};

  // First candidate lane, one-hot
  always_comb begin
    found = 1'b0;
    for (int lane = 0; lane < 10; lane++) begin
      first_lane[lane] = candidate[lane] && !found;
      found            = found || candidate[lane];
    end
  end

  // Holdoff left for the next cycle
  //
  // A record in lane l holds off samples up to 10n + l + HOLDOFF - 1, which
  // leaves l + HOLDOFF - 10 samples of cycle n + 1. These values depend only
  // on HOLDOFF, so they are formed outside the loop.
  always_comb begin
    for (int lane = 0; lane < 10; lane++) begin
      if (holdoff >= 24'(10 - lane)) begin
        remaining_after_lane[lane] = holdoff + 24'(lane) - 24'd10;
      end else begin
        remaining_after_lane[lane] = '0;
      end
    end
  end

  always_comb begin
    remaining_after_record = '0;
    for (int lane = 0; lane < 10; lane++) begin
      remaining_after_record = remaining_after_record | (remaining_after_lane[lane] & {24{first_lane[lane]}});
    end
  end

  assign remaining_without_record = (holdoff_remaining > 24'd10) ? holdoff_remaining - 24'd10 : '0;

  // Holdoff loop
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      holdoff_remaining <= '0;
    end else if (found) begin
      holdoff_remaining <= remaining_after_record;
    end else begin
      holdoff_remaining <= remaining_without_record;
    end
  end

  // Record fields of the first lane
  always_comb begin
    selected_channel = '0;
    selected_lane    = '0;
    selected_type    = '0;
    for (int lane = 0; lane < 10; lane++) begin
      selected_channel = selected_channel | (lane_channel[lane] & {3{first_lane[lane]}});
      selected_lane    = selected_lane | (4'(lane) & {4{first_lane[lane]}});
      selected_type    = selected_type | (lane_type[lane] & {3{first_lane[lane]}});
    end
  end

  // S3 registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= found;
    end
  end

  always_ff @(posedge clk) begin
    record_channel <= selected_channel;
    record_lane    <= selected_lane;
    record_type    <= selected_type;
  end

endmodule
