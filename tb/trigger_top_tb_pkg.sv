// ============================================================================
// trigger_top_tb_pkg.sv -- reference model for the top-level testbench
// ============================================================================

package trigger_top_tb_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int CHANNELS    = 8;
  localparam int LANES       = 10;
  localparam int BINS        = 24;
  localparam int LATENCY     = 11;
  localparam int COUNT_LIMIT = 4095;

  // ==========================================================================
  // Codes
  // ==========================================================================

  // Zone states
  localparam int ZONE_UNKNOWN = 0;
  localparam int ZONE_LOW     = 1;
  localparam int ZONE_RISE    = 2;
  localparam int ZONE_HIGH    = 3;
  localparam int ZONE_FALL    = 4;

  // Event types
  localparam int TYPE_NONE      = 0;
  localparam int TYPE_RISE      = 1;
  localparam int TYPE_FALL      = 2;
  localparam int TYPE_RUNT_HIGH = 3;
  localparam int TYPE_RUNT_LOW  = 4;
  localparam int TYPE_DWELL     = 5;

  // ==========================================================================
  // Register map
  // ==========================================================================

  // Top registers
  localparam logic [15:0] TOP_IDENT         = 16'h0000;
  localparam logic [15:0] TOP_CONTROL       = 16'h0001;
  localparam logic [15:0] TOP_SOURCE_MASK   = 16'h0002;
  localparam logic [15:0] TOP_LEVEL_QUALIFY = 16'h0003;
  localparam logic [15:0] TOP_HOLDOFF       = 16'h0004;
  localparam logic [15:0] TOP_TRIGGER_COUNT = 16'h0005;

  localparam logic [31:0] IDENT_VALUE       = 32'h5452_4731;

  // Tile registers
  localparam logic [7:0]  TILE_CONTROL        = 8'h00;
  localparam logic [7:0]  TILE_COMMAND        = 8'h01;
  localparam logic [7:0]  TILE_STATUS         = 8'h02;
  localparam logic [7:0]  TILE_WINDOW         = 8'h03;
  localparam logic [7:0]  TILE_MIN_COUNT      = 8'h04;
  localparam logic [7:0]  TILE_DECAY          = 8'h05;
  localparam logic [7:0]  TILE_MIN_SWING      = 8'h06;
  localparam logic [7:0]  TILE_FILTER         = 8'h07;
  localparam logic [7:0]  TILE_DWELL          = 8'h08;
  localparam logic [7:0]  TILE_QUALIFY        = 8'h09;
  localparam logic [7:0]  TILE_LOCK_WINDOW    = 8'h0A;
  localparam logic [7:0]  TILE_FRACTION       = 8'h10;
  localparam logic [7:0]  TILE_HYSTERESIS     = 8'h11;
  localparam logic [7:0]  TILE_MANUAL_LOW     = 8'h12;
  localparam logic [7:0]  TILE_MANUAL_MID     = 8'h13;
  localparam logic [7:0]  TILE_MANUAL_HIGH    = 8'h14;
  localparam logic [7:0]  TILE_UNIT_INTERVAL  = 8'h15;
  localparam logic [7:0]  TILE_WIDTH_LIMIT    = 8'h16;
  localparam logic [7:0]  TILE_RUN_LIMIT      = 8'h17;
  localparam logic [7:0]  TILE_TOP_LEVEL      = 8'h20;
  localparam logic [7:0]  TILE_BASE_LEVEL     = 8'h21;
  localparam logic [7:0]  TILE_THRESHOLD_LOW  = 8'h22;
  localparam logic [7:0]  TILE_THRESHOLD_MID  = 8'h23;
  localparam logic [7:0]  TILE_THRESHOLD_HIGH = 8'h24;
  localparam logic [7:0]  TILE_HALVINGS       = 8'h25;
  localparam logic [7:0]  TILE_ABOVE_BIN      = 8'h40;
  localparam logic [7:0]  TILE_BELOW_BIN      = 8'h80;

  // Command bits
  localparam logic [31:0] COMMAND_CLEAR = 32'h1;
  localparam logic [31:0] COMMAND_APPLY = 32'h2;

  // ==========================================================================
  // Tile configuration
  // ==========================================================================

  // Shadow and active sets, held in register format
  typedef struct packed {
    int fraction;
    int hysteresis;
    int manual_low;
    int manual_mid;
    int manual_high;
    int unit_interval;
    int width_limit;
    int run_limit;
  } shadow_set_t;

  localparam shadow_set_t SHADOW_RESET = '{
    fraction:      32'h00E6_801A,
    hysteresis:    32'h0008_0808,
    manual_low:    1024,
    manual_mid:    2048,
    manual_high:   3072,
    unit_interval: 32'h400,
    width_limit:   0,
    run_limit:     0
  };

  // Everything the classifier and qualifier use for one sample
  typedef struct packed {
    int low;
    int mid;
    int high;
    int hysteresis_low;
    int hysteresis_mid;
    int hysteresis_high;
    int qualify;
    int dwell;
    int unit_interval;
    int width_limit;
    int run_limit;
  } classify_config_t;

  // ==========================================================================
  // Classifier state
  // ==========================================================================

  typedef struct packed {
    int zone;
    int level;
    int in_band;
    int run;
    int preceding;
  } channel_state_t;

  typedef struct packed {
    channel_state_t state;
    int             event_type;
  } step_t;

  // ==========================================================================
  // Unit-interval limits
  // ==========================================================================

  function automatic int saturate(int value);
    return value > COUNT_LIMIT ? COUNT_LIMIT : value;
  endfunction

  function automatic int limit_minimum(int limit_ui, int unit_interval);
    if (limit_ui == 0)
      return 0;
    return saturate(((2 * limit_ui - 1) * unit_interval + 511) / 512);
  endfunction

  // A maximum is limited to 0, which a unit interval of 0 reaches
  function automatic int limit_maximum(int limit_ui, int unit_interval);
    int samples;

    if (limit_ui == 0)
      return COUNT_LIMIT;
    samples = saturate(((2 * limit_ui + 1) * unit_interval + 511) / 512 - 1);
    return samples < 0 ? 0 : samples;
  endfunction

  function automatic bit within_limits(int samples, int limit_register, int unit_interval);
    int minimum;
    int maximum;

    minimum = limit_minimum(limit_register & 32'hFF, unit_interval);
    maximum = limit_maximum((limit_register >> 8) & 32'hFF, unit_interval);
    return samples >= minimum && samples <= maximum;
  endfunction

  // ==========================================================================
  // One sample through the classifier and qualifier
  // ==========================================================================

  function automatic step_t classify(classify_config_t setting, bit enabled, int code,
                                     channel_state_t state);
    step_t result;
    bit    above_high;
    bit    below_high;
    bit    above_low;
    bit    below_low;
    bit    above_mid;
    bit    below_mid;
    int    zone;
    int    raw_type;
    int    width;
    bit    pass;

    // Comparisons
    above_high = code > setting.high + setting.hysteresis_high;
    below_high = code < setting.high - setting.hysteresis_high;
    above_low  = code > setting.low + setting.hysteresis_low;
    below_low  = code < setting.low - setting.hysteresis_low;
    above_mid  = code > setting.mid + setting.hysteresis_mid;
    below_mid  = code < setting.mid - setting.hysteresis_mid;

    // Zone
    case (state.zone)
      ZONE_LOW:  zone = above_high ? ZONE_HIGH : (above_low  ? ZONE_RISE : ZONE_LOW);
      ZONE_RISE: zone = above_high ? ZONE_HIGH : (below_low  ? ZONE_LOW  : ZONE_RISE);
      ZONE_HIGH: zone = below_low  ? ZONE_LOW  : (below_high ? ZONE_FALL : ZONE_HIGH);
      ZONE_FALL: zone = below_low  ? ZONE_LOW  : (above_high ? ZONE_HIGH : ZONE_FALL);
      default:   zone = above_high ? ZONE_HIGH : (below_low  ? ZONE_LOW  : ZONE_UNKNOWN);
    endcase
    if (!enabled)
      zone = ZONE_UNKNOWN;

    // Mid-side bit and run count
    result.state.level = above_mid ? 1 : (below_mid ? 0 : state.level);
    if (result.state.level != state.level)
      result.state.run = 1;
    else
      result.state.run = saturate(state.run + 1);

    // In-band count
    if (zone == ZONE_RISE || zone == ZONE_FALL)
      result.state.in_band = saturate(state.in_band + 1);
    else
      result.state.in_band = 0;

    // Preceding run, latched as the state leaves low or high
    result.state.preceding = state.preceding;
    if ((state.zone == ZONE_LOW || state.zone == ZONE_HIGH) && zone != state.zone)
      result.state.preceding = state.run;

    result.state.zone = zone;

    // Event
    raw_type = TYPE_NONE;
    width    = state.in_band;
    if (zone == ZONE_HIGH && (state.zone == ZONE_LOW || state.zone == ZONE_RISE))
      raw_type = TYPE_RISE;
    else if (zone == ZONE_LOW && (state.zone == ZONE_HIGH || state.zone == ZONE_FALL))
      raw_type = TYPE_FALL;
    else if (zone == ZONE_LOW && state.zone == ZONE_RISE)
      raw_type = TYPE_RUNT_HIGH;
    else if (zone == ZONE_HIGH && state.zone == ZONE_FALL)
      raw_type = TYPE_RUNT_LOW;
    else if (setting.dwell != 0 && result.state.in_band == setting.dwell &&
             state.in_band != setting.dwell) begin
      raw_type = TYPE_DWELL;
      width    = setting.dwell;
    end

    // Qualification
    result.event_type = TYPE_NONE;
    if (raw_type != TYPE_NONE) begin
      pass = setting.qualify[raw_type - 1];
      if (setting.qualify[8 + raw_type - 1])
        pass = pass && within_limits(width, setting.width_limit, setting.unit_interval);
      if (setting.qualify[16 + raw_type - 1])
        pass = pass && within_limits(result.state.preceding, setting.run_limit,
                                     setting.unit_interval);
      if (pass)
        result.event_type = raw_type;
    end

    return result;
  endfunction

  // ==========================================================================
  // Record format
  // ==========================================================================

  function automatic logic [63:0] pack_record(int channel, int lane, int event_type,
                                              longint timestamp);
    logic [63:0] record;

    record[63:61] = channel[2:0];
    record[60:57] = lane[3:0];
    record[56:54] = event_type[2:0];
    record[53:0]  = timestamp[53:0];
    return record;
  endfunction

  function automatic string record_text(logic [63:0] record);
    return $sformatf("channel %0d lane %0d type %0d timestamp %0d",
                     record[63:61], record[60:57], record[56:54], record[53:0]);
  endfunction

endpackage
