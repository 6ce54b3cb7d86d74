// ============================================================================
// channel_tile_tb.sv -- self-checking testbench of the channel tile
// ============================================================================

module channel_tile_tb;

  import channel_tile_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Parameters
  // ==========================================================================

`ifdef TB_BINS
  localparam int BINS = `TB_BINS;
`else
  localparam int BINS = 24;
`endif

  localparam int MAX_BINS    = 64;
  localparam int MAX_CYCLES  = 20000;
  localparam int MAX_SAMPLES = MAX_CYCLES * LANES;
  localparam int MAX_ERRORS  = 20;

  // Pipeline distances of the specification
  localparam int SET_DELAY    = 4;
  localparam int APPLY_DELAY  = 6;
  localparam int LIMIT_DELAY  = 2;
  localparam int CLEAR_EDGES  = 8;
  localparam int CLEAR_KEPT   = 5;
  localparam int QUIET_DELAY  = 4;
  localparam int AUTO_RESYNC  = 8;

  localparam int CHECK_NONE  = 0;
  localparam int CHECK_RESET = 1;
  localparam int CHECK_BASIC = 2;
  localparam int CHECK_EXACT = 3;

  localparam int FIELD_QUALIFY = 0;
  localparam int FIELD_DWELL   = 1;
  localparam int FIELD_LIMITS  = 2;

  // Register addresses
  localparam int ADDR_CONTROL         = 'h00;
  localparam int ADDR_COMMAND         = 'h01;
  localparam int ADDR_STATUS          = 'h02;
  localparam int ADDR_WINDOW          = 'h03;
  localparam int ADDR_MIN_COUNT       = 'h04;
  localparam int ADDR_DECAY           = 'h05;
  localparam int ADDR_MIN_SWING       = 'h06;
  localparam int ADDR_FILTER          = 'h07;
  localparam int ADDR_DWELL           = 'h08;
  localparam int ADDR_QUALIFY         = 'h09;
  localparam int ADDR_LOCK_WINDOW     = 'h0A;
  localparam int ADDR_FRACTION        = 'h10;
  localparam int ADDR_HYSTERESIS      = 'h11;
  localparam int ADDR_MANUAL_LOW      = 'h12;
  localparam int ADDR_MANUAL_MID      = 'h13;
  localparam int ADDR_MANUAL_HIGH     = 'h14;
  localparam int ADDR_UNIT_INTERVAL   = 'h15;
  localparam int ADDR_WIDTH_LIMIT     = 'h16;
  localparam int ADDR_RUN_LIMIT       = 'h17;
  localparam int ADDR_TOP_LEVEL       = 'h20;
  localparam int ADDR_BASE_LEVEL      = 'h21;
  localparam int ADDR_THRESHOLD_LOW   = 'h22;
  localparam int ADDR_THRESHOLD_MID   = 'h23;
  localparam int ADDR_THRESHOLD_HIGH  = 'h24;
  localparam int ADDR_HALVINGS        = 'h25;
  localparam int ADDR_ABOVE_BIN       = 'h40;
  localparam int ADDR_BELOW_BIN       = 'h80;

  localparam int COMMAND_CLEAR = 1;
  localparam int COMMAND_APPLY = 2;

  localparam int STATUS_TOP_VALID      = 1;
  localparam int STATUS_BASE_VALID     = 2;
  localparam int STATUS_EVENTS_ENABLED = 4;
  localparam int STATUS_MANUAL_APPLIED = 8;
  localparam int STATUS_STATE          = 'h30;

  localparam int STATE_ACQUIRING  = 0;
  localparam int STATE_LOCKED     = 1;
  localparam int STATE_HOLDING    = 2;
  localparam int STATE_RECENTRING = 3;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic [119:0] sample_data = '0;
  logic [9:0]   event_valid;
  logic [29:0]  event_type;
  logic [9:0]   event_level;
  logic         cfg_req     = 1'b0;
  logic         cfg_we      = 1'b0;
  logic [7:0]   cfg_addr    = '0;
  logic [31:0]  cfg_wdata   = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         scan_en     = 1'b0;
  logic [3:0]   scan_in     = '0;
  logic [3:0]   scan_out;

