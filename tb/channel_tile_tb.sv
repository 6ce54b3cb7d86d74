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
  localparam int MAX_CYCLES  = 12000;
  localparam int MAX_SAMPLES = MAX_CYCLES * LANES;
  localparam int MAX_ERRORS  = 20;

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
    bit accepted;
    bit dont_care;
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
  endfunction

  function automatic void set_register(int addr, int mask, int value);
    image_rw[addr]   = 1;
    image_mask[addr] = mask;
    image[addr]      = value;
  endfunction

  function automatic bit unlisted(int addr);
    return (addr >= 'h0A && addr <= 'h0F) || (addr >= 'h18 && addr <= 'h1F) ||
           (addr >= 'h26 && addr <= 'h3F);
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

  // A change of thresholds, hysteresis or event enable
  function automatic void classification_change(int request_cycle_number);
    threshold_set_t fresh;
    channel_model   spawned [$];
    channel_model   child;
    fresh = effective_thresholds();
    if (fresh == effective)
      return;
    if (request_cycle_number - last_change_cycle < 10)
      fail("bench: threshold changes closer than 10 cycles");
    foreach (candidates[item])
      for (int offset = 2; offset <= 8; offset++) begin
        child = candidates[item].copy();
        child.schedule(fresh, request_cycle_number + offset);
        spawned.push_back(child);
      end
    candidates        = spawned;
    effective         = fresh;
    last_change_cycle = request_cycle_number;
    if (candidates.size() > 64)
      fail("bench: more than 64 classifier models open");
  endfunction

  function automatic void register_write(int request_cycle_number, int addr, int data);
    limit_set_t limits;
    if (image_rw[addr])
      image[addr] = data & image_mask[addr];

    case (addr)
      ADDR_CONTROL: begin
        if (manual && !data[0])
          model_exact = 0;
        manual               = data[0];
        freeze_pending_value = data[1];
        freeze_pending_cycle = request_cycle_number + 2;
        classification_change(request_cycle_number);
      end
      ADDR_COMMAND: begin
        if (data[0])
          clear_edge[request_cycle_number + 1] = 1;
        if (data[1]) begin
          active_low        = image[ADDR_MANUAL_LOW];
          active_mid        = image[ADDR_MANUAL_MID];
          active_high       = image[ADDR_MANUAL_HIGH];
          active_hysteresis = image[ADDR_HYSTERESIS];
          if (manual)
            manual_applied = 1;
          limits = convert_limits(image[ADDR_WIDTH_LIMIT], image[ADDR_RUN_LIMIT],
                                  image[ADDR_UNIT_INTERVAL]);
          record_change(FIELD_LIMITS, request_cycle_number + 2, request_cycle_number + 8, limits);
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
    candidates.delete();
    candidates.push_back(fresh);
    last_change_cycle    = -1000;
    freeze_register      = 0;
    freeze_pending_cycle = -1;
    clear_edge.delete();
    histogram_exact      = 0;
  endfunction

  // ==========================================================================
  // Histogram model
  // ==========================================================================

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
    counted = hits_cycle >= 1 && input_valid[ring(hits_cycle)] &&
              input_valid[ring(hits_cycle + 1)] && input_valid[ring(hits_cycle + 2)];

    for (int rule = 0; rule < 2; rule++) begin
      if (!input_valid[ring(edge_number)] || clear_edge.exists(edge_number)) begin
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
        fail($sformatf("input cycle %0d lane %0d (code %0d): expected %s level %0d (width %0d, preceding run %0d, in-band %0d), seen %s level %0d; %0d models open",
                       input_cycle, lane, input_codes[ring(input_cycle)][lane],
                       type_name(predicted), result.level, result.width, result.run,
                       result.inband, type_name(seen), event_level[lane], candidates.size()));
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
          fail($sformatf("input cycle %0d in reset: event_valid %b", input_cycle, event_valid));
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

  function automatic void check_acknowledge();
    int       slot;
    pending_t entry;
    bit       expected;
    bit       match_a;
    bit       match_b;

    slot     = ring(cycle - 3) % 8;
    entry    = pending[slot];
    expected = entry.active && entry.cycle == cycle - 3 && entry.accepted;

    if (!cfg_ack && cfg_rdata != 0)
      fail($sformatf("cfg_rdata %h without cfg_ack", cfg_rdata));
    if (cfg_ack && !expected) begin
      if (!(entry.active && entry.cycle == cycle - 3 && entry.dont_care))
        fail("cfg_ack without a request accepted three cycles earlier");
    end
    if (!cfg_ack && expected && !entry.dont_care)
      fail($sformatf("no cfg_ack for the request of cycle %0d (address %h)", entry.cycle,
                     entry.addr));

    if (!(entry.active && entry.cycle == cycle - 3))
      return;

    pending[slot].active           = 0;
    request_complete[entry.id]     = 1;
    request_acked[entry.id]        = cfg_ack;
    request_data[entry.id]         = cfg_rdata;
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

  // Value that an automatic check can predict for a read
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
    if (model_exact && cycle - last_change_cycle > 24 &&
        (addr == ADDR_THRESHOLD_LOW || addr == ADDR_THRESHOLD_MID || addr == ADDR_THRESHOLD_HIGH)) begin
      thresholds         = effective_thresholds();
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
    int       codes [LANES];
    bit       valid;
    request_t request;
    pending_t entry;
    int       slot;
    int       offset;
    int       shift;
    bit       write_accepted;
    int       edge_number;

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

    // Histogram inputs
    offset = image[ADDR_WINDOW] & 'hFFF;
    shift  = (image[ADDR_WINDOW] >> 16) & 'hF;
    for (int lane = 0; lane < LANES; lane++) begin
      input_bin[ring(cycle)][lane]   = bin_of(codes[lane], offset, shift);
      input_above[ring(cycle)][lane] = codes[lane] >= effective.mid;
    end

    // Register request
    write_accepted = 0;
    slot           = ring(cycle) % 8;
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
      entry.accepted  = valid;
      if (!request.we)
        entry = predict_read(entry);
      pending[slot]              = entry;
      request_cycle[request.id]  = cycle;
      write_accepted             = valid && request.we;
    end
    else begin
      pending[slot].active = 0;
      cfg_req   = 1'b0;
      cfg_we    = 1'(random_next());
      cfg_addr  = 8'(random_next());
      cfg_wdata = random_next();
    end

    // Classifier models
    if (!valid)
      input_check[ring(cycle)] = CHECK_RESET;
    else if (model_exact)
      input_check[ring(cycle)] = CHECK_EXACT;
    else
      input_check[ring(cycle)] = CHECK_BASIC;
    foreach (candidates[item])
      candidates[item].step(cycle, codes, valid);

    if (!valid) begin
      if (reset_cycle < 0 || input_valid[ring(cycle - 1)]) begin
        for (int back = 1; back <= LATENCY; back++)
          if (cycle - back >= 1 && input_valid[ring(cycle - back)])
            input_check[ring(cycle - back)] = CHECK_NONE;
        for (int item = 0; item < 8; item++)
          if (pending[item].active && pending[item].cycle < cycle)
            pending[item].dont_care = 1;
      end
      if (reset_cycle < 0)
        reset_cycle = cycle;
      reset_models();
      model_exact = 1;
    end
    else if (write_accepted)
      register_write(cycle, request.addr, request.data);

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
    edge_of_sample = new[MAX_SAMPLES];
    for (int index = 0; index < MAX_SAMPLES; index++) begin
      dut_types[index]      = 0;
      dut_levels[index]     = 0;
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

  task automatic reset_dut(int cycles);
    reset_request = 1;
    tick(cycles);
    reset_request = 0;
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
  task automatic halving_watched(int full_address, int partner_address);
    int id;
    int data;
    while (stimulus.size() > 10 * 130)
      tick(10);
    for (int item = 0; item < 150; item++)
      case (item % 3)
        0:       reg_issue(0, full_address, 0, id);
        1:       reg_issue(0, partner_address, 0, id);
        default: reg_issue(0, ADDR_HALVINGS, 0, id);
      endcase
    reg_wait(id, data);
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
    if (above_total + below_total != 10 * (freeze_cycle - clear_cycle))
      fail($sformatf("histogram total %0d, expected %0d for input cycles %0d to %0d",
                     above_total + below_total, 10 * (freeze_cycle - clear_cycle),
                     clear_cycle - 1, freeze_cycle - 2));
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
    halving_watched(ADDR_ABOVE_BIN + bin_of(3000, 1784, 7), ADDR_BELOW_BIN + bin_of(900, 1784, 7));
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
    halving_watched(ADDR_BELOW_BIN + bin_of(1728, 0, 7), ADDR_ABOVE_BIN + bin_of(3000, 0, 7));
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

  // ==========================================================================
  // Run: track_step
  // ==========================================================================

  task automatic run_track_step();
    localparam int DECAY = 256;
    int first_settled;
    int settled;
    int step_index;
    int step_cycle;
    int bound;
    int top, base, low, mid, high;

    idle_code = 1000;
    reset_dut(8);
    model_exact = 0;
    reg_write(ADDR_DECAY, DECAY);
    push_square(1000, 3000, 12, 12, 6, 20);
    wait_settled(3000, 1000, 64, cycle + 200, first_settled);
    while (stimulus.size() < 10 * 400)
      push_square(1000, 3000, 12, 12, 6, 1);
    wait_drained();

    // Step of both levels
    // Settling bound. The stale base bin holds at most 32767, so it gives no
    // level after 9 halvings (32767 >> 9 < MIN_COUNT); the first tick comes
    // within one interval of the step, and re-centring needs one more full
    // interval without a level. Refill and threshold update take under 64 cycles.
    step_index = stimulus_index();
    step_cycle = step_index / LANES;
    bound      = 10 * DECAY + 64;
    push_square(2200, 2800, 12, 12, 6, 50);
    settled = -1;
    while (settled < 0 && cycle < step_cycle + bound) begin
      while (stimulus.size() < 10 * 300)
        push_square(2200, 2800, 12, 12, 6, 10);
      read_tracker(top, base, low, mid, high);
      if (tracker_settled(top, base, low, mid, high, 2800, 2200, 64))
        settled = cycle - 6;
      else
        tick(10);
    end
    if (settled < 0) begin
      fail($sformatf("level step: thresholds not settled within %0d cycles: top %0d base %0d thresholds %0d %0d %0d",
                     bound, top, base, low, mid, high));
      return;
    end
    $display("level step at cycle %0d settled at cycle %0d, bound %0d cycles", step_cycle,
             settled, bound);
    $display("FIGURE track_step_settle_cycles %0d", settled - step_cycle);

    // Clean wave after settling: every edge gives its event, no runt
    while (stimulus.size() < 10 * 500)
      push_square(2200, 2800, 12, 12, 6, 10);
    for (int poll = 0; poll < 4; poll++) begin
      tick(100);
      read_tracker(top, base, low, mid, high);
      if (!tracker_settled(top, base, low, mid, high, 2800, 2200, 64))
        fail($sformatf("level step: thresholds moved after settling: %0d %0d %0d", low, mid, high));
    end
    wait_drained();
    check_plausible(LANES * (first_settled + 16), step_index - 1, 1);
    check_plausible(LANES * (settled + 16), LANES * (cycle - 10), 1);
    if (count_events(TYPE_RUNT_HIGH, LANES * settled, LANES * cycle) +
        count_events(TYPE_RUNT_LOW, LANES * settled, LANES * cycle) != 0)
      fail("level step: runt events after settling");
  endtask

  // ==========================================================================
  // Run: track_start
  // ==========================================================================

  task automatic run_track_start();
    int settled;
    int start_cycle;
    int index;
    int top, base, low, mid, high;

    // Levels 1548 and 2548 from reset
    idle_code = 1548;
    reset_dut(8);
    model_exact = 0;
    start_cycle = cycle + 1;
    push_square(1548, 2548, 12, 12, 6, 60);
    wait_settled(2548, 1548, 64, start_cycle + 64, settled);
    wait_drained();
    if (settled >= 0) begin
      $display("FIGURE track_start_settle_cycles %0d", settled - start_cycle);
      check_plausible(LANES * (settled + 16), LANES * (cycle - 10), 1);
    end

    // Small swing with the window across it
    idle_code = 2047;
    reset_dut(8);
    model_exact = 0;
    // 24 bins of 16 codes cannot span 386 codes, so the bins are 32 codes wide
    reg_write(ADDR_WINDOW, 2031 | (5 << 16));
    tick(4);
    reg_write(ADDR_COMMAND, COMMAND_CLEAR);
    tick(4);
    start_cycle = cycle + 1;
    for (int item = 0; item < 40; item++) begin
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
    wait_settled(2433, 2047, 16, start_cycle + 64, settled);
    read_tracker(top, base, low, mid, high);
    $display("small swing: top %0d base %0d thresholds %0d %0d %0d", top, base, low, mid, high);
    wait_drained();
    if (settled < 0)
      return;
    check_plausible(LANES * (settled + 16), LANES * (cycle - 10), 1);
    if (count_events(TYPE_RUNT_HIGH, LANES * (settled + 16), LANES * cycle) < 10 ||
        count_events(TYPE_RUNT_LOW, LANES * (settled + 16), LANES * cycle) < 10)
      fail("small swing: runts not flagged");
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

  task automatic run_recentre();
    localparam int DECAY = 256;
    int settled;
    int start_cycle;
    int index;
    int faded;
    int held_before [5];
    int held_after  [5];
    int data;
    int halvings_before;
    int halvings_after;
    int idle_start;
    int maximum;
    int ids [9];
    int offset;
    int low_centre;
    int high_centre;

    // Signal wholly above the starting mid, then with stray low samples
    for (int strays = 0; strays < 2; strays++) begin
      // Windows from 1024 and 896 put both levels at bin centres, the top in
      // an odd and then in an even bin
      offset      = strays ? 896 : 1024;
      low_centre  = centre_of(bin_of(2500, offset, 7), offset, 7);
      high_centre = centre_of(bin_of(3500, offset, 7), offset, 7);
      idle_code   = 2500;
      reset_dut(8);
      model_exact = 0;
      reg_write(ADDR_DECAY, DECAY);
      reg_write(ADDR_WINDOW, offset | (7 << 16));
      reg_write(ADDR_COMMAND, COMMAND_CLEAR);
      start_cycle = cycle + 1;
      push_above_mid(200, strays);

      // No level below mid before the first tick
      tick(100);
      expect_register(ADDR_STATUS, STATUS_BASE_VALID, 0, "no base level before the first tick");
      expect_register(ADDR_BASE_LEVEL, 'hFFF, 0, "base level held at reset value");

      watch_recentring(2048, (low_centre + high_centre) / 2, fraction_of(low_centre, high_centre, 26),
                       start_cycle + 2 * DECAY + 64);
      wait_settled(3500, 2500, 64, start_cycle + 2 * DECAY + 64, settled);
      expect_register(ADDR_THRESHOLD_MID, 'hFFF, fraction_of(low_centre, high_centre, 128),
                      "mid from the levels after re-centring");
      tick(200);
      if (settled >= 0) begin
        $display("FIGURE recentre_settle_cycles_%0d %0d", strays, settled - start_cycle);
        check_plausible(LANES * (settled + 16), LANES * (cycle - 10), 1);
      end
      stimulus.delete();
    end

    // Idle-low line holds the levels
    idle_code = 960;
    reset_dut(8);
    model_exact = 0;
    reg_write(ADDR_DECAY, DECAY);
    push_square(960, 3000, 12, 12, 10, 30);
    wait_settled(3000, 960, 64, cycle + 200, settled);
    if (settled < 0)
      return;
    wait_drained();
    read_tracker(held_before[0], held_before[1], held_before[2], held_before[3], held_before[4]);
    reg_read(ADDR_HALVINGS, halvings_before);
    idle_start = cycle;
    void'(push_noisy(960, 10, 10 * 4000));

    // Wait until the above histogram gives no level, then two more intervals
    faded = -1;
    while (faded < 0 && cycle < watchdog_cycles - 1000) begin
      tick(DECAY / 2);
      maximum = 0;
      for (int bin = 0; bin < 9; bin++)
        reg_issue(0, ADDR_ABOVE_BIN + bin_of(3000, 0, 7) - 4 + bin, 0, ids[bin]);
      for (int bin = 0; bin < 9; bin++) begin
        reg_wait(ids[bin], data);
        if ((data & 'hFFFF) > maximum)
          maximum = data & 'hFFFF;
      end
      if (maximum < 64)
        faded = cycle;
    end
    tick(2 * DECAY + 32);
    reg_read(ADDR_HALVINGS, halvings_after);
    $display("idle line: above histogram faded at cycle %0d, halvings %0d to %0d", faded,
             halvings_before, halvings_after);
    if (absolute(halvings_after - halvings_before - (cycle - idle_start) / DECAY) > 1)
      fail($sformatf("idle line: %0d halvings in %0d cycles at a decay interval of %0d",
                     halvings_after - halvings_before, cycle - idle_start, DECAY));
    read_tracker(held_after[0], held_after[1], held_after[2], held_after[3], held_after[4]);
    for (int item = 0; item < 5; item++)
      if (held_after[item] != held_before[item])
        fail($sformatf("idle line: tracker register %0d moved from %0d to %0d", item,
                       held_before[item], held_after[item]));
    expect_register(ADDR_STATUS, 'h7, 'h7, "idle line keeps both levels and events");

    // Runt to 2000 against levels 960 and 3000
    stimulus.delete();
    void'(push_noisy(960, 10, 40));
    void'(push(2000, 4));
    index = push_noisy(960, 10, 40);
    mark_edge(index, index, TYPE_RUNT_HIGH);
    wait_drained();
    check_plausible(index - 400, LANES * (cycle - 10), 1);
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
    expect_register(ADDR_STATUS, 'hF, STATUS_BASE_VALID, "idle line, automatic");
    reg_write(ADDR_COMMAND, COMMAND_APPLY);
    tick(12);
    expect_register(ADDR_STATUS, 'hF, STATUS_BASE_VALID, "apply without manual mode");
    reg_write(ADDR_CONTROL, 1);
    tick(12);
    expect_register(ADDR_STATUS, 'hF, STATUS_BASE_VALID, "manual mode before apply");
    wait_drained();
    if (count_events(TYPE_RUNT_HIGH, 0, LANES * cycle) != 0)
      fail("runt reported before events were enabled");

    // Manual set applied: events without a top level
    set_manual(1000, 1500, 2000, 8, 8, 8);
    expect_register(ADDR_STATUS, 'hF, STATUS_BASE_VALID | STATUS_EVENTS_ENABLED |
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

  task automatic run_reset();
    int     dr3 [4] = '{3900, 2900, 1200, 200};
    int     ids [24];
    int     reset_ids [3];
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

    // Six reset cycles in traffic, a falling edge at the end of the last one
    stimulus.delete();
    void'(push(3900, 56));
    foreach (dr3[item])
      void'(push(dr3[item]));
    reset_request = 1;
    reg_issue(0, ADDR_WINDOW, 0, reset_ids[0]);
    reg_issue(1, ADDR_CONTROL, 1, reset_ids[1]);
    tick(5);
    reg_issue(0, ADDR_QUALIFY, 0, reset_ids[2]);
    tick(1);
    reset_request = 0;
    release_cycle = cycle + 1;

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
    if (request_cycle[ids[0]] != release_cycle)
      fail("bench: first request not in the first cycle after reset");
    if (request_data[ids[2]] != 0 || request_data[ids[16]] != 0 || request_data[ids[21]] != 0)
      fail($sformatf("after reset: STATUS %h TOP_LEVEL %h HALVINGS %h, expected 0",
                     request_data[ids[2]], request_data[ids[16]], request_data[ids[21]]));
    foreach (reset_ids[item])
      if (request_acked[reset_ids[item]])
        fail("request in a reset cycle acknowledged");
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

    // One reset cycle, requests in it and in the cycles after it
    reset_request = 1;
    reg_issue(0, ADDR_CONTROL, 0, reset_ids[0]);
    tick(1);
    reset_request = 0;
    release_cycle = cycle + 1;
    reg_issue(0, ADDR_CONTROL, 0, ids[0]);
    reg_issue(1, ADDR_CONTROL, 1, ids[1]);
    reg_issue(0, ADDR_CONTROL, 0, ids[2]);
    reg_wait(ids[2], data);
    if (request_acked[reset_ids[0]])
      fail("request in a one-cycle reset acknowledged");
    if (request_cycle[ids[0]] != release_cycle || !request_acked[ids[0]])
      fail("request in the first cycle after a one-cycle reset not acknowledged");
    if (data != 1)
      fail($sformatf("write in the second cycle after reset: CONTROL reads %h", data));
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
    // written in the first cycle after the reset keeps the later samples
    // out, so every bin must then read 0.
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
      reg_issue(1, ADDR_CONTROL, 2, id);
      for (int bin = 0; bin < BINS; bin++) begin
        reg_issue(0, ADDR_BELOW_BIN + bin, 0, sweep_ids[bin]);
        reg_issue(0, ADDR_ABOVE_BIN + bin, 0, sweep_ids[BINS + bin]);
      end
      reg_wait(sweep_ids[2 * BINS - 1], data);
      if (request_cycle[id] != pulse_cycle + 1 || !request_acked[id])
        fail("bench: freeze not served in the first cycle after a one-cycle reset");
      for (int item = 0; item < 2 * BINS; item++)
        if (request_data[sweep_ids[item]] != 0)
          fail($sformatf("one-cycle reset in cycle %0d: %s bin %0d reads %h, expected 0",
                         pulse_cycle, (item < BINS) ? "below" : "above", item % BINS,
                         request_data[sweep_ids[item]]));
    end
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

    idle_code = BASE;
    reset_dut(8);
    model_exact = 0;
    // Bins of 256 codes over the full range, both levels on bin edges
    reg_write(ADDR_DECAY, 0);
    reg_write(ADDR_FILTER, 2);
    reg_write(ADDR_WINDOW, 8 << 16);
    reg_write(ADDR_COMMAND, COMMAND_CLEAR);
    push_prbs(600, BASE, TOP, NOISE);

    // Thresholds chatter, so settling is taken from the event enable
    settled = -1;
    while (settled < 0 && cycle < 200) begin
      reg_read(ADDR_STATUS, data);
      if (data & STATUS_EVENTS_ENABLED)
        settled = cycle + 16;
    end
    if (settled < 0)
      fail("workload: events not enabled by cycle 200");
    while (stimulus.size() < 10 * 100)
      push_prbs(100, BASE, TOP, NOISE);
    tick(60);

    // Throughput between a clear and a freeze
    reg_issue(1, ADDR_COMMAND, COMMAND_CLEAR, id);
    reg_wait(id, data);
    clear_cycle  = request_cycle[id];
    previous     = -1;
    changes_seen = 0;
    for (int poll = 0; poll < 150; poll++) begin
      while (stimulus.size() < 10 * 100)
        push_prbs(100, BASE, TOP, NOISE);
      reg_read(ADDR_THRESHOLD_MID, data);
      if (previous >= 0 && data != previous)
        changes_seen++;
      previous = data;
      tick(6);
    end
    reg_issue(1, ADDR_CONTROL, 2, id);
    reg_wait(id, data);
    freeze_cycle = request_cycle[id];
    tick(4);
    read_histograms(above_total, below_total, halving_fields);
    if (halving_fields != 0)
      fail("workload: halving inside the measurement window");
    if (above_total + below_total != 10 * (freeze_cycle - clear_cycle))
      fail($sformatf("workload: %0d samples counted over %0d cycles, expected %0d",
                     above_total + below_total, freeze_cycle - clear_cycle,
                     10 * (freeze_cycle - clear_cycle)));
    samples_per_cycle = real'(above_total + below_total) / real'(freeze_cycle - clear_cycle);
    $display("workload: %0d above, %0d below over input cycles %0d to %0d", above_total,
             below_total, clear_cycle - 1, freeze_cycle - 2);
    $display("FIGURE channel_samples_per_cycle %0.3f", samples_per_cycle);
    $display("FIGURE workload_threshold_changes %0d", changes_seen);
    reg_write(ADDR_CONTROL, 0);
    while (stimulus.size() < 10 * 100)
      push_prbs(100, BASE, TOP, NOISE);
    wait_drained();

    // Events at real edges only, none lost outside the clear
    check_plausible(LANES * (settled + 16), LANES * (clear_cycle - 8), 1);
    check_plausible(LANES * (clear_cycle - 8), LANES * (clear_cycle + 120), 0);
    check_plausible(LANES * (clear_cycle + 120), LANES * (cycle - 10), 1);
    if (count_events(TYPE_RUNT_HIGH, 0, LANES * cycle) + count_events(TYPE_RUNT_LOW, 0, LANES * cycle) +
        count_events(TYPE_DWELL, 0, LANES * cycle) != 0)
      fail("workload: runt or dwell on a clean PRBS");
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
