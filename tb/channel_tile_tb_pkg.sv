// ============================================================================
// channel_tile_tb_pkg.sv -- reference model of the channel tile
// ============================================================================

package channel_tile_tb_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LANES     = 10;
  localparam int COUNT_MAX = 4095;
  localparam int RING      = 32;
  localparam int LATENCY   = 7;

  localparam int ZONE_UNKNOWN = 0;
  localparam int ZONE_LOW     = 1;
  localparam int ZONE_RISE    = 2;
  localparam int ZONE_HIGH    = 3;
  localparam int ZONE_FALL    = 4;

  localparam int TYPE_NONE      = 0;
  localparam int TYPE_RISE      = 1;
  localparam int TYPE_FALL      = 2;
  localparam int TYPE_RUNT_HIGH = 3;
  localparam int TYPE_RUNT_LOW  = 4;
  localparam int TYPE_DWELL     = 5;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    int low;
    int mid;
    int high;
    int hysteresis_low;
    int hysteresis_mid;
    int hysteresis_high;
    bit enabled;
  } threshold_set_t;

  // A bound of -1 is not tested
  typedef struct packed {
    int width_min;
    int width_max;
    int run_min;
    int run_max;
  } limit_set_t;

  typedef struct packed {
    bit [2:0]  kind;
    bit [12:0] width;
    bit [12:0] run;
    bit [12:0] inband;
    bit        level;
  } lane_result_t;

  // ==========================================================================
  // Arithmetic of the specification
  // ==========================================================================

  function automatic int saturate(int value);
    return (value > COUNT_MAX) ? COUNT_MAX : value;
  endfunction

  function automatic int limit_min_samples(int ui, int q);
    if (ui == 0)
      return -1;
    return ((2 * ui - 1) * q + 511) / 512;
  endfunction

  // A maximum is limited to 0, which q = 0 reaches
  function automatic int limit_max_samples(int ui, int q);
    int samples;
    if (ui == 0)
      return -1;
    samples = ((2 * ui + 1) * q + 511) / 512 - 1;
    return (samples < 0) ? 0 : samples;
  endfunction

  function automatic limit_set_t convert_limits(int width_limit, int run_limit, int unit_interval);
    limit_set_t limits;
    limits.width_min = limit_min_samples(width_limit & 'hFF, unit_interval);
    limits.width_max = limit_max_samples((width_limit >> 8) & 'hFF, unit_interval);
    limits.run_min   = limit_min_samples(run_limit & 'hFF, unit_interval);
    limits.run_max   = limit_max_samples((run_limit >> 8) & 'hFF, unit_interval);
    return limits;
  endfunction

  function automatic bit in_limits(int value, int minimum, int maximum);
    if (minimum >= 0 && value < minimum)
      return 0;
    if (maximum >= 0 && value > maximum)
      return 0;
    return 1;
  endfunction

  function automatic int fraction_of(int base, int top, int fraction);
    int swing;
    swing = (top > base) ? top - base : 0;
    return base + ((swing * fraction) >> 8);
  endfunction

  // Dwell marking and qualification of one lane result
  function automatic int qualified_type(lane_result_t result, int qualify, int dwell,
                                        limit_set_t limits);
    int kind;
    int width;
    bit pass;

    kind  = int'(result.kind);
    width = int'(result.width);
    if (kind == TYPE_NONE && dwell != 0 && int'(result.inband) == dwell) begin
      kind  = TYPE_DWELL;
      width = dwell;
    end
    if (kind == TYPE_NONE)
      return TYPE_NONE;

    pass = qualify[kind - 1];
    if (qualify[8 + kind - 1] && !in_limits(width, limits.width_min, limits.width_max))
      pass = 0;
    if (qualify[16 + kind - 1] && !in_limits(int'(result.run), limits.run_min, limits.run_max))
      pass = 0;
    return pass ? kind : TYPE_NONE;
  endfunction

  function automatic string type_name(int kind);
    case (kind)
      TYPE_NONE:      return "none";
      TYPE_RISE:      return "rise";
      TYPE_FALL:      return "fall";
      TYPE_RUNT_HIGH: return "runt_high";
      TYPE_RUNT_LOW:  return "runt_low";
      TYPE_DWELL:     return "dwell";
      default:        return "invalid";
    endcase
  endfunction

  // ==========================================================================
  // Classifier model
  // ==========================================================================

  // One model holds one assumption about the input cycle at which a new
  // threshold set takes over, since the specification gives a window for it.
  class channel_model;
    int             zone;
    bit             level;
    int             inband;
    int             run;
    int             preceding;
    threshold_set_t active;
    threshold_set_t next;
    int             switch_cycle;
    lane_result_t   results [RING][LANES];

    function new();
      clear_state();
      active       = '0;
      next         = '0;
      switch_cycle = -1;
      for (int index = 0; index < RING; index++)
        for (int lane = 0; lane < LANES; lane++)
          results[index][lane] = '0;
    endfunction

    function void clear_state();
      zone      = ZONE_UNKNOWN;
      level     = 0;
      inband    = 0;
      run       = 0;
      preceding = 0;
    endfunction

    function channel_model copy();
      channel_model other;
      other              = new();
      other.zone         = zone;
      other.level        = level;
      other.inband       = inband;
      other.run          = run;
      other.preceding    = preceding;
      other.active       = active;
      other.next         = next;
      other.switch_cycle = switch_cycle;
      other.results      = results;
      return other;
    endfunction

    function void schedule(threshold_set_t thresholds, int cycle);
      next         = thresholds;
      switch_cycle = cycle;
    endfunction

    function void step(int cycle, int codes [LANES], bit valid);
      if (switch_cycle >= 0 && cycle >= switch_cycle) begin
        active       = next;
        switch_cycle = -1;
      end
      for (int lane = 0; lane < LANES; lane++)
        results[cycle % RING][lane] = step_lane(codes[lane], valid);
    endfunction

    function lane_result_t step_lane(int code, bit valid);
      lane_result_t result;
      bit           above_high;
      bit           below_high;
      bit           above_low;
      bit           below_low;
      bit           above_mid;
      bit           below_mid;
      int           next_zone;
      bit           next_level;
      int           kind;

      result = '0;
      if (!valid) begin
        result.level = level;
        return result;
      end

      // Comparisons
      above_high = code > active.high + active.hysteresis_high;
      below_high = code < active.high - active.hysteresis_high;
      above_low  = code > active.low + active.hysteresis_low;
      below_low  = code < active.low - active.hysteresis_low;
      above_mid  = code > active.mid + active.hysteresis_mid;
      below_mid  = code < active.mid - active.hysteresis_mid;

      // Zone table
      next_zone = zone;
      if (!active.enabled)
        next_zone = ZONE_UNKNOWN;
      else begin
        case (zone)
          ZONE_UNKNOWN: next_zone = above_high ? ZONE_HIGH : below_low ? ZONE_LOW : ZONE_UNKNOWN;
          ZONE_LOW:     next_zone = above_high ? ZONE_HIGH : above_low ? ZONE_RISE : ZONE_LOW;
          ZONE_RISE:    next_zone = above_high ? ZONE_HIGH : below_low ? ZONE_LOW : ZONE_RISE;
          ZONE_HIGH:    next_zone = below_low ? ZONE_LOW : below_high ? ZONE_FALL : ZONE_HIGH;
          ZONE_FALL:    next_zone = below_low ? ZONE_LOW : above_high ? ZONE_HIGH : ZONE_FALL;
          default:      next_zone = ZONE_UNKNOWN;
        endcase
      end

      // Mid-side bit
      next_level = above_mid ? 1'b1 : below_mid ? 1'b0 : level;

      // Event of the state change
      kind = TYPE_NONE;
      if (next_zone == ZONE_HIGH && (zone == ZONE_LOW || zone == ZONE_RISE))
        kind = TYPE_RISE;
      if (next_zone == ZONE_LOW && (zone == ZONE_HIGH || zone == ZONE_FALL))
        kind = TYPE_FALL;
      if (next_zone == ZONE_LOW && zone == ZONE_RISE)
        kind = TYPE_RUNT_HIGH;
      if (next_zone == ZONE_HIGH && zone == ZONE_FALL)
        kind = TYPE_RUNT_LOW;

      // Preceding run latch
      if (active.enabled && (zone == ZONE_LOW || zone == ZONE_HIGH) && next_zone != zone)
        preceding = run;

      result.kind  = 3'(kind);
      result.width = 13'(inband);
      result.run   = 13'(preceding);

      // Counters
      inband = (next_zone == ZONE_RISE || next_zone == ZONE_FALL) ? saturate(inband + 1) : 0;
      run    = (next_level != level) ? 1 : saturate(run + 1);
      zone   = next_zone;
      level  = next_level;

      result.inband = 13'(inband);
      result.level  = level;
      return result;
    endfunction

    // Same state and same predictions still to be compared
    function bit same_as(channel_model other, int cycle);
      if (switch_cycle >= 0 || other.switch_cycle >= 0)
        return 0;
      if (zone != other.zone || level != other.level || inband != other.inband)
        return 0;
      if (run != other.run || preceding != other.preceding || active != other.active)
        return 0;
      for (int offset = 0; offset < LATENCY; offset++)
        for (int lane = 0; lane < LANES; lane++)
          if (results[(cycle - offset) % RING][lane] != other.results[(cycle - offset) % RING][lane])
            return 0;
      return 1;
    endfunction
  endclass

endpackage