`ifdef TB_BINS
  channel_tile #(.BINS(`TB_BINS)) dut (
`else
  channel_tile dut (
`endif
    .sample_data (sample_data),
    .event_valid (event_valid),
    .event_type  (event_type),
    .event_level (event_level),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clock and watchdog
  // ==========================================================================

  real period_ns       = 1.0;
  int  watchdog_cycles = MAX_CYCLES - 100;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ends a run whose clock or driver has stopped
  initial begin
    real watchdog_period;
    watchdog_period = 1.0;
    void'($value$plusargs("period_ns=%f", watchdog_period));
    #(watchdog_period * (MAX_CYCLES + 200));
    $display("ERROR watchdog: clock or bench stopped at %0t", $time);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int    cycle         = 0;
  int    errors        = 0;
  int    exact_cycles  = 0;
  int    events_seen   = 0;
  int    reads_checked = 0;
  int    reset_cycle   = -1;
  bit    reset_request = 1'b1;
  bit    model_exact   = 1'b1;
  string test_name     = "classify";
  int    seed          = 1;
  int    random_state  = 32'h1234_5678;
  event  cycle_done;

  // Stimulus
  int stimulus [$];
  int stimulus_head = 0;
  int idle_code     = 2048;

  // Inputs by cycle
  int input_codes [RING][LANES];
  bit input_valid [RING];
  int input_check [RING];
  int input_bin   [RING][LANES];
  bit input_above [RING][LANES];

  // Output logs by sample index
  byte dut_types  [];
  bit  dut_levels [];
  int  code_log   [];
  int  expected_types [int];
  int  level_checks [$];

  // Edge annotations for automatic mode
  typedef struct packed {
    int first;
    int last;
    int kind;
  } edge_t;

  edge_t edges [$];
  int    edge_of_sample [];

  // Classifier models
  channel_model   candidates [$];
  threshold_set_t effective;
  int             last_change_cycle = -1000;

  // Configuration history for qualification
  typedef struct packed {
    int           first;
    int           last;
    logic [127:0] value;
  } change_t;

  change_t qualify_changes [$];
  change_t dwell_changes   [$];
  change_t limit_changes   [$];

  // Register image
  int image      [256];
  int image_mask [256];
  bit image_rw   [256];
  bit manual         = 0;
  bit manual_applied = 0;
  int active_low;
  int active_mid;
  int active_high;
  int active_hysteresis;

  // Register port
  typedef struct packed {
    int id;
    bit we;
    int addr;
    int data;
  } request_t;

  typedef struct packed {
    bit active;
    int id;
    int cycle;
    bit we;
    int addr;
    int data;
    bit watch;
    bit expect_known;
    int expected;
    bit histogram_check;
    int expected_a;
    int expected_b;
  } pending_t;

  request_t request_queue [$];
  pending_t pending [8];
  int       next_request_id = 0;
  int       request_data     [int];
  bit       request_complete [int];
  bit       request_acked    [int];
  int       request_cycle    [int];

  // A write is modelled one cycle late, once it is known to be taken
  bit       write_waiting = 0;
  request_t write_request;
  int       write_cycle;

  // Reset episodes, rst_n low in cycles a to r - 1
  int reset_low  [$];
  int reset_high [$];

  // STATUS in every cycle that a read of it returns
  bit status_watch = 0;
  int status_seen [int];
  int control_cycle = -1000;

  // Automatic thresholds predicted from the STATUS trace
  bit auto_exact        = 0;
  bit auto_levels_known = 0;
  int auto_base         = 0;
  int auto_top          = 0;
  int auto_resync       = 0;
  int auto_after_base   = -1;
  int auto_after_top    = -1;
  bit auto_forget       = 0;

  // Expected levels, by the cycle from which a set formed with both valid
  // takes them
  int levels_from  [$];
  int levels_base  [$];
  int levels_top   [$];
  bit levels_known [$];
  int auto_recentre_mid = -1;
  int start_mid_of [int];
  int start_mid_now     = 2048;
  int last_status_cycle = -1;

  // Active fractions and hysteresis, by the cycle from which they hold
  int active_from          [$];
  int active_fractions     [$];
  int active_hysteresis_of [$];

  // Histogram model, two readings of the halving rule
  int histogram_above [2][MAX_BINS];
  int histogram_below [2][MAX_BINS];
  int histogram_halvings [2];
  bit histogram_full_before [2];
  bit histogram_halved_before [2];
  bit histogram_rule_ok [2];
  bit histogram_exact = 0;
  bit clear_edge [int];
  bit freeze_register = 0;
  bit freeze_pending_value = 0;
  int freeze_pending_cycle = -1;

  // ==========================================================================
  // Utilities
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == MAX_ERRORS) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int unsigned random_next();
    int unsigned value;
    value        = random_state;
    value        = value ^ (value << 13);
    value        = value ^ (value >> 17);
    value        = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic int clamp_code(int code);
    if (code < 0)
      return 0;
    if (code > 4095)
      return 4095;
    return code;
  endfunction

  function automatic int absolute(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int ring(int value);
    return ((value % RING) + RING) % RING;
  endfunction

  function automatic int bin_of(int code, int offset, int shift);
    int bin;
    if (code < offset)
      return 0;
    bin = (code - offset) >> shift;
    return (bin > BINS - 1) ? BINS - 1 : bin;
  endfunction

  // Level at the centre of a bin, limited to full scale
  function automatic int centre_of(int bin, int offset, int shift);
    int centre;
    centre = offset + (bin << shift) + ((1 << shift) >> 1);
    return (centre > 4095) ? 4095 : centre;
  endfunction

  task automatic tick(int count = 1);
    repeat (count) @(cycle_done);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic int stimulus_index();
    if (stimulus.size() > 0)
      return stimulus_head + stimulus.size();
    return LANES * (cycle + 1);
  endfunction

  function automatic int push(int code, int count = 1);
    int first;
    first = stimulus_index();
    if (stimulus.size() == 0)
      stimulus_head = first;
    repeat (count) stimulus.push_back(clamp_code(code));
    return first;
  endfunction

  function automatic int push_noisy(int code, int noise, int count);
    int first;
    first = stimulus_index();
    if (stimulus.size() == 0)
      stimulus_head = first;
    repeat (count) stimulus.push_back(clamp_code(code + random_range(-noise, noise)));
    return first;
  endfunction

  function automatic void mark_edge(int first, int last, int kind);
    edge_t item;
    item.first = first;
    item.last  = last;
    item.kind  = kind;
    for (int index = first; index <= last; index++)
      if (index < MAX_SAMPLES)
        edge_of_sample[index] = edges.size();
    edges.push_back(item);
  endfunction

  task automatic wait_drained();
    while (stimulus.size() > 0)
      tick();
    tick(2);
  endtask

  task automatic wait_index(int index);
    while (LANES * cycle <= index)
      tick();
  endtask

  // ==========================================================================
  // Reference stimulus
  // ==========================================================================

  // The reference model's NRZ lines, sample for sample: four samples per UI,
  // edges of 0.3 UI, so the first sample of a new bit lies at the midpoint,
  // and noise from the sum of four 16-bit xorshift values, rounded half to even
  localparam int  PATTERN_PRBS  = 0;
  localparam int  PATTERN_LEVEL = 1;
  localparam int  PATTERN_DUTY  = 2;
  localparam real SUM_DEVIATION = 37837.22724161132;

  int unsigned noise_state = 1;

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

  function automatic int noise_sample(int rms);
    int unsigned value;
    longint      total;
    if (rms == 0)
      return 0;
    total = 0;
    repeat (4) begin
      value       = noise_state;
      value       = value ^ (value << 13);
      value       = value ^ (value >> 17);
      value       = value ^ (value << 5);
      noise_state = value;
      total      += value >> 16;
    end
    return round_half_even(real'(longint'(rms) * (total - 131070)) / SUM_DEVIATION);
  endfunction

  // Pushes count samples of a line from base to base + swing and returns the
  // index of the first. Every bit change is annotated as an edge over its
  // midpoint sample and the one after it.
  function automatic int push_nrz(int count, int base, int swing, int noise_rms, int seed,
                                  int pattern, int prbs_seed = 'h7F);
    int first;
    int index;
    int unit;
    int state;
    int level;
    bit current;
    bit previous;
    bit feedback;

    first = stimulus_index();
    if (stimulus.size() == 0)
      stimulus_head = first;
    noise_state = (seed != 0) ? seed : 32'h2545_F491;
    state       = ((prbs_seed & 'h7F) != 0) ? prbs_seed & 'h7F : 'h7F;
    current     = 0;
    previous    = 0;
    for (int sample = 0; sample < count; sample++) begin
      unit = sample / 4;
      if (sample % 4 == 0) begin
        previous = current;
        case (pattern)
          PATTERN_PRBS: begin
            feedback = ((state >> 6) ^ (state >> 5)) & 1;
            state    = ((state << 1) | feedback) & 'h7F;
            current  = feedback;
          end
          PATTERN_DUTY: current = (unit % 40) < 4;
          default:      current = 0;
        endcase
      end
      if (sample % 4 == 0 && unit > 0 && current != previous)
        level = round_half_even(real'(2 * base + swing) / 2.0);
      else
        level = current ? base + swing : base;
      index = first + sample;
      stimulus.push_back(clamp_code(level + noise_sample(noise_rms)));
      if (sample % 4 == 0 && unit > 0 && current != previous)
        mark_edge(index, index + 1, current ? TYPE_RISE : TYPE_FALL);
    end
    return first;
  endfunction

  // Code pushed at a sample index still in the queue
  function automatic int pushed_code(int index);
    return stimulus[index - stimulus_head];
  endfunction

  function automatic void replace_code(int index, int code);
    stimulus[index - stimulus_head] = code;
  endfunction

  // ==========================================================================
  // Expectations on the event log
  // ==========================================================================

  function automatic void expect_event(int index, int kind);
    expected_types[index] = kind;
  endfunction

  function automatic void expect_quiet(int first, int count);
    for (int index = first; index < first + count; index++)
      if (!expected_types.exists(index))
        expected_types[index] = TYPE_NONE;
  endfunction

  // Exactly this many mid-side changes in a range
  function automatic void expect_level_changes(int first, int last, int count);
    level_checks.push_back(first);
    level_checks.push_back(last);
    level_checks.push_back(count);
  endfunction

  function automatic int count_events(int kind, int first, int last);
    int total;
    total = 0;
    for (int index = first; index <= last && index < MAX_SAMPLES; index++)
      if (index >= 0 && dut_types[index] == kind)
        total++;
    return total;
  endfunction

  function automatic void check_expectations();
    int changes_seen;
    foreach (expected_types[index]) begin
      if (int'(dut_types[index]) != expected_types[index])
        fail($sformatf("sample %0d (cycle %0d lane %0d): expected %s, seen %s", index,
                       index / LANES, index % LANES, type_name(expected_types[index]),
                       type_name(int'(dut_types[index]))));
    end
    for (int item = 0; item + 2 < level_checks.size(); item += 3) begin
      changes_seen = 0;
      for (int index = level_checks[item] + 1; index <= level_checks[item + 1]; index++)
        if (dut_levels[index] != dut_levels[index - 1])
          changes_seen++;
      if (changes_seen != level_checks[item + 2])
        fail($sformatf("samples %0d to %0d: %0d mid-side changes, expected %0d",
                       level_checks[item], level_checks[item + 1], changes_seen,
                       level_checks[item + 2]));
    end
    expected_types.delete();
    level_checks.delete();
  endfunction

  // Every event in the range lies at an annotated edge of its type
  function automatic void check_plausible(int first, int last, bit every_edge);
    bit hit [int];
    int edge_index;
    if (first < 0 || last < first)
      return;
    for (int index = first; index <= last && index < MAX_SAMPLES; index++) begin
      if (dut_types[index] == TYPE_NONE)
        continue;
      edge_index = edge_of_sample[index];
      if (edge_index < 0)
        fail($sformatf("sample %0d (cycle %0d lane %0d): %s away from any edge", index,
                       index / LANES, index % LANES, type_name(int'(dut_types[index]))));
      else if (edges[edge_index].kind != int'(dut_types[index]))
        fail($sformatf("sample %0d (cycle %0d lane %0d): %s at an edge of type %s", index,
                       index / LANES, index % LANES, type_name(int'(dut_types[index])),
                       type_name(edges[edge_index].kind)));
      else if (hit.exists(edge_index))
        fail($sformatf("sample %0d: second event at one edge", index));
      else
        hit[edge_index] = 1;
    end
    if (every_edge)
      foreach (edges[item])
        if (edges[item].first >= first && edges[item].last <= last && !hit.exists(item))
          fail($sformatf("edge at sample %0d (cycle %0d lane %0d): no %s event",
                         edges[item].first, edges[item].first / LANES, edges[item].first % LANES,
                         type_name(edges[item].kind)));
  endfunction

  // ==========================================================================
  // Configuration model
  // ==========================================================================

  function automatic void reset_image();
    for (int addr = 0; addr < 256; addr++) begin
      image[addr]      = 0;
      image_mask[addr] = 0;
      image_rw[addr]   = 0;
    end
    set_register(ADDR_CONTROL,       'h3,        0);
    set_register(ADDR_WINDOW,        'hF0FFF,    'h70000);
    set_register(ADDR_MIN_COUNT,     'hFFFF,     64);
    set_register(ADDR_DECAY,         'hFFFFFF,   65536);
    set_register(ADDR_MIN_SWING,     'hFFF,      256);
    set_register(ADDR_FILTER,        'hF,        4);
    set_register(ADDR_DWELL,         'hFFF,      0);
    set_register(ADDR_QUALIFY,       'h1F1F1F,   'h1F);
    set_register(ADDR_LOCK_WINDOW,   'hFFF,      32);
    set_register(ADDR_FRACTION,      'hFFFFFF,   'hE6801A);
    set_register(ADDR_HYSTERESIS,    'hFFFFFF,   'h080808);
    set_register(ADDR_MANUAL_LOW,    'hFFF,      1024);
    set_register(ADDR_MANUAL_MID,    'hFFF,      2048);
    set_register(ADDR_MANUAL_HIGH,   'hFFF,      3072);
    set_register(ADDR_UNIT_INTERVAL, 'hFFF,      'h400);
    set_register(ADDR_WIDTH_LIMIT,   'hFFFF,     0);
    set_register(ADDR_RUN_LIMIT,     'hFFFF,     0);
    manual            = 0;
    manual_applied    = 0;
    active_low        = 1024;
    active_mid        = 2048;
    active_high       = 3072;
    active_hysteresis = 'h080808;
    active_from.delete();
    active_fractions.delete();
    active_hysteresis_of.delete();
    active_from.push_back(-1000000);
    active_fractions.push_back('hE6801A);
    active_hysteresis_of.push_back('h080808);
  endfunction

  function automatic void set_register(int addr, int mask, int value);
    image_rw[addr]   = 1;
    image_mask[addr] = mask;
    image[addr]      = value;
  endfunction

  function automatic bit unlisted(int addr);
    return (addr >= 'h0B && addr <= 'h0F) || (addr >= 'h18 && addr <= 'h1F) ||
           (addr >= 'h26 && addr <= 'h3F);
  endfunction

  function automatic int active_index(int when);
    int found;
    found = 0;
    foreach (active_from[item])
      if (active_from[item] <= when)
        found = item;
    return found;
  endfunction

  function automatic int fraction_in(int when);
    return active_fractions[active_index(when)];
  endfunction

  function automatic int hysteresis_in(int when);
    return active_hysteresis_of[active_index(when)];
  endfunction

  function automatic threshold_set_t effective_thresholds();
    threshold_set_t thresholds;
    thresholds.hysteresis_low  = active_hysteresis & 'hFF;
    thresholds.hysteresis_mid  = (active_hysteresis >> 8) & 'hFF;
    thresholds.hysteresis_high = (active_hysteresis >> 16) & 'hFF;
    if (manual) begin
      thresholds.low     = active_low;
      thresholds.mid     = active_mid;
      thresholds.high    = active_high;
      thresholds.enabled = manual_applied;
    end
    else begin
      thresholds.low     = 2048;
      thresholds.mid     = 2048;
      thresholds.high    = 2048;
      thresholds.enabled = 0;
    end
    return thresholds;
  endfunction

  function automatic logic [127:0] reset_value(int field);
    limit_set_t limits;
    case (field)
      FIELD_QUALIFY: return 128'h1F;
      FIELD_DWELL:   return 128'h0;
      default: begin
        limits = convert_limits(0, 0, 'h400);
        return limits;
      end
    endcase
  endfunction

  function automatic void reset_changes();
    qualify_changes.delete();
    dwell_changes.delete();
    limit_changes.delete();
    for (int field = 0; field < 3; field++)
      record_change(field, -1000000, -1000000, reset_value(field));
  endfunction

  // Separate queues, since an array of queues is not reliable in every simulator
  function automatic void record_change(int field, int first, int last, logic [127:0] value);
    change_t item;
    item.first = first;
    item.last  = last;
    item.value = value;
    case (field)
      FIELD_QUALIFY: qualify_changes.push_back(item);
      FIELD_DWELL:   dwell_changes.push_back(item);
      default:       limit_changes.push_back(item);
    endcase
  endfunction

  function automatic int change_count(int field);
    case (field)
      FIELD_QUALIFY: return qualify_changes.size();
      FIELD_DWELL:   return dwell_changes.size();
      default:       return limit_changes.size();
    endcase
  endfunction

  function automatic change_t change_item(int field, int item);
    case (field)
      FIELD_QUALIFY: return qualify_changes[item];
      FIELD_DWELL:   return dwell_changes[item];
      default:       return limit_changes[item];
    endcase
  endfunction

  // Values a field can hold for the events of one input cycle
  function automatic int allowed_values(int field, int input_cycle, output logic [127:0] values [4]);
    int count;
    int definite;
    change_t entry;
    definite = 0;
    for (int item = 0; item < change_count(field); item++)
      if (change_item(field, item).last < input_cycle)
        definite = item;
    entry     = change_item(field, definite);
    values[0] = entry.value;
    count     = 1;
    for (int item = definite + 1; item < change_count(field) && count < 4; item++) begin
      entry = change_item(field, item);
      if (entry.first <= input_cycle) begin
        values[count] = entry.value;
        count++;
      end
    end
    return count;
  endfunction

  // A change of thresholds, hysteresis or event enable in manual mode acts
  // from input cycle m + 6 exactly, so each model takes it there
  function automatic void classification_change(int request_cycle_number);
    threshold_set_t fresh;
    fresh = effective_thresholds();
    if (fresh == effective)
      return;
    if (request_cycle_number - last_change_cycle < APPLY_DELAY)
      fail("bench: threshold changes closer than six cycles");
    foreach (candidates[item])
      candidates[item].schedule(fresh, request_cycle_number + APPLY_DELAY);
    effective         = fresh;
    last_change_cycle = request_cycle_number;
  endfunction

  // Clear of eight edges from edge m + 1
  function automatic void start_clear(int request_cycle_number);
    for (int edge_number = request_cycle_number + 1;
         edge_number <= request_cycle_number + CLEAR_EDGES; edge_number++)
      clear_edge[edge_number] = 1;
  endfunction

  // A taken write of cycle m, modelled in cycle m + 1
  function automatic void register_write(int request_cycle_number, int addr, int data);
    limit_set_t limits;
    if (image_rw[addr])
      image[addr] = data & image_mask[addr];

    case (addr)
      ADDR_CONTROL: begin
        if (manual && !data[0])
          model_exact = 0;
        manual               = data[0];
        if (!manual)
          manual_applied = 0;
        freeze_pending_value = data[1];
        freeze_pending_cycle = request_cycle_number + 2;
        control_cycle        = request_cycle_number;
        auto_resync          = AUTO_RESYNC + APPLY_DELAY;
        classification_change(request_cycle_number);
      end
      ADDR_WINDOW:
        start_clear(request_cycle_number);
      ADDR_COMMAND: begin
        if (data[0])
          start_clear(request_cycle_number);
        if (data[1]) begin
          active_low        = image[ADDR_MANUAL_LOW];
          active_mid        = image[ADDR_MANUAL_MID];
          active_high       = image[ADDR_MANUAL_HIGH];
          active_hysteresis = image[ADDR_HYSTERESIS];
          active_from.push_back(request_cycle_number + 2);
          active_fractions.push_back(image[ADDR_FRACTION]);
          active_hysteresis_of.push_back(image[ADDR_HYSTERESIS]);
          if (manual)
            manual_applied = 1;
          limits = convert_limits(image[ADDR_WIDTH_LIMIT], image[ADDR_RUN_LIMIT],
                                  image[ADDR_UNIT_INTERVAL]);
          record_change(FIELD_LIMITS, request_cycle_number + LIMIT_DELAY,
                        request_cycle_number + LIMIT_DELAY - 1, limits);
          classification_change(request_cycle_number);
        end
      end
      ADDR_QUALIFY:
        record_change(FIELD_QUALIFY, request_cycle_number - 6, request_cycle_number + 2,
                      128'(image[ADDR_QUALIFY]));
      ADDR_DWELL:
        record_change(FIELD_DWELL, request_cycle_number - 6, request_cycle_number + 2,
                      128'(image[ADDR_DWELL]));
      default: ;
    endcase
  endfunction

  function automatic void reset_models();
    channel_model fresh;
    reset_image();
    reset_changes();
    effective = effective_thresholds();
    fresh     = new();
    fresh.active = effective;
    // Input cycles up to a - 6 are still checked after the reset starts
    if (candidates.size() > 0)
      fresh.results = candidates[0].results;
    candidates.delete();
    candidates.push_back(fresh);
    last_change_cycle    = -1000;
    freeze_register      = 0;
    freeze_pending_cycle = -1;
    clear_edge.delete();
    histogram_exact      = 0;
    start_mid_now        = 2048;
    last_status_cycle    = -1;
  endfunction

  // ==========================================================================
  // Automatic thresholds from the STATUS trace
  // ==========================================================================

  // The threshold pipeline is reset with the tracker, so input cycles r to
  // r + 4 use the reset set whatever the trace shows
  function automatic bit reset_set_in_use(int input_cycle);
    if (reset_high.size() == 0)
      return 0;
    return input_cycle >= reset_high[$] && input_cycle <= reset_high[$] + SET_DELAY;
  endfunction

  function automatic threshold_set_t reset_set();
    threshold_set_t thresholds;
    thresholds                 = '0;
    thresholds.low             = 2048;
    thresholds.mid             = 2048;
    thresholds.high            = 2048;
    thresholds.hysteresis_low  = 8;
    thresholds.hysteresis_mid  = 8;
    thresholds.hysteresis_high = 8;
    return thresholds;
  endfunction

  // Set used for an input cycle, formed four cycles before it
  function automatic bit automatic_set(int input_cycle, output threshold_set_t thresholds);
    int formed;
    int level;
    int status;
    int fraction;
    int hysteresis;
    thresholds = reset_set();
    if (reset_set_in_use(input_cycle))
      return 1;
    formed = input_cycle - SET_DELAY;
    if (!status_seen.exists(formed) || !start_mid_of.exists(formed))
      return 0;
    status     = status_seen[formed];
    fraction   = fraction_in(formed);
    hysteresis = hysteresis_in(formed);
    thresholds.hysteresis_low  = hysteresis & 'hFF;
    thresholds.hysteresis_mid  = (hysteresis >> 8) & 'hFF;
    thresholds.hysteresis_high = (hysteresis >> 16) & 'hFF;
    if ((status & 3) == 3) begin
      level = levels_index(formed);
      if (!levels_known[level])
        return 0;
      thresholds.low  = fraction_of(levels_base[level], levels_top[level], fraction & 'hFF);
      thresholds.mid  = fraction_of(levels_base[level], levels_top[level], (fraction >> 8) & 'hFF);
      thresholds.high = fraction_of(levels_base[level], levels_top[level], (fraction >> 16) & 'hFF);
    end
    else begin
      if (start_mid_of[formed] < 0)
        return 0;
      thresholds.low  = start_mid_of[formed];
      thresholds.mid  = start_mid_of[formed];
      thresholds.high = start_mid_of[formed];
    end
    thresholds.enabled = status[2];
    return 1;
  endfunction

  function automatic int state_in(int when);
    if (!status_seen.exists(when))
      return -1;
    return (status_seen[when] >> 4) & 3;
  endfunction

  // First traced cycle from a cycle on with this state, or -1
  function automatic int first_state(int from, int to, int state);
    for (int when = from; when <= to; when++)
      if (state_in(when) == state)
        return when;
    return -1;
  endfunction

  function automatic int first_status(int from, int to, int mask, int value);
    for (int when = from; when <= to; when++)
      if (status_seen.exists(when) && (status_seen[when] & mask) == value)
        return when;
    return -1;
  endfunction

  function automatic int levels_index(int when);
    int found;
    found = 0;
    foreach (levels_from[item])
      if (levels_from[item] <= when)
        found = item;
    return found;
  endfunction

  function automatic void expect_levels(int from, int base, int top, bit known);
    levels_from.push_back(from);
    levels_base.push_back(base);
    levels_top.push_back(top);
    levels_known.push_back(known);
    auto_base         = base;
    auto_top          = top;
    auto_levels_known = known;
  endfunction

  // Levels that form after the first clear or re-centring of a case, from
  // the first cycle whose trace shows it
  function automatic void next_levels(int when);
    if (auto_after_base >= 0)
      expect_levels(when, auto_after_base, auto_after_top, 1);
    else if (auto_forget)
      expect_levels(when, 0, 0, 0);
  endfunction

  // A traced STATUS, checked against the rules that hold in every cycle. The
  // starting mid follows the clears that the trace shows: a clear loads it
  // with the mid in use, which comes from the levels while both are valid.
  function automatic void record_status(int when, int status);
    int previous;
    int state;
    int previous_state;
    int fraction;
    bit settled_mode;

    status_seen[when] = status;
    state        = (status >> 4) & 3;
    settled_mode = when - control_cycle > 3;
    if (status >> 6 != 0)
      fail($sformatf("STATUS %h in cycle %0d: bits above 5 set", status, when));
    if (settled_mode && !manual && status[3])
      fail($sformatf("STATUS %h in cycle %0d: manual_applied in automatic mode", status, when));
    if (settled_mode && manual && (state != STATE_ACQUIRING || status[2] != status[3]))
      fail($sformatf("STATUS %h in cycle %0d in manual mode", status, when));
    if (settled_mode && !manual && status[2] && state != STATE_LOCKED)
      fail($sformatf("STATUS %h in cycle %0d: events enabled outside locked", status, when));
    if (state == STATE_LOCKED && (status & 3) != 3)
      fail($sformatf("STATUS %h in cycle %0d: locked without both levels", status, when));
    if (state == STATE_RECENTRING && (status & 3) != 0)
      fail($sformatf("STATUS %h in cycle %0d: a level valid during re-centring", status, when));

    if (last_status_cycle >= 0 && last_status_cycle == when - 1) begin
      previous_state = (status_seen[when - 1] >> 4) & 3;
      if ((previous_state == STATE_ACQUIRING && state == STATE_HOLDING) ||
          (previous_state == STATE_RECENTRING && state != STATE_RECENTRING && state != STATE_ACQUIRING))
        fail($sformatf("lock state %0d in cycle %0d after %0d", state, when, previous_state));
    end

    if (state == STATE_RECENTRING) begin
      if (last_status_cycle < 0 || state_in(last_status_cycle) != STATE_RECENTRING) begin
        start_mid_now = auto_recentre_mid;
        next_levels(when);
      end
    end
    else if (last_status_cycle >= 0 && (status_seen[last_status_cycle] & 3) == 3 &&
             (status & 3) != 3 && !manual) begin
      // A clear seen in the cycle it starts loads the mid of the levels. One
      // hidden by a gap in the trace may have been a re-centring.
      previous = last_status_cycle;
      fraction = fraction_in(previous);
      start_mid_now = (auto_levels_known && previous == when - 1) ?
                      fraction_of(auto_base, auto_top, (fraction >> 8) & 'hFF) : -1;
      next_levels(when);
    end
    else if (last_status_cycle >= 0 && last_status_cycle < when - 1 && (status & 3) != 3 &&
             (status & 'h33) != (status_seen[last_status_cycle] & 'h33))
      start_mid_now = -1;
    start_mid_of[when] = start_mid_now;
    last_status_cycle  = when;
  endfunction

  // Every event in the range falls at an input cycle whose set enabled events
  function automatic void check_events_enabled(int first_cycle, int last_cycle, string what);
    int unseen;
    unseen = 0;
    for (int input_cycle = first_cycle; input_cycle <= last_cycle; input_cycle++)
      for (int lane = 0; lane < LANES; lane++) begin
        if (LANES * input_cycle + lane >= MAX_SAMPLES || dut_types[LANES * input_cycle + lane] == TYPE_NONE)
          continue;
        if (!status_seen.exists(input_cycle - SET_DELAY))
          unseen++;
        else if (!status_seen[input_cycle - SET_DELAY][2])
          fail($sformatf("%s: %s at input cycle %0d lane %0d, whose set was formed with events disabled (STATUS %h in cycle %0d)",
                         what, type_name(int'(dut_types[LANES * input_cycle + lane])), input_cycle,
                         lane, status_seen[input_cycle - SET_DELAY], input_cycle - SET_DELAY));
      end
    if (unseen > 0)
      $display("%s: %0d events at input cycles whose STATUS was not traced", what, unseen);
  endfunction

  // ==========================================================================
  // Histogram model
  // ==========================================================================

  // Units take the reset one cycle behind the pin, so edge e is a reset edge
  // when rst_n was low in cycle e - 1
  function automatic void histogram_edge(int edge_number);
    int  hits_cycle;
    bit  counted;
    bit  any_full;
    bit  halve;
    bit  frozen;

    if (freeze_pending_cycle >= 0 && edge_number >= freeze_pending_cycle) begin
      freeze_register      = freeze_pending_value;
      freeze_pending_cycle = -1;
    end
    frozen     = freeze_register;
    hits_cycle = edge_number - 3;

    // Hits still in flight at a reset edge are dropped, even after one reset cycle
    counted = hits_cycle >= 1 && input_valid[ring(hits_cycle)] && input_valid[ring(hits_cycle + 1)];

    for (int rule = 0; rule < 2; rule++) begin
      if (!input_valid[ring(edge_number - 1)] || clear_edge.exists(edge_number)) begin
        for (int bin = 0; bin < MAX_BINS; bin++) begin
          histogram_above[rule][bin] = 0;
          histogram_below[rule][bin] = 0;
        end
        histogram_halvings[rule]      = 0;
        histogram_full_before[rule]   = 0;
        histogram_halved_before[rule] = 0;
        continue;
      end

      any_full = 0;
      for (int bin = 0; bin < BINS; bin++)
        if (histogram_above[rule][bin] >= 32768 || histogram_below[rule][bin] >= 32768)
          any_full = 1;

      if (frozen) begin
        histogram_full_before[rule]   = any_full;
        histogram_halved_before[rule] = 0;
        continue;
      end

      if (rule == 0)
        halve = any_full;
      else
        halve = histogram_full_before[rule] && !histogram_halved_before[rule];
      histogram_full_before[rule]   = any_full;
      histogram_halved_before[rule] = halve;

      if (halve) begin
        for (int bin = 0; bin < MAX_BINS; bin++) begin
          histogram_above[rule][bin] = histogram_above[rule][bin] >> 1;
          histogram_below[rule][bin] = histogram_below[rule][bin] >> 1;
        end
        histogram_halvings[rule] = (histogram_halvings[rule] + 1) & 'hFFFF;
      end

      if (counted)
        for (int lane = 0; lane < LANES; lane++)
          if (input_above[ring(hits_cycle)][lane])
            histogram_above[rule][input_bin[ring(hits_cycle)][lane]]++;
          else
            histogram_below[rule][input_bin[ring(hits_cycle)][lane]]++;
    end
    clear_edge.delete(edge_number);
  endfunction

  function automatic int histogram_expected(int rule, int addr);
    if (addr == ADDR_HALVINGS)
      return histogram_halvings[rule];
    if (addr >= ADDR_BELOW_BIN)
      return (histogram_halvings[rule] << 16) | (histogram_below[rule][addr - ADDR_BELOW_BIN] & 'hFFFF);
    return (histogram_halvings[rule] << 16) | (histogram_above[rule][addr - ADDR_ABOVE_BIN] & 'hFFFF);
  endfunction

  function automatic bit histogram_address(int addr);
    if (addr == ADDR_HALVINGS)
      return 1;
    if (addr >= ADDR_ABOVE_BIN && addr < ADDR_ABOVE_BIN + BINS)
      return 1;
    if (addr >= ADDR_BELOW_BIN && addr < ADDR_BELOW_BIN + BINS)
      return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Output checks
  // ==========================================================================

  function automatic bit lane_matches(lane_result_t result, int input_cycle, bit valid, int kind,
                                      bit level);
    logic [127:0] qualify_values [4];
    logic [127:0] dwell_values   [4];
    logic [127:0] limit_values   [4];
    int           qualify_count;
    int           dwell_count;
    int           limit_count;
    int           predicted;

    if (level != result.level)
      return 0;
    qualify_count = allowed_values(FIELD_QUALIFY, input_cycle, qualify_values);
    dwell_count   = allowed_values(FIELD_DWELL, input_cycle, dwell_values);
    limit_count   = allowed_values(FIELD_LIMITS, input_cycle, limit_values);
    for (int q = 0; q < qualify_count; q++)
      for (int d = 0; d < dwell_count; d++)
        for (int l = 0; l < limit_count; l++) begin
          predicted = qualified_type(result, int'(qualify_values[q]), int'(dwell_values[d]),
                                     limit_set_t'(limit_values[l]));
          if (valid ? (predicted == kind) : (predicted == TYPE_NONE))
            return 1;
        end
    return 0;
  endfunction

  function automatic void report_mismatch(int input_cycle);
    logic [127:0] qualify_values [4];
    logic [127:0] dwell_values   [4];
    logic [127:0] limit_values   [4];
    lane_result_t result;
    int           predicted;
    int           seen;
    int           qualify_count;
    int           dwell_count;
    int           limit_count;
    limit_set_t   limits;
    qualify_count = allowed_values(FIELD_QUALIFY, input_cycle, qualify_values);
    dwell_count   = allowed_values(FIELD_DWELL, input_cycle, dwell_values);
    limit_count   = allowed_values(FIELD_LIMITS, input_cycle, limit_values);
    limits        = limit_set_t'(limit_values[0]);
    $display("input cycle %0d: QUALIFY %h (%0d choices), DWELL %0d (%0d), width %0d to %0d, run %0d to %0d (%0d)",
             input_cycle, int'(qualify_values[0]), qualify_count, int'(dwell_values[0]),
             dwell_count, limits.width_min, limits.width_max, limits.run_min, limits.run_max,
             limit_count);
    for (int lane = 0; lane < LANES; lane++) begin
      result    = candidates[0].results[ring(input_cycle)][lane];
      predicted = qualified_type(result, int'(qualify_values[0]), int'(dwell_values[0]),
                                 limit_set_t'(limit_values[0]));
      seen      = event_valid[lane] ? int'(event_type[3 * lane +: 3]) : TYPE_NONE;
      if (predicted != seen || result.level != event_level[lane])
        fail($sformatf("input cycle %0d lane %0d (code %0d): expected %s level %0d (width %0d, preceding run %0d, in-band %0d), seen %s level %0d",
                       input_cycle, lane, input_codes[ring(input_cycle)][lane],
                       type_name(predicted), result.level, result.width, result.run,
                       result.inband, type_name(seen), event_level[lane]));
    end
  endfunction

  // Event ports in the cycles of a reset, as the interface definition gives them
  function automatic void check_reset_ports();
    foreach (reset_low[item]) begin
      if (cycle < reset_low[item] + 2 || cycle > reset_high[item] + LATENCY - 1)
        continue;
      if (event_valid != 0 || event_type != 0)
        fail($sformatf("reset in cycles %0d to %0d: event_valid %b event_type %h", reset_low[item],
                       reset_high[item] - 1, event_valid, event_type));
      if (cycle == reset_low[item] + 2 && event_level != 0)
        fail($sformatf("reset from cycle %0d: event_level %b in cycle a + 2", reset_low[item],
                       event_level));
    end
  endfunction

  function automatic void check_outputs();
    int           input_cycle;
    int           index;
    int           seen;
    channel_model survivors [$];
    bit           agrees;

    input_cycle = cycle - LATENCY;

    if (reset_cycle >= 0 && cycle > reset_cycle + 1) begin
      if ($isunknown(event_valid) || $isunknown(event_type) || $isunknown(event_level))
        fail("event outputs unknown");
      if ($isunknown(cfg_ack) || $isunknown(cfg_rdata))
        fail("register outputs unknown");
    end
    check_reset_ports();
    if (input_cycle < 1 || input_check[ring(input_cycle)] == CHECK_NONE)
      return;

    // Type is 0 without valid
    for (int lane = 0; lane < LANES; lane++) begin
      if (!event_valid[lane] && event_type[3 * lane +: 3] != 0)
        fail($sformatf("lane %0d: event_type %0d without event_valid", lane,
                       event_type[3 * lane +: 3]));
      if (event_valid[lane] && (event_type[3 * lane +: 3] == 0 || event_type[3 * lane +: 3] > 5))
        fail($sformatf("lane %0d: event_valid with type %0d", lane, event_type[3 * lane +: 3]));
      index = LANES * input_cycle + lane;
      if (index < MAX_SAMPLES) begin
        seen              = event_valid[lane] ? int'(event_type[3 * lane +: 3]) : TYPE_NONE;
        dut_types[index]  = byte'(seen);
        if (seen != TYPE_NONE)
          events_seen++;
        dut_levels[index] = event_level[lane];
      end
    end

    case (input_check[ring(input_cycle)])
      CHECK_RESET:
        if (event_valid != 0)
          fail($sformatf("input cycle %0d in or before a reset: event_valid %b", input_cycle,
                         event_valid));
      CHECK_EXACT: begin
        foreach (candidates[item]) begin
          agrees = 1;
          for (int lane = 0; lane < LANES; lane++)
            if (!lane_matches(candidates[item].results[ring(input_cycle)][lane], input_cycle,
                              event_valid[lane], int'(event_type[3 * lane +: 3]),
                              event_level[lane]))
              agrees = 0;
          if (agrees)
            survivors.push_back(candidates[item]);
        end
        exact_cycles++;
        if (survivors.size() == 0)
          report_mismatch(input_cycle);
        else
          candidates = survivors;
      end
      default: ;
    endcase
  endfunction

  // A request is taken when rst_n is high in its cycle and in the cycles on
  // either side of it
  function automatic bit request_taken(int request_cycle_number);
    return input_valid[ring(request_cycle_number - 1)] && input_valid[ring(request_cycle_number)] &&
           input_valid[ring(request_cycle_number + 1)];
  endfunction

  function automatic void check_acknowledge();
    int       slot;
    pending_t entry;
    bit       expected;
    bit       match_a;
    bit       match_b;

    // Outputs hold their reset value only from cycle a + 2 of the first reset
    if (reset_cycle < 0 || cycle <= reset_cycle + 1)
      return;

    slot     = ring(cycle - 3) % 8;
    entry    = pending[slot];
    expected = entry.active && entry.cycle == cycle - 3 && request_taken(entry.cycle);

    if (!cfg_ack && cfg_rdata != 0)
      fail($sformatf("cfg_rdata %h without cfg_ack", cfg_rdata));
    if (cfg_ack && !expected)
      fail(entry.active && entry.cycle == cycle - 3 ?
           $sformatf("cfg_ack for the request of cycle %0d, which a reset drops", entry.cycle) :
           "cfg_ack without a request three cycles earlier");
    if (!cfg_ack && expected)
      fail($sformatf("no cfg_ack for the request of cycle %0d (address %h)", entry.cycle,
                     entry.addr));

    if (!(entry.active && entry.cycle == cycle - 3))
      return;

    pending[slot].active = 0;
    if (entry.watch) begin
      if (cfg_ack)
        record_status(entry.cycle + 1, cfg_rdata);
      return;
    end
    request_complete[entry.id] = 1;
    request_acked[entry.id]    = cfg_ack;
    request_data[entry.id]     = cfg_rdata;
    if (!cfg_ack)
      return;

    if (entry.we) begin
      if (cfg_rdata != 0)
        fail($sformatf("write to %h acknowledged with cfg_rdata %h", entry.addr, cfg_rdata));
      return;
    end
    if (entry.expect_known || entry.histogram_check)
      reads_checked++;
    if (entry.expect_known && cfg_rdata != entry.expected)
      fail($sformatf("read of %h requested in cycle %0d: %h, expected %h", entry.addr,
                     entry.cycle, cfg_rdata, entry.expected));
    if (entry.histogram_check) begin
      match_a = histogram_rule_ok[0] && cfg_rdata == entry.expected_a;
      match_b = histogram_rule_ok[1] && cfg_rdata == entry.expected_b;
      if (!match_a && !match_b)
        fail($sformatf("read of %h requested in cycle %0d: %h, histogram model %h",
                       entry.addr, entry.cycle, cfg_rdata,
                       histogram_rule_ok[0] ? entry.expected_a : entry.expected_b));
      else begin
        histogram_rule_ok[0] = match_a;
        histogram_rule_ok[1] = match_b;
      end
    end
  endfunction

  // Set that the comparisons use for an input cycle, as far as the bench knows it
  function automatic bit set_for(int input_cycle, output threshold_set_t thresholds);
    thresholds = '0;
    if (auto_exact && !manual)
      return automatic_set(input_cycle, thresholds);
    if (!model_exact || candidates.size() != 1)
      return 0;
    thresholds = candidates[0].active;
    if (candidates[0].switch_cycle >= 0 && input_cycle >= candidates[0].switch_cycle)
      thresholds = candidates[0].next;
    return 1;
  endfunction

  // Value that an automatic check can predict for a read. THRESHOLD_* return
  // the set that the comparisons use in cycle m + 1, the one of input cycle m.
  function automatic pending_t predict_read(pending_t request_entry);
    pending_t       entry;
    threshold_set_t thresholds;
    int             addr;
    entry              = request_entry;
    addr               = entry.addr;
    entry.expect_known = 0;
    if (image_rw[addr]) begin
      entry.expect_known = 1;
      entry.expected     = image[addr];
    end
    if (addr == ADDR_COMMAND || unlisted(addr) ||
        (addr >= ADDR_ABOVE_BIN + BINS && addr < ADDR_BELOW_BIN) ||
        (addr >= ADDR_BELOW_BIN + BINS)) begin
      entry.expect_known = 1;
      entry.expected     = 0;
    end
    if ((addr == ADDR_THRESHOLD_LOW || addr == ADDR_THRESHOLD_MID || addr == ADDR_THRESHOLD_HIGH) &&
        set_for(cycle, thresholds)) begin
      entry.expect_known = 1;
      entry.expected     = (addr == ADDR_THRESHOLD_LOW) ? thresholds.low :
                           (addr == ADDR_THRESHOLD_MID) ? thresholds.mid : thresholds.high;
    end
    entry.histogram_check = histogram_exact && histogram_address(addr);
    return entry;
  endfunction

  // ==========================================================================
  // Driver
  // ==========================================================================

  function automatic void drive_cycle();
    int             codes [LANES];
    bit             valid;
    request_t       request;
    pending_t       entry;
    int             slot;
    int             offset;
    int             shift;
    int             edge_number;
    int             sorting_mid;
    threshold_set_t thresholds;

    // Histogram edge that just passed, and read snapshots
    edge_number = cycle - 1;
    if (edge_number >= 1)
      histogram_edge(edge_number);
    for (int item = 0; item < 8; item++)
      if (pending[item].active && pending[item].cycle == edge_number &&
          pending[item].histogram_check) begin
        pending[item].expected_a = histogram_expected(0, pending[item].addr);
        pending[item].expected_b = histogram_expected(1, pending[item].addr);
      end

    // Reset and samples
    rst_n = !reset_request;
    valid = !reset_request;
    for (int lane = 0; lane < LANES; lane++) begin
      if (stimulus.size() > 0) begin
        codes[lane]   = stimulus.pop_front();
        stimulus_head = LANES * cycle + lane + 1;
        idle_code     = codes[lane];
      end
      else
        codes[lane] = idle_code;
      sample_data[12 * lane +: 12] = 12'(codes[lane]) ^ 12'h800;
    end
    input_codes[ring(cycle)] = codes;
    input_valid[ring(cycle)] = valid;
    for (int lane = 0; lane < LANES; lane++)
      if (LANES * cycle + lane < MAX_SAMPLES)
        code_log[LANES * cycle + lane] = codes[lane];

    // Reset episodes
    if (!valid && (reset_low.size() == 0 || reset_high[$] != MAX_CYCLES)) begin
      reset_low.push_back(cycle);
      reset_high.push_back(MAX_CYCLES);
    end
    if (valid && reset_high.size() > 0 && reset_high[$] == MAX_CYCLES)
      reset_high[$] = cycle;

    // Write of the last cycle, once the cycle after it shows it taken
    if (write_waiting) begin
      write_waiting = 0;
      if (request_taken(write_cycle))
        register_write(write_cycle, write_request.addr, write_request.data);
    end

    // Classifier set of this input cycle
    if (!valid)
      input_check[ring(cycle)] = CHECK_RESET;
    else if (auto_exact && !manual) begin
      if (automatic_set(cycle, thresholds)) begin
        foreach (candidates[item]) begin
          candidates[item].active       = thresholds;
          candidates[item].switch_cycle = -1;
        end
        effective = thresholds;
        if (auto_resync > 0) begin
          auto_resync--;
          input_check[ring(cycle)] = CHECK_BASIC;
        end
        else
          input_check[ring(cycle)] = CHECK_EXACT;
      end
      else begin
        foreach (candidates[item])
          candidates[item].active.enabled = 0;
        auto_resync              = AUTO_RESYNC;
        input_check[ring(cycle)] = CHECK_BASIC;
      end
    end
    else if (model_exact)
      input_check[ring(cycle)] = CHECK_EXACT;
    else
      input_check[ring(cycle)] = CHECK_BASIC;

    // Histogram inputs, sorted by the mid of the set in use
    offset      = image[ADDR_WINDOW] & 'hFFF;
    shift       = (image[ADDR_WINDOW] >> 16) & 'hF;
    sorting_mid = candidates[0].active.mid;
    if (candidates[0].switch_cycle >= 0 && cycle >= candidates[0].switch_cycle)
      sorting_mid = candidates[0].next.mid;
    for (int lane = 0; lane < LANES; lane++) begin
      input_bin[ring(cycle)][lane]   = bin_of(codes[lane], offset, shift);
      input_above[ring(cycle)][lane] = codes[lane] >= sorting_mid;
    end

    // Register request
    slot = ring(cycle) % 8;
    if (request_queue.size() > 0) begin
      request   = request_queue.pop_front();
      cfg_req   = 1'b1;
      cfg_we    = request.we;
      cfg_addr  = 8'(request.addr);
      cfg_wdata = request.data;
      entry     = '0;
      entry.active    = 1;
      entry.id        = request.id;
      entry.cycle     = cycle;
      entry.we        = request.we;
      entry.addr      = request.addr;
      entry.data      = request.data;
      if (!request.we)
        entry = predict_read(entry);
      pending[slot]             = entry;
      request_cycle[request.id] = cycle;
      if (request.we) begin
        write_waiting = 1;
        write_request = request;
        write_cycle   = cycle;
      end
    end
    else if (status_watch) begin
      cfg_req   = 1'b1;
      cfg_we    = 1'b0;
      cfg_addr  = 8'(ADDR_STATUS);
      cfg_wdata = random_next();
      entry        = '0;
      entry.active = 1;
      entry.cycle  = cycle;
      entry.addr   = ADDR_STATUS;
      entry.watch  = 1;
      pending[slot] = entry;
    end
    else begin
      pending[slot].active = 0;
      cfg_req   = 1'b0;
      cfg_we    = 1'(random_next());
      cfg_addr  = 8'(random_next());
      cfg_wdata = random_next();
    end

    // Classifier models
    foreach (candidates[item])
      candidates[item].step(cycle, codes, valid);

    if (!valid) begin
      // Events of input cycles a - 5 to a - 1 never appear
      if (reset_low[$] == cycle)
        for (int back = 1; back <= 5; back++)
          if (cycle - back >= 1 && input_valid[ring(cycle - back)])
            input_check[ring(cycle - back)] = CHECK_RESET;
      if (reset_cycle < 0)
        reset_cycle = cycle;
      reset_models();
      model_exact = 1;
    end

    // Merge models that agree
    if (cycle > RING)
      for (int first = 0; first < candidates.size(); first++)
        for (int second = candidates.size() - 1; second > first; second--)
          if (candidates[second].same_as(candidates[first], cycle))
            candidates.delete(second);
  endfunction

  initial begin : driver
    dut_types      = new[MAX_SAMPLES];
    dut_levels     = new[MAX_SAMPLES];
    code_log       = new[MAX_SAMPLES];
    edge_of_sample = new[MAX_SAMPLES];
    for (int index = 0; index < MAX_SAMPLES; index++) begin
      dut_types[index]      = 0;
      dut_levels[index]     = 0;
      code_log[index]       = 0;
      edge_of_sample[index] = -1;
    end
    for (int index = 0; index < RING; index++) begin
      input_valid[index] = 0;
      input_check[index] = CHECK_NONE;
    end
    for (int item = 0; item < 8; item++)
      pending[item] = '0;
    histogram_rule_ok[0] = 1;
    histogram_rule_ok[1] = 1;
    reset_models();

    forever begin
      @(negedge clk);
      cycle++;
      if (cycle > watchdog_cycles) begin
        $display("ERROR watchdog: run exceeded %0d cycles", watchdog_cycles);
        $display("BENCH FAIL");
        $finish;
      end
      check_outputs();
      check_acknowledge();
      drive_cycle();
      ->cycle_done;
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_issue(bit we, int addr, int data, output int id);
    request_t request;
    request.id   = next_request_id;
    request.we   = we;
    request.addr = addr;
    request.data = data;
    id           = next_request_id;
    next_request_id++;
    request_queue.push_back(request);
  endtask

  task automatic reg_wait(int id, output int data);
    while (!request_complete.exists(id))
      tick();
    data = request_data[id];
  endtask

  task automatic reg_write(int addr, int data);
    int id;
    int ignored;
    reg_issue(1, addr, data, id);
    reg_wait(id, ignored);
  endtask

  task automatic reg_read(int addr, output int data);
    int id;
    reg_issue(0, addr, 0, id);
    reg_wait(id, data);
  endtask

  task automatic expect_register(int addr, int mask, int value, string what);
    int data;
    reg_read(addr, data);
    if ((data & mask) != value)
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, data,
                     value, mask));
  endtask

  // The register block takes no request in the first cycle after a reset,
  // so the next request falls in the second
  task automatic reset_dut(int cycles);
    reset_request = 1;
    tick(cycles);
    reset_request = 0;
    tick(1);
  endtask

  // Shadow thresholds and hysteresis, then apply
  task automatic set_manual(int low, int mid, int high, int hysteresis_low, int hysteresis_mid,
                            int hysteresis_high);
    reg_write(ADDR_MANUAL_LOW, low);
    reg_write(ADDR_MANUAL_MID, mid);
    reg_write(ADDR_MANUAL_HIGH, high);
    reg_write(ADDR_HYSTERESIS, hysteresis_low | (hysteresis_mid << 8) | (hysteresis_high << 16));
    reg_write(ADDR_COMMAND, COMMAND_APPLY);
    tick(12);
  endtask

  task automatic apply_limits(int unit_interval, int width_limit, int run_limit);
    reg_write(ADDR_UNIT_INTERVAL, unit_interval);
    reg_write(ADDR_WIDTH_LIMIT, width_limit);
    reg_write(ADDR_RUN_LIMIT, run_limit);
    reg_write(ADDR_COMMAND, COMMAND_APPLY);
    tick(12);
  endtask

  // Reset, then manual mode on a steady line
  task automatic start_manual(int line, int low, int mid, int high, int hysteresis);
    idle_code = line;
    reset_dut(8);
    tick(2);
    reg_write(ADDR_CONTROL, 1);
    set_manual(low, mid, high, hysteresis, hysteresis, hysteresis);
    expect_register(ADDR_STATUS, STATUS_EVENTS_ENABLED | STATUS_MANUAL_APPLIED,
                    STATUS_EVENTS_ENABLED | STATUS_MANUAL_APPLIED, "manual mode set up");
  endtask

  task automatic read_tracker(output int top, output int base, output int low, output int mid,
                              output int high);
    int ids [5];
    reg_issue(0, ADDR_TOP_LEVEL, 0, ids[0]);
    reg_issue(0, ADDR_BASE_LEVEL, 0, ids[1]);
    reg_issue(0, ADDR_THRESHOLD_LOW, 0, ids[2]);
    reg_issue(0, ADDR_THRESHOLD_MID, 0, ids[3]);
    reg_issue(0, ADDR_THRESHOLD_HIGH, 0, ids[4]);
    reg_wait(ids[0], top);
    reg_wait(ids[1], base);
    reg_wait(ids[2], low);
    reg_wait(ids[3], mid);
    reg_wait(ids[4], high);
  endtask

  // Levels near the true ones and thresholds at the default fractions
  function automatic bit tracker_settled(int top, int base, int low, int mid, int high,
                                         int true_top, int true_base, int tolerance);
    if (absolute(top - true_top) > tolerance || absolute(base - true_base) > tolerance)
      return 0;
    return low == fraction_of(base, top, 26) && mid == fraction_of(base, top, 128) &&
           high == fraction_of(base, top, 230);
  endfunction

  // Polls the tracker, returns the request cycle of the first settled reading
  task automatic wait_settled(int true_top, int true_base, int tolerance, int deadline,
                              output int settled_cycle);
    int top, base, low, mid, high;
    int issued;
    settled_cycle = -1;
    while (cycle < deadline) begin
      issued = cycle + 1;
      read_tracker(top, base, low, mid, high);
      if (tracker_settled(top, base, low, mid, high, true_top, true_base, tolerance)) begin
        settled_cycle = issued;
        $display("cycle %0d: settled, top %0d base %0d thresholds %0d %0d %0d", issued, top,
                 base, low, mid, high);
        return;
      end
      tick(6);
    end
    fail($sformatf("tracker not settled to top %0d base %0d by cycle %0d: top %0d base %0d thresholds %0d %0d %0d",
                   true_top, true_base, deadline, top, base, low, mid, high));
  endtask

  task automatic read_histograms(output longint above_total, output longint below_total,
                                 output int halving_fields);
    int ids [2 * MAX_BINS];
    int data;
    above_total    = 0;
    below_total    = 0;
    halving_fields = 0;
    for (int bin = 0; bin < MAX_BINS; bin++) begin
      reg_issue(0, ADDR_ABOVE_BIN + bin, 0, ids[bin]);
      reg_issue(0, ADDR_BELOW_BIN + bin, 0, ids[MAX_BINS + bin]);
    end
    for (int bin = 0; bin < MAX_BINS; bin++) begin
      reg_wait(ids[bin], data);
      above_total += data & 'hFFFF;
      halving_fields |= (data >> 16) & 'hFFFF;
      reg_wait(ids[MAX_BINS + bin], data);
      below_total += data & 'hFFFF;
      halving_fields |= (data >> 16) & 'hFFFF;
    end
  endtask

  // ==========================================================================
  // Run: classify
  // ==========================================================================

  task automatic run_classify();
    int index;
    int first;
    int shelf_rise [10] = '{900, 1500, 2010, 2090, 2000, 2110, 2150, 2700, 3300, 3850};
    int shelf_fall [10] = '{3200, 2600, 2090, 2010, 2100, 1990, 1950, 1400, 800, 250};

    start_manual(2000, 1024, 2048, 3072, 8);

    // Line inside the band at enable: the first sample above high sets the
    // zone without an event. It falls in lane 1, after an in-band lane 0.
    first = push(2000, 40);
    void'(push(2000, LANES + 1 - stimulus_index() % LANES));
    expect_quiet(first, stimulus_index() - first);
    index = push(3600, 16);
    expect_quiet(index, 16);
    index = push(500, 16);
    expect_event(index, TYPE_FALL);
    expect_quiet(index + 1, 15);

    // Full swings
    void'(push(500, 40));
    for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
      index = push(3600, 16);
      expect_event(index, TYPE_RISE);
      expect_quiet(index + 1, 15);
      index = push(500, 16);
      expect_event(index, TYPE_FALL);
      expect_quiet(index + 1, 15);
    end

    // Swings through the band
    first = push(1500);
    void'(push(2000));
    void'(push(2500));
    void'(push(3000));
    expect_quiet(first, 4);
    index = push(3600, 16);
    expect_event(index, TYPE_RISE);
    void'(push(3000));
    void'(push(2500));
    void'(push(2000));
    void'(push(1500));
    index = push(500, 20);
    expect_event(index, TYPE_FALL);

    // Runts of both polarities, peaks below and above mid
    void'(push(1800, 4));
    index = push(500, 20);
    expect_event(index, TYPE_RUNT_HIGH);
    void'(push(2600, 4));
    index = push(500, 20);
    expect_event(index, TYPE_RUNT_HIGH);
    index = push(3600, 20);
    expect_event(index, TYPE_RISE);
    void'(push(2500, 4));
    index = push(3600, 20);
    expect_event(index, TYPE_RUNT_LOW);
    void'(push(1500, 4));
    index = push(3600, 20);
    expect_event(index, TYPE_RUNT_LOW);
    index = push(500, 40);
    expect_event(index, TYPE_FALL);
    wait_drained();

    // Dwells
    reg_write(ADDR_DWELL, 12);
    tick(6);
    first = push(2000, 30);
    expect_event(first + 11, TYPE_DWELL);
    expect_quiet(first + 12, 18);
    index = push(3600, 20);
    expect_event(index, TYPE_RISE);
    first = push(2100, 8);
    expect_quiet(first, 8);
    index = push(500, 20);
    expect_event(index, TYPE_FALL);
    index = push(3600, 20);
    expect_event(index, TYPE_RISE);
    first = push(2500, 13);
    expect_event(first + 11, TYPE_DWELL);
    index = push(3600, 20);
    expect_event(index, TYPE_RUNT_LOW);
    index = push(500, 40);
    expect_event(index, TYPE_FALL);
    wait_drained();
    reg_write(ADDR_DWELL, 0);
    tick(6);

    // Noisy shelf at mid, one mid-side change per edge, preceding run exactly 20
    reg_write(ADDR_QUALIFY, 'h1F | ('h0C << 16));
    reg_write(ADDR_MANUAL_MID, 2050);
    reg_write(ADDR_HYSTERESIS, 8 | (74 << 8) | (8 << 16));
    apply_limits('h100, 0, 20 | (20 << 8));
    void'(push(500, 20));
    first = stimulus_index();
    foreach (shelf_rise[item])
      void'(push(shelf_rise[item]));
    expect_event(first + 8, TYPE_RISE);
    expect_level_changes(first - 1, first + 9, 1);
    expect_level_changes(first + 5, first + 6, 1);
    void'(push(3850, 16));
    void'(push(2500, 4));
    index = push(3850, 20);
    expect_event(index, TYPE_RUNT_LOW);
    first = stimulus_index();
    foreach (shelf_fall[item])
      void'(push(shelf_fall[item]));
    expect_event(first + 8, TYPE_FALL);
    expect_level_changes(first - 1, first + 9, 1);
    expect_level_changes(first + 5, first + 6, 1);
    void'(push(250, 16));
    void'(push(1800, 4));
    index = push(250, 8);
    expect_event(index, TYPE_RUNT_HIGH);
    void'(push(1800, 4));
    index = push(250, 40);
    expect_quiet(index, 40);
    wait_drained();

    // Three ones, five zeros, a one-UI runt, back low
    reg_write(ADDR_MANUAL_MID, 2048);
    reg_write(ADDR_HYSTERESIS, 'h080808);
    apply_limits('h400, 0, 5 | (5 << 8));
    void'(push(500, 20));
    for (int zeros = 4; zeros <= 6; zeros++)
      for (int peak = 0; peak < 2; peak++) begin
        index = push(3600, 12);
        expect_event(index, TYPE_RISE);
        index = push(500, 4 * zeros);
        expect_event(index, TYPE_FALL);
        void'(push(peak ? 2600 : 1800, 4));
        index = push(500, 20);
        expect_event(index, (zeros == 5) ? TYPE_RUNT_HIGH : TYPE_NONE);
      end

    // Three zeros, five ones, a one-UI runt, back high
    void'(push(3600, 12));
    void'(push(500, 12));
    void'(push(3600, 20));
    void'(push(2500, 4));
    index = push(3600, 20);
    expect_event(index, TYPE_RUNT_LOW);
    void'(push(500, 40));
    wait_drained();
  endtask

  // ==========================================================================
  // Run: random
  // ==========================================================================

  bit generator_stop = 0;
  int generator_kind = 0;
  int random_low     = 1024;
  int random_mid     = 2048;
  int random_high    = 3072;

  function automatic void random_chunk();
    int level;
    int samples_per_bit;
    int noise;
    int bits;
    case (generator_kind)
      0: begin
        // Random walk
        level = idle_code;
        if (stimulus.size() > 0)
          level = stimulus[stimulus.size() - 1];
        repeat (40) begin
          level = clamp_code(level + random_range(-180, 180));
          void'(push(level));
        end
      end
      1: begin
        // Noisy bits, full swings and runts
        samples_per_bit = random_range(2, 7);
        noise           = random_range(0, 40);
        bits            = random_range(1, 6);
        case (random_range(0, 5))
          0, 1: level = random_range(100, random_low - 60);
          2, 3: level = random_range(random_high + 60, 4000);
          4:    level = random_range(random_low, random_high);
          default: level = random_range(0, 4095);
        endcase
        void'(push_noisy(level, noise, samples_per_bit * bits));
      end
      default: begin
        // Chatter about one threshold
        case (random_range(0, 2))
          0: level = random_low;
          1: level = random_mid;
          default: level = random_high;
        endcase
        void'(push_noisy(level + random_range(-30, 30), random_range(5, 80), 20));
      end
    endcase
  endfunction

  task automatic random_generator();
    while (!generator_stop) begin
      while (stimulus.size() < 80)
        random_chunk();
      tick();
    end
  endtask

  task automatic run_random();
    int low;
    int mid;
    int high;
    int qualify;
    int data;
    int total;

    start_manual(300, 1024, 2048, 3072, 8);
    fork
      random_generator();
    join_none

    for (int segment = 0; segment < 14; segment++) begin
      generator_kind = segment % 3;
      low  = random_range(300, 1800);
      mid  = random_range(low + 150, 2800);
      high = random_range(mid + 150, 3800);
      random_low  = low;
      random_mid  = mid;
      random_high = high;

      // New shadow set written in traffic and applied in traffic
      reg_write(ADDR_MANUAL_LOW, low);
      reg_write(ADDR_MANUAL_MID, mid);
      reg_write(ADDR_MANUAL_HIGH, high);
      reg_write(ADDR_HYSTERESIS, random_range(0, 60) | (random_range(0, 60) << 8) |
                                 (random_range(0, 60) << 16));
      reg_write(ADDR_UNIT_INTERVAL, random_range('h100, 'h600));
      reg_write(ADDR_WIDTH_LIMIT, random_range(0, 8) | (random_range(0, 1) * random_range(1, 14) << 8));
      reg_write(ADDR_RUN_LIMIT, random_range(0, 8) | (random_range(0, 1) * random_range(1, 14) << 8));
      reg_write(ADDR_COMMAND, COMMAND_APPLY);
      tick(random_range(12, 30));

      qualify = random_next() & 'h1F1F1F;
      qualify = qualify | (random_next() & 'h1F);
      reg_write(ADDR_QUALIFY, qualify);
      tick(random_range(4, 20));
      reg_write(ADDR_DWELL, random_range(0, 1) * random_range(2, 40));
      tick(random_range(4, 20));
      if (segment % 4 == 3)
        reg_write(ADDR_COMMAND, COMMAND_CLEAR);
      reg_read(ADDR_THRESHOLD_MID, data);
      tick(random_range(120, 180));
    end

    generator_stop = 1;
    tick(2);
    stimulus.delete();
    tick(12);

    total = 0;
    for (int kind = TYPE_RISE; kind <= TYPE_DWELL; kind++) begin
      $display("random: %0d %s events", count_events(kind, 0, LANES * cycle), type_name(kind));
      total += count_events(kind, 0, LANES * cycle);
    end
    if (total < 200)
      fail($sformatf("random: only %0d events reported", total));
  endtask

  // ==========================================================================
  // Run: qualify
  // ==========================================================================

  // One pattern of unit intervals sampled at a phase: ones, zeros, runt, zeros
  task automatic push_pattern(int q, int phase, int zeros, int runt_ui, bit reported);
    int total_ui;
    int bit_index;
    int code;
    int sample;
    int return_index;
    total_ui     = 3 + zeros + runt_ui + 3;
    return_index = -1;
    sample       = 0;
    forever begin
      bit_index = (sample * 256 + phase) / q;
      if (bit_index >= total_ui)
        break;
      if (bit_index < 3)
        code = 3600;
      else if (bit_index < 3 + zeros)
        code = 500;
      else if (bit_index < 3 + zeros + runt_ui)
        code = 1800;
      else
        code = 500;
      if (bit_index == 3 + zeros + runt_ui && return_index < 0) begin
        return_index = push(code);
        expect_event(return_index, reported ? TYPE_RUNT_HIGH : TYPE_NONE);
      end
      else
        void'(push(code));
      sample++;
    end
  endtask

  // Runts whose width, then whose preceding run, lies at each converted
  // bound, one sample either side of it and 512 samples either side
  task automatic wide_limits(int unit_interval, int width_limit, int run_limit);
    limit_set_t limits;
    int         bounds  [2];
    int         offsets [5] = '{-512, -1, 0, 1, 512};
    int         length;
    int         index;
    bit         reported;

    limits = convert_limits(width_limit, run_limit, unit_interval);
    apply_limits(unit_interval, width_limit, run_limit);

    // Widths
    reg_write(ADDR_QUALIFY, 'h1F | ('h04 << 8));
    bounds = '{limits.width_min, limits.width_max};
    foreach (bounds[bound]) begin
      if (bounds[bound] < 0)
        continue;
      foreach (offsets[item]) begin
        length = bounds[bound] + offsets[item];
        void'(push(1800, length));
        index    = push(500, 12);
        reported = in_limits(saturate(length), limits.width_min, limits.width_max);
        expect_event(index, reported ? TYPE_RUNT_HIGH : TYPE_NONE);
      end
    end
    wait_drained();

    // Preceding runs
    reg_write(ADDR_QUALIFY, 'h1F | ('h04 << 16));
    bounds = '{limits.run_min, limits.run_max};
    foreach (bounds[bound]) begin
      if (bounds[bound] < 0)
        continue;
      foreach (offsets[item]) begin
        length = bounds[bound] + offsets[item];
        void'(push(3600, 12));
        void'(push(500, length));
        void'(push(1800, 4));
        index    = push(500, 12);
        reported = in_limits(saturate(length), limits.run_min, limits.run_max);
        expect_event(index, reported ? TYPE_RUNT_HIGH : TYPE_NONE);
      end
    end
    wait_drained();

    // Last runt out before a reset can drop it
    tick(LATENCY);
  endtask

  task automatic run_qualify();
    int index;
    int phases [6] = '{0, 40, 85, 128, 170, 230};
    int units  [2] = '{'h400, 'h333};

    start_manual(500, 1024, 2048, 3072, 8);
    void'(push(500, 20));

    // Width limits 2 to 3 UI at 4 samples per UI pass 6 to 13 samples
    reg_write(ADDR_QUALIFY, 'h1F | ('h04 << 8));
    apply_limits('h400, 2 | (3 << 8), 0);
    for (int width = 4; width <= 15; width++) begin
      void'(push(1800, width));
      index = push(500, 20);
      expect_event(index, (width >= 6 && width <= 13) ? TYPE_RUNT_HIGH : TYPE_NONE);
    end
    wait_drained();

    // Run limits 5 to 5 UI pass 18 to 21 samples
    reg_write(ADDR_QUALIFY, 'h1F | ('h04 << 16));
    apply_limits('h400, 0, 5 | (5 << 8));
    for (int run = 16; run <= 24; run++) begin
      index = push(3600, 12);
      expect_event(index, TYPE_RISE);
      index = push(500, run);
      expect_event(index, TYPE_FALL);
      void'(push(1800, 4));
      index = push(500, 12);
      expect_event(index, (run >= 18 && run <= 21) ? TYPE_RUNT_HIGH : TYPE_NONE);
    end
    wait_drained();

    // Maximum 6 UI alone passes up to 25 samples
    apply_limits('h400, 0, 6 << 8);
    for (int run = 20; run <= 28; run += 2) begin
      void'(push(3600, 12));
      void'(push(500, run));
      void'(push(1800, 4));
      index = push(500, 12);
      expect_event(index, (run <= 25) ? TYPE_RUNT_HIGH : TYPE_NONE);
    end
    wait_drained();

    // Runs and runts at the limit over sampling phases, 4 and 3.2 samples per UI
    reg_write(ADDR_QUALIFY, 'h1F | ('h04 << 8) | ('h04 << 16));
    foreach (units[item]) begin
      apply_limits(units[item], 1 | (1 << 8), 3 | (3 << 8));
      foreach (phases[phase])
        for (int zeros = 2; zeros <= 4; zeros++)
          for (int runt_ui = 1; runt_ui <= 2; runt_ui++)
            push_pattern(units[item], phases[phase], zeros, runt_ui, zeros == 3 && runt_ui == 1);
      void'(push(500, 20));
      wait_drained();
    end

    // Zero samples per UI: the maximum of 1 UI converts to 0 samples, so
    // only a swing with no sample in the band passes the width test
    reg_write(ADDR_QUALIFY, 'h1F | ('h03 << 8));
    apply_limits(0, 1 | (1 << 8), 0);
    for (int band = 0; band <= 2; band++) begin
      void'(push(2000, band));
      index = push(3600, 16);
      expect_event(index, (band == 0) ? TYPE_RISE : TYPE_NONE);
      void'(push(2000, band));
      index = push(500, 16);
      expect_event(index, (band == 0) ? TYPE_FALL : TYPE_NONE);
    end
    wait_drained();

    // Dwell under a width test
    reg_write(ADDR_DWELL, 10);
    reg_write(ADDR_QUALIFY, 'h1F | ('h10 << 8));
    apply_limits('h400, 3 | (3 << 8), 0);
    index = push(2000, 14);
    expect_event(index + 9, TYPE_DWELL);
    index = push(500, 20);
    expect_event(index, TYPE_RUNT_HIGH);
    wait_drained();

    // Short stays in the band from every lane, so each lane's count of the
    // samples since the last one outside the band is used. A minimum of 2 UI
    // at 2.75 samples per UI is 5 samples, and dwells of 3 and 5 samples
    // fall at odd counts.
    reg_write(ADDR_DWELL, 0);
    reg_write(ADDR_QUALIFY, 'h1F | ('h04 << 8));
    apply_limits('h2C0, 2, 0);
    for (int lead = 0; lead < 10; lead++)
      for (int width = 4; width <= 6; width++) begin
        void'(push(500, 10 + lead));
        void'(push(1800, width));
        index = push(500, 10);
        expect_event(index, (width >= 5) ? TYPE_RUNT_HIGH : TYPE_NONE);
      end
    wait_drained();
    for (int dwell = 3; dwell <= 5; dwell += 2) begin
      reg_write(ADDR_DWELL, dwell);
      tick(6);
      for (int lead = 0; lead < 10; lead++) begin
        void'(push(500, 10 + lead));
        index = push(1800, dwell + 1);
        expect_event(index + dwell - 1, TYPE_DWELL);
        void'(push(500, 10));
      end
      wait_drained();
    end

    // Limits of 1005 to 4087 samples at 13.8 to 16 samples per UI. Across the
    // first three applies every bit of each converted bound is seen both set
    // and clear. The last gives the largest bounds that q and N can reach,
    // 4087 and 4072 samples, with the other bound of each test at 0 UI, so
    // a saturated run of 4095 samples must pass its open maximum.
    reg_write(ADDR_DWELL, 0);
    wide_limits('hE51, 71 | (112 << 8), 71 | (113 << 8));
    wide_limits('hF1A, 69 | (136 << 8), 67 | (129 << 8));
    wide_limits('hDD3, 149 | (192 << 8), 75 | (148 << 8));
    wide_limits('hFFF, 255 << 8, 255);

    // Applies one to four cycles apart
    for (int spacing = 1; spacing <= 4; spacing++)
      close_applies(spacing);
  endtask

  // Lane 8 of every cycle holds a runt of six samples. A minimum of 10 UI at
  // one sample per UI is applied in cycle m, and one of 3 UI in cycle m + d.
  // Each apply's limits test the events of its own input cycle m + 2 on, so
  // the runts of input cycles m + 2 to m + d + 1 fail. Applied twice in a
  // row (d = 1), the 10 UI minimum stays.
  task automatic close_applies(int spacing);
    int id;
    int first_id;
    int second_id;
    int pattern_start;
    int first_cycle;
    int second_cycle;
    int minimum;
    bit reported;

    start_manual(500, 1000, 2048, 3000, 0);
    reg_write(ADDR_QUALIFY, 'h1F | ('h04 << 8));
    apply_limits('h100, 0, 0);
    wait_drained();

    pattern_start = cycle + 1;
    repeat (60) begin
      void'(push(500, 2));
      void'(push(1500, 6));
      void'(push(500, 2));
    end
    tick(20);
    reg_issue(1, ADDR_WIDTH_LIMIT, 10, id);
    reg_issue(1, ADDR_COMMAND, COMMAND_APPLY, first_id);
    for (int filler = 0; filler < spacing - 2; filler++)
      reg_issue(0, ADDR_QUALIFY, 0, id);
    if (spacing > 1)
      reg_issue(1, ADDR_WIDTH_LIMIT, 3, id);
    reg_issue(1, ADDR_COMMAND, COMMAND_APPLY, second_id);
    reg_wait(second_id, id);
    first_cycle  = request_cycle[first_id];
    second_cycle = request_cycle[second_id];
    if (second_cycle != first_cycle + spacing)
      fail($sformatf("bench: applies %0d cycles apart, %0d intended", second_cycle - first_cycle,
                     spacing));
    wait_drained();
    tick(LATENCY + 4);

    for (int input_cycle = first_cycle - 1; input_cycle <= first_cycle + spacing + 6;
         input_cycle++) begin
      if (input_cycle < first_cycle + 2)
        minimum = 0;
      else if (spacing == 1 || input_cycle < second_cycle + 2)
        minimum = 10;
      else
        minimum = 3;
      reported = minimum <= 6;
      if (input_cycle >= pattern_start)
        expect_event(LANES * input_cycle + 8, reported ? TYPE_RUNT_HIGH : TYPE_NONE);
    end
  endtask

  // ==========================================================================
  // Run: histogram
  // ==========================================================================

  task automatic read_all_bins();
    int ids [2 * MAX_BINS];
    int data;
    for (int bin = 0; bin < MAX_BINS; bin++) begin
      reg_issue(0, ADDR_ABOVE_BIN + bin, 0, ids[bin]);
      reg_issue(0, ADDR_BELOW_BIN + bin, 0, ids[MAX_BINS + bin]);
    end
    for (int item = 0; item < 2 * MAX_BINS; item++)
      reg_wait(ids[item], data);
  endtask

  // Reads of the filling bin, a partner bin and HALVINGS in every cycle across a halving
  // The level of the filling bin holds across the halving, since the mode
  // compare sees bit 15
  task automatic halving_watched(int full_address, int partner_address, int level_address,
                                 int level);
    int ids [200];
    int data;
    while (stimulus.size() > 10 * 130)
      tick(10);
    for (int item = 0; item < 200; item++)
      case (item % 4)
        0:       reg_issue(0, full_address, 0, ids[item]);
        1:       reg_issue(0, partner_address, 0, ids[item]);
        2:       reg_issue(0, level_address, 0, ids[item]);
        default: reg_issue(0, ADDR_HALVINGS, 0, ids[item]);
      endcase
    for (int item = 0; item < 200; item++) begin
      reg_wait(ids[item], data);
      if (item % 4 == 2 && (data & 'hFFF) != level)
        fail($sformatf("level of the filling bin reads %0d in cycle %0d across a halving, expected %0d",
                       data & 'hFFF, request_cycle[ids[item]] + 1, level));
    end
    wait_drained();
  endtask

  task automatic run_histogram();
    longint above_total;
    longint below_total;
    int     halving_fields;
    int     clear_cycle;
    int     freeze_cycle;
    int     data;
    int     id;
    int     ids [40];

    start_manual(600, 1024, 2048, 3072, 8);
    reg_write(ADDR_DECAY, 0);

    // Window of 32-code bins from 1000, uniform samples
    reg_write(ADDR_WINDOW, 1000 | (5 << 16));
    tick(4);
    reg_issue(1, ADDR_COMMAND, COMMAND_CLEAR, id);
    reg_wait(id, data);
    clear_cycle     = request_cycle[id];
    histogram_exact = 1;
    repeat (3000)
      void'(push(random_range(0, 4095)));

    // Every lane into every below bin once
    for (int bin = 0; bin < BINS; bin++)
      void'(push(1000 + 32 * bin + 16, LANES));
    tick(100);

    // Reads under updates, some in consecutive cycles
    for (int item = 0; item < 40; item++)
      reg_issue(0, (item % 2) ? ADDR_BELOW_BIN + (item % BINS) : ADDR_ABOVE_BIN + (item % BINS),
                0, ids[item]);
    for (int item = 0; item < 40; item++)
      reg_wait(ids[item], data);

    // Freeze and read back every address
    reg_issue(1, ADDR_CONTROL, 3, id);
    reg_wait(id, data);
    freeze_cycle = request_cycle[id];
    tick(20);
    read_histograms(above_total, below_total, halving_fields);
    if (above_total + below_total != 10 * (freeze_cycle - clear_cycle - 7))
      fail($sformatf("histogram total %0d, expected %0d for input cycles %0d to %0d",
                     above_total + below_total, 10 * (freeze_cycle - clear_cycle - 7),
                     clear_cycle + 6, freeze_cycle - 2));
    if (above_total == 0 || below_total == 0)
      fail("histogram: one side empty");
    read_all_bins();
    expect_register(ADDR_HALVINGS, 'hFFFFFFFF, 0, "no halving yet");
    wait_drained();

    // Clear while frozen, then the default window
    reg_write(ADDR_COMMAND, COMMAND_CLEAR);
    repeat (500)
      void'(push(random_range(0, 4095)));
    tick(10);
    read_histograms(above_total, below_total, halving_fields);
    if (above_total + below_total != 0)
      fail("histogram: not empty after a clear while frozen");
    reg_write(ADDR_WINDOW, 2900 | (2 << 16));
    reg_write(ADDR_CONTROL, 1);
    tick(4);
    reg_write(ADDR_COMMAND, COMMAND_CLEAR);
    wait_drained();

    // Narrow window, reads in consecutive cycles across a clear
    repeat (1000)
      void'(push(random_range(2800, 3100)));
    tick(30);
    for (int item = 0; item < 12; item++)
      if (item == 5)
        reg_issue(1, ADDR_COMMAND, COMMAND_CLEAR, ids[item]);
      else
        reg_issue(0, (item % 2) ? ADDR_ABOVE_BIN : ADDR_ABOVE_BIN + 20, 0, ids[item]);
    for (int item = 0; item < 12; item++)
      reg_wait(ids[item], data);

    // Every lane into every above bin once
    for (int bin = 0; bin < BINS; bin++)
      void'(push(2900 + 4 * bin + 1, LANES));
    wait_drained();
    read_all_bins();

    // Window wider than full scale, so the level is limited to 4095
    reg_write(ADDR_WINDOW, 1000 | (14 << 16));
    tick(4);
    reg_write(ADDR_COMMAND, COMMAND_CLEAR);
    void'(push(3000, 10 * 20));
    wait_drained();
    tick(20);
    expect_register(ADDR_TOP_LEVEL, 'hFFF, centre_of(bin_of(3000, 1000, 14), 1000, 14),
                    "top level from a window of shift 14");

    // Halving near full: a few hits below, then every sample in one bin above.
    // The neighbour bin holds the runner-up when the full bin reaches bit 15,
    // so a mode that ignored bit 15 would move the top level.
    reg_write(ADDR_WINDOW, 1784 | (7 << 16));
    tick(4);
    reg_write(ADDR_COMMAND, COMMAND_CLEAR);
    for (int item = 0; item < 100; item++) begin
      void'(push(900, 5));
      void'(push(3000, 5));
    end
    void'(push(2872, 100));
    void'(push(3000, 10 * 3300));
    halving_watched(ADDR_ABOVE_BIN + bin_of(3000, 1784, 7), ADDR_BELOW_BIN + bin_of(900, 1784, 7),
                    ADDR_TOP_LEVEL, centre_of(bin_of(3000, 1784, 7), 1784, 7));
    expect_register(ADDR_HALVINGS, 'hFFFFFFFF, 1, "one halving near full");
    reg_read(ADDR_ABOVE_BIN + bin_of(3000, 1784, 7), data);
    if (((data >> 16) & 'hFFFF) != 1)
      fail($sformatf("bin read after a halving carries halving count %0d", (data >> 16) & 'hFFFF));
    expect_register(ADDR_TOP_LEVEL, 'hFFF, centre_of(bin_of(3000, 1784, 7), 1784, 7),
                    "top level across a halving near full");
    reg_write(ADDR_CONTROL, 3);
    tick(4);
    read_all_bins();

    // Halving near full from a below bin
    reg_write(ADDR_CONTROL, 1);
    reg_write(ADDR_WINDOW, 'h70000);
    tick(4);
    reg_write(ADDR_COMMAND, COMMAND_CLEAR);
    void'(push(3000, 10 * 20));
    void'(push(1728, 10 * 3300));
    halving_watched(ADDR_BELOW_BIN + bin_of(1728, 0, 7), ADDR_ABOVE_BIN + bin_of(3000, 0, 7),
                    ADDR_BASE_LEVEL, centre_of(bin_of(1728, 0, 7), 0, 7));
    expect_register(ADDR_HALVINGS, 'hFFFFFFFF, 1, "one halving near full below mid");
    reg_write(ADDR_CONTROL, 3);
    tick(4);
    read_all_bins();
    if (!histogram_rule_ok[0])
      $display("note: halving matched one cycle later than the bit-15 cycle");
  endtask

  // ==========================================================================
  // Automatic mode stimulus
  // ==========================================================================

  // Square wave with annotated edges
  function automatic void push_square(int base, int top, int samples_high, int samples_low,
                                      int noise, int periods);
    int index;
    repeat (periods) begin
      index = push_noisy(top, noise, samples_high);
      mark_edge(index, index, TYPE_RISE);
      index = push_noisy(base, noise, samples_low);
      mark_edge(index, index, TYPE_FALL);
    end
  endfunction

  // One cycle of five base samples and five top samples, a rise at lane 5
  function automatic int push_halves(int base, int top, int cycles);
    int first;
    int index;
    first = stimulus_index();
    repeat (cycles) begin
      void'(push(base, 5));
      index = push(top, 5);
      mark_edge(index, index, TYPE_RISE);
      mark_edge(index + 5, index + 5, TYPE_FALL);
    end
    return first;
  endfunction

  // Reset into automatic mode with STATUS traced in every free cycle. The
  // thresholds of valid levels are predicted from the given levels, or not
  // at all for a base of -1.
  task automatic start_automatic(int line, int base_level, int top_level);
    idle_code = line;
    reset_dut(8);
    model_exact       = 0;
    status_watch      = 1;
    auto_exact        = 1;
    levels_from.delete();
    levels_base.delete();
    levels_top.delete();
    levels_known.delete();
    expect_levels(-1000000, base_level, top_level, base_level >= 0);
    auto_after_base   = -1;
    auto_after_top    = -1;
    auto_forget       = 0;
    auto_recentre_mid = -1;
    auto_resync       = AUTO_RESYNC;
  endtask

  // First traced cycle from a cycle on whose STATUS matches, or -1 at the limit
  task automatic wait_status(int from, int mask, int value, int limit, output int found);
    int next;
    next  = from;
    found = -1;
    while (found < 0 && cycle < from + limit) begin
      tick();
      while (found < 0 && next <= cycle - 2) begin
        if (status_seen.exists(next) && (status_seen[next] & mask) == value)
          found = next;
        next++;
      end
    end
    if (found < 0)
      fail($sformatf("STATUS never %h under mask %h in cycles %0d to %0d", value, mask, from,
                     from + limit));
  endtask

  task automatic wait_cycle(int target);
    while (cycle < target)
      tick();
  endtask

  // Lock states of the trace in order, without repeats
  function automatic string state_sequence(int from, int to);
    string text;
    int    last;
    text = "";
    last = -1;
    for (int when = from; when <= to; when++)
      if (state_in(when) >= 0 && state_in(when) != last) begin
        last = state_in(when);
        text = {text, $sformatf("%0d", last)};
      end
    return text;
  endfunction

  // Whether input cycle n put a sample into a bin on one side of mid
  function automatic bit bin_hit(int input_cycle, int bin, int offset, int shift, int mid, bit above);
    int code;
    for (int lane = 0; lane < LANES; lane++) begin
      code = code_log[LANES * input_cycle + lane];
      if ((code >= mid) == above && bin_of(code, offset, shift) == bin)
        return 1;
    end
    return 0;
  endfunction

  // First cycle from a cycle on in which either mode bin is quiet: none of
  // the W edges before it brought a hit, and the hits of input cycle n
  // arrive at edge n + 3
  function automatic int first_quiet(int from, int base_bin, int top_bin, int offset, int shift,
                                     int mid, int window);
    int last_base;
    int last_top;
    last_base = -1;
    last_top  = -1;
    for (int when = from - window - 10; when < MAX_CYCLES - 10; when++) begin
      if (when - QUIET_DELAY >= 0 && bin_hit(when - QUIET_DELAY, base_bin, offset, shift, mid, 0))
        last_base = when - QUIET_DELAY;
      if (when - QUIET_DELAY >= 0 && bin_hit(when - QUIET_DELAY, top_bin, offset, shift, mid, 1))
        last_top = when - QUIET_DELAY;
      if (when >= from && (when - last_base > window + 3 || when - last_top > window + 3))
        return when;
    end
    return -1;
  endfunction

  function automatic int events_between(int first_cycle, int last_cycle);
    int total;
    total = 0;
    for (int kind = TYPE_RISE; kind <= TYPE_DWELL; kind++)
      total += count_events(kind, LANES * first_cycle, LANES * last_cycle + LANES - 1);
    return total;
  endfunction

  function automatic int runts_between(int first_cycle, int last_cycle);
    return count_events(TYPE_RUNT_HIGH, LANES * first_cycle, LANES * last_cycle + LANES - 1) +
           count_events(TYPE_RUNT_LOW, LANES * first_cycle, LANES * last_cycle + LANES - 1);
  endfunction

  // The lock of a clean line follows a full window of the lock condition,
  // which holds from the first cycle with both levels valid
  task automatic expect_lock(int from, int window, int limit, string what, output int locked);
    int valid_cycle;
    wait_status(from, 3, 3, limit, valid_cycle);
    wait_status(valid_cycle, STATUS_STATE, STATE_LOCKED << 4, limit, locked);
    if (valid_cycle < 0 || locked < 0)
      return;
    if (locked - valid_cycle != window)
      fail($sformatf("%s: both levels valid in cycle %0d, locked in cycle %0d, not %0d cycles later",
                     what, valid_cycle, locked, window));
    if (!status_seen[locked][2])
      fail($sformatf("%s: STATUS %h in the cycle of the lock", what, status_seen[locked]));
  endtask

  // ==========================================================================
  // Run: track_lock
  // ==========================================================================

  // Five base samples, the first ones at 1000 in bin 7 and the rest at 1152,
  // the foot of bin 9 and still under low - hysteresis_low at levels of 960
  // and 3008, then five top samples
  function automatic int push_split_base(int samples_low, int cycles);
    int first;
    int index;
    first = stimulus_index();
    repeat (cycles) begin
      void'(push(1000, samples_low));
      void'(push(1152, 5 - samples_low));
      index = push(3000, 5);
      mark_edge(index, index, TYPE_RISE);
      mark_edge(index + 5, index + 5, TYPE_FALL);
    end
    return first;
  endfunction

  // First input cycle from a cycle on after which one below bin holds more
  // hits than another, counted from the last reset
  function automatic int mode_overtaken(int from, int rising_bin, int falling_bin);
    int rising;
    int falling;
    rising  = 0;
    falling = 0;
    for (int input_cycle = reset_high[$]; input_cycle < cycle; input_cycle++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (code_log[LANES * input_cycle + lane] >= 2048)
          continue;
        if (bin_of(code_log[LANES * input_cycle + lane], 0, 7) == rising_bin)
          rising++;
        if (bin_of(code_log[LANES * input_cycle + lane], 0, 7) == falling_bin)
          falling++;
      end
      if (input_cycle >= from && rising > falling)
        return input_cycle;
    end
    return -1;
  endfunction

  // An apply that breaks the margin on the locked line fails the condition
  // in cycle m + 2, so its set disables events and holding follows at m + 3
  task automatic apply_breaking_margin(string what, output int apply_cycle);
    int id;
    int data;
    int hold;

    reg_issue(1, ADDR_COMMAND, COMMAND_APPLY, id);
    reg_wait(id, data);
    apply_cycle = request_cycle[id];
    wait_status(apply_cycle, STATUS_STATE, STATE_HOLDING << 4, 40, hold);
    if (first_status(apply_cycle, cycle, STATUS_EVENTS_ENABLED, 0) != apply_cycle + 2 ||
        hold != apply_cycle + 3)
      fail($sformatf("%s applied in cycle %0d: events off in cycle %0d, holding in cycle %0d, expected %0d and %0d",
                     what, apply_cycle, first_status(apply_cycle, cycle, STATUS_EVENTS_ENABLED, 0),
                     hold, apply_cycle + 2, apply_cycle + 3));
  endtask

  // An apply that restores the margin on the locked line holds from cycle
  // m + 2 with both levels formed again, so lock follows a window later
  task automatic relock_after_apply(int addr, int value, string what);
    int id;
    int data;
    int apply_cycle;
    int locked;

    void'(push_halves(1000, 3000, 100));
    reg_write(addr, value);
    reg_issue(1, ADDR_COMMAND, COMMAND_APPLY, id);
    reg_wait(id, data);
    apply_cycle = request_cycle[id];
    wait_status(apply_cycle, STATUS_STATE, STATE_LOCKED << 4, 100, locked);
    if (locked != apply_cycle + 2 + 32)
      fail($sformatf("%s restored by the apply of cycle %0d: locked in cycle %0d, expected %0d",
                     what, apply_cycle, locked, apply_cycle + 34));
    wait_drained();
  endtask

  task automatic run_track_lock();
    int first;
    int flip;
    int index;
    int locked;
    int last_top;
    int quiet;
    int hold;
    int clear_cycle;
    int apply_cycle;
    int control_off;
    int id;
    int data;
    int gap;
    int hysteresis;
    int top, base, low, mid, high;

    // Lock from reset. The set of the first locked cycle enables events with
    // its own thresholds from input cycle c + 4, where lane 0 sets the zone
    // and lane 5 rises.
    start_automatic(1000, 960, 3008);
    first = push_halves(1000, 3000, 150);
    expect_lock(cycle, 32, 120, "lock from reset", locked);
    wait_drained();
    if (locked > 0) begin
      expect_quiet(first, LANES * (locked + SET_DELAY) + 5 - first);
      expect_event(LANES * (locked + SET_DELAY) + 5, TYPE_RISE);
      $display("locked in cycle %0d, first event at input cycle %0d lane 5", locked,
               locked + SET_DELAY);
    end

    // The top goes quiet: events off from the set of cycle n + W + 4, holding
    // from n + W + 5, both levels cleared and mid kept. Runts on the idle
    // base are not marked.
    last_top = stimulus_index() / LANES - 1;
    void'(push(1000, LANES * 20));
    repeat (4) begin
      void'(push(2000, 4));
      void'(push(1000, 36));
    end
    void'(push(1000, LANES * 20));
    wait_status(last_top, STATUS_STATE, STATE_HOLDING << 4, 100, hold);
    wait_drained();
    if (first_status(last_top, hold, STATUS_EVENTS_ENABLED, 0) != last_top + 32 + QUIET_DELAY ||
        hold != last_top + 32 + QUIET_DELAY + 1)
      fail($sformatf("idle top from input cycle %0d: events off in cycle %0d, holding in cycle %0d, expected %0d and %0d",
                     last_top + 1, first_status(last_top, hold, STATUS_EVENTS_ENABLED, 0), hold,
                     last_top + 36, last_top + 37));
    if (hold > 0 && (status_seen[hold] & 3) != 0)
      fail($sformatf("holding with STATUS %h: the loss of lock keeps a level", status_seen[hold]));
    if (events_between(last_top + 36, cycle - LATENCY) != 0)
      fail("events marked while holding");
    expect_register(ADDR_STATUS, 'h3F, STATUS_BASE_VALID | (STATE_HOLDING << 4), "idle top");
    expect_register(ADDR_THRESHOLD_MID, 'hFFF, 1984, "mid kept after the loss of lock");

    // The line resumes and locks again a window after both levels form
    void'(push_halves(1000, 3000, 100));
    expect_lock(cycle, 32, 120, "lock after the idle top", locked);
    wait_drained();

    // LOCK_WINDOW of 100 after a clear, which keeps the mid in use
    first = push_halves(1000, 3000, 300);
    reg_write(ADDR_LOCK_WINDOW, 100);
    reg_issue(1, ADDR_COMMAND, COMMAND_CLEAR, id);
    reg_wait(id, data);
    clear_cycle = request_cycle[id];
    tick(4);
    if (state_in(clear_cycle + 2) != STATE_ACQUIRING && state_in(clear_cycle + 3) != STATE_ACQUIRING)
      fail($sformatf("clear in cycle %0d: lock state %0d, %0d after it", clear_cycle,
                     state_in(clear_cycle + 2), state_in(clear_cycle + 3)));
    expect_register(ADDR_THRESHOLD_MID, 'hFFF, 1984, "mid kept by a clear");
    expect_lock(clear_cycle + CLEAR_EDGES + 2, 100, 200, "LOCK_WINDOW 100", locked);

    // LOCK_WINDOW of 0 acts as 1
    reg_write(ADDR_LOCK_WINDOW, 0);
    expect_register(ADDR_LOCK_WINDOW, 'hFFFFFFFF, 0, "LOCK_WINDOW written 0");
    reg_issue(1, ADDR_COMMAND, COMMAND_CLEAR, id);
    reg_wait(id, data);
    clear_cycle = request_cycle[id];
    expect_lock(clear_cycle + CLEAR_EDGES + 2, 1, 100, "LOCK_WINDOW 0", locked);

    // One cycle without the top loses the lock of a window of one cycle. The
    // line goes on without a break, since any idle cycle would lose it too.
    gap = cycle + 20;
    if (stimulus_index() < LANES * (gap + 100))
      fail("bench: the line ends before the quiet cycle has been judged");
    for (int lane = 5; lane < LANES; lane++)
      replace_code(LANES * gap + lane, 1000);
    wait_status(gap, STATUS_STATE, STATE_HOLDING << 4, 60, hold);
    if (first_status(gap, hold, STATUS_EVENTS_ENABLED, 0) != gap + QUIET_DELAY ||
        hold != gap + QUIET_DELAY + 1)
      fail($sformatf("one quiet cycle %0d at LOCK_WINDOW 0: events off in cycle %0d, holding in cycle %0d",
                     gap, first_status(gap, hold, STATUS_EVENTS_ENABLED, 0), hold));
    expect_lock(hold, 1, 100, "lock after one quiet cycle", locked);
    wait_drained();

    // Manual mode holds the state in acquiring, and the lock follows a full
    // window after the last manual cycle
    reg_write(ADDR_LOCK_WINDOW, 'hFFFFFFFF);
    expect_register(ADDR_LOCK_WINDOW, 'hFFFFFFFF, 'hFFF, "LOCK_WINDOW written with ones");
    reg_write(ADDR_LOCK_WINDOW, 32);
    first = push_halves(1000, 3000, 200);
    reg_write(ADDR_CONTROL, 1);
    tick(40);
    expect_register(ADDR_STATUS, 'h3F, 3, "manual mode before an apply");
    reg_issue(1, ADDR_CONTROL, 0, id);
    reg_wait(id, data);
    control_off = request_cycle[id];
    wait_status(control_off, STATUS_STATE, STATE_LOCKED << 4, 100, locked);
    if (locked != control_off + 2 + 32)
      fail($sformatf("manual mode left by the write of cycle %0d: locked in cycle %0d, expected %0d",
                     control_off, locked, control_off + 34));
    wait_drained();

    // An apply that breaks the margin disables events from input cycle m + 6.
    // Against low 1168 each cycle falls at lane 3 and rises at lane 7,
    // against low 960 the dip would be a runt.
    first = stimulus_index();
    repeat (150) begin
      void'(push(3008, 3));
      index = push(1000, 4);
      mark_edge(index, index, TYPE_FALL);
      index = push(3008, 3);
      mark_edge(index, index, TYPE_RISE);
    end
    reg_write(ADDR_FRACTION, 0 | (128 << 8) | (230 << 16));
    tick(20);
    apply_breaking_margin("fraction 0xE68000", apply_cycle);
    expect_event(LANES * (apply_cycle + 5) + 3, TYPE_FALL);
    expect_event(LANES * (apply_cycle + 5) + 7, TYPE_RISE);
    expect_quiet(LANES * (apply_cycle + APPLY_DELAY), LANES * 40);
    wait_drained();
    if (runts_between(apply_cycle, cycle - LATENCY) != 0)
      fail("runts after an apply that breaks the margin");
    // Margin restored
    relock_after_apply(ADDR_FRACTION, 'hE6801A, "margin");

    // Hysteresis at the margin. Levels 960 and 3008 at shift 7 give low 1168
    // and high 2800 at the reset fractions, so low - B and T - high are both
    // 208. Against half a bin of 64, each margin holds up to a hysteresis of
    // 143 and fails at 144.
    void'(push_halves(1000, 3000, 60));
    reg_write(ADDR_HYSTERESIS, 143 | (8 << 8) | (143 << 16));
    reg_issue(1, ADDR_COMMAND, COMMAND_APPLY, id);
    reg_wait(id, data);
    apply_cycle = request_cycle[id];
    tick(40);
    if (state_sequence(apply_cycle, cycle - 2) != "1" ||
        first_status(apply_cycle, cycle - 2, STATUS_EVENTS_ENABLED, 0) >= 0)
      fail($sformatf("hysteresis 143 at both margins, applied in cycle %0d: states %s, events off in cycle %0d",
                     apply_cycle, state_sequence(apply_cycle, cycle - 2),
                     first_status(apply_cycle, cycle - 2, STATUS_EVENTS_ENABLED, 0)));
    wait_drained();
    for (int side = 0; side < 2; side++) begin
      hysteresis = (side == 0) ? 144 | (8 << 8) | (8 << 16) : 8 | (8 << 8) | (144 << 16);
      void'(push_halves(1000, 3000, 100));
      reg_write(ADDR_HYSTERESIS, hysteresis);
      apply_breaking_margin($sformatf("hysteresis %h", hysteresis), apply_cycle);
      expect_event(LANES * (apply_cycle + 5), TYPE_FALL);
      expect_event(LANES * (apply_cycle + 5) + 5, TYPE_RISE);
      expect_quiet(LANES * (apply_cycle + APPLY_DELAY), LANES * 40);
      wait_drained();
      relock_after_apply(ADDR_HYSTERESIS, 'h080808, "hysteresis");
    end

    // A top that moves up one bin while its old bin still gets a hit in every
    // window keeps the lock. The new mode's centre lies exactly one bin from
    // the filtered level, which then walks up and reaches it exactly (T10).
    // The levels walk, so the sets are not predicted.
    expect_levels(cycle + 1, 0, 0, 0);
    void'(push_halves(1000, 2900, 150));
    index = stimulus_index();
    for (int period = 0; period < 60; period++) begin
      void'(push_halves(1000, 2900, 1));
      void'(push_halves(1000, 3000, 7));
    end
    wait_status(index / LANES - 100, STATUS_STATE, STATE_LOCKED << 4, 100, locked);
    wait_drained();
    if (first_state(index / LANES, cycle - 2, STATE_HOLDING) >= 0)
      fail($sformatf("top moving up one bin: lock lost, states %s", state_sequence(index / LANES, cycle - 2)));
    expect_register(ADDR_TOP_LEVEL, 'hFFF, 3008, "top level reached from the bin below");
    check_plausible(index, LANES * (cycle - LATENCY - 4), 1);
    check_events_enabled(1, cycle - LATENCY, "track_lock");

    // R3-1: PRBS at 1000 and 1400 from reset. Mid re-centres and the levels
    // read 960 and 1344, so low lies 39 codes above the base, under the
    // margin of 72 at shift 7, and events stay off.
    start_automatic(1000, -1, -1);
    auto_after_base = 960;
    auto_after_top  = 1344;
    reg_write(ADDR_DECAY, 1024);
    first = push_nrz(10 * 2200, 1000, 400, 8, 1, PATTERN_PRBS);
    wait_drained();
    read_tracker(top, base, low, mid, high);
    if (base != 960 || top != 1344 || low != 999 || mid != 1152 || high != 1305)
      fail($sformatf("R3-1: levels %0d and %0d, thresholds %0d %0d %0d, expected 960 1344 999 1152 1305",
                     base, top, low, mid, high));
    expect_register(ADDR_STATUS, 'h3F, 3, "R3-1 after the re-centring");
    if (first_state(first / LANES, cycle, STATE_RECENTRING) < 0)
      fail("R3-1: mid never re-centred");
    if (first_state(first / LANES, cycle, STATE_LOCKED) >= 0 ||
        first_status(first / LANES, cycle, STATUS_EVENTS_ENABLED, STATUS_EVENTS_ENABLED) >= 0)
      fail("R3-1: locked below the smallest swing");
    if (events_between(first / LANES, cycle - LATENCY) != 0)
      fail($sformatf("R3-1: %0d events, %0d runts", events_between(first / LANES, cycle - LATENCY),
                     runts_between(first / LANES, cycle - LATENCY)));

    // R3-3: a base idling at the starting mid, then a PRBS to 3008. Lock
    // waits for the top to walk up and for the sortings, after which the base
    // is read in its own bin at 2112 and the top exactly at 3008 (T2, T10).
    // No runt is marked.
    start_automatic(2050, -1, -1);
    first = push_nrz(5000, 2050, 958, 8, 3, PATTERN_LEVEL);
    index = push_nrz(10 * 2900, 2050, 958, 8, 1, PATTERN_PRBS);
    wait_status(index / LANES, STATUS_STATE, STATE_LOCKED << 4, 2600, locked);
    wait_drained();
    if (locked > 0) begin
      $display("FIGURE track_lock_walking_top_cycles %0d", locked - index / LANES);
      read_tracker(top, base, low, mid, high);
      if (low - base <= 72 || top - high <= 72 || base != 2112 || top != 3008 || mid != 2560)
        fail($sformatf("R3-3: locked at levels %0d and %0d with thresholds %0d %0d %0d", base,
                       top, low, mid, high));
      check_plausible(LANES * (locked + SET_DELAY + 4), LANES * (cycle - LATENCY - 4), 1);
    end
    if (runts_between(first / LANES, cycle - LATENCY) != 0)
      fail($sformatf("R3-3: %0d runts", runts_between(first / LANES, cycle - LATENCY)));
    check_events_enabled(first / LANES, cycle - LATENCY, "R3-3");

    // The base mode moves up two bins: the lock condition fails in the first
    // cycle whose mode is the new bin, before the filter has followed
    start_automatic(1000, 960, 3008);
    void'(push_split_base(3, 80));
    index = push_split_base(1, 50);
    expect_lock(cycle, 32, 120, "base split over bins 7 and 9", locked);
    expect_levels(index / LANES, 0, 0, 0);
    wait_status(index / LANES, STATUS_STATE, STATE_HOLDING << 4, 80, hold);
    wait_drained();
    flip = mode_overtaken(index / LANES, bin_of(1152, 0, 7), bin_of(1000, 0, 7));
    if (first_status(index / LANES, hold, STATUS_EVENTS_ENABLED, 0) != flip + 7 || hold != flip + 8)
      fail($sformatf("base mode two bins up from input cycle %0d: events off in cycle %0d, holding in cycle %0d, expected %0d and %0d",
                     flip, first_status(index / LANES, hold, STATUS_EVENTS_ENABLED, 0), hold,
                     flip + 7, flip + 8));
    check_events_enabled(index / LANES, cycle - LATENCY, "base mode two bins up");
  endtask

  // ==========================================================================
  // Run: track_step
  // ==========================================================================

  // Step of the levels on the reference model's PRBS7 line, from a line
  // locked with the given fractions. Returns the step cycle and the cycles in
  // which events went off and the state held, which follow the last hit in
  // either mode bin by a lock window.
  task automatic level_step(int fraction, int before_cycles, int base, int swing, int noise,
                            int new_base, int new_swing, int levels [4], output int step,
                            output int off, output int hold);
    int first;
    int quiet;
    int n_base;
    int base_bin;
    int top_bin;
    int mid;
    start_automatic(base, levels[0], levels[1]);
    auto_after_base = levels[2];
    auto_after_top  = levels[3];
    reg_write(ADDR_DECAY, 1024);
    if (fraction != 'hE6801A) begin
      reg_write(ADDR_FRACTION, fraction);
      reg_write(ADDR_COMMAND, COMMAND_APPLY);
    end
    first = push_nrz(LANES * before_cycles, base, swing, noise, 1, PATTERN_PRBS);
    step  = push_nrz(LANES * 2300, new_base, new_swing, noise, 5, PATTERN_PRBS) / LANES;
    wait_cycle(step - 200);
    expect_register(ADDR_STATUS, 'h3F, 'h17, "locked before the step");
    expect_register(ADDR_TOP_LEVEL, 'hFFF, levels[1], "top level before the step");
    expect_register(ADDR_BASE_LEVEL, 'hFFF, levels[0], "base level before the step");
    wait_cycle(step + 120);

    // Mode bins of the old levels, on either side of their mid
    base_bin = bin_of(levels[0], 0, 7);
    top_bin  = bin_of(levels[1], 0, 7);
    mid      = fraction_of(levels[0], levels[1], (fraction >> 8) & 'hFF);
    quiet    = first_quiet(step, base_bin, top_bin, 0, 7, mid, 32);
    n_base   = -1;
    for (int input_cycle = step - 40; input_cycle < step + 100; input_cycle++)
      if (bin_hit(input_cycle, base_bin, 0, 7, mid, 0))
        n_base = input_cycle;
    off  = first_status(step, cycle, STATUS_EVENTS_ENABLED, 0);
    hold = first_state(step, cycle, STATE_HOLDING);
    $display("level step in cycle %0d: last base sample in input cycle %0d, first quiet cycle %0d, events off in cycle %0d, holding in cycle %0d",
             step, n_base, quiet, off, hold);
    if (off != quiet || hold != quiet + 1)
      fail($sformatf("level step: events off in cycle %0d and holding in cycle %0d, the first quiet cycle is %0d",
                     off, hold, quiet));
    if (hold < 0 || hold > n_base + 32 + 5)
      fail($sformatf("level step: holding in cycle %0d, later than n + W + 5 = %0d", hold,
                     n_base + 37));
    if (off > 0 && events_between(off + SET_DELAY, off + SET_DELAY + 40) != 0)
      fail($sformatf("level step: events after input cycle n + W + 8 = %0d", off + SET_DELAY));
  endtask

  task automatic run_track_step();
    int step;
    int off;
    int hold;
    int recentred;
    int valid_cycle;
    int locked;
    int runts;
    int top, base, low, mid, high;

    // Reset fractions: runts until events are off, then no lock at a swing of
    // 512 read between the new levels
    level_step('hE6801A, 4000, 1000, 2000, 8, 2200, 600, '{960, 3008, 2240, 2752}, step, off,
               hold);
    if (off < 0 || hold < 0)
      return;
    runts = runts_between(step, off + SET_DELAY - 1);
    $display("FIGURE track_step_hold_cycles %0d", hold - step);
    $display("FIGURE track_step_false_runts %0d", runts);
    wait_drained();
    recentred = first_state(hold, cycle, STATE_RECENTRING);
    if (recentred < 0)
      fail("level step: mid never re-centred");
    if (first_state(hold, cycle, STATE_LOCKED) >= 0)
      fail("level step: locked at a swing below the smallest");
    if (events_between(off + SET_DELAY, cycle - LATENCY) != 0)
      fail("level step: events after the lock was lost");
    read_tracker(top, base, low, mid, high);
    if (top != 2752 || base != 2240 || low != 2292 || mid != 2496 || high != 2700)
      fail($sformatf("level step: levels %0d and %0d, thresholds %0d %0d %0d", base, top, low,
                     mid, high));
    $display("level step: states %s from the step", state_sequence(step, cycle));

    // Fractions of 64, 128 and 192: holding, re-centring, acquiring, locked
    level_step(64 | (128 << 8) | (192 << 16), 1500, 1000, 2000, 8, 2200, 600,
               '{960, 3008, 2240, 2752}, step, off, hold);
    wait_status(step, STATUS_STATE, STATE_RECENTRING << 4, 1200, recentred);
    valid_cycle = -1;
    locked      = -1;
    if (recentred >= 0)
      wait_status(recentred + 7, 3, 3, 200, valid_cycle);
    if (valid_cycle >= 0)
      wait_status(valid_cycle, STATUS_STATE, STATE_LOCKED << 4, 100, locked);
    if (locked >= 0) begin
      if (state_sequence(step, locked) != "12301")
        fail($sformatf("level step at fractions 64 128 192: states %s", state_sequence(step, locked)));
      if (state_in(recentred + 6) != STATE_RECENTRING || state_in(recentred + 7) != STATE_ACQUIRING)
        fail($sformatf("re-centring from cycle %0d: states %0d %0d in cycles %0d and %0d", recentred,
                       state_in(recentred + 6), state_in(recentred + 7), recentred + 6,
                       recentred + 7));
      if (locked - valid_cycle != 32)
        fail($sformatf("level step: both levels valid in cycle %0d, locked in cycle %0d", valid_cycle,
                       locked));
      $display("level step at fractions 64 128 192: holding %0d, re-centring %0d, locked %0d cycles after the step",
               hold - step, recentred - step, locked - step);
      $display("FIGURE track_step_relock_cycles %0d", locked - step);
      while (stimulus.size() > LANES * 600)
        tick();
      read_tracker(top, base, low, mid, high);
      if (low != 2368 || mid != 2496 || high != 2624)
        fail($sformatf("level step: relocked with thresholds %0d %0d %0d", low, mid, high));
      wait_drained();
      check_plausible(LANES * (locked + SET_DELAY + 4), LANES * (cycle - LATENCY - 4), 1);
      if (runts_between(locked, cycle - LATENCY) != 0)
        fail("level step: runts after the lock");
    end
    wait_drained();
    check_events_enabled(1, cycle - LATENCY, "track_step");

    // T1: the base moves from bin 13 into bin 14 under a top at 2600. Its old
    // mode bin goes quiet, so lock is lost while the old mode still holds the
    // larger count, and found again at the new base.
    level_step('hE6801A, 1500, 1700, 900, 4, 1830, 770, '{1728, 2624, 1856, 2624}, step, off,
               hold);
    if (off < 0 || hold < 0)
      return;
    $display("FIGURE track_step_next_bin_runts %0d", runts_between(step, off + SET_DELAY - 1));
    wait_status(hold, STATUS_STATE, STATE_LOCKED << 4, 200, locked);
    if (locked < 0)
      return;
    $display("base into the next bin: holding %0d, locked %0d cycles after the step", hold - step,
             locked - step);
    if (state_sequence(step, locked) != "121")
      fail($sformatf("base into the next bin: states %s", state_sequence(step, locked)));
    while (stimulus.size() > LANES * 600)
      tick();
    read_tracker(top, base, low, mid, high);
    if (base != 1856 || top != 2624)
      fail($sformatf("base into the next bin: relocked at levels %0d and %0d", base, top));
    wait_drained();
    check_plausible(LANES * (locked + SET_DELAY + 4), LANES * (cycle - LATENCY - 4), 1);
    if (runts_between(off + SET_DELAY, cycle - LATENCY) != 0)
      fail("base into the next bin: runts after events went off");
    check_events_enabled(1, cycle - LATENCY, "track_step");
  endtask

  // ==========================================================================
  // Run: track_start
  // ==========================================================================

  // Traced cycle from a cycle on that shows neither level where the traced
  // cycle before it showed both, or -1
  function automatic int next_clear(int from, int to);
    int previous;
    previous = -1;
    for (int when = from - 1; when >= from - 20 && previous < 0; when--)
      if (status_seen.exists(when))
        previous = when;
    for (int when = from; when <= to; when++) begin
      if (!status_seen.exists(when))
        continue;
      if (previous >= 0 && (status_seen[previous] & 3) == 3 && (status_seen[when] & 3) == 0)
        return when;
      previous = when;
    end
    return -1;
  endfunction

  function automatic int clears_between(int from, int to);
    int count;
    int found;
    count = 0;
    found = next_clear(from, to);
    while (found >= 0) begin
      count++;
      found = next_clear(found + 1, to);
    end
    return count;
  endfunction

  // Keeps at least 16 cycles of halves queued, so that register accesses
  // never leave the line idle
  task automatic feed_halves(int base, int top, int last_cycle);
    while (cycle < last_cycle) begin
      if (stimulus.size() < LANES * 16)
        void'(push_halves(base, top, 8));
      tick();
    end
  endtask

  task automatic feed_until_clear(int base, int top, int from, int limit, output int found);
    found = -1;
    while (found < 0 && cycle < from + limit) begin
      if (stimulus.size() < LANES * 16)
        void'(push_halves(base, top, 8));
      tick();
      found = next_clear(from, cycle - 2);
    end
    if (found < 0)
      fail($sformatf("line %0d to %0d: no clear in cycles %0d to %0d", base, top, from,
                     from + limit));
  endtask

  // A sorting on the line, after which the levels formed call for another
  // that must wait
  task automatic sorting_then_wait(int line_base, int line_top, int base_level, int top_level,
                                   int mid_level, int previous, string after, output int found);
    int sorted_mid;
    int top, base, low, mid, high;

    feed_until_clear(line_base, line_top, cycle, 300, found);
    reg_read(ADDR_THRESHOLD_MID, sorted_mid);
    feed_halves(line_base, line_top, found + 40);
    read_tracker(top, base, low, mid, high);
    if (base != base_level || top != top_level || mid != mid_level ||
        absolute(mid - sorted_mid) <= 128)
      fail($sformatf("bench: levels %0d and %0d, mid %0d after the sorting to mid %0d", base, top,
                     mid, sorted_mid));
    feed_halves(line_base, line_top, cycle + 60);
    if (clears_between(found + 1, cycle - 2) != 0)
      fail($sformatf("sortings in cycles %0d and %0d%s: a third in cycle %0d", previous, found,
                     after, next_clear(found + 1, cycle - 2)));
  endtask

  // The line switches between levels 448 and 2496 (mid 1472) and levels 960
  // and 3008 (mid 1984). After a switch the filtered levels walk, so a
  // sorting falls at a mid between the two, and the levels formed after it
  // call for another. Every clear but the one requested is a sorting.
  task automatic sortings_in_a_row();
    int first;
    int sorting [7];
    int decay_cycle;
    int clear_cycle;
    int id;
    int restore_id;
    int data;

    // No lock within a window of 4095 cycles
    start_automatic(500, -1, -1);
    first = push_halves(500, 2500, 20) / LANES;
    reg_write(ADDR_LOCK_WINDOW, 'hFFF);
    feed_until_clear(500, 2500, first, 100, sorting[0]);

    // DECAY 0 stops the timer at a count above 7, and no tick comes
    reg_write(ADDR_DECAY, 0);
    feed_halves(500, 2500, sorting[0] + 60);

    // Second sorting, then the third waits
    sorting_then_wait(1000, 3000, 960, 3008, 1984, sorting[0], "", sorting[1]);

    // DECAY 7 under the count raises a tick in cycle m + 2, which ends the
    // run at edge m + 5, so the waiting sorting starts its clear at edge m + 6
    reg_issue(1, ADDR_DECAY, 7, id);
    reg_issue(1, ADDR_DECAY, 0, restore_id);
    reg_wait(restore_id, data);
    decay_cycle = request_cycle[id];
    feed_until_clear(1000, 3000, decay_cycle, 40, sorting[2]);
    if (sorting[2] != decay_cycle + 7 || !status_seen.exists(decay_cycle + 6) ||
        (status_seen[decay_cycle + 6] & 3) != 3)
      fail($sformatf("tick raised in cycle %0d: levels cleared from cycle %0d, expected %0d",
                     decay_cycle + 2, sorting[2], decay_cycle + 7));
    feed_halves(1000, 3000, sorting[2] + 40);

    // One more sorting after the tick, then the next waits
    sorting_then_wait(500, 2500, 448, 2496, 1472, sorting[2], " after a tick", sorting[3]);

    // A clear ends the run too. It loads the mid in use, so the line sorts
    // again only once it switches, and then twice.
    reg_issue(1, ADDR_COMMAND, COMMAND_CLEAR, id);
    reg_wait(id, data);
    clear_cycle = request_cycle[id];
    feed_until_clear(500, 2500, clear_cycle, 20, sorting[4]);
    if (sorting[4] != clear_cycle + 2)
      fail($sformatf("clear in cycle %0d: levels cleared from cycle %0d", clear_cycle, sorting[4]));
    feed_halves(500, 2500, sorting[4] + 40);
    feed_until_clear(1000, 3000, cycle, 300, sorting[5]);
    feed_until_clear(1000, 3000, sorting[5] + 1, 100, sorting[6]);
    feed_halves(1000, 3000, sorting[6] + 60);
    wait_drained();
    if (clears_between(first, cycle - 2) != 7)
      fail($sformatf("line of two switching levels: %0d clears, expected 7",
                     clears_between(first, cycle - 2)));
    if (state_sequence(first, cycle - 2) != "0")
      fail($sformatf("line of two switching levels: states %s", state_sequence(first, cycle - 2)));
    if (events_between(first, cycle - LATENCY) != 0)
      fail("line of two switching levels: events");
    $display("levels cleared from cycles %0d and %0d, %0d and %0d after the tick, %0d after the clear of cycle %0d, then %0d and %0d",
             sorting[0], sorting[1], sorting[2], sorting[3], sorting[4], clear_cycle, sorting[5],
             sorting[6]);
  endtask

  task automatic run_track_start();
    int settled;
    int start_cycle;
    int locked;
    int index;
    int top, base, low, mid, high;

    sortings_in_a_row();

    // Levels 1548 and 2548 from reset, read at 1600 and 2496
    start_automatic(1548, 1600, 2496);
    start_cycle = cycle + 1;
    index = push_nrz(LANES * 900, 1548, 1000, 8, 1, PATTERN_PRBS);
    wait_settled(2548, 1548, 64, start_cycle + 64, settled);
    wait_drained();
    locked = first_state(start_cycle, cycle, STATE_LOCKED);
    if (settled >= 0)
      $display("FIGURE track_start_settle_cycles %0d", settled - start_cycle);
    if (locked < 0)
      fail("levels 1548 and 2548: never locked");
    else begin
      $display("FIGURE track_start_lock_cycles %0d", locked - start_cycle);
      check_plausible(LANES * (locked + SET_DELAY + 4), LANES * (cycle - LATENCY - 4), 1);
    end
    if (runts_between(1, cycle - LATENCY) != 0)
      fail("levels 1548 and 2548: runts");

    // Small swing with the window across it: 24 bins of 16 codes cannot span
    // 386 codes, so the bins are 32 codes wide. The levels read 2047 and 2431,
    // and mid 2239 is one sorting away from the starting mid.
    start_automatic(2047, 2047, 2431);
    reg_write(ADDR_WINDOW, 2031 | (5 << 16));
    tick(4);
    reg_write(ADDR_COMMAND, COMMAND_CLEAR);
    tick(4);
    start_cycle = cycle + 1;
    for (int item = 0; item < 80; item++) begin
      index = push(2433, 12);
      mark_edge(index, index, TYPE_RISE);
      index = push(2047, 12);
      mark_edge(index, index, TYPE_FALL);
      if (item % 2) begin
        // High side runt reaching 90% of the swing
        void'(push(2394, 4));
        index = push(2047, 12);
        mark_edge(index, index, TYPE_RUNT_HIGH);
      end
      else begin
        // Low side runt down to 10% of the swing
        index = push(2433, 12);
        mark_edge(index, index, TYPE_RISE);
        void'(push(2100, 4));
        index = push(2433, 12);
        mark_edge(index, index, TYPE_RUNT_LOW);
        index = push(2047, 12);
        mark_edge(index, index, TYPE_FALL);
      end
    end
    wait_status(start_cycle, STATUS_STATE, STATE_LOCKED << 4, 300, locked);
    read_tracker(top, base, low, mid, high);
    $display("small swing: top %0d base %0d thresholds %0d %0d %0d, locked in cycle %0d", top, base,
             low, mid, high, locked);
    if (!tracker_settled(top, base, low, mid, high, 2431, 2047, 0))
      fail("small swing: levels or thresholds");
    wait_drained();
    if (locked < 0)
      return;
    check_plausible(LANES * (locked + SET_DELAY + 4), LANES * (cycle - LATENCY - 4), 1);
    if (count_events(TYPE_RUNT_HIGH, LANES * (locked + 8), LANES * cycle) < 10 ||
        count_events(TYPE_RUNT_LOW, LANES * (locked + 8), LANES * cycle) < 10)
      fail("small swing: runts not flagged");
    check_events_enabled(1, cycle - LATENCY, "track_start");
  endtask

  // ==========================================================================
  // Run: recentre
  // ==========================================================================

  // Square wave of 3 UI at 2500 and 2 UI at 3500, optional stray low samples
  function automatic void push_above_mid(int periods, bit strays);
    int index;
    for (int period = 0; period < periods; period++) begin
      index = push_noisy(3500, 6, 8);
      mark_edge(index, index, TYPE_RISE);
      index = push_noisy(2500, 6, 12);
      mark_edge(index, index, TYPE_FALL);
      if (strays && (period % 64) == 5)
        stimulus[stimulus.size() - 4] = 1000;
    end
  endfunction

  // THRESHOLD_LOW in nearly every cycle: the starting mid, then the
  // re-centred mid, then the low threshold from the levels
  task automatic watch_recentring(int starting, int recentred, int settled_low, int deadline);
    int ids    [16];
    int values [16];
    bit seen;
    bit done;
    seen = 0;
    done = 0;
    while (!done && cycle < deadline) begin
      for (int item = 0; item < 16; item++)
        reg_issue(0, ADDR_THRESHOLD_LOW, 0, ids[item]);
      for (int item = 0; item < 16; item++)
        reg_wait(ids[item], values[item]);
      foreach (values[item])
        if (values[item] == recentred)
          seen = 1;
        else if (values[item] == settled_low)
          done = 1;
        else if (values[item] != starting)
          fail($sformatf("re-centring: THRESHOLD_LOW reads %0d, expected %0d, %0d or %0d",
                         values[item], starting, recentred, settled_low));
    end
    if (!seen)
      fail($sformatf("re-centring: mid %0d never in use", recentred));
    else
      $display("cycle %0d: re-centred mid %0d seen", cycle, recentred);
  endtask

  // Strays below mid in runs of a high base, 75 in every interval of
  // 256 cycles, over three bins far from the old base
  function automatic void place_strays(int first, int count);
    int position;
    int placed;
    int strays [3] = '{1300, 1500, 1700};
    bit clean;
    for (int interval = first; interval < first + count; interval += LANES * 256) begin
      position = interval + 3;
      placed   = 0;
      while (placed < 75 && position < first + count - 4) begin
        clean = 1;
        for (int near = -3; near <= 3; near++)
          if (pushed_code(position + near) > 2200)
            clean = 0;
        if (clean) begin
          replace_code(position, strays[placed % 3]);
          placed++;
          position += 30;
        end
        else
          position++;
      end
    end
  endfunction

  task automatic run_recentre();
    localparam int DECAY = 256;
    int id;
    int settled;
    int start_cycle;
    int index;
    int first;
    int step;
    int off;
    int idle;
    int hold;
    int resumed;
    int locked;
    int data;
    int offset;
    int low_centre;
    int high_centre;
    int top, base, low, mid, high;

    // Signal wholly above the starting mid, then with stray low samples
    for (int strays = 0; strays < 2; strays++) begin
      // Windows from 1024 and 896 put both levels at bin centres, the top in
      // an odd and then in an even bin
      offset      = strays ? 896 : 1024;
      low_centre  = centre_of(bin_of(2500, offset, 7), offset, 7);
      high_centre = centre_of(bin_of(3500, offset, 7), offset, 7);
      start_automatic(2500, low_centre, high_centre);
      auto_recentre_mid = (low_centre + high_centre) / 2;
      reg_write(ADDR_DECAY, DECAY);
      reg_write(ADDR_WINDOW, offset | (7 << 16));
      reg_write(ADDR_COMMAND, COMMAND_CLEAR);
      start_cycle = cycle + 1;
      push_above_mid(200, strays);

      // No level below mid before the first tick
      tick(100);
      expect_register(ADDR_STATUS, STATUS_BASE_VALID, 0, "no base level before the first tick");
      expect_register(ADDR_BASE_LEVEL, 'hFFF, 0, "base level held at reset value");

      if (strays) begin
        // A clear during the re-centring restarts its eight edges, and the
        // state stays re-centring until the last of them
        wait_status(start_cycle, STATUS_STATE, STATE_RECENTRING << 4, 2 * DECAY + 64, settled);
        reg_issue(1, ADDR_COMMAND, COMMAND_CLEAR, id);
        reg_wait(id, data);
        tick(CLEAR_EDGES + 4);
        if (request_cycle[id] > settled + 5 || state_in(request_cycle[id] + CLEAR_EDGES) != STATE_RECENTRING ||
            state_in(request_cycle[id] + CLEAR_EDGES + 1) != STATE_ACQUIRING)
          fail($sformatf("clear in cycle %0d during the re-centring from cycle %0d: states %0d and %0d in cycles m + 8 and m + 9",
                         request_cycle[id], settled, state_in(request_cycle[id] + CLEAR_EDGES),
                         state_in(request_cycle[id] + CLEAR_EDGES + 1)));
      end
      else
        watch_recentring(2048, (low_centre + high_centre) / 2, fraction_of(low_centre, high_centre, 26),
                         start_cycle + 2 * DECAY + 64);
      wait_settled(3500, 2500, 64, start_cycle + 2 * DECAY + 64, settled);
      expect_register(ADDR_THRESHOLD_MID, 'hFFF, fraction_of(low_centre, high_centre, 128),
                      "mid from the levels after re-centring");
      tick(200);
      locked = first_state(start_cycle, cycle, STATE_LOCKED);
      if (settled >= 0)
        $display("FIGURE recentre_settle_cycles_%0d %0d", strays, settled - start_cycle);
      if (locked < 0)
        fail("re-centred line never locked");
      else
        check_plausible(LANES * (locked + SET_DELAY + 4), LANES * (cycle - LATENCY - 4), 1);
      stimulus.delete();
      tick(LATENCY + 2);
      check_events_enabled(start_cycle, cycle - LATENCY, "above the starting mid");
    end

    // Two levels below the starting mid, each in a single bin with its edges'
    // midpoints alone in a third: three groups with empty bins between them,
    // so mid re-centres to 960 and the levels 320 and 1600 lock
    start_automatic(320, 320, 1600);
    auto_recentre_mid = 960;
    reg_write(ADDR_DECAY, DECAY);
    first = push_nrz(LANES * 700, 320, 1280, 2, 1, PATTERN_PRBS);
    wait_status(first / LANES, STATUS_STATE, STATE_RECENTRING << 4, 2 * DECAY + 20, settled);
    wait_status(first / LANES, STATUS_STATE, STATE_LOCKED << 4, 2 * DECAY + 200, locked);
    wait_drained();
    read_tracker(top, base, low, mid, high);
    if (base != 320 || top != 1600 || mid != 960)
      fail($sformatf("isolated levels: levels %0d and %0d, mid %0d", base, top, mid));
    if (locked > 0)
      check_plausible(LANES * (locked + SET_DELAY + 4), LANES * (cycle - LATENCY - 4), 1);

    // R3-2: levels 1000 and 3008, then the base steps to 2050 with strays
    // that never build a level. Events go off within a lock window, mid
    // re-centres and the new levels lock.
    start_automatic(1000, 960, 3008);
    auto_forget = 1;
    reg_write(ADDR_DECAY, DECAY);
    first = push_nrz(LANES * 800, 1000, 2008, 8, 1, PATTERN_PRBS);
    index = push_nrz(LANES * 1500, 2050, 958, 8, 7, PATTERN_PRBS);
    place_strays(index, LANES * 1500);
    step = index / LANES;
    wait_status(step, STATUS_EVENTS_ENABLED, 0, 100, off);
    if (off > step - 1 + 32 + QUIET_DELAY)
      fail($sformatf("R3-2: events off in cycle %0d, later than a lock window after the step in cycle %0d",
                     off, step));
    wait_status(off, STATUS_STATE, STATE_RECENTRING << 4, 4 * DECAY, settled);
    wait_status(settled, STATUS_STATE, STATE_LOCKED << 4, 300, locked);
    wait_drained();
    if (locked > 0) begin
      $display("R3-2: events off %0d, re-centring %0d, locked %0d cycles after the step",
               off - step, settled - step, locked - step);
      read_tracker(top, base, low, mid, high);
      if (mid < 2400 || mid > 2600)
        fail($sformatf("R3-2: mid %0d after the re-centring", mid));
      check_plausible(LANES * (locked + SET_DELAY + 4), LANES * (cycle - LATENCY - 4), 1);
      if (runts_between(locked, cycle - LATENCY) != 0)
        fail("R3-2: runts after the lock");
    end
    check_events_enabled(1, cycle - LATENCY, "R3-2");

    // R3-4: levels 200 and 1400, high four UI in forty. The 1/16 floor keeps
    // the top bin occupied, so mid re-centres to 768 and the levels lock.
    start_automatic(200, -1, -1);
    reg_write(ADDR_DECAY, 1024);
    first = push_nrz(LANES * 1700, 200, 1200, 8, 1, PATTERN_DUTY);
    wait_status(first / LANES, STATUS_STATE, STATE_LOCKED << 4, 1600, locked);
    wait_drained();
    if (locked > 0) begin
      read_tracker(top, base, low, mid, high);
      if (base != 192 || top != 1344 || mid != 768)
        fail($sformatf("R3-4: levels %0d and %0d, mid %0d", base, top, mid));
      check_plausible(LANES * (locked + SET_DELAY + 4), LANES * (cycle - LATENCY - 4), 1);
    end
    check_events_enabled(1, cycle - LATENCY, "R3-4");

    // Idle line at the base: lock is lost, the histograms are cleared, only
    // the base forms again and mid stays. The idle level's noise of 50 codes
    // rms occupies bins 6 to 8, which span MIN_SWING but form one group (T3).
    // Runts on it are caught in manual mode only.
    start_automatic(960, 960, 3008);
    reg_write(ADDR_DECAY, DECAY);
    first = push_nrz(LANES * 500, 960, 2040, 4, 1, PATTERN_PRBS);
    wait_drained();
    idle = cycle + 1;
    void'(push_nrz(LANES * 3 * DECAY, 960, 0, 50, 4, PATTERN_LEVEL));
    wait_drained();
    hold = first_quiet(idle - 40, 7, 23, 0, 7, 1984, 32) + 1;
    if (first_state(idle - 40, cycle, STATE_HOLDING) != hold)
      fail($sformatf("idle line: holding in cycle %0d, expected %0d",
                     first_state(idle - 40, cycle, STATE_HOLDING), hold));
    if (first_state(hold, cycle, STATE_RECENTRING) >= 0)
      fail("idle line: mid re-centred on one level");
    expect_register(ADDR_STATUS, 'h3F, STATUS_BASE_VALID | (STATE_HOLDING << 4), "idle line");
    expect_register(ADDR_ABOVE_BIN + bin_of(3008, 0, 7), 'hFFFF, 0, "idle line, top bin");
    read_tracker(top, base, low, mid, high);
    if (low != 1984 || mid != 1984 || high != 1984)
      fail($sformatf("idle line: thresholds %0d %0d %0d, expected the mid in use 1984", low, mid,
                     high));
    index = push_noisy(960, 4, 40);
    void'(push(2000, 4));
    void'(push_noisy(960, 4, 40));
    wait_drained();
    if (events_between(hold + SET_DELAY - 1, cycle - LATENCY) != 0)
      fail("idle line: event marked in automatic mode after the lock was lost");

    // Manual thresholds at the old levels catch the runt
    reg_write(ADDR_CONTROL, 1);
    model_exact = 1;
    set_manual(1168, 1984, 2800, 8, 8, 8);
    void'(push_noisy(960, 4, 40));
    void'(push(2000, 4));
    index = push_noisy(960, 4, 40);
    expect_event(index, TYPE_RUNT_HIGH);
    wait_drained();
    reg_write(ADDR_CONTROL, 0);
    tick(20);

    // The line resumes and locks a window after its top forms
    resumed = stimulus_index() / LANES;
    void'(push_nrz(LANES * 700, 960, 2040, 4, 9, PATTERN_PRBS));
    expect_lock(resumed, 32, 200, "idle line resumed", locked);
    wait_drained();
    if (locked > 0) begin
      $display("FIGURE recentre_idle_relock_cycles %0d", locked - resumed);
      read_tracker(top, base, low, mid, high);
      if (low != 1168 || mid != 1984 || high != 2800)
        fail($sformatf("idle line resumed: thresholds %0d %0d %0d", low, mid, high));
      check_plausible(LANES * (locked + SET_DELAY + 4), LANES * (cycle - LATENCY - 4), 1);
    end
  endtask

  // ==========================================================================
  // Run: manual
  // ==========================================================================

  function automatic void push_idle_runts(int count);
    repeat (count) begin
      void'(push(1800, 4));
      void'(push_noisy(600, 5, random_range(100, 400)));
    end
  endfunction

  function automatic void push_pulses(int count);
    int peaks [6] = '{1300, 1900, 2400, 2800, 3600, 1700};
    repeat (count)
      foreach (peaks[item]) begin
        void'(push_noisy(600, 5, 16));
        void'(push(peaks[item], 6));
      end
  endfunction

  // Reads of the three thresholds in consecutive cycles around an apply
  task automatic apply_watched(int old_low, int old_mid, int old_high, int new_low, int new_mid,
                               int new_high);
    int ids    [60];
    int values [60];
    int olds   [3];
    int news   [3];
    int first_new;
    int apply_id;
    olds = '{old_low, old_mid, old_high};
    news = '{new_low, new_mid, new_high};
    for (int item = 0; item < 60; item++) begin
      if (item == 6)
        reg_issue(1, ADDR_COMMAND, COMMAND_APPLY, apply_id);
      reg_issue(0, ADDR_THRESHOLD_LOW + item % 3, 0, ids[item]);
    end
    for (int item = 0; item < 60; item++)
      reg_wait(ids[item], values[item]);
    first_new = -1;
    for (int item = 0; item < 60; item++) begin
      if (values[item] == news[item % 3] && values[item] != olds[item % 3] && first_new < 0)
        first_new = item;
      if (first_new < 0 && values[item] != olds[item % 3])
        fail($sformatf("threshold %0d reads %0d before the apply took effect, old %0d",
                       item % 3, values[item], olds[item % 3]));
      if (first_new >= 0 && values[item] != news[item % 3])
        fail($sformatf("threshold %0d reads %0d after another changed, new %0d",
                       item % 3, values[item], news[item % 3]));
      if (item < 6 && values[item] != olds[item % 3])
        fail("threshold changed before the apply");
    end
    if (first_new < 0)
      fail("thresholds did not change after the apply");
    else
      $display("apply requested in cycle %0d: thresholds read new from request cycle %0d",
               request_cycle[apply_id], request_cycle[ids[first_new]]);
  endtask

  task automatic run_manual();
    int data;
    int first;
    int id;

    // Idle-low line in automatic mode: one level, no events
    idle_code = 600;
    reset_dut(8);
    push_idle_runts(8);
    tick(200);
    expect_register(ADDR_STATUS, 'h3F, STATUS_BASE_VALID, "idle line, automatic");
    reg_write(ADDR_COMMAND, COMMAND_APPLY);
    tick(12);
    expect_register(ADDR_STATUS, 'h3F, STATUS_BASE_VALID, "apply without manual mode");
    reg_write(ADDR_CONTROL, 1);
    tick(12);
    expect_register(ADDR_STATUS, 'h3F, STATUS_BASE_VALID, "manual mode before apply");
    wait_drained();
    if (count_events(TYPE_RUNT_HIGH, 0, LANES * cycle) != 0)
      fail("runt reported before events were enabled");

    // Manual set applied: events without a top level
    set_manual(1000, 1500, 2000, 8, 8, 8);
    expect_register(ADDR_STATUS, 'h3F, STATUS_BASE_VALID | STATUS_EVENTS_ENABLED |
                    STATUS_MANUAL_APPLIED, "manual set applied");
    data = LANES * cycle;
    push_idle_runts(8);
    wait_drained();
    if (count_events(TYPE_RUNT_HIGH, data, LANES * cycle) != 8)
      fail($sformatf("idle line: %0d runts reported of 8",
                     count_events(TYPE_RUNT_HIGH, data, LANES * cycle)));

    // New set written in traffic, low first, then applied in traffic
    push_pulses(30);
    tick(40);
    reg_write(ADDR_MANUAL_LOW, 2200);
    tick(40);
    reg_write(ADDR_MANUAL_MID, 2500);
    tick(40);
    reg_write(ADDR_MANUAL_HIGH, 3300);
    tick(30);
    expect_register(ADDR_THRESHOLD_HIGH, 'hFFF, 2000, "shadow write in traffic");
    apply_watched(1000, 1500, 2000, 2200, 2500, 3300);
    wait_drained();

    // Back in the other order
    push_pulses(30);
    tick(40);
    reg_write(ADDR_MANUAL_HIGH, 2000);
    tick(40);
    reg_write(ADDR_MANUAL_MID, 1500);
    tick(40);
    reg_write(ADDR_HYSTERESIS, 'h102040);
    tick(40);
    reg_write(ADDR_MANUAL_LOW, 1000);
    tick(30);
    expect_register(ADDR_THRESHOLD_LOW, 'hFFF, 2200, "shadow write in traffic");
    apply_watched(2200, 2500, 3300, 1000, 1500, 2000);
    wait_drained();

    // Hysteresis changes with its threshold. A pulse to 1050 stays low under
    // low 1000 with hysteresis 100 and under low 1400 with hysteresis 8, and is
    // a runt only under the mixed set.
    void'(push(600, 40));
    wait_drained();
    set_manual(1000, 1500, 2000, 100, 8, 8);
    reg_write(ADDR_MANUAL_LOW, 1400);
    reg_write(ADDR_HYSTERESIS, 'h080808);
    first = stimulus_index();
    repeat (40) begin
      void'(push(1050, 3));
      void'(push(600, 7));
    end
    tick(12);
    reg_issue(1, ADDR_COMMAND, COMMAND_APPLY, id);
    reg_wait(id, data);
    wait_drained();
    for (int index = first; index < LANES * cycle; index++)
      if (dut_types[index] == TYPE_RUNT_HIGH)
        fail($sformatf("runt at input cycle %0d lane %0d after the apply of cycle %0d: old threshold with new hysteresis",
                       index / LANES, index % LANES, request_cycle[id]));

    // An apply enables events together with its thresholds, from input cycle
    // m + 6. Against the reset manual thresholds 2700 lies in the band,
    // against the applied ones above high.
    idle_code = 1000;
    reset_dut(8);
    reg_write(ADDR_CONTROL, 1);
    reg_write(ADDR_MANUAL_LOW, 1500);
    reg_write(ADDR_MANUAL_MID, 2000);
    reg_write(ADDR_MANUAL_HIGH, 2500);
    tick(10);
    first = stimulus_index();
    repeat (60) begin
      void'(push(1000, 5));
      void'(push(2700, 3));
      void'(push(1000, 2));
    end
    tick(5);
    reg_issue(1, ADDR_COMMAND, COMMAND_APPLY, id);
    reg_wait(id, data);
    expect_quiet(first, LANES * (request_cycle[id] + APPLY_DELAY) + 5 - first);
    expect_event(LANES * (request_cycle[id] + APPLY_DELAY) + 5, TYPE_RISE);
    expect_event(LANES * (request_cycle[id] + APPLY_DELAY) + 8, TYPE_FALL);
    wait_drained();
  endtask

  // ==========================================================================
  // Run: reset
  // ==========================================================================

  // Register values unlike the reset values
  task automatic write_nondefault();
    reg_write(ADDR_WINDOW, 'h123 | (3 << 16));
    reg_write(ADDR_MIN_COUNT, 100);
    reg_write(ADDR_DECAY, 'h1234);
    reg_write(ADDR_MIN_SWING, 300);
    reg_write(ADDR_FILTER, 2);
    reg_write(ADDR_DWELL, 20);
    reg_write(ADDR_QUALIFY, 'h0F0F0F);
    reg_write(ADDR_FRACTION, 'hD08030);
    reg_write(ADDR_UNIT_INTERVAL, 'h333);
    reg_write(ADDR_WIDTH_LIMIT, 'h0300);
    reg_write(ADDR_RUN_LIMIT, 'h0504);
  endtask

  // Lock after a reset from a top of four cycles, whose hits all arrive
  // before the tracker sees their bin as the mode, so the top's mode bin gets
  // its first hit only when the top resumes. Returns the lock cycle counted
  // from the first cycle with rst_n high.
  task automatic lock_after_reset(bit top_before, output int locked);
    int id;
    int release_cycle;

    start_automatic(1000, 960, 3008);
    if (top_before)
      void'(push_halves(1000, 3000, 40));
    else
      void'(push(1000, LANES * 40));
    wait_drained();

    start_automatic(1000, 960, 3008);
    release_cycle = cycle;
    reg_issue(1, ADDR_MIN_COUNT, 20, id);
    void'(push_halves(1000, 3000, 4));
    void'(push(1000, LANES * 6));
    void'(push_halves(1000, 3000, 60));
    expect_lock(cycle, 32, 100, top_before ? "lock after a reset in traffic" :
                "lock after a reset on a line without its top", locked);
    wait_drained();
    locked -= release_cycle;
  endtask

  task automatic run_reset();
    int     dr3 [4] = '{3900, 2900, 1200, 200};
    int     ids [24];
    int     reset_ids [5];
    int     sweep_ids [2 * MAX_BINS];
    bit     above;
    int     data;
    int     release_cycle;
    int     freeze_cycle;
    int     id;
    int     counted;
    int     expected;
    int     pattern_cycle;
    int     pulse_cycle;
    int     base_cycle;
    int     low_cycle;
    int     locked_in_traffic;
    int     locked_without_top;

    start_manual(700, 1024, 2048, 3072, 8);
    write_nondefault();
    tick(12);
    reg_write(ADDR_COMMAND, COMMAND_APPLY);
    tick(12);
    for (int item = 0; item < 20; item++) begin
      void'(push(3400, 12));
      void'(push(700, 12));
      void'(push(2000, 4));
      void'(push(700, 12));
    end
    tick(150);

    // Six reset cycles in traffic. Before them every cycle falls at lane 0
    // and rises at lane 5, with no run test on those types, so the events of
    // input cycle a - 6 appear and those of a - 5 to a - 1 never. The last
    // reset cycle ends on a falling edge.
    reg_write(ADDR_QUALIFY, 'h101F);
    wait_drained();
    base_cycle = cycle;
    void'(push_halves(700, 3400, 12));
    void'(push(3900, 56));
    foreach (dr3[item])
      void'(push(dr3[item]));
    low_cycle = base_cycle + 13;
    wait_cycle(low_cycle - 3);
    reg_issue(0, ADDR_WINDOW, 0, reset_ids[0]);
    reg_issue(1, ADDR_DWELL, 5, reset_ids[1]);
    tick(2);
    reset_request = 1;
    reg_issue(0, ADDR_QUALIFY, 0, reset_ids[2]);
    tick(5);
    reg_issue(0, ADDR_CONTROL, 0, reset_ids[3]);
    tick(1);
    reset_request = 0;
    release_cycle = cycle + 1;
    reg_issue(0, ADDR_WINDOW, 0, reset_ids[4]);
    if (low_cycle != release_cycle - 6)
      fail("bench: six reset cycles not where the pattern puts them");

    // Mid-band samples first: the mid-side bit must stay 0 after reset
    void'(push(2048, 50));
    void'(push(700, 10 * 400));
    for (int item = 0; item < 24; item++)
      if (item < 10)
        reg_issue(0, ADDR_CONTROL + item, 0, ids[item]);
      else if (item < 16)
        reg_issue(0, ADDR_FRACTION + item - 10, 0, ids[item]);
      else
        reg_issue(0, ADDR_TOP_LEVEL + item - 16, 0, ids[item]);
    for (int item = 0; item < 24; item++)
      reg_wait(ids[item], data);
    if (request_cycle[ids[0]] != release_cycle + 1)
      fail("bench: first request not in the second cycle after reset");
    if (request_data[ids[2]] != 0 || request_data[ids[16]] != 0 || request_data[ids[21]] != 0)
      fail($sformatf("after reset: STATUS %h TOP_LEVEL %h HALVINGS %h, expected 0",
                     request_data[ids[2]], request_data[ids[16]], request_data[ids[21]]));
    if (!request_acked[reset_ids[0]] || request_cycle[reset_ids[0]] != low_cycle - 2)
      fail("request two cycles before the reset not acknowledged");
    for (int item = 1; item < 5; item++)
      if (request_acked[reset_ids[item]])
        fail($sformatf("request in cycle %0d acknowledged, reset in cycles %0d to %0d",
                       request_cycle[reset_ids[item]], low_cycle, release_cycle - 1));
    if (count_events(TYPE_RISE, LANES * (low_cycle - 6), LANES * (low_cycle - 5) - 1) != 1 ||
        count_events(TYPE_FALL, LANES * (low_cycle - 6), LANES * (low_cycle - 5) - 1) != 1)
      fail($sformatf("input cycle a - 6 = %0d: events missing before the reset", low_cycle - 6));
    expect_register(ADDR_STATUS, STATUS_TOP_VALID | STATUS_EVENTS_ENABLED, 0,
                    "one-sided line after reset");
    expect_level_changes(LANES * release_cycle, LANES * release_cycle + 49, 0);
    for (int index = LANES * release_cycle; index < LANES * release_cycle + 50; index++)
      expected_types[index] = TYPE_NONE;

    // Samples of reset cycles are not counted
    reg_issue(1, ADDR_CONTROL, 2, id);
    reg_wait(id, data);
    freeze_cycle = request_cycle[id];
    tick(4);
    counted = 0;
    for (int bin = 0; bin < MAX_BINS; bin++) begin
      reg_read(ADDR_ABOVE_BIN + bin, data);
      counted += data & 'hFFFF;
      expected = (bin == bin_of(2048, 0, 7)) ? 50 : 0;
      if (data != expected)
        fail($sformatf("after reset: above bin %0d reads %h, expected %0d", bin, data, expected));
      reg_read(ADDR_BELOW_BIN + bin, data);
      counted += data & 'hFFFF;
      expected = (bin == bin_of(700, 0, 7)) ? 10 * (freeze_cycle - 1 - release_cycle) - 50 : 0;
      if (data != expected)
        fail($sformatf("after reset: below bin %0d reads %h, expected %0d", bin, data, expected));
    end
    if (counted != 10 * (freeze_cycle - 1 - release_cycle))
      fail($sformatf("after reset: %0d samples counted, expected %0d (input cycles %0d to %0d)",
                     counted, 10 * (freeze_cycle - 1 - release_cycle), release_cycle,
                     freeze_cycle - 2));

    // Classification restarts from an unknown zone
    reg_write(ADDR_CONTROL, 1);
    tick(12);
    set_manual(1024, 2048, 3072, 8, 8, 8);
    for (int item = 0; item < 10; item++) begin
      void'(push(3400, 12));
      void'(push(700, 12));
      void'(push(2000, 4));
      void'(push(700, 12));
    end
    tick(100);

    // One reset cycle in traffic, with requests in the two cycles before it,
    // in it and in the first three after it. Only the first and the last
    // three are taken, and the first read after it returns the reset value.
    tick(1);
    reg_issue(0, ADDR_CONTROL, 0, reset_ids[0]);
    reg_issue(0, ADDR_CONTROL, 0, reset_ids[1]);
    tick(2);
    reset_request = 1;
    low_cycle     = cycle + 1;
    reg_issue(0, ADDR_CONTROL, 0, reset_ids[2]);
    tick(1);
    reset_request = 0;
    release_cycle = cycle + 1;
    reg_issue(0, ADDR_CONTROL, 0, ids[0]);
    reg_issue(0, ADDR_CONTROL, 0, ids[1]);
    reg_issue(1, ADDR_CONTROL, 1, ids[2]);
    reg_issue(0, ADDR_CONTROL, 0, ids[3]);
    reg_wait(ids[3], data);
    if (!request_acked[reset_ids[0]] || request_data[reset_ids[0]] != 1)
      fail($sformatf("read two cycles before a one-cycle reset: acknowledged %0d, CONTROL %h",
                     request_acked[reset_ids[0]], request_data[reset_ids[0]]));
    if (request_acked[reset_ids[1]] || request_acked[reset_ids[2]] || request_acked[ids[0]])
      fail("request in the cycle before, in or after a one-cycle reset acknowledged");
    if (request_cycle[ids[1]] != release_cycle + 1 || !request_acked[ids[1]] ||
        request_data[ids[1]] != 0)
      fail($sformatf("read in the second cycle after a one-cycle reset: acknowledged %0d, CONTROL %h",
                     request_acked[ids[1]], request_data[ids[1]]));
    if (data != 1)
      fail($sformatf("write in the third cycle after reset: CONTROL reads %h", data));
    wait_drained();

    // One reset cycle in traffic, bins read back. Each of eight input cycles
    // puts five hits in its own below bin and five in its own above bin, so
    // a bin shows whether its cycle was counted. The reset falls in the
    // fifth, and the three before it are still in the histogram pipeline.
    pattern_cycle = stimulus_index() / LANES;
    for (int step = 0; step < 8; step++)
      for (int lane = 0; lane < LANES; lane++)
        void'(push((lane % 2) ? 2112 + 128 * step : 64 + 128 * step));
    void'(push(1600));
    pulse_cycle = pattern_cycle + 4;
    while (cycle < pulse_cycle - 1)
      tick();
    reset_request = 1;
    tick(1);
    reset_request = 0;
    if (cycle != pulse_cycle || rst_n)
      fail("bench: one-cycle reset not in the fifth pattern cycle");
    histogram_exact = 1;
    wait_drained();
    tick(4);
    for (int bin = 0; bin < MAX_BINS; bin++) begin
      reg_read(ADDR_BELOW_BIN + bin, data);
      expected = (bin > 4 && bin < 8) ? 5 : 0;
      if (bin != bin_of(1600, 0, 7) && data != expected)
        fail($sformatf("one-cycle reset in cycle %0d: below bin %0d reads %h, expected %0d",
                       pulse_cycle, bin, data, expected));
      reg_read(ADDR_ABOVE_BIN + bin, data);
      expected = (bin > 20 && bin < 24) ? 5 : 0;
      if (data != expected)
        fail($sformatf("one-cycle reset in cycle %0d: above bin %0d reads %h, expected %0d",
                       pulse_cycle, bin, data, expected));
    end
    expect_register(ADDR_HALVINGS, 'hFFFFFFFF, 0, "no halving after a one-cycle reset");

    // One-cycle resets with every bin in flight. Each pulse puts ten bins of
    // one side in the four input cycles before it, under a window of 64-code
    // bins, so six pulses reach every bin of both histograms. A freeze
    // written in the second cycle after the reset, the first taken, keeps
    // the later samples out, so every bin must then read 0.
    for (int pulse = 0; pulse < 6; pulse++) begin
      above = pulse >= 3;
      reg_write(ADDR_WINDOW, (above ? 2048 : 0) | (6 << 16));
      tick(4);
      pattern_cycle = stimulus_index() / LANES;
      for (int step = 0; step < 6; step++)
        for (int lane = 0; lane < LANES; lane++)
          void'(push((above ? 2080 : 32) + 64 * ((10 * (pulse % 3) + lane) % BINS)));
      pulse_cycle = pattern_cycle + 4;
      while (cycle < pulse_cycle - 1)
        tick();
      reset_request = 1;
      tick(1);
      reset_request = 0;
      histogram_exact = 1;
      reg_issue(0, ADDR_CONTROL, 0, reset_ids[0]);
      reg_issue(1, ADDR_CONTROL, 2, id);
      for (int bin = 0; bin < BINS; bin++) begin
        reg_issue(0, ADDR_BELOW_BIN + bin, 0, sweep_ids[bin]);
        reg_issue(0, ADDR_ABOVE_BIN + bin, 0, sweep_ids[BINS + bin]);
      end
      reg_wait(sweep_ids[2 * BINS - 1], data);
      if (request_cycle[id] != pulse_cycle + 2 || !request_acked[id] || request_acked[reset_ids[0]])
        fail("one-cycle reset: the request in the cycle after it taken, or the freeze in the next not");
      for (int item = 0; item < 2 * BINS; item++)
        if (request_data[sweep_ids[item]] != 0)
          fail($sformatf("one-cycle reset in cycle %0d: %s bin %0d reads %h, expected 0",
                         pulse_cycle, (item < BINS) ? "below" : "above", item % BINS,
                         request_data[sweep_ids[item]]));
    end

    // The tracker keeps nothing from before a reset, so a line locks in the
    // same cycle after it whether or not the top was present before it
    lock_after_reset(1, locked_in_traffic);
    lock_after_reset(0, locked_without_top);
    if (locked_in_traffic != locked_without_top)
      fail($sformatf("lock %0d cycles after a reset in traffic, %0d after one on a line without its top",
                     locked_in_traffic, locked_without_top));
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  int prbs_state = 7'h7F;

  function automatic int prbs_next();
    int value;
    value      = ((prbs_state >> 6) ^ (prbs_state >> 5)) & 1;
    prbs_state = ((prbs_state << 1) | value) & 'h7F;
    return value;
  endfunction

  // PRBS7, 4 samples per UI, one sample at mid on each edge
  int prbs_last = 0;

  function automatic void push_prbs(int bits, int base, int top, int noise);
    int value;
    int index;
    repeat (bits) begin
      value = prbs_next();
      if (value != prbs_last) begin
        index = push_noisy((base + top) / 2, noise, 1);
        mark_edge(index, index + 1, value ? TYPE_RISE : TYPE_FALL);
        void'(push_noisy(value ? top : base, noise, 3));
      end
      else
        void'(push_noisy(value ? top : base, noise, 4));
      prbs_last = value;
    end
  endfunction

  task automatic run_workload();
    localparam int BASE  = 256;
    localparam int TOP   = 3840;
    localparam int NOISE = 48;
    int     settled;
    int     clear_cycle;
    int     freeze_cycle;
    int     id;
    int     data;
    int     previous;
    int     changes_seen;
    longint above_total;
    longint below_total;
    int     halving_fields;
    real    samples_per_cycle;
    realtime steady_from;
    realtime steady_to;

    idle_code = BASE;
    reset_dut(8);
    model_exact  = 0;
    status_watch = 1;
    // Bins of 256 codes over the full range, both levels on bin edges
    reg_write(ADDR_DECAY, 0);
    reg_write(ADDR_FILTER, 2);
    reg_write(ADDR_DWELL, 4);
    reg_write(ADDR_WINDOW, 8 << 16);
    reg_write(ADDR_COMMAND, COMMAND_CLEAR);
    push_prbs(600, BASE, TOP, NOISE);

    // Thresholds chatter, so settling is taken from the lock
    wait_status(1, STATUS_STATE | STATUS_EVENTS_ENABLED, (STATE_LOCKED << 4) | STATUS_EVENTS_ENABLED,
                200, settled);
    while (stimulus.size() < 10 * 100)
      push_prbs(100, BASE, TOP, NOISE);
    tick(60);

    // Throughput between a clear and a freeze. The clear keeps the samples
    // of input cycles m + 6 on, and the freeze those up to m - 2.
    reg_issue(1, ADDR_COMMAND, COMMAND_CLEAR, id);
    reg_wait(id, data);
    clear_cycle  = request_cycle[id];
    previous     = -1;
    changes_seen = 0;
    steady_from  = 0.0;
    for (int poll = 0; poll < 150; poll++) begin
      while (stimulus.size() < 10 * 100)
        push_prbs(100, BASE, TOP, NOISE);
      if (steady_from == 0.0 && cycle >= clear_cycle + 120)
        steady_from = $realtime;
      reg_read(ADDR_THRESHOLD_MID, data);
      if (previous >= 0 && data != previous)
        changes_seen++;
      previous = data;
      tick(6);
    end
    steady_to = $realtime;
    reg_issue(1, ADDR_CONTROL, 2, id);
    reg_wait(id, data);
    freeze_cycle = request_cycle[id];
    tick(4);
    read_histograms(above_total, below_total, halving_fields);
    if (halving_fields != 0)
      fail("workload: halving inside the measurement window");
    if (above_total + below_total != 10 * (freeze_cycle - clear_cycle - 7))
      fail($sformatf("workload: %0d samples counted over %0d cycles, expected %0d",
                     above_total + below_total, freeze_cycle - clear_cycle - 7,
                     10 * (freeze_cycle - clear_cycle - 7)));
    samples_per_cycle = real'(above_total + below_total) / real'(freeze_cycle - clear_cycle - 7);
    $display("workload: %0d above, %0d below over input cycles %0d to %0d", above_total,
             below_total, clear_cycle + 6, freeze_cycle - 2);
    $display("FIGURE channel_samples_per_cycle %0.3f", samples_per_cycle);
    $display("FIGURE workload_threshold_changes %0d", changes_seen);

    // Steady traffic for power: locked again after the clear, up to the freeze
    $display("FIGURE steady_from_ns %0d", $rtoi(steady_from));
    $display("FIGURE steady_to_ns %0d", $rtoi(steady_to));
    reg_write(ADDR_CONTROL, 0);
    while (stimulus.size() < 10 * 100)
      push_prbs(100, BASE, TOP, NOISE);
    wait_drained();

    // Events at real edges only, none lost outside the clear, and the lock
    // held except where the clear restarts it
    check_plausible(LANES * (settled + SET_DELAY + 4), LANES * (clear_cycle - 8), 1);
    check_plausible(LANES * (clear_cycle - 8), LANES * (clear_cycle + 120), 0);
    check_plausible(LANES * (clear_cycle + 120), LANES * (cycle - 10), 1);
    if (count_events(TYPE_RUNT_HIGH, 0, LANES * cycle) + count_events(TYPE_RUNT_LOW, 0, LANES * cycle) +
        count_events(TYPE_DWELL, 0, LANES * cycle) != 0)
      fail("workload: runt or dwell on a clean PRBS");
    if (first_state(settled, clear_cycle, STATE_HOLDING) >= 0 ||
        first_state(clear_cycle + 100, cycle - 2, STATE_HOLDING) >= 0 ||
        first_state(clear_cycle + 100, cycle - 2, STATE_ACQUIRING) >= 0)
      fail($sformatf("workload: lock lost, states %s", state_sequence(settled, cycle - 2)));
    check_events_enabled(1, cycle - LATENCY, "workload");
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ seed;
    $display("run %s, seed %0d, clock period %0.3f ns, BINS %0d", test_name, seed, period_ns, BINS);

    case (test_name)
      "classify":    run_classify();
      "random":      run_random();
      "qualify":     run_qualify();
      "histogram":   run_histogram();
      "track_step":  run_track_step();
      "track_start": run_track_start();
      "track_lock":  run_track_lock();
      "recentre":    run_recentre();
      "manual":      run_manual();
      "reset":       run_reset();
      "workload":    run_workload();
      default:       fail($sformatf("unknown run %s", test_name));
    endcase

    tick(LATENCY + 4);
    check_expectations();
    $display("%0d input cycles checked exactly, %0d events, %0d reads checked", exact_cycles,
             events_seen, reads_checked);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
