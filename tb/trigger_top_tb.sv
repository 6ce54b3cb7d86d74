// ============================================================================
// trigger_top_tb.sv -- self-checking testbench of the trigger top
// ============================================================================

`timescale 1ns / 1ps

module trigger_top_tb;

  import trigger_top_tb_pkg::*;

  // ==========================================================================
  // Stimulus levels and sources
  // ==========================================================================

  localparam int LOW_REST   = 300;
  localparam int HIGH_REST  = 3800;
  localparam int BAND_LOW   = 1500;
  localparam int BAND_HIGH  = 2600;

  localparam int PRBS_BASE  = 256;
  localparam int PRBS_TOP   = 3840;
  localparam int PRBS_NOISE = 48;

  // Any automatic threshold set that the PRBS levels can produce classifies
  // every PRBS sample as these nominal values do, so the model uses them
  localparam int AUTO_LOW   = 600;
  localparam int AUTO_MID   = 2048;
  localparam int AUTO_HIGH  = 3400;

  localparam int KIND_IDLE   = 0;
  localparam int KIND_PRBS   = 1;
  localparam int KIND_RANDOM = 2;
  localparam int KIND_SHADOW = 3;
  localparam int KIND_TRAIN  = 4;
  localparam int KIND_SQUARE = 5;

  // ==========================================================================
  // Timing constants
  // ==========================================================================

  localparam int     RING           = 512;
  localparam int     TOP_DELAY      = 9;    // input cycle at S2
  localparam int     RESET_DELAY    = 3;
  localparam int     ACCESS_TIMEOUT = 200;
  localparam int     REG_RESET_SYNC = 3;
  localparam int     ACK_DELAY      = 4;    // reg_clk cycles, request to reg_ack
  localparam int     BRIDGE_SETTLE  = 64;   // clk cycles after a clk reset
  localparam longint NEVER          = 64'h4000_0000_0000_0000;

  // ==========================================================================
  // Clocks and run options
  // ==========================================================================

  real    period_ns       = 1.0;
  string  test_name       = "workload";
  longint watchdog_cycles = 60000;
  logic   clk             = 1'b0;
  logic   reg_clk         = 1'b0;
  logic   rst_n           = 1'b0;
  logic   reg_rst_n       = 1'b0;
  longint cycle           = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [119:0] adc_data [CHANNELS];
  wire          trig_valid;
  wire  [63:0]  trig_record;
  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'b0;
  logic [15:0]  reg_addr  = 16'h0;
  logic [31:0]  reg_wdata = 32'h0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [9:0]   scan_out;
  logic         test_mode = 1'b0;

  trigger_top dut (
    .adc0_data   (adc_data[0]),
    .adc1_data   (adc_data[1]),
    .adc2_data   (adc_data[2]),
    .adc3_data   (adc_data[3]),
    .adc4_data   (adc_data[4]),
    .adc5_data   (adc_data[5]),
    .adc6_data   (adc_data[6]),
    .adc7_data   (adc_data[7]),
    .trig_valid  (trig_valid),
    .trig_record (trig_record),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .clk         (clk),
    .reg_clk     (reg_clk),
    .rst_n       (rst_n),
    .reg_rst_n   (reg_rst_n),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
    .scan_in     (10'b0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // ==========================================================================
  // Reset episodes
  // ==========================================================================

  // Edge a samples rst_n low first and edge e samples it high first, so the
  // tiles refuse input cycles a + 3 to e + 2 and records leaving from cycle
  // a + 3 on are discarded. The top model takes its reset values at e,
  // because records of input cycles up to a - 9 still leave after edge a.
  longint reset_assert_cycle  = -100;
  longint reset_release_cycle = NEVER;
  longint timestamp_base      = NEVER;
  longint previous_base       = NEVER;

  // Test mode bypasses the synchronizer and the distribution register, so the
  // tiles follow the pin at once and the record registers clear one edge later
  int     accept_delay        = RESET_DELAY;
  int     discard_delay       = RESET_DELAY;

  function automatic bit sample_accepted(longint input_cycle);
    return !(input_cycle >= reset_assert_cycle + accept_delay &&
             input_cycle <  reset_release_cycle + accept_delay);
  endfunction

  function automatic bit record_blocked(longint input_cycle);
    return input_cycle >= reset_assert_cycle + discard_delay - LATENCY &&
           input_cycle <  reset_release_cycle + accept_delay;
  endfunction

  // ==========================================================================
  // Stimulus state
  // ==========================================================================

  int          source_kind   [CHANNELS];
  int          rest_code     [CHANNELS];
  int          pending       [CHANNELS][$];
  logic [31:0] random_state  [CHANNELS];
  int          scheduled     [longint];
  int          rest_change   [longint];
  bit          prbs_sequence [127];

  initial begin : prbs_table
    logic [6:0] lfsr;

    lfsr = 7'h7F;
    for (int i = 0; i < 127; i++) begin
      prbs_sequence[i] = lfsr[6];
      lfsr             = {lfsr[5:0], lfsr[6] ^ lfsr[5]};
    end
  end

  function automatic longint sample_key(int channel, longint sample);
    return sample * CHANNELS + channel;
  endfunction

  function automatic int clip_code(int code);
    if (code < 0)
      return 0;
    if (code > 4095)
      return 4095;
    return code;
  endfunction

  function automatic int random_next(int channel, int range);
    logic [31:0] value;

    value                 = random_state[channel];
    value                 = value ^ (value << 13);
    value                 = value ^ (value >> 17);
    value                 = value ^ (value << 5);
    random_state[channel] = value;
    return int'(value % range);
  endfunction

  // ==========================================================================
  // PRBS source
  // ==========================================================================

  // 2.5 Gb/s at 10 GS/s: four samples per unit interval, phase set per channel
  function automatic bit prbs_bit(int channel, longint unit);
    return prbs_sequence[int'((unit + 127 + 37 * channel) % 127)];
  endfunction

  function automatic int noise(int channel, longint sample);
    logic [31:0] value;

    value = sample[31:0] * 32'd2654435761;
    value = value ^ (channel * 32'd40503 + 32'd12345);
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return int'(value % 97) - PRBS_NOISE;
  endfunction

  function automatic int prbs_code(int channel, longint sample);
    longint shifted;
    longint unit;
    int     position;
    int     target;
    int     origin;
    int     weight;

    shifted  = sample + channel % 4;
    unit     = shifted / 4;
    position = int'(shifted % 4);
    target   = prbs_bit(channel, unit) ? PRBS_TOP : PRBS_BASE;
    origin   = prbs_bit(channel, unit - 1) ? PRBS_TOP : PRBS_BASE;
    weight   = position == 0 ? 30 : (position == 1 ? 60 : 100);
    return clip_code(origin + (target - origin) * weight / 100 + noise(channel, sample));
  endfunction

  // The ramp reaches the far level on the third sample of the new bit
  function automatic int prbs_event(int channel, longint sample);
    longint shifted;
    longint unit;
    bit     now;
    bit     previous;

    shifted = sample + channel % 4;
    unit    = shifted / 4;
    if (shifted % 4 != 2)
      return TYPE_NONE;
    now    = prbs_bit(channel, unit);
    previous = prbs_bit(channel, unit - 1);
    if (now == previous)
      return TYPE_NONE;
    return now ? TYPE_RISE : TYPE_FALL;
  endfunction

  // ==========================================================================
  // Reference model's line
  // ==========================================================================

  // The reference model's PRBS7 NRZ line, sample for sample: four samples per
  // UI, edges of 0.3 UI, so the first sample of a new bit lies at the
  // midpoint, and noise from the sum of four 16-bit xorshift values
  localparam real SUM_DEVIATION = 37837.22724161132;

  function automatic int round_half_even(real value);
    real floor_value;
    real fraction;

    floor_value = $floor(value);
    fraction    = value - floor_value;
    if (fraction > 0.5)
      return int'(floor_value) + 1;
    if (fraction < 0.5)
      return int'(floor_value);
    return (int'(floor_value) % 2 == 0) ? int'(floor_value) : int'(floor_value) + 1;
  endfunction

  function automatic void model_line(int count, int base, int swing, int noise_rms, int seed,
                                     output int codes[$]);
    logic [31:0] state;
    logic [31:0] value;
    longint      total;
    int          prbs;
    int          level;
    bit          current;
    bit          previous;

    codes    = {};
    state    = seed != 0 ? seed : 32'h2545_F491;
    prbs     = 'h7F;
    current  = 1'b0;
    previous = 1'b0;
    for (int sample = 0; sample < count; sample++) begin
      if (sample % 4 == 0) begin
        previous = current;
        current  = ((prbs >> 6) ^ (prbs >> 5)) & 1;
        prbs     = ((prbs << 1) | current) & 'h7F;
      end
      if (sample % 4 == 0 && sample > 0 && current != previous)
        level = round_half_even(real'(2 * base + swing) / 2.0);
      else
        level = current ? base + swing : base;
      if (noise_rms != 0) begin
        total = 0;
        repeat (4) begin
          value = state;
          value = value ^ (value << 13);
          value = value ^ (value >> 17);
          value = value ^ (value << 5);
          state = value;
          total += value >> 16;
        end
        level += round_half_even(real'(longint'(noise_rms) * (total - 131070)) / SUM_DEVIATION);
      end
      codes.push_back(clip_code(level));
    end
  endfunction

  // ==========================================================================
  // Random event sources
  // ==========================================================================

  function automatic void push_codes(int channel, int code, int count);
    for (int i = 0; i < count; i++)
      pending[channel].push_back(code);
  endfunction

  function automatic void random_segment(int channel);
    int rest;
    int other;
    int band;

    rest  = rest_code[channel];
    other = rest == LOW_REST ? HIGH_REST : LOW_REST;
    band  = random_next(channel, 2) == 0 ? BAND_LOW : BAND_HIGH;
    case (random_next(channel, 8))
      0, 1, 2: begin
        push_codes(channel, rest, 1 + random_next(channel, 10));
      end
      3: begin
        push_codes(channel, band, 1 + random_next(channel, 4));
        push_codes(channel, rest, 1 + random_next(channel, 2));
      end
      4: begin
        push_codes(channel, band, 1 + random_next(channel, 3));
        push_codes(channel, other, 1);
        rest_code[channel] = other;
      end
      5: begin
        push_codes(channel, other, 1);
        rest_code[channel] = other;
      end
      6: begin
        push_codes(channel, band, 5 + random_next(channel, 10));
        if (random_next(channel, 2) == 0) begin
          push_codes(channel, other, 1);
          rest_code[channel] = other;
        end else begin
          push_codes(channel, rest, 1);
        end
      end
      default: begin
        push_codes(channel, rest, 10 + random_next(channel, 20));
      end
    endcase
  endfunction

  // Pulses whose records differ between the threshold sets of the shadow run
  function automatic void shadow_segment(int channel);
    case (random_next(channel, 4))
      0: begin
        push_codes(channel, LOW_REST, 2 + random_next(channel, 7));
      end
      1: begin
        push_codes(channel, 1300, 2);
        push_codes(channel, LOW_REST, 1);
      end
      2: begin
        push_codes(channel, BAND_HIGH, 2);
        push_codes(channel, LOW_REST, 1);
      end
      default: begin
        push_codes(channel, HIGH_REST, 3);
        push_codes(channel, LOW_REST, 1);
      end
    endcase
  endfunction

  // ==========================================================================
  // Sample of one channel
  // ==========================================================================

  function automatic int next_code(int channel, longint sample);
    longint key;
    int     code;

    key = sample_key(channel, sample);
    if (rest_change.exists(key)) begin
      rest_code[channel] = rest_change[key];
      rest_change.delete(key);
    end
    if (scheduled.exists(key)) begin
      code = scheduled[key];
      scheduled.delete(key);
      return code;
    end

    case (source_kind[channel])
      KIND_PRBS:   return prbs_code(channel, sample);
      KIND_TRAIN:  return (sample % 10 == 2 || sample % 10 == 3) ? BAND_LOW : LOW_REST;
      KIND_SQUARE: return (sample / 10) % 2 ? BAND_LOW : LOW_REST;
      default:     ;
    endcase

    if (pending[channel].size() == 0) begin
      if (source_kind[channel] == KIND_RANDOM)
        random_segment(channel);
      else if (source_kind[channel] == KIND_SHADOW)
        shadow_segment(channel);
    end
    if (pending[channel].size() != 0)
      return pending[channel].pop_front();
    return rest_code[channel];
  endfunction

  task automatic put_codes(int channel, longint input_cycle, int lane, int codes[$]);
    foreach (codes[i])
      scheduled[sample_key(channel, 10 * input_cycle + lane + i)] = codes[i];
  endtask

  task automatic put_rest(int channel, longint input_cycle, int lane, int code);
    rest_change[sample_key(channel, 10 * input_cycle + lane)] = code;
  endtask

  // Codes from a lane on, then a new resting level after them
  task automatic put_shape(int channel, longint input_cycle, int lane, int codes[$], int rest);
    put_codes(channel, input_cycle, lane, codes);
    put_rest(channel, input_cycle, lane + codes.size(), rest);
  endtask

  // ==========================================================================
  // Tile model
  // ==========================================================================

  channel_state_t channel_state   [CHANNELS];
  shadow_set_t    tile_shadow     [CHANNELS];
  shadow_set_t    tile_active     [CHANNELS];
  bit             tile_manual     [CHANNELS];
  bit             tile_freeze     [CHANNELS];
  bit             tile_applied    [CHANNELS];
  bit             tile_auto_ready [CHANNELS];
  int             tile_qualify    [CHANNELS];
  int             tile_dwell      [CHANNELS];
  int             auto_low        [CHANNELS];
  int             auto_mid        [CHANNELS];
  int             auto_high       [CHANNELS];

  int             event_ring      [RING][CHANNELS][LANES];
  bit             level_ring      [RING][CHANNELS][LANES];

  function automatic void reset_tile_model(int channel);
    channel_state[channel]   = '0;
    tile_shadow[channel]     = SHADOW_RESET;
    tile_active[channel]     = SHADOW_RESET;
    tile_manual[channel]     = 1'b0;
    tile_freeze[channel]     = 1'b0;
    tile_applied[channel]    = 1'b0;
    tile_auto_ready[channel] = 1'b0;
    tile_qualify[channel]    = 32'h1F;
    tile_dwell[channel]      = 0;
    auto_low[channel]        = AUTO_LOW;
    auto_mid[channel]        = AUTO_MID;
    auto_high[channel]       = AUTO_HIGH;
  endfunction

  function automatic classify_config_t channel_setting(int channel);
    classify_config_t setting;
    shadow_set_t      active;

    active                  = tile_active[channel];
    setting.low             = tile_manual[channel] ? active.manual_low  : auto_low[channel];
    setting.mid             = tile_manual[channel] ? active.manual_mid  : auto_mid[channel];
    setting.high            = tile_manual[channel] ? active.manual_high : auto_high[channel];
    setting.hysteresis_low  = active.hysteresis & 32'hFF;
    setting.hysteresis_mid  = (active.hysteresis >> 8) & 32'hFF;
    setting.hysteresis_high = (active.hysteresis >> 16) & 32'hFF;
    setting.qualify         = tile_qualify[channel];
    setting.dwell           = tile_dwell[channel];
    setting.unit_interval   = active.unit_interval;
    setting.width_limit     = active.width_limit;
    setting.run_limit       = active.run_limit;
    return setting;
  endfunction

  // ==========================================================================
  // Lock of one watched channel
  // ==========================================================================

  // A locked tile's lock condition fails in the first cycle c in which a
  // mode bin is quiet: none of the LOCK_WINDOW edges before c brought it a
  // hit, and the hits of input cycle n arrive at edge n + 3. Events are off
  // from input cycle c + 4, the first input of the set formed in cycle c.
  int     watch_channel = -1;
  int     watch_base_bin;
  int     watch_top_bin;
  int     watch_mid;
  int     watch_window;
  bit     watch_base_hits [RING];
  bit     watch_top_hits  [RING];
  longint watch_last_base;
  longint watch_last_top;
  bit     watch_lost      = 1'b0;
  longint watch_off_input = NEVER;

  task automatic watch_lock(int channel, int base_bin, int top_bin, int mid, int window);
    for (int slot = 0; slot < RING; slot++) begin
      watch_base_hits[slot] = 1'b0;
      watch_top_hits[slot]  = 1'b0;
    end
    watch_base_bin  = base_bin;
    watch_top_bin   = top_bin;
    watch_mid       = mid;
    watch_window    = window;
    watch_last_base = cycle;
    watch_last_top  = cycle;
    watch_lost      = 1'b0;
    watch_off_input = NEVER;
    watch_channel   = channel;
  endtask

  function automatic void watch_step(longint input_cycle);
    longint decided;
    if (watch_channel < 0)
      return;
    decided = input_cycle - 8;
    if (decided >= 0 && watch_base_hits[int'(decided % RING)])
      watch_last_base = decided;
    if (decided >= 0 && watch_top_hits[int'(decided % RING)])
      watch_last_top = decided;
    if (!watch_lost && (watch_last_base < input_cycle - watch_window - 7 ||
                        watch_last_top < input_cycle - watch_window - 7)) begin
      watch_lost      = 1'b1;
      watch_off_input = input_cycle;
    end
    watch_base_hits[int'(input_cycle % RING)] = 1'b0;
    watch_top_hits[int'(input_cycle % RING)]  = 1'b0;
  endfunction

  function automatic void watch_sample(int channel, longint input_cycle, int code);
    if (channel != watch_channel)
      return;
    if (code < watch_mid && bin_of(code) == watch_base_bin)
      watch_base_hits[int'(input_cycle % RING)] = 1'b1;
    if (code >= watch_mid && bin_of(code) == watch_top_bin)
      watch_top_hits[int'(input_cycle % RING)] = 1'b1;
  endfunction

  function automatic bit channel_enabled(int channel);
    if (tile_manual[channel])
      return tile_applied[channel];
    return tile_auto_ready[channel] && !(channel == watch_channel && watch_lost);
  endfunction

  // ==========================================================================
  // Histogram bookkeeping of one tile
  // ==========================================================================

  // Hits per bin whatever the side, with the reset window (offset 0, shift 7)
  localparam int BIN_SHIFT = 7;

  int     hit_tile = 0;
  longint hit_total   [BINS];
  longint hit_history [RING][BINS];
  bit     hit_seen    [BINS];

  function automatic int bin_of(int code);
    return (code >> BIN_SHIFT) < BINS ? code >> BIN_SHIFT : BINS - 1;
  endfunction

  function automatic int level_of(int code);
    return bin_of(code) * (1 << BIN_SHIFT) + (1 << (BIN_SHIFT - 1));
  endfunction

  // ==========================================================================
  // Top model
  // ==========================================================================

  bit          model_arm           = 1'b0;
  longint      arm_uncertain_until = -1;
  int          model_mask          = 32'hFF;
  int          model_level_qualify = 0;
  int          model_holdoff       = 0;
  longint      holdoff_until       = 0;

  logic [63:0] expected_record   [longint];
  bit          expected_optional [longint];
  logic [63:0] directed_record   [longint];
  bit          directed_none     [longint];

  // Coverage of the rules
  int          qualified_cycles   = 0;
  int          lane_choice_cycles = 0;
  int          channel_choices    = 0;
  int          held_off_lanes     = 0;
  int          level_blocks       = 0;
  int          raw_event_cycles   = 0;

  function automatic void reset_top_model();
    model_arm           = 1'b0;
    arm_uncertain_until = -1;
    model_mask          = 32'hFF;
    model_level_qualify = 0;
    model_holdoff       = 0;
    holdoff_until       = 0;
  endfunction

  function automatic bit level_condition(int slot, int lane);
    for (int j = 0; j < CHANNELS; j++) begin
      if (model_level_qualify[2 * j] && !level_ring[slot][j][lane])
        return 1'b0;
      if (model_level_qualify[2 * j + 1] && level_ring[slot][j][lane])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void evaluate_top(longint input_cycle);
    int     slot;
    int     chosen_lane;
    int     chosen_channel;
    int     qualifying;
    int     first_channel;
    int     lanes_with_events;
    bit     any_raw;
    bit     certain;
    longint sample;

    if (input_cycle < 0 || record_blocked(input_cycle))
      return;

    slot              = int'(input_cycle % RING);
    chosen_lane       = -1;
    chosen_channel    = -1;
    lanes_with_events = 0;
    any_raw           = 1'b0;

    for (int lane = 0; lane < LANES; lane++) begin
      qualifying    = 0;
      first_channel = -1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (event_ring[slot][channel][lane] == TYPE_NONE)
          continue;
        any_raw = 1'b1;
        if (!model_mask[channel])
          continue;
        if (!level_condition(slot, lane)) begin
          level_blocks++;
          continue;
        end
        qualifying++;
        if (first_channel < 0)
          first_channel = channel;
      end
      if (qualifying == 0)
        continue;
      lanes_with_events++;
      sample = 10 * input_cycle + lane;
      if (sample < holdoff_until) begin
        held_off_lanes++;
        continue;
      end
      if (chosen_lane < 0) begin
        chosen_lane    = lane;
        chosen_channel = first_channel;
        if (qualifying > 1)
          channel_choices++;
      end
    end

    if (any_raw)
      raw_event_cycles++;
    if (chosen_lane < 0)
      return;
    qualified_cycles++;
    if (lanes_with_events > 1)
      lane_choice_cycles++;

    certain = cycle > arm_uncertain_until;
    if (!model_arm && certain)
      return;

    expected_record[input_cycle + LATENCY] =
      pack_record(chosen_channel, chosen_lane, event_ring[slot][chosen_channel][chosen_lane],
                  input_cycle - timestamp_base);
    expected_optional[input_cycle + LATENCY] = !certain;
    if (model_arm)
      holdoff_until = 10 * input_cycle + chosen_lane + model_holdoff;
  endfunction

  // ==========================================================================
  // Record monitor
  // ==========================================================================

  bit     monitor_on          = 1'b0;
  longint relaxed_from        = NEVER;
  longint relaxed_to          = NEVER;
  longint records_seen        = 0;
  longint records_since_reset = 0;
  int     latency_minimum     = 1000;
  int     latency_maximum     = -1;
  int     directed_checks     = 0;
  int     type_count [CHANNELS][8];
  longint record_inputs [$];
  int     record_types  [$];

  function automatic bit relaxed(longint input_cycle);
    return input_cycle >= relaxed_from && input_cycle <= relaxed_to;
  endfunction

  // A record at an edge of the PRBS stimulus of its channel
  function automatic bit prbs_record_ok(logic [63:0] record, longint input_cycle);
    int channel;
    int lane;

    channel = int'(record[63:61]);
    lane    = int'(record[60:57]);
    return prbs_event(channel, 10 * input_cycle + lane) == int'(record[56:54]);
  endfunction

  function automatic void check_output(longint output_cycle);
    logic [63:0] seen;
    logic [63:0] wanted;
    bit          have;
    bit          optional;
    bit          before_reset;
    longint      input_cycle;
    int          channel;
    int          latency;

    seen     = trig_record;
    have     = expected_record.exists(output_cycle);
    wanted   = have ? expected_record[output_cycle] : 64'h0;
    optional = have ? expected_optional[output_cycle] : 1'b0;

    // A reset shorter than the discard delay is released while records from
    // before it still leave, and those carry the old timestamps
    before_reset = output_cycle >= reset_release_cycle &&
                   output_cycle < reset_assert_cycle + discard_delay;

    if (trig_valid) begin
      channel     = int'(seen[63:61]);
      input_cycle = (before_reset ? previous_base : timestamp_base) + longint'(seen[53:0]);
      latency     = int'(output_cycle - input_cycle);
      latency_minimum = latency < latency_minimum ? latency : latency_minimum;
      latency_maximum = latency > latency_maximum ? latency : latency_maximum;
      records_seen++;
      if (!before_reset)
        records_since_reset++;
      type_count[channel][seen[56:54]]++;
      record_inputs.push_back(input_cycle);
      record_types.push_back(int'(seen[56:54]));

      if (latency != LATENCY)
        fail($sformatf("record latency %0d cycles: %s", latency, record_text(seen)));
      if (source_kind[channel] == KIND_PRBS && !prbs_record_ok(seen, input_cycle))
        fail($sformatf("record not at an edge of the PRBS stimulus: %s", record_text(seen)));

      if (have && seen !== wanted) begin
        if (!relaxed(input_cycle))
          fail($sformatf("record %s, expected %s", record_text(seen), record_text(wanted)));
      end else if (!have && !relaxed(input_cycle)) begin
        fail($sformatf("unexpected record %s", record_text(seen)));
      end

      if (directed_record.exists(output_cycle) && seen !== directed_record[output_cycle])
        fail($sformatf("record %s, directed case expects %s", record_text(seen),
                       record_text(directed_record[output_cycle])));
      if (directed_none.exists(output_cycle))
        fail($sformatf("record %s where the directed case expects none", record_text(seen)));
    end else begin
      if (trig_record !== 64'h0)
        fail($sformatf("trig_record %h without trig_valid", trig_record));
      if (have && !optional && !relaxed(output_cycle - LATENCY))
        fail($sformatf("missing record %s", record_text(wanted)));
      if (directed_record.exists(output_cycle))
        fail($sformatf("missing directed record %s",
                       record_text(directed_record[output_cycle])));
    end

    // Directed cases cross-check the model as well
    if (directed_record.exists(output_cycle) || directed_none.exists(output_cycle))
      directed_checks++;
    if (directed_record.exists(output_cycle) && (!have || wanted !== directed_record[output_cycle]))
      fail($sformatf("testbench model disagrees with directed case %s",
                     record_text(directed_record[output_cycle])));
    if (directed_none.exists(output_cycle) && have)
      fail($sformatf("testbench model predicts %s where the directed case expects none",
                     record_text(wanted)));

    expected_record.delete(output_cycle);
    expected_optional.delete(output_cycle);
    directed_record.delete(output_cycle);
    directed_none.delete(output_cycle);
  endfunction

  task automatic expect_directed(longint input_cycle, int channel, int lane, int event_type);
    directed_record[input_cycle + LATENCY] =
      pack_record(channel, lane, event_type, input_cycle - timestamp_base);
  endtask

  task automatic expect_none(longint input_cycle);
    directed_none[input_cycle + LATENCY] = 1'b1;
  endtask

  // ==========================================================================
  // Sample driver and model step
  // ==========================================================================

  always @(negedge clk) begin : driver
    longint input_cycle;
    int     slot;
    int     code;
    int     bin;
    bit     accepted;
    step_t  step;

    input_cycle = cycle;
    slot        = int'(input_cycle % RING);
    accepted    = sample_accepted(input_cycle);

    if (monitor_on)
      check_output(input_cycle);
    watch_step(input_cycle);

    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (!accepted)
        reset_tile_model(channel);
      for (int lane = 0; lane < LANES; lane++) begin
        code = next_code(channel, 10 * input_cycle + lane);
        adc_data[channel][12 * lane +: 12] = code[11:0] ^ 12'h800;
        watch_sample(channel, input_cycle, code);
        event_ring[slot][channel][lane] = TYPE_NONE;
        level_ring[slot][channel][lane] = 1'b0;
        if (!accepted)
          continue;

        step = classify(channel_setting(channel), channel_enabled(channel), code,
                        channel_state[channel]);
        channel_state[channel]          = step.state;
        event_ring[slot][channel][lane] = step.event_type;
        level_ring[slot][channel][lane] = step.state.level[0];

        if (channel == hit_tile) begin
          bin            = bin_of(code);
          hit_total[bin] = hit_total[bin] + 1;
          hit_seen[bin]  = 1'b1;
        end
      end
    end

    for (int b = 0; b < BINS; b++)
      hit_history[slot][b] = hit_total[b];

    evaluate_top(input_cycle - TOP_DELAY);
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  int      access_timeout      = ACCESS_TIMEOUT;
  longint  request_cycle       = 0;
  longint  acknowledge_cycle   = 0;
  realtime request_time        = 0.0;
  int      access_count        = 0;
  bit      register_monitor_on = 1'b0;
  bit      ack_forbidden       = 1'b0;
  bit      ack_timed           = 1'b1;

  // Four-phase handshake, driven and sampled on the falling edge of reg_clk
  task automatic register_access(input bit write, input logic [15:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int waited;

    @(negedge reg_clk);
    reg_req       = 1'b1;
    reg_we        = write;
    reg_addr      = address;
    reg_wdata     = write ? data : 32'h0;
    request_cycle = cycle;
    request_time  = $realtime;
    access_count++;

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < access_timeout);
    read_data         = reg_rdata;
    acknowledge_cycle = cycle;
    if (!reg_ack)
      fail($sformatf("no reg_ack for %s of %h", write ? "write" : "read", address));
    else if (ack_timed && waited != ACK_DELAY)
      fail($sformatf("reg_ack for %h in reg_clk cycle r + %0d", address, waited));
    else if (write && reg_rdata !== 32'h0)
      fail($sformatf("reg_rdata %h on a write acknowledge", reg_rdata));
    reg_req = 1'b0;

    // Address and data may change once the request is dropped
    @(negedge reg_clk);
    reg_we    = 1'b0;
    reg_addr  = ~address;
    reg_wdata = 32'hDEAD_BEEF;
    waited    = 0;
    while (reg_ack && waited < access_timeout) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack)
      fail($sformatf("reg_ack stays high after the request for %h", address));
  endtask

  // Rising edges of reg_clk that found reg_rst_n low. The two-flop
  // synchronizer asserts the bridge reset at the second of them, so reg_ack
  // and reg_rdata must be 0 from the falling edge after it.
  int reset_low_edges   = 0;
  bit request_at_rising = 1'b0;
  bit ack_previous      = 1'b0;

  always @(posedge reg_clk) begin : register_reset_count
    request_at_rising <= reg_req;
    if (reg_rst_n)
      reset_low_edges <= 0;
    else if (reset_low_edges < 2)
      reset_low_edges <= reset_low_edges + 1;
  end

  always @(negedge reg_clk) begin : register_monitor
    if (register_monitor_on && !reg_ack && reg_rdata !== 32'h0)
      fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
    if (ack_forbidden && reg_ack)
      fail("reg_ack during a reset");
    if (reset_low_edges >= 2 && (reg_ack !== 1'b0 || reg_rdata !== 32'h0))
      fail($sformatf("reg_ack %b, reg_rdata %h while the reg_clk reset is synchronized",
                     reg_ack, reg_rdata));
    if (reg_rst_n && reg_ack === 1'b1 && !ack_previous && !request_at_rising)
      fail("reg_ack rises with no request raised");
    ack_previous = reg_ack === 1'b1;
  end

  task automatic register_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;

    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  task automatic check_read(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;

    register_read(address, data);
    if (data !== expected)
      fail($sformatf("%s at %h reads %h, expected %h", what, address, data, expected));
  endtask

  function automatic logic [15:0] tile_address(int tile, logic [7:0] address);
    return 16'h0100 * (tile + 1) + {8'h0, address};
  endfunction

  // ==========================================================================
  // Configuration with model update
  // ==========================================================================

  task automatic top_write(logic [15:0] address, logic [31:0] data);
    case (address)
      TOP_CONTROL: begin
        arm_uncertain_until = NEVER;
        model_arm           = data[0];
      end
      TOP_SOURCE_MASK:   model_mask          = data & 32'hFF;
      TOP_LEVEL_QUALIFY: model_level_qualify = data & 32'hFFFF;
      TOP_HOLDOFF:       model_holdoff       = data & 32'hFF_FFFF;
      default:           ;
    endcase
    register_write(address, data);
    if (address == TOP_CONTROL)
      arm_uncertain_until = acknowledge_cycle + 2;
  endtask

  task automatic tile_write(int tile, logic [7:0] address, logic [31:0] data);
    case (address)
      TILE_CONTROL: begin
        tile_manual[tile] = data[0];
        tile_freeze[tile] = data[1];
        if (!data[0])
          tile_applied[tile] = 1'b0;
      end
      TILE_COMMAND: begin
        if (data[1]) begin
          tile_active[tile] = tile_shadow[tile];
          if (tile_manual[tile])
            tile_applied[tile] = 1'b1;
        end
      end
      TILE_DWELL:         tile_dwell[tile]                = data & 32'hFFF;
      TILE_QUALIFY:       tile_qualify[tile]              = data & 32'h1F_1F1F;
      TILE_FRACTION:      tile_shadow[tile].fraction      = data & 32'hFF_FFFF;
      TILE_HYSTERESIS:    tile_shadow[tile].hysteresis    = data & 32'hFF_FFFF;
      TILE_MANUAL_LOW:    tile_shadow[tile].manual_low    = data & 32'hFFF;
      TILE_MANUAL_MID:    tile_shadow[tile].manual_mid    = data & 32'hFFF;
      TILE_MANUAL_HIGH:   tile_shadow[tile].manual_high   = data & 32'hFFF;
      TILE_UNIT_INTERVAL: tile_shadow[tile].unit_interval = data & 32'hFFF;
      TILE_WIDTH_LIMIT:   tile_shadow[tile].width_limit   = data & 32'hFFFF;
      TILE_RUN_LIMIT:     tile_shadow[tile].run_limit     = data & 32'hFFFF;
      default:            ;
    endcase
    register_write(tile_address(tile, address), data);
  endtask

  task automatic tile_read(int tile, logic [7:0] address, output logic [31:0] data);
    register_read(tile_address(tile, address), data);
  endtask

  task automatic setup_manual(int tile, int low, int mid, int high, int hysteresis);
    if (hysteresis != tile_shadow[tile].hysteresis)
      tile_write(tile, TILE_HYSTERESIS, hysteresis);
    if (low != tile_shadow[tile].manual_low)
      tile_write(tile, TILE_MANUAL_LOW, low);
    if (mid != tile_shadow[tile].manual_mid)
      tile_write(tile, TILE_MANUAL_MID, mid);
    if (high != tile_shadow[tile].manual_high)
      tile_write(tile, TILE_MANUAL_HIGH, high);
    tile_write(tile, TILE_CONTROL, {30'h0, tile_freeze[tile], 1'b1});
    tile_write(tile, TILE_COMMAND, COMMAND_APPLY);
  endtask

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_cycle(longint target);
    do
      @(negedge clk);
    while (cycle < target);
  endtask

  function automatic bit sources_drained();
    for (int channel = 0; channel < CHANNELS; channel++)
      if (pending[channel].size() != 0)
        return 1'b0;
    return scheduled.size() == 0 && rest_change.size() == 0;
  endfunction

  // Constant inputs, so a configuration change cannot alter any record
  task automatic go_quiet(int settle);
    for (int channel = 0; channel < CHANNELS; channel++)
      source_kind[channel] = KIND_IDLE;
    while (!sources_drained())
      @(negedge clk);
    wait_cycles(settle);
  endtask

  task automatic set_sources(int kind, logic [7:0] channels);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channels[channel])
        source_kind[channel] = kind;
  endtask

  // The model learns of the reset at once, because in test mode it judges the
  // first discarded record one cycle before the reset
  task automatic assert_clk_reset_at(longint target);
    reset_assert_cycle  = target;
    reset_release_cycle = NEVER;
    wait_until_cycle(target);
    rst_n               = 1'b0;
    reset_assert_cycle  = cycle;
  endtask

  task automatic release_clk_reset_at(longint target);
    wait_until_cycle(target);
    rst_n               = 1'b1;
    reset_release_cycle = cycle;
    previous_base       = timestamp_base;
    timestamp_base      = cycle + accept_delay;
    records_since_reset = 0;
    reset_top_model();
  endtask

  task automatic start_run();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      source_kind[channel]  = KIND_IDLE;
      rest_code[channel]    = LOW_REST;
      random_state[channel] = 32'h9E37_79B9 ^ (32'h0101_0101 * (channel + 1));
      reset_tile_model(channel);
    end
    for (int b = 0; b < BINS; b++) begin
      hit_total[b] = 0;
      hit_seen[b]  = 1'b0;
      for (int slot = 0; slot < RING; slot++)
        hit_history[slot][b] = 0;
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int type_code = 0; type_code < 8; type_code++)
        type_count[channel][type_code] = 0;

    wait_until_cycle(10);
    monitor_on = 1'b1;
    release_clk_reset_at(20);
    repeat (2) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    wait_until_cycle(timestamp_base + 2);
    register_monitor_on = 1'b1;
    wait_until_cycle(timestamp_base + BRIDGE_SETTLE);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic wait_events_enabled(int tile);
    logic [31:0] status;
    int          polls;

    polls = 0;
    do begin
      tile_read(tile, TILE_STATUS, status);
      polls++;
    end while (!status[2] && polls < 20);
    if (!status[2])
      fail($sformatf("tile %0d never enables events on the workload (STATUS %h)", tile, status));
  endtask

  task automatic test_workload();
    logic [31:0] data;
    realtime     steady_from;
    realtime     clear_time;
    realtime     freeze_time;
    longint      measured_cycles;
    longint      total;
    real         per_cycle;

    watchdog_cycles = 30000;
    start_run();
    set_sources(KIND_PRBS, 8'hFF);
    for (int channel = 0; channel < CHANNELS; channel++)
      tile_auto_ready[channel] = 1'b1;

    // Levels found on every tile, then arm
    for (int tile = 0; tile < CHANNELS; tile++)
      wait_events_enabled(tile);
    top_write(TOP_CONTROL, 32'h1);
    steady_from = $realtime;
    wait_cycles(600);

    // Clear to freeze on tile 0. A clear also drops both levels, and tile 0
    // stays out of the records until its histograms refill.
    relaxed_from  = cycle;
    tile_write(0, TILE_COMMAND, COMMAND_CLEAR);
    clear_time    = request_time;
    relaxed_to    = acknowledge_cycle + 400;
    wait_cycles(1000);
    tile_write(0, TILE_CONTROL, 32'h2);
    freeze_time   = request_time;

    // Both writes pass the same bridge path, so their effects are as many
    // clk cycles apart as their requests. The clear keeps the samples of
    // input cycles m + 6 on and the freeze those up to m - 2, so the bins
    // count seven cycles fewer.
    measured_cycles = longint'((freeze_time - clear_time) / period_ns) - 7;

    tile_read(0, TILE_HALVINGS, data);
    if (data !== 32'h0)
      fail($sformatf("tile 0 halved during the throughput window (HALVINGS %h)", data));
    total = 0;
    for (int b = 0; b < BINS; b++) begin
      tile_read(0, TILE_ABOVE_BIN + b, data);
      total += data[15:0];
      if (data[31:16] !== 16'h0)
        fail($sformatf("above bin %0d halving count %0d", b, data[31:16]));
      tile_read(0, TILE_BELOW_BIN + b, data);
      total += data[15:0];
      if (data[31:16] !== 16'h0)
        fail($sformatf("below bin %0d halving count %0d", b, data[31:16]));
    end
    per_cycle = real'(total) / real'(measured_cycles);
    $display("throughput: %0d hits over %0d cycles between clear and freeze", total,
             measured_cycles);
    if (per_cycle < 10.0 - 10.0 / measured_cycles || per_cycle > 10.0 + 10.0 / measured_cycles)
      fail($sformatf("tile 0 counts %0.3f samples per cycle", per_cycle));

    tile_read(0, TILE_STATUS, data);
    if (data[5:0] !== 6'h17)
      fail($sformatf("tile 0 STATUS %h after the freeze, not locked", data));

    if (records_seen < 1000)
      fail($sformatf("only %0d records on the workload", records_seen));
    if (latency_minimum != LATENCY || latency_maximum != LATENCY)
      fail($sformatf("latency from %0d to %0d cycles", latency_minimum, latency_maximum));

    $display("FIGURE channel_samples_per_cycle %0.3f", per_cycle);
    $display("FIGURE trigger_latency_cycles %0d", latency_maximum);

    // Steady traffic for power: every tile locked and armed, up to the clear
    $display("FIGURE steady_from_ns %0d", $rtoi(steady_from));
    $display("FIGURE steady_to_ns %0d", $rtoi(clear_time));
  endtask

  // ==========================================================================
  // Run: track_step
  // ==========================================================================

  // Step of the levels from (1000, 3000) to (2200, 2800) on channel 0, on the
  // reference model's PRBS7 line. Channel 0 locks at levels 960 and 3008,
  // whose thresholds are 1168, 1984 and 2800, and its records follow the
  // step until the old base's mode bin has been quiet for a lock window.
  task automatic test_track_step();
    int          locked_line [$];
    int          stepped_line [$];
    longint      start;
    longint      step;
    int          runt_records;
    int          other_records;
    logic [31:0] data;

    watchdog_cycles = 20000;
    start_run();

    // The levels form from the line alone: a clear drops the resting samples
    rest_code[0] = 1000;
    tile_write(0, TILE_DECAY, 1024);
    tile_write(0, TILE_COMMAND, COMMAND_CLEAR);
    auto_low[0]        = 1168;
    auto_mid[0]        = 1984;
    auto_high[0]       = 2800;
    tile_auto_ready[0] = 1'b1;
    model_line(10 * 700, 1000, 2000, 8, 1, locked_line);
    model_line(10 * 500, 2200, 600, 8, 5, stepped_line);
    start = cycle + 5;
    step  = start + 700;
    put_codes(0, start, 0, locked_line);
    put_shape(0, step, 0, stepped_line, 2200);

    wait_events_enabled(0);
    check_read(tile_address(0, TILE_BASE_LEVEL), 960, "tile 0 BASE_LEVEL");
    check_read(tile_address(0, TILE_TOP_LEVEL), 3008, "tile 0 TOP_LEVEL");
    watch_lock(0, bin_of(1000), bin_of(3000), 1984, 32);
    top_write(TOP_SOURCE_MASK, 32'h01);
    top_write(TOP_CONTROL, 32'h1);
    if (cycle > step - 100)
      fail($sformatf("armed in cycle %0d, too close to the step in cycle %0d", cycle, step));
    wait_until_cycle(step + 200);

    runt_records  = 0;
    other_records = 0;
    foreach (record_inputs[i])
      if (record_inputs[i] >= step && (record_types[i] == TYPE_RUNT_HIGH || record_types[i] == TYPE_RUNT_LOW))
        runt_records++;
      else if (record_inputs[i] >= step)
        other_records++;
    $display("level step in cycle %0d: events off from input cycle %0d, %0d runt and %0d other records after the step",
             step, watch_off_input, runt_records, other_records);
    $display("FIGURE track_step_runt_records %0d", runt_records);
    if (!watch_lost)
      fail("channel 0 kept its lock after the step");
    if (runt_records == 0)
      fail("no runt record between the step and the loss of lock");
    tile_read(0, TILE_STATUS, data);
    if (data[2] !== 1'b0 || data[5:4] == 2'd1)
      fail($sformatf("tile 0 STATUS %h after the step", data));
    go_quiet(20);
    check_read(TOP_TRIGGER_COUNT, records_since_reset, "TRIGGER_COUNT");
  endtask

  // ==========================================================================
  // Run: track_sort
  // ==========================================================================

  // Channel 0 rests at its base of 1088 (bin 8), and a burst of ten cycles at
  // a top level forms the top. With the base, top 2112 gives mid 1600 and top
  // 2880 gives mid 1984, each more than a bin from the other. The burst ends
  // before the clear of its sorting, so only the base forms again and
  // THRESHOLD_MID shows the starting mid that the sorting loaded. A sorting
  // that must wait leaves both levels valid from the burst's counts, because
  // DECAY 0 gives no tick and no halving.
  localparam int SORT_BASE  = 1088;
  localparam int SORT_BURST = 10;

  task automatic sort_burst(int top, logic [31:0] status, int mid, string when);
    int     codes [$];
    longint start;

    repeat (LANES * SORT_BURST)
      codes.push_back(top);
    start = cycle + 5;
    put_codes(0, start, 0, codes);
    wait_until_cycle(start + 60);

    check_read(tile_address(0, TILE_STATUS), status, {"tile 0 STATUS ", when});
    check_read(tile_address(0, TILE_THRESHOLD_MID), mid, {"tile 0 THRESHOLD_MID ", when});
    check_read(tile_address(0, TILE_STATUS), status, {"tile 0 STATUS later ", when});
  endtask

  task automatic test_track_sort();
    watchdog_cycles = 6000;
    start_run();

    // No tick, and a lock window longer than the run
    tile_write(0, TILE_DECAY, 0);
    tile_write(0, TILE_LOCK_WINDOW, 4095);
    rest_code[0] = SORT_BASE;
    tile_write(0, TILE_COMMAND, COMMAND_CLEAR);
    wait_cycles(60);
    check_read(tile_address(0, TILE_STATUS), 32'h02, "tile 0 STATUS after the clear");
    check_read(tile_address(0, TILE_THRESHOLD_MID), 2048, "tile 0 THRESHOLD_MID after the clear");

    // Two sortings, then the third waits
    sort_burst(2112, 32'h02, 1600, "after the first sorting");
    sort_burst(2880, 32'h02, 1984, "after the second sorting");
    sort_burst(2112, 32'h03, 1600, "while the third sorting waits");

    // The clear loads mid 1600 and allows two sortings again
    tile_write(0, TILE_COMMAND, COMMAND_CLEAR);
    wait_cycles(60);
    check_read(tile_address(0, TILE_STATUS), 32'h02, "tile 0 STATUS after the second clear");
    check_read(tile_address(0, TILE_THRESHOLD_MID), 1600,
               "tile 0 THRESHOLD_MID after the second clear");
    sort_burst(2880, 32'h02, 1984, "after the first sorting past the clear");
    sort_burst(2112, 32'h02, 1600, "after the second sorting past the clear");
    sort_burst(2880, 32'h03, 1984, "while the third sorting past the clear waits");
    check_read(tile_address(0, TILE_TOP_LEVEL), 2880, "tile 0 TOP_LEVEL while a sorting waits");
    check_read(tile_address(0, TILE_BASE_LEVEL), SORT_BASE,
               "tile 0 BASE_LEVEL while a sorting waits");
  endtask

  // ==========================================================================
  // Run: readback
  // ==========================================================================

  task automatic test_readback();
    logic [31:0] live   [2 * BINS];
    logic [31:0] frozen [2 * BINS];
    logic [31:0] again  [2 * BINS];
    longint      start  [2 * BINS];
    longint      finish [BINS];
    logic [31:0] data;
    int          halving_steps;
    int          bin;
    int          lower;
    longint      upper;
    int          distinct;
    int          mid_lowest;
    int          mid_highest;

    watchdog_cycles = 40000;
    hit_tile        = 0;
    start_run();
    set_sources(KIND_PRBS, 8'hFF);
    for (int channel = 0; channel < CHANNELS; channel++)
      tile_auto_ready[channel] = 1'b1;

    // Decay every 1000 cycles, so readbacks straddle halvings
    tile_write(0, TILE_DECAY, 1000);
    for (int tile = 0; tile < CHANNELS; tile++)
      wait_events_enabled(tile);
    top_write(TOP_CONTROL, 32'h1);

    // Live readback
    for (int i = 0; i < 2 * BINS; i++) begin
      tile_read(0, i < BINS ? TILE_ABOVE_BIN + i : TILE_BELOW_BIN + i - BINS, live[i]);
      start[i] = hit_history[int'((request_cycle - 3) % RING)][i % BINS];
    end

    // Frozen readbacks
    tile_write(0, TILE_CONTROL, 32'h2);
    for (int b = 0; b < BINS; b++)
      finish[b] = hit_history[int'(acknowledge_cycle % RING)][b];
    for (int i = 0; i < 2 * BINS; i++)
      tile_read(0, i < BINS ? TILE_ABOVE_BIN + i : TILE_BELOW_BIN + i - BINS, frozen[i]);
    for (int i = 0; i < 2 * BINS; i++)
      tile_read(0, i < BINS ? TILE_ABOVE_BIN + i : TILE_BELOW_BIN + i - BINS, again[i]);
    tile_read(0, TILE_HALVINGS, data);

    // Frozen readbacks agree
    for (int i = 0; i < 2 * BINS; i++) begin
      if (frozen[i] !== again[i])
        fail($sformatf("frozen readbacks differ at word %0d: %h then %h", i, frozen[i], again[i]));
      if (frozen[i][31:16] !== data[15:0])
        fail($sformatf("frozen word %0d halving count %0d, HALVINGS %0d", i, frozen[i][31:16],
                       data[15:0]));
    end

    // Every automatic mid lies between these two, whatever the noise
    mid_lowest  = (level_of(PRBS_BASE - PRBS_NOISE) + level_of(PRBS_TOP - PRBS_NOISE)) / 2;
    mid_highest = (level_of(PRBS_BASE + PRBS_NOISE) + level_of(PRBS_TOP + PRBS_NOISE)) / 2;

    // Live readback against the frozen one, rescaled by its halvings
    distinct = 0;
    for (int i = 0; i < 2 * BINS; i++) begin
      bin           = i % BINS;
      halving_steps = int'(16'(frozen[i][31:16] - live[i][31:16]));
      if (i > 0 && live[i][31:16] != live[i - 1][31:16])
        distinct++;
      if (i > 0 && 16'(live[i][31:16] - live[i - 1][31:16]) > 16'd100)
        fail($sformatf("halving count falls during the live readback at word %0d", i));
      lower = halving_steps >= 16 ? 0 : int'(live[i][15:0]) >> halving_steps;
      upper = lower + finish[bin] - start[i];
      if (int'(frozen[i][15:0]) < lower || int'(frozen[i][15:0]) > upper)
        fail($sformatf("bin word %0d: live %0d at halving %0d, frozen %0d at halving %0d%s",
                       i, live[i][15:0], live[i][31:16], frozen[i][15:0], frozen[i][31:16],
                       $sformatf(", bound %0d to %0d", lower, upper)));
      if (!hit_seen[bin] && (live[i][15:0] != 0 || frozen[i][15:0] != 0))
        fail($sformatf("bin word %0d counts samples that never fell in it", i));
      if (i < BINS && ((bin + 1) << BIN_SHIFT) <= mid_lowest && frozen[i][15:0] != 0)
        fail($sformatf("above bin %0d counts %0d below every possible mid", bin, frozen[i][15:0]));
      if (i >= BINS && (bin << BIN_SHIFT) >= mid_highest && frozen[i][15:0] != 0)
        fail($sformatf("below bin %0d counts %0d above every possible mid", bin, frozen[i][15:0]));
    end
    if (distinct == 0)
      fail("live readback straddled no halving");
    $display("readback: live readback saw %0d halving steps, frozen halving count %0d", distinct,
             data[15:0]);
  endtask

  // ==========================================================================
  // Run: runt
  // ==========================================================================

  task automatic test_runt();
    logic [31:0] data;
    longint      base;
    longint      shelf;

    watchdog_cycles = 30000;
    start_run();

    // Manual thresholds, DR1 shelf on tile 2 with a run test on runt_low,
    // dwell events on tile 4
    for (int tile = 0; tile < CHANNELS; tile++) begin
      if (tile == 2) begin
        tile_write(2, TILE_RUN_LIMIT, 32'h0505);
        tile_write(2, TILE_QUALIFY, 32'h0008_001F);
        setup_manual(2, 1200, 2050, 2900, 32'h0008_4A08);
      end else if (tile == 5) begin
        setup_manual(5, 800, 1900, 3300, 32'h0008_0808);
      end else if (tile == 4) begin
        tile_write(4, TILE_DWELL, 6);
        setup_manual(4, 1024, 2048, 3072, 32'h0008_0808);
      end else if (tile == 0) begin
        // Zero samples per UI: a maximum of 1 UI is 0 samples, so only
        // swings with no sample in the band pass
        tile_write(0, TILE_UNIT_INTERVAL, 0);
        tile_write(0, TILE_WIDTH_LIMIT, 32'h0101);
        tile_write(0, TILE_QUALIFY, 32'h0000_031F);
        setup_manual(0, 1024, 2048, 3072, 32'h0008_0808);
      end else begin
        setup_manual(tile, 1024, 2048, 3072, 32'h0008_0808);
      end
    end
    top_write(TOP_CONTROL, 32'h1);
    wait_cycles(20);

    // Single runts and swings, then lane and channel choices
    base = cycle + 10;
    put_shape(0, base,      3, '{BAND_LOW, BAND_LOW, LOW_REST}, LOW_REST);
    expect_directed(base, 0, 5, TYPE_RUNT_HIGH);
    put_shape(1, base + 3,  8, '{BAND_LOW, HIGH_REST}, HIGH_REST);
    expect_directed(base + 3, 1, 9, TYPE_RISE);
    put_shape(1, base + 6,  8, '{BAND_HIGH, BAND_HIGH, HIGH_REST}, HIGH_REST);
    expect_directed(base + 7, 1, 0, TYPE_RUNT_LOW);
    put_shape(1, base + 9,  0, '{LOW_REST}, LOW_REST);
    expect_directed(base + 9, 1, 0, TYPE_FALL);
    put_shape(3, base + 12, 7, '{HIGH_REST}, HIGH_REST);
    expect_directed(base + 12, 3, 7, TYPE_RISE);
    put_shape(3, base + 13, 2, '{BAND_HIGH, BAND_HIGH, BAND_LOW, LOW_REST}, LOW_REST);
    expect_directed(base + 13, 3, 5, TYPE_FALL);
    put_shape(4, base + 16, 1, '{BAND_HIGH, LOW_REST}, LOW_REST);
    expect_directed(base + 16, 4, 2, TYPE_RUNT_HIGH);
    put_shape(5, base + 19, 6, '{BAND_LOW, LOW_REST}, LOW_REST);
    expect_directed(base + 19, 5, 7, TYPE_RUNT_HIGH);
    put_shape(6, base + 22, 8, '{BAND_LOW, BAND_HIGH, HIGH_REST}, HIGH_REST);
    expect_directed(base + 23, 6, 0, TYPE_RISE);
    put_shape(7, base + 25, 5, '{BAND_LOW, BAND_LOW, BAND_LOW, BAND_LOW, BAND_LOW, BAND_LOW,
                                 BAND_LOW, BAND_LOW, BAND_LOW, BAND_LOW, BAND_LOW, BAND_LOW,
                                 LOW_REST}, LOW_REST);
    expect_directed(base + 26, 7, 7, TYPE_RUNT_HIGH);

    put_shape(5, base + 30, 1, '{BAND_LOW, LOW_REST}, LOW_REST);
    put_shape(1, base + 30, 5, '{BAND_LOW, LOW_REST}, LOW_REST);
    expect_directed(base + 30, 5, 2, TYPE_RUNT_HIGH);
    put_shape(6, base + 33, 3, '{BAND_HIGH, HIGH_REST}, HIGH_REST);
    put_shape(3, base + 33, 3, '{BAND_LOW, LOW_REST}, LOW_REST);
    expect_directed(base + 33, 3, 4, TYPE_RUNT_HIGH);
    put_shape(0, base + 36, 8, '{BAND_LOW, LOW_REST}, LOW_REST);
    put_shape(7, base + 36, 8, '{BAND_LOW, LOW_REST}, LOW_REST);
    expect_directed(base + 36, 0, 9, TYPE_RUNT_HIGH);
    put_shape(7, base + 38, 9, '{BAND_LOW, LOW_REST}, LOW_REST);
    put_shape(0, base + 39, 0, '{BAND_LOW, LOW_REST}, LOW_REST);
    expect_directed(base + 39, 7, 0, TYPE_RUNT_HIGH);
    put_shape(2, base + 42, 3, '{BAND_LOW, LOW_REST}, LOW_REST);
    put_shape(4, base + 42, 3, '{BAND_LOW, LOW_REST}, LOW_REST);
    put_shape(1, base + 42, 2, '{BAND_LOW, LOW_REST}, LOW_REST);
    expect_directed(base + 42, 1, 3, TYPE_RUNT_HIGH);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (channel == 1)
        put_shape(1, base + 45, 6, '{HIGH_REST}, HIGH_REST);
      else if (channel == 6)
        put_shape(6, base + 45, 6, '{LOW_REST}, LOW_REST);
      else
        put_shape(channel, base + 45, 5, '{BAND_LOW, LOW_REST}, LOW_REST);
    end
    expect_directed(base + 45, 0, 6, TYPE_RUNT_HIGH);
    put_shape(6, base + 48, 9, '{HIGH_REST}, HIGH_REST);
    put_shape(1, base + 48, 8, '{BAND_HIGH, HIGH_REST}, HIGH_REST);
    expect_directed(base + 48, 1, 9, TYPE_RUNT_LOW);

    // Noisy shelf at mid (2050 +- 74) on channel 2, then runs of 21, 12,
    // 18 and 22 samples ahead of runt_low against a 5 UI run limit
    shelf = base + 55;
    put_shape(2, shelf, 0, '{900, 1500, 2010, 2090, 2000, 2110, 2150, 2700, 3300, 3850}, 3850);
    expect_directed(shelf, 2, 8, TYPE_RISE);
    put_shape(2, shelf + 2, 7, '{2400, 2400, 3850}, 3850);
    expect_directed(shelf + 2, 2, 9, TYPE_RUNT_LOW);
    put_shape(2, shelf + 4, 0, '{2000, 1100}, LOW_REST);
    expect_directed(shelf + 4, 2, 1, TYPE_FALL);
    put_shape(2, shelf + 6, 3, '{BAND_HIGH, 3850}, 3850);
    expect_directed(shelf + 6, 2, 4, TYPE_RISE);
    put_shape(2, shelf + 7, 5, '{2400, 2400, 3850}, 3850);
    expect_none(shelf + 7);
    put_shape(2, shelf + 8, 0, '{1100}, LOW_REST);
    expect_directed(shelf + 8, 2, 0, TYPE_FALL);
    put_shape(2, shelf + 9, 0, '{BAND_HIGH, 3850}, 3850);
    expect_directed(shelf + 9, 2, 1, TYPE_RISE);
    put_shape(2, shelf + 10, 8, '{2400, 2400, 3850}, 3850);
    expect_directed(shelf + 11, 2, 0, TYPE_RUNT_LOW);
    put_shape(2, shelf + 13, 0, '{1100}, LOW_REST);
    expect_directed(shelf + 13, 2, 0, TYPE_FALL);
    put_shape(2, shelf + 14, 0, '{BAND_HIGH, 3850}, 3850);
    expect_directed(shelf + 14, 2, 1, TYPE_RISE);
    put_shape(2, shelf + 16, 2, '{2400, 2400, 3850}, 3850);
    expect_none(shelf + 16);
    put_shape(2, shelf + 18, 0, '{1100}, LOW_REST);
    expect_directed(shelf + 18, 2, 0, TYPE_FALL);
    wait_until_cycle(shelf + 40);

    // Random runts and swings on every channel
    set_sources(KIND_RANDOM, 8'hFF);
    wait_cycles(300);
    go_quiet(30);

    check_read(TOP_TRIGGER_COUNT, records_since_reset, "TRIGGER_COUNT");
    tile_read(2, TILE_STATUS, data);
    if (data[3:2] !== 2'b11)
      fail($sformatf("tile 2 STATUS %h in manual mode", data));
    check_read(tile_address(2, TILE_THRESHOLD_LOW),  1200, "tile 2 THRESHOLD_LOW");
    check_read(tile_address(2, TILE_THRESHOLD_MID),  2050, "tile 2 THRESHOLD_MID");
    check_read(tile_address(2, TILE_THRESHOLD_HIGH), 2900, "tile 2 THRESHOLD_HIGH");

    if (directed_checks != 29)
      fail($sformatf("%0d of 29 directed cases checked", directed_checks));
    if (channel_choices == 0 || lane_choice_cycles == 0)
      fail("no cycle chose between channels or lanes");
    for (int type_code = TYPE_RISE; type_code <= TYPE_DWELL; type_code++) begin
      int count;

      count = 0;
      for (int channel = 0; channel < CHANNELS; channel++)
        count += type_count[channel][type_code];
      if (count == 0)
        fail($sformatf("no record of type %0d", type_code));
    end
  endtask

  // ==========================================================================
  // Run: cross
  // ==========================================================================

  task automatic test_cross();
    int unsigned masks  [9] = '{32'hFF, 32'h00, 32'hA5, 32'hFF, 32'hFF, 32'h5A, 32'hFF, 32'h01,
                                32'hFF};
    int unsigned levels [9] = '{32'h0000, 32'h0000, 32'h0000, 32'h0004, 32'h0080, 32'h2001,
                                32'h0300, 32'h0001, 32'h0410};
    longint      records_before;
    int          blocks_before;

    watchdog_cycles = 30000;
    start_run();
    for (int tile = 0; tile < CHANNELS; tile++)
      setup_manual(tile, 1024, 2048, 3072, 32'h0008_0808);
    top_write(TOP_CONTROL, 32'h1);

    for (int phase = 0; phase < 9; phase++) begin
      go_quiet(25);
      top_write(TOP_SOURCE_MASK, masks[phase]);
      top_write(TOP_LEVEL_QUALIFY, levels[phase]);
      wait_cycles(15);
      records_before = records_seen;
      blocks_before = level_blocks;
      set_sources(KIND_RANDOM, 8'hFF);
      wait_cycles(100);
      go_quiet(25);
      $display("cross: mask %h level qualify %h gives %0d records", masks[phase], levels[phase],
               records_seen - records_before);
      if (masks[phase] == 0 || levels[phase] == 32'h0300) begin
        if (records_seen != records_before)
          fail($sformatf("records with mask %h level qualify %h", masks[phase], levels[phase]));
      end else if (records_seen == records_before) begin
        fail($sformatf("no record with mask %h level qualify %h", masks[phase], levels[phase]));
      end
      if (levels[phase] != 0 && level_blocks == blocks_before)
        fail($sformatf("level qualify %h blocked no event", levels[phase]));
    end
  endtask

  // ==========================================================================
  // Run: holdoff
  // ==========================================================================

  task automatic test_holdoff();
    int     holdoffs [6] = '{0, 1, 7, 10, 25, 1000};
    int     previous;
    longint records_before;
    int     held_before;

    watchdog_cycles = 30000;
    start_run();
    for (int tile = 0; tile < CHANNELS; tile++)
      setup_manual(tile, 1024, 2048, 3072, 32'h0008_0808);
    top_write(TOP_CONTROL, 32'h1);

    previous = 0;
    foreach (holdoffs[i]) begin
      go_quiet(20 + (previous > holdoffs[i] ? previous : holdoffs[i]) / 10);
      top_write(TOP_HOLDOFF, holdoffs[i]);
      check_read(TOP_HOLDOFF, holdoffs[i], "HOLDOFF");
      wait_cycles(15);
      records_before = records_seen;
      held_before    = held_off_lanes;
      set_sources(KIND_RANDOM, 8'hFF);
      wait_cycles(holdoffs[i] >= 100 ? 450 : 80);
      go_quiet(20);
      $display("holdoff %0d: %0d records, %0d lanes held off", holdoffs[i],
               records_seen - records_before, held_off_lanes - held_before);
      if (records_seen - records_before < 3)
        fail($sformatf("holdoff %0d gives only %0d records", holdoffs[i],
                       records_seen - records_before));
      if (holdoffs[i] >= 7 && held_off_lanes == held_before)
        fail($sformatf("holdoff %0d held off nothing", holdoffs[i]));
      previous = holdoffs[i];
    end
  endtask

  // ==========================================================================
  // Run: shadow
  // ==========================================================================

  task automatic check_thresholds(int tile, int low, int mid, int high, string when);
    check_read(tile_address(tile, TILE_THRESHOLD_LOW),  low,  {"THRESHOLD_LOW ", when});
    check_read(tile_address(tile, TILE_THRESHOLD_MID),  mid,  {"THRESHOLD_MID ", when});
    check_read(tile_address(tile, TILE_THRESHOLD_HIGH), high, {"THRESHOLD_HIGH ", when});
  endtask

  task automatic apply_quietly(int tile);
    go_quiet(20);
    tile_write(tile, TILE_COMMAND, COMMAND_APPLY);
    wait_cycles(20);
  endtask

  task automatic test_shadow();
    int runts_before;
    int swings_before;

    watchdog_cycles = 30000;
    start_run();
    setup_manual(0, 1000, 2048, 3000, 32'h0008_0808);
    setup_manual(3, 1000, 2048, 3000, 32'h0008_0808);
    setup_manual(6, 1000, 2048, 3000, 32'h0008_0808);
    top_write(TOP_CONTROL, 32'h1);

    // Shadow writes low first, under traffic
    set_sources(KIND_SHADOW, 8'h49);
    check_thresholds(0, 1000, 2048, 3000, "before the writes");
    tile_write(0, TILE_MANUAL_LOW, 1500);
    check_read(tile_address(0, TILE_THRESHOLD_LOW), 1000, "THRESHOLD_LOW after a shadow write");
    check_read(tile_address(0, TILE_MANUAL_LOW), 1500, "MANUAL_LOW shadow");
    tile_write(0, TILE_MANUAL_MID, 2000);
    tile_write(0, TILE_MANUAL_HIGH, 2400);
    check_thresholds(0, 1000, 2048, 3000, "after the shadow writes");
    wait_cycles(100);
    apply_quietly(0);

    runts_before  = type_count[0][TYPE_RUNT_HIGH];
    swings_before = type_count[0][TYPE_RISE];
    set_sources(KIND_SHADOW, 8'h49);
    check_thresholds(0, 1500, 2000, 2400, "after apply");
    wait_cycles(150);
    if (type_count[0][TYPE_RISE] == swings_before)
      fail("channel 0 gives no rise on the new set");

    // Shadow writes high first, under traffic
    tile_write(0, TILE_MANUAL_HIGH, 2900);
    check_read(tile_address(0, TILE_THRESHOLD_HIGH), 2400, "THRESHOLD_HIGH after a shadow write");
    tile_write(0, TILE_MANUAL_MID, 2048);
    tile_write(0, TILE_MANUAL_LOW, 1100);
    check_thresholds(0, 1500, 2000, 2400, "after the second shadow writes");
    wait_cycles(100);
    apply_quietly(0);

    set_sources(KIND_SHADOW, 8'h49);
    check_thresholds(0, 1100, 2048, 2900, "after the second apply");
    wait_cycles(150);
    if (type_count[0][TYPE_RUNT_HIGH] == runts_before)
      fail("channel 0 gives no runt on the last set");
    go_quiet(20);
  endtask

  // ==========================================================================
  // Run: rst
  // ==========================================================================

  // Tile 4's request cycle m for a freeze that waited through a clk reset.
  // Input cycle w + k puts its ten samples in bin k, for k from 1 to 23, and
  // every other cycle rests in bin 0. The freeze keeps the samples of input
  // cycles up to m - 2, so the highest tagged bin that counts gives m.
  // Returns m - (e + 3), counted from the first cycle after the clk reset.
  task automatic settle_after_reset(int offset, output longint settle);
    longint      release_at;
    longint      first_out;
    longint      window;
    logic [31:0] data;
    int          lowest;
    int          highest;
    int          middle;
    int          tags [$];

    settle       = -1;
    rest_code[4] = 64;
    @(negedge reg_clk);
    release_at = cycle + 40 + offset;
    window     = release_at + RESET_DELAY + BRIDGE_SETTLE - 10;
    for (int k = 1; k < BINS; k++) begin
      tags = {};
      repeat (10) tags.push_back(128 * k + 64);
      put_codes(4, window + k, 0, tags);
    end
    fork
      begin
        assert_clk_reset_at(cycle + 10);
        release_clk_reset_at(release_at);
      end
      begin
        wait_until_cycle(cycle + 20);
        access_timeout = 400;
        ack_timed      = 1'b0;
        register_write(tile_address(4, TILE_CONTROL), 32'h2);
        access_timeout = ACCESS_TIMEOUT;
        ack_timed      = 1'b1;
      end
    join
    first_out = reset_release_cycle + RESET_DELAY;
    if (acknowledge_cycle > first_out + BRIDGE_SETTLE + 10 * ACK_DELAY)
      fail($sformatf("freeze raised in a clk reset acknowledged %0d cycles after it",
                     acknowledge_cycle - first_out));

    // Counted bins run from bin 1 up to the freeze
    tile_read(4, TILE_BELOW_BIN + 1, data);
    if (data[15:0] != 10) begin
      fail($sformatf("freeze raised in a clk reset reached tile 4 before input cycle %0d + 2",
                     window + 1));
      return;
    end
    tile_read(4, TILE_ABOVE_BIN + BINS - 1, data);
    if (data[15:0] != 0) begin
      fail($sformatf("freeze raised in a clk reset reached tile 4 after input cycle %0d + 2",
                     window + BINS - 1));
      return;
    end
    lowest  = 1;
    highest = BINS - 1;
    while (highest - lowest > 1) begin
      middle = (lowest + highest) / 2;
      tile_read(4, middle < 16 ? TILE_BELOW_BIN + middle : TILE_ABOVE_BIN + middle, data);
      if (data[15:0] == 10)
        lowest = middle;
      else if (data[15:0] == 0)
        highest = middle;
      else begin
        fail($sformatf("tile 4 bin %0d counts %0d of the 10 samples of its input cycle", middle,
                       data[15:0]));
        return;
      end
    end
    settle = window + lowest + 2 - first_out;
  endtask

  task automatic read_during_reset(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    longint      settled;

    access_timeout = 400;
    ack_timed      = 1'b0;
    register_read(address, data);
    access_timeout = ACCESS_TIMEOUT;
    ack_timed      = 1'b1;
    // Served once the bridge settles, and no slower than a plain access
    settled = reset_release_cycle + accept_delay + BRIDGE_SETTLE;
    if (acknowledge_cycle < settled || acknowledge_cycle > settled + 10 * ACK_DELAY)
      fail($sformatf("%s acknowledged at cycle %0d, %0d cycles after the clk reset", what,
                     acknowledge_cycle, acknowledge_cycle - reset_release_cycle - accept_delay));
    if (data !== expected)
      fail($sformatf("%s reads %h after the reset, expected %h", what, data, expected));
  endtask

  // A read of tile 3 with a clk reset of one cycle that starts offset clk
  // cycles after reg_req rises. Returns 1 when the read was cut and served
  // again after the reset, 0 when it completed before the reset.
  task automatic read_across_short_reset(int offset, output bit cut);
    logic [31:0] data;
    longint      raised;
    longint      settled;
    int          waited;

    tile_write(3, TILE_MANUAL_LOW, 32'h0AB);

    // reg_req rises at the next falling edge of reg_clk, ten clk cycles on
    @(negedge reg_clk);
    raised = cycle + 10;
    fork
      begin
        assert_clk_reset_at(raised + offset);
        release_clk_reset_at(raised + offset + 1);
      end
      begin
        access_timeout = 400;
        ack_timed      = 1'b0;
        register_read(tile_address(3, TILE_MANUAL_LOW), data);
        access_timeout = ACCESS_TIMEOUT;
        ack_timed      = 1'b1;
      end
    join

    waited  = int'((acknowledge_cycle - raised) / 10);
    settled = reset_release_cycle + accept_delay + BRIDGE_SETTLE;
    cut     = !(data === 32'h0AB && waited == ACK_DELAY);
    if (cut && (data !== 32'd1024 || acknowledge_cycle < settled))
      fail($sformatf("read of tile 3 with a one-cycle clk reset %0d cycles after reg_req: %h acknowledged in reg_clk cycle r + %0d",
                     offset, data, waited));

    // The next access must not meet the bridge still settling
    wait_until_cycle(settled);
  endtask

  task automatic test_rst();
    longint      settle;
    logic [31:0] data;
    longint      assert_at;
    longint      release_at;
    longint      first_accepted;
    longint      records_before;
    int          pattern [4] = '{3900, 2900, 1200, 200};
    int          completed_at;
    bit          cut;

    watchdog_cycles = 30000;
    start_run();
    rest_code[1] = 1000;
    setup_manual(0, 1024, 2048, 3072, 32'h0008_0808);
    top_write(TOP_SOURCE_MASK, 32'h01);
    tile_write(3, TILE_MANUAL_LOW, 32'h123);
    top_write(TOP_CONTROL, 32'h1);

    // A runt in every cycle on channel 0
    set_sources(KIND_TRAIN, 8'h01);
    wait_cycles(60);

    // Channel 1 presents the DR3 falling edge until the last reset cycle,
    // ten samples of 2600 in the first accepted cycle, then 1000
    assert_at      = cycle + 20;
    release_at     = assert_at + 200;
    first_accepted = release_at + RESET_DELAY;
    for (longint sample = 10 * (assert_at - 12); sample < 10 * first_accepted; sample++)
      scheduled[sample_key(1, sample)] = pattern[int'(sample % 4)];
    put_shape(1, first_accepted, 0, '{2600, 2600, 2600, 2600, 2600, 2600, 2600, 2600, 2600, 2600},
              1000);

    fork
      begin
        assert_clk_reset_at(assert_at);
        release_clk_reset_at(release_at);
      end
      begin
        wait_until_cycle(assert_at + 30);
        ack_forbidden = 1'b1;
        wait (rst_n === 1'b1);
        ack_forbidden = 1'b0;
      end
      begin
        wait_until_cycle(assert_at + 25);
        read_during_reset(TOP_SOURCE_MASK, 32'hFF, "SOURCE_MASK raised during the reset");
      end
    join

    // Samples inside the reset never reach the histograms
    check_read(tile_address(1, TILE_ABOVE_BIN + bin_of(3900)), 0,  "tile 1 above bin of 3900");
    check_read(tile_address(1, TILE_ABOVE_BIN + bin_of(2900)), 0,  "tile 1 above bin of 2900");
    check_read(tile_address(1, TILE_BELOW_BIN + bin_of(1200)), 0,  "tile 1 below bin of 1200");
    check_read(tile_address(1, TILE_BELOW_BIN + bin_of(200)),  0,  "tile 1 below bin of 200");
    check_read(tile_address(1, TILE_ABOVE_BIN + bin_of(2600)), 10, "tile 1 above bin of 2600");
    tile_read(1, TILE_BELOW_BIN + bin_of(1000), data);
    if (data[15:0] == 0)
      fail("tile 1 counts no sample after the reset");

    // Configuration is back at reset values
    check_read(TOP_CONTROL, 0, "CONTROL after the reset");
    check_read(TOP_TRIGGER_COUNT, 0, "TRIGGER_COUNT after the reset");
    check_read(tile_address(3, TILE_MANUAL_LOW), 1024, "tile 3 MANUAL_LOW after the reset");
    check_read(tile_address(0, TILE_STATUS), 32'h2, "tile 0 STATUS after the reset");

    // Records again, counted from the first accepted cycle
    setup_manual(0, 1024, 2048, 3072, 32'h0008_0808);
    top_write(TOP_CONTROL, 32'h1);
    records_before = records_since_reset;
    wait_cycles(100);
    if (records_since_reset - records_before < 90)
      fail($sformatf("only %0d records after the reset", records_since_reset - records_before));

    // A reset sampled low at one edge alone, with a record in every cycle.
    // The records in flight are discarded, and none follows until the block
    // is armed again.
    assert_at = cycle + 10;
    assert_clk_reset_at(assert_at);
    release_clk_reset_at(assert_at + 1);
    wait_cycles(LATENCY + 20);
    if (records_since_reset != 0)
      fail($sformatf("%0d records after a one-cycle clk reset with CONTROL.arm cleared",
                     records_since_reset));
    wait_until_cycle(reset_release_cycle + accept_delay + BRIDGE_SETTLE);
    check_read(TOP_TRIGGER_COUNT, 0, "TRIGGER_COUNT after a one-cycle reset");
    check_read(TOP_CONTROL, 0, "CONTROL after a one-cycle reset");
    tile_write(3, TILE_MANUAL_LOW, 32'h0AB);

    // A short reset, and an access raised in the first reg_clk cycle after it
    assert_at  = cycle + 10;
    release_at = assert_at + 30;
    assert_clk_reset_at(assert_at);
    release_clk_reset_at(release_at);
    read_during_reset(tile_address(3, TILE_MANUAL_LOW), 1024,
                      "tile 3 MANUAL_LOW raised after the reset");
    check_read(TOP_TRIGGER_COUNT, 0, "TRIGGER_COUNT after the second reset");
    wait_cycles(50);

    // The bridge's clk side takes no request in the 64 cycles after the clk
    // reset, and its broadcast is registered, so a write raised during the
    // reset reaches a tile exactly 65 cycles after it. The reg_clk
    // phase of the release moves by three clk cycles each time.
    for (int offset = 0; offset < 10; offset += 3) begin
      settle_after_reset(offset, settle);
      $display("freeze raised in a clk reset released at reg_clk phase %0d: tile request %0d cycles after the reset",
               offset, settle);
      if (offset == 0)
        $display("FIGURE bridge_settle_cycles %0d", settle);
      if (settle >= 0 && settle != BRIDGE_SETTLE + 1)
        fail($sformatf("freeze reached tile 4 %0d cycles after the clk reset, %0d expected",
                       settle, BRIDGE_SETTLE + 1));
    end

    // One-cycle clk resets swept across a tile read. Whether a reset cuts the
    // read depends only on when it starts, so once a reset has missed the
    // read, every later one must miss it too.
    completed_at = -1;
    for (int offset = 6; offset < 14; offset++) begin
      read_across_short_reset(offset, cut);
      if (cut)
        $display("one-cycle clk reset %0d cycles after reg_req: read cut", offset);
      else
        $display("one-cycle clk reset %0d cycles after reg_req: read completed", offset);
      if (!cut && completed_at < 0)
        completed_at = offset;
      if (cut && completed_at >= 0)
        fail($sformatf("a one-cycle clk reset %0d cycles after reg_req cut a read that one at %0d did not",
                       offset, completed_at));
    end
    if (completed_at < 0)
      fail("no one-cycle clk reset in the sweep let the read complete");

    // Test mode: a clk reset in traffic acts from the pin, so the record
    // monitor checks the discarded records and the new timestamps without
    // the synchronizer's three cycles
    setup_manual(0, 1024, 2048, 3072, 32'h0008_0808);
    top_write(TOP_CONTROL, 32'h1);
    tile_write(3, TILE_MANUAL_LOW, 32'h0CD);
    wait_cycles(20);
    test_mode     = 1'b1;
    accept_delay  = 0;
    discard_delay = 1;
    wait_cycles(20);
    records_before = records_since_reset;
    assert_at      = cycle + 10;
    release_at     = assert_at + 40;
    fork
      begin
        assert_clk_reset_at(assert_at);
        release_clk_reset_at(release_at);
      end
      begin
        wait_until_cycle(assert_at + 5);
        read_during_reset(tile_address(3, TILE_MANUAL_LOW), 1024,
                          "tile 3 MANUAL_LOW raised during a test-mode reset");
      end
    join
    if (records_before < 10)
      fail($sformatf("only %0d records before the test-mode reset", records_before));
    check_read(TOP_CONTROL, 0, "CONTROL after a test-mode reset");
    setup_manual(0, 1024, 2048, 3072, 32'h0008_0808);
    top_write(TOP_CONTROL, 32'h1);
    records_before = records_since_reset;
    wait_cycles(60);
    if (records_since_reset - records_before < 50)
      fail($sformatf("only %0d records after the test-mode reset",
                     records_since_reset - records_before));

    // Test mode: reg_ack and reg_rdata fall with reg_rst_n, not two edges later
    @(negedge reg_clk);
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = TOP_IDENT;
    access_count++;
    wait (reg_ack === 1'b1);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    #0.5;
    if (reg_ack !== 1'b0 || reg_rdata !== 32'h0)
      fail($sformatf("test mode: reg_ack %b, reg_rdata %h as reg_rst_n falls", reg_ack,
                     reg_rdata));
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge reg_clk);
    ack_timed = 1'b0;
    check_read(TOP_IDENT, IDENT_VALUE, "IDENT after a test-mode reg_clk reset");
    ack_timed = 1'b1;
    check_read(tile_address(3, TILE_MANUAL_LOW), 1024, "tile 3 MANUAL_LOW in test mode");
  endtask

  // ==========================================================================
  // Run: regrst
  // ==========================================================================

  // Reset while reg_ack is high
  task automatic reset_during_acknowledge(int reset_cycles);
    int waited;

    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_we    = 1'b0;
    reg_addr  = TOP_IDENT;
    reg_wdata = 32'h0;
    access_count++;

    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < ACCESS_TIMEOUT);
    if (!reg_ack || reg_rdata !== IDENT_VALUE)
      fail($sformatf("IDENT before the reg_clk reset: reg_ack %b, reg_rdata %h", reg_ack,
                     reg_rdata));

    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    repeat (reset_cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // A write to HOLDOFF waits out a clk reset and is then abandoned by a
  // reg_clk reset. The host changes address and data once it has dropped the
  // request, raises a write to LEVEL_QUALIFY after the reg_clk reset is
  // synchronized and drops it before the reset ends. The clk side settles
  // settle_offset cycles after the third reg_clk rising edge of the reset.
  // HOLDOFF may take the abandoned write only if the clk side settles while
  // the request can still be in flight, and LEVEL_QUALIFY is never written.
  localparam logic [31:0] ABANDONED_DATA = 32'h0000_0321;
  localparam logic [31:0] STRAY_DATA     = 32'h0000_1234;

  task automatic abandoned_write(int settle_offset);
    logic [31:0] data;
    longint      start;
    longint      settle;
    bit          may_complete;

    @(negedge reg_clk);
    start        = cycle;
    settle       = start + 125 + settle_offset;
    may_complete = settle < start + 180;
    fork
      begin
        assert_clk_reset_at(start + 5);
        release_clk_reset_at(settle - RESET_DELAY - BRIDGE_SETTLE);
      end
      begin
        repeat (2) @(negedge reg_clk);
        reg_req   = 1'b1;
        reg_we    = 1'b1;
        reg_addr  = TOP_HOLDOFF;
        reg_wdata = ABANDONED_DATA;
        access_count++;
        repeat (8) @(negedge reg_clk);
        reg_rst_n = 1'b0;
        reg_req   = 1'b0;
        @(negedge reg_clk);
        reg_addr  = TOP_LEVEL_QUALIFY;
        reg_wdata = STRAY_DATA;
        @(negedge reg_clk);
        reg_req = 1'b1;
        access_count++;
        repeat (3) @(negedge reg_clk);
        reg_req = 1'b0;
        repeat (3) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join

    wait_until_cycle(settle + 10);
    ack_timed = 1'b0;
    register_read(TOP_HOLDOFF, data);
    ack_timed = 1'b1;
    if (data !== 32'h0 && !(may_complete && data === ABANDONED_DATA))
      fail($sformatf("HOLDOFF reads %h after an abandoned write, clk side settled at %0d",
                     data, settle_offset));
    register_read(TOP_LEVEL_QUALIFY, data);
    if (data !== 32'h0)
      fail($sformatf("LEVEL_QUALIFY reads %h after a write dropped in the reset, %0d", data,
                     settle_offset));
  endtask

  // A request that the host still holds when a reg_clk reset ends is served
  // after it, whether it was raised before the reset or during it
  task automatic held_across_reset(bit raised_before, logic [31:0] value);
    int waited;

    model_holdoff = value & 32'hFF_FFFF;
    @(negedge reg_clk);
    if (raised_before) begin
      reg_req   = 1'b1;
      reg_we    = 1'b1;
      reg_addr  = TOP_HOLDOFF;
      reg_wdata = value;
      access_count++;
      @(negedge reg_clk);
    end
    reg_rst_n = 1'b0;
    repeat (2) @(negedge reg_clk);
    if (!raised_before) begin
      reg_req   = 1'b1;
      reg_we    = 1'b1;
      reg_addr  = TOP_HOLDOFF;
      reg_wdata = value;
      access_count++;
    end
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < ACCESS_TIMEOUT);
    if (!reg_ack)
      fail($sformatf("write raised %s a reg_clk reset and held across it: no reg_ack",
                     raised_before ? "before" : "during"));
    reg_req = 1'b0;
    waited  = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack && waited < ACCESS_TIMEOUT);
    check_read(TOP_HOLDOFF, value, "HOLDOFF written across a reg_clk reset");
  endtask

  task automatic test_regrst();
    logic [31:0] data;
    longint      records_before;

    watchdog_cycles = 45000;
    start_run();
    setup_manual(0, 1024, 2048, 3072, 32'h0008_0808);
    setup_manual(1, 1024, 2048, 3072, 32'h0008_0808);
    top_write(TOP_HOLDOFF, 1);
    tile_write(0, TILE_MANUAL_LOW, 32'h3AB);
    top_write(TOP_CONTROL, 32'h1);
    set_sources(KIND_RANDOM, 8'h03);
    wait_cycles(50);
    records_before = records_seen;

    // Abandon a read of IDENT while its acknowledge is on the way back
    @(negedge reg_clk);
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = TOP_IDENT;
    repeat (3) @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_req   = 1'b0;
    repeat (REG_RESET_SYNC) @(negedge reg_clk);
    ack_forbidden = 1'b1;
    repeat (10) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge reg_clk);
    ack_forbidden = 1'b0;

    // reg_rst_n rose at the last falling edge, so this request is raised in
    // the first reg_clk cycle after the reset. It may wait for a stale
    // acknowledge to clear.
    ack_timed = 1'b0;
    check_read(tile_address(0, TILE_MANUAL_LOW), 32'h3AB, "MANUAL_LOW after the reg_clk reset");
    ack_timed = 1'b1;
    check_read(TOP_HOLDOFF, 1, "HOLDOFF after the reg_clk reset");
    check_read(TOP_CONTROL, 1, "CONTROL after the reg_clk reset");
    check_read(TOP_IDENT, IDENT_VALUE, "IDENT after the reg_clk reset");

    // Reset with no access in flight
    wait_cycles(30);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (REG_RESET_SYNC) @(negedge reg_clk);
    ack_forbidden = 1'b1;
    repeat (5) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge reg_clk);
    ack_forbidden = 1'b0;
    ack_timed     = 1'b0;
    top_write(TOP_HOLDOFF, 0);
    ack_timed     = 1'b1;
    check_read(TOP_HOLDOFF, 0, "HOLDOFF written after the second reg_clk reset");
    wait_cycles(50);
    go_quiet(20);
    if (records_seen - records_before < 50)
      fail($sformatf("only %0d records across the reg_clk resets", records_seen - records_before));
    check_read(TOP_TRIGGER_COUNT, records_since_reset, "TRIGGER_COUNT");

    // Resets while the acknowledge is high, the short ones followed by an
    // access in the first cycle after them
    reset_during_acknowledge(8);
    @(negedge reg_clk);
    ack_timed = 1'b0;
    check_read(TOP_IDENT, IDENT_VALUE, "IDENT after a reset during the acknowledge");
    ack_timed = 1'b1;
    check_read(TOP_HOLDOFF, 0, "HOLDOFF after a reset during the acknowledge");
    reset_during_acknowledge(1);
    repeat (10) @(negedge reg_clk);
    for (int length = 1; length <= 3; length++) begin
      reset_during_acknowledge(length);
      ack_timed = 1'b0;
      check_read(TOP_IDENT, IDENT_VALUE, "IDENT raised after a short reset during the acknowledge");
      ack_timed = 1'b1;
    end

    // Requests held across a reset are served after it
    held_across_reset(1'b1, 32'h0000_0077);
    held_across_reset(1'b0, 32'h0000_0099);
    top_write(TOP_HOLDOFF, 32'h0);

    // Abandoned writes, the clk side settling across the reg_clk reset
    for (int offset = -24; offset <= 12; offset++)
      abandoned_write(offset);
    abandoned_write(200);
    top_write(TOP_HOLDOFF, 32'h55);
    check_read(TOP_HOLDOFF, 32'h55, "HOLDOFF after the abandoned writes");
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  typedef struct {
    logic [7:0]  address;
    logic [31:0] reset;
    logic [31:0] mask;
  } tile_register_t;

  localparam int TILE_REGISTERS = 18;

  tile_register_t tile_registers [TILE_REGISTERS] = '{
    '{TILE_CONTROL,       32'h0000_0000, 32'h0000_0003},
    '{TILE_COMMAND,       32'h0000_0000, 32'h0000_0000},
    '{TILE_WINDOW,        32'h0007_0000, 32'h000F_0FFF},
    '{TILE_MIN_COUNT,     32'h0000_0040, 32'h0000_FFFF},
    '{TILE_DECAY,         32'h0001_0000, 32'h00FF_FFFF},
    '{TILE_MIN_SWING,     32'h0000_0100, 32'h0000_0FFF},
    '{TILE_FILTER,        32'h0000_0004, 32'h0000_000F},
    '{TILE_DWELL,         32'h0000_0000, 32'h0000_0FFF},
    '{TILE_QUALIFY,       32'h0000_001F, 32'h001F_1F1F},
    '{TILE_LOCK_WINDOW,   32'h0000_0020, 32'h0000_0FFF},
    '{TILE_FRACTION,      32'h00E6_801A, 32'h00FF_FFFF},
    '{TILE_HYSTERESIS,    32'h0008_0808, 32'h00FF_FFFF},
    '{TILE_MANUAL_LOW,    32'h0000_0400, 32'h0000_0FFF},
    '{TILE_MANUAL_MID,    32'h0000_0800, 32'h0000_0FFF},
    '{TILE_MANUAL_HIGH,   32'h0000_0C00, 32'h0000_0FFF},
    '{TILE_UNIT_INTERVAL, 32'h0000_0400, 32'h0000_0FFF},
    '{TILE_WIDTH_LIMIT,   32'h0000_0000, 32'h0000_FFFF},
    '{TILE_RUN_LIMIT,     32'h0000_0000, 32'h0000_FFFF}
  };

  // A host that holds reg_req after reg_ack. The acknowledge and the read data
  // stay until the request falls, and reg_ack falls four cycles after it.
  task automatic held_access(bit write, logic [15:0] address, logic [31:0] data,
                             logic [31:0] expected, int hold);
    int waited;

    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = write ? data : 32'h0;
    access_count++;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && waited < ACCESS_TIMEOUT);
    if (waited != ACK_DELAY)
      fail($sformatf("held request for %h: reg_ack in reg_clk cycle r + %0d", address, waited));

    repeat (hold) begin
      if (reg_ack !== 1'b1 || reg_rdata !== expected)
        fail($sformatf("held request for %h: reg_ack %b, reg_rdata %h, expected %h", address,
                       reg_ack, reg_rdata, expected));
      @(negedge reg_clk);
    end

    reg_req = 1'b0;
    waited  = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack && waited < ACCESS_TIMEOUT);
    if (waited != ACK_DELAY)
      fail($sformatf("held request for %h: reg_ack falls %0d cycles after the request",
                     address, waited));
  endtask

  task automatic test_registers();
    logic [31:0] data;
    longint      first;
    logic [15:0] unused_top  [4] = '{16'h0006, 16'h0010, 16'h0080, 16'h00FF};
    logic [15:0] unused_high [5] = '{16'h0900, 16'h09FF, 16'h1000, 16'h8765, 16'hFFFF};
    logic [7:0]  unused_tile [6] = '{8'h0B, 8'h1F, 8'h26, 8'h3F, 8'h40 + BINS, 8'hFF};

    watchdog_cycles = 40000;
    start_run();
    rest_code[1] = 4000;
    set_sources(KIND_SQUARE, 8'h04);

    // Tile 0 with a constant input: base level only, in bin 2
    check_read(tile_address(0, TILE_STATUS),         32'h2,  "tile 0 STATUS");
    check_read(tile_address(0, TILE_TOP_LEVEL),      0,      "tile 0 TOP_LEVEL");
    check_read(tile_address(0, TILE_BASE_LEVEL),     320,    "tile 0 BASE_LEVEL");
    check_read(tile_address(0, TILE_THRESHOLD_LOW),  2048,   "tile 0 THRESHOLD_LOW");
    check_read(tile_address(0, TILE_THRESHOLD_MID),  2048,   "tile 0 THRESHOLD_MID");
    check_read(tile_address(0, TILE_THRESHOLD_HIGH), 2048,   "tile 0 THRESHOLD_HIGH");
    check_read(tile_address(0, TILE_HALVINGS),       0,      "tile 0 HALVINGS");
    check_read(tile_address(0, TILE_ABOVE_BIN + 2),  0,      "tile 0 above bin 2");
    check_read(tile_address(0, TILE_BELOW_BIN + 3),  0,      "tile 0 below bin 3");
    tile_read(0, TILE_BELOW_BIN + 2, data);
    first = 10 * (request_cycle - 3 - timestamp_base + 1);
    if (data[31:16] !== 16'h0 || data[15:0] < first ||
        data[15:0] > 10 * (acknowledge_cycle - 3 - timestamp_base + 1))
      fail($sformatf("tile 0 below bin 2 reads %h, expected about %0d", data, first));
    tile_read(1, TILE_ABOVE_BIN + BINS - 1, data);
    if (data[15:0] == 16'h0)
      fail($sformatf("tile 1 above bin %0d counts no code 4000, so the tile has not %0d bins",
                     BINS - 1, BINS));

    // Top reset values
    check_read(TOP_IDENT,         IDENT_VALUE, "IDENT");
    check_read(TOP_CONTROL,       0,           "CONTROL");
    check_read(TOP_SOURCE_MASK,   32'hFF,      "SOURCE_MASK");
    check_read(TOP_LEVEL_QUALIFY, 0,           "LEVEL_QUALIFY");
    check_read(TOP_HOLDOFF,       0,           "HOLDOFF");
    check_read(TOP_TRIGGER_COUNT, 0,           "TRIGGER_COUNT");

    // Top writes, widths and read-only registers
    top_write(TOP_CONTROL, 32'hFFFF_FFFF);
    check_read(TOP_CONTROL, 32'h1, "CONTROL");
    top_write(TOP_SOURCE_MASK, 32'hFFFF_FF5A);
    check_read(TOP_SOURCE_MASK, 32'h5A, "SOURCE_MASK");
    top_write(TOP_LEVEL_QUALIFY, 32'hFFFF_9C63);
    check_read(TOP_LEVEL_QUALIFY, 32'h9C63, "LEVEL_QUALIFY");
    top_write(TOP_HOLDOFF, 32'hFFAB_CDEF);
    check_read(TOP_HOLDOFF, 32'hAB_CDEF, "HOLDOFF");
    register_write(TOP_IDENT, 32'h0);
    check_read(TOP_IDENT, IDENT_VALUE, "IDENT after a write");
    register_write(TOP_TRIGGER_COUNT, 32'h1234);
    check_read(TOP_TRIGGER_COUNT, 0, "TRIGGER_COUNT after a write");
    top_write(TOP_CONTROL, 32'h0);
    check_read(TOP_CONTROL, 32'h0, "CONTROL");

    // Requests held past the acknowledge, then accesses at normal pace
    held_access(1'b0, TOP_IDENT, 32'h0, IDENT_VALUE, 6);
    held_access(1'b1, TOP_HOLDOFF, 32'h42, 32'h0, 3);
    check_read(TOP_HOLDOFF, 32'h42, "HOLDOFF after a held write");
    top_write(TOP_HOLDOFF, 32'h0);

    // Tile 2 sees levels 300 and 1500, both below the starting mid, so only
    // its below histogram fills. The first decay tick comes at once, because
    // the timer has long passed 256, and re-centres mid at 896, the mean of
    // the centres 320 and 1472 of the occupied bins.
    tile_write(2, TILE_DECAY, 256);

    // Unused addresses
    foreach (unused_top[i]) begin
      register_write(unused_top[i], 32'hFFFF_FFFF);
      check_read(unused_top[i], 0, "unused top address");
    end
    foreach (unused_high[i]) begin
      register_write(unused_high[i], 32'hFFFF_FFFF);
      check_read(unused_high[i], 0, "address above the tiles");
    end

    // Tile 0 reset values, tile 3 widths, read-only tile registers
    for (int i = 0; i < TILE_REGISTERS; i++)
      check_read(tile_address(0, tile_registers[i].address), tile_registers[i].reset,
                 "tile 0 reset value");
    for (int i = 0; i < TILE_REGISTERS; i++) begin
      tile_write(3, tile_registers[i].address, 32'hFFFF_FFFF);
      check_read(tile_address(3, tile_registers[i].address), tile_registers[i].mask,
                 "tile 3 written with ones");
    end
    register_write(tile_address(0, TILE_STATUS), 32'hFFFF_FFFF);
    check_read(tile_address(0, TILE_STATUS), 32'h2, "tile 0 STATUS after a write");
    register_write(tile_address(0, TILE_BASE_LEVEL), 32'hFFFF_FFFF);
    check_read(tile_address(0, TILE_BASE_LEVEL), 320, "tile 0 BASE_LEVEL after a write");
    register_write(tile_address(0, TILE_ABOVE_BIN + 5), 32'hFFFF_FFFF);
    tile_read(0, TILE_ABOVE_BIN + 5, data);
    if (data[15:0] !== 16'h0)
      fail($sformatf("tile 0 above bin 5 reads %h after a write", data));
    foreach (unused_tile[i]) begin
      register_write(tile_address(5, unused_tile[i]), 32'hFFFF_FFFF);
      check_read(tile_address(5, unused_tile[i]), 0, "unused tile address");
    end

    // Each tile answers its own addresses
    for (int tile = 0; tile < CHANNELS; tile++)
      tile_write(tile, TILE_MANUAL_HIGH, 32'hA00 + tile);
    for (int tile = 0; tile < CHANNELS; tile++)
      check_read(tile_address(tile, TILE_MANUAL_HIGH), 32'hA00 + tile, "MANUAL_HIGH per tile");
    tile_write(7, TILE_WINDOW, 32'h0005_0123);
    check_read(tile_address(7, TILE_WINDOW), 32'h0005_0123, "tile 7 WINDOW");
    check_read(tile_address(6, TILE_WINDOW), 32'h0007_0000, "tile 6 WINDOW");

    // Tile 2 after re-centring, with thresholds from levels 320 and 1472,
    // locked since the swing of 1152 meets the smallest swing of 719
    check_read(tile_address(2, TILE_STATUS),         32'h17, "tile 2 STATUS after re-centring");
    check_read(tile_address(2, TILE_TOP_LEVEL),      1472,  "tile 2 TOP_LEVEL");
    check_read(tile_address(2, TILE_BASE_LEVEL),     320,   "tile 2 BASE_LEVEL");
    check_read(tile_address(2, TILE_THRESHOLD_LOW),  437,   "tile 2 THRESHOLD_LOW");
    check_read(tile_address(2, TILE_THRESHOLD_MID),  896,   "tile 2 THRESHOLD_MID");
    check_read(tile_address(2, TILE_THRESHOLD_HIGH), 1355,  "tile 2 THRESHOLD_HIGH");
  endtask

  // ==========================================================================
  // Watchdog and run selection
  // ==========================================================================

  initial begin : watchdog
    forever begin
      @(negedge clk);
      if (cycle > watchdog_cycles) begin
        $display("ERROR watchdog: run %s exceeds %0d cycles", test_name, watchdog_cycles);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin : run
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    for (int channel = 0; channel < CHANNELS; channel++)
      adc_data[channel] = '0;

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #3.0;
        forever begin
          reg_clk = 1'b1;
          #5.0;
          reg_clk = 1'b0;
          #5.0;
        end
      end
    join_none

    case (test_name)
      "workload":  test_workload();
      "readback":  test_readback();
      "runt":      test_runt();
      "cross":     test_cross();
      "holdoff":   test_holdoff();
      "shadow":    test_shadow();
      "rst":       test_rst();
      "regrst":    test_regrst();
      "track_step": test_track_step();
      "track_sort": test_track_sort();
      "registers": test_registers();
      default:     fail($sformatf("unknown run %s", test_name));
    endcase

    wait_cycles(LATENCY + 2);
    $display("run %s: %0d cycles, %0d records, %0d register accesses, %0d errors", test_name,
             cycle, records_seen, access_count, error_count);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
