// ============================================================================
// trigger_top.sv -- eight channel tiles, event path and register port
// ============================================================================

module trigger_top (
  // Sample buses
  input  logic [119:0] adc0_data,
  input  logic [119:0] adc1_data,
  input  logic [119:0] adc2_data,
  input  logic [119:0] adc3_data,
  input  logic [119:0] adc4_data,
  input  logic [119:0] adc5_data,
  input  logic [119:0] adc6_data,
  input  logic [119:0] adc7_data,

  // Trigger record
  output logic         trig_valid,
  output logic [63:0]  trig_record,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Clocks and resets
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  // scan_in[9:8] enter chains 8 and 9, which are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out
);

  // Resets
  logic              reset_synchronized_n;
  logic              reset_distribution_n;
  logic              reset_n;
  logic              reset_delayed_n;
  logic              extended_reset_n;
  logic              register_reset_n;

  // Register access
  logic              access_request;
  logic              access_write_enable;
  logic [15:0]       access_address;
  logic [31:0]       access_write_data;
  logic              access_acknowledge;
  logic [31:0]       access_read_data;
  logic [7:0]        tile_request;
  logic              top_request;
  logic              bus_write_enable;
  logic [7:0]        bus_address;
  logic [31:0]       bus_write_data;
  logic [7:0]        tile_acknowledge;
  logic [7:0][31:0]  tile_read_data;
  logic              top_acknowledge;
  logic [31:0]       top_read_data;

  // Configuration
  logic              arm;
  logic [7:0]        source_mask;
  logic [15:0]       level_qualify;
  logic [23:0]       holdoff;

  // Event path
  logic [7:0][9:0]   tile_event_valid;
  logic [7:0][29:0]  tile_event_type;
  logic [7:0][9:0]   tile_event_level;
  logic [7:0][9:0]   captured_valid;
  logic [7:0][29:0]  captured_type;
  logic [7:0][9:0]   captured_level;
  logic [9:0]        lane_valid;
  logic [9:0][2:0]   lane_channel;
  logic [9:0][2:0]   lane_type;
  logic              record_valid;
  logic [2:0]        record_channel;
  logic [3:0]        record_lane;
  logic [2:0]        record_type;

  // Scan
  logic [7:0][3:0]   tile_scan_out;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  reset_synchronizer u_reset_synchronizer (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (reset_synchronized_n)
  );

  // Distribution register, bypassed in test so that the resets act from the pin
  always_ff @(posedge clk) begin
    reset_distribution_n <= reset_synchronized_n;
  end

  assign reset_n = test_mode ? rst_n : reset_distribution_n;

  // The tiles' units take their reset a cycle after the tiles' rst_n, so a
  // tile can still acknowledge, and still send events, in the first cycle of
  // a reset. The register bus and the event capture stay in reset one cycle
  // longer and drop them, which would otherwise complete an access that the
  // reset cut or pass on events of samples that the reset discards.
  always_ff @(posedge clk) begin
    reset_delayed_n <= reset_n;
  end

  assign extended_reset_n = reset_n & reset_delayed_n;

  reset_synchronizer u_register_reset_synchronizer (
    .clk         (reg_clk),
    .test_mode   (test_mode),
    .reset_in_n  (reg_rst_n),
    .reset_out_n (register_reset_n)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  register_bridge u_register_bridge (
    .reg_clk             (reg_clk),
    .register_reset_n    (register_reset_n),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .clk                 (clk),
    .reset_n             (reset_n),
    .access_request      (access_request),
    .access_write_enable (access_write_enable),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_acknowledge  (access_acknowledge),
    .access_read_data    (access_read_data)
  );

  tile_register_bus u_tile_register_bus (
    .clk                 (clk),
    .reset_n             (extended_reset_n),
    .access_request      (access_request),
    .access_write_enable (access_write_enable),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_acknowledge  (access_acknowledge),
    .access_read_data    (access_read_data),
    .tile_request        (tile_request),
    .top_request         (top_request),
    .bus_write_enable    (bus_write_enable),
    .bus_address         (bus_address),
    .bus_write_data      (bus_write_data),
    .tile_acknowledge    (tile_acknowledge),
    .tile_read_data      (tile_read_data),
    .top_acknowledge     (top_acknowledge),
    .top_read_data       (top_read_data)
  );

  top_registers u_top_registers (
    .clk           (clk),
    .reset_n       (reset_n),
    .request       (top_request),
    .write_enable  (bus_write_enable),
    .address       (bus_address),
    .write_data    (bus_write_data[23:0]),
    .acknowledge   (top_acknowledge),
    .read_data     (top_read_data),
    .record_valid  (trig_valid),
    .arm           (arm),
    .source_mask   (source_mask),
    .level_qualify (level_qualify),
    .holdoff       (holdoff)
  );

  // --------------------------------------------------------------------------
  // Channel tiles
  // --------------------------------------------------------------------------

  channel_tile u_tile0 (
    .clk         (clk),
    .rst_n       (reset_n),
    .sample_data (adc0_data),
    .event_valid (tile_event_valid[0]),
    .event_type  (tile_event_type[0]),
    .event_level (tile_event_level[0]),
    .cfg_req     (tile_request[0]),
    .cfg_we      (bus_write_enable),
    .cfg_addr    (bus_address),
    .cfg_wdata   (bus_write_data),
    .cfg_ack     (tile_acknowledge[0]),
    .cfg_rdata   (tile_read_data[0]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[0][2:0], scan_in[0]}),
    .scan_out    (tile_scan_out[0])
  );

  channel_tile u_tile1 (
    .clk         (clk),
    .rst_n       (reset_n),
    .sample_data (adc1_data),
    .event_valid (tile_event_valid[1]),
    .event_type  (tile_event_type[1]),
    .event_level (tile_event_level[1]),
    .cfg_req     (tile_request[1]),
    .cfg_we      (bus_write_enable),
    .cfg_addr    (bus_address),
    .cfg_wdata   (bus_write_data),
    .cfg_ack     (tile_acknowledge[1]),
    .cfg_rdata   (tile_read_data[1]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[1][2:0], scan_in[1]}),
    .scan_out    (tile_scan_out[1])
  );

  channel_tile u_tile2 (
    .clk         (clk),
    .rst_n       (reset_n),
    .sample_data (adc2_data),
    .event_valid (tile_event_valid[2]),
    .event_type  (tile_event_type[2]),
    .event_level (tile_event_level[2]),
    .cfg_req     (tile_request[2]),
    .cfg_we      (bus_write_enable),
    .cfg_addr    (bus_address),
    .cfg_wdata   (bus_write_data),
    .cfg_ack     (tile_acknowledge[2]),
    .cfg_rdata   (tile_read_data[2]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[2][2:0], scan_in[2]}),
    .scan_out    (tile_scan_out[2])
  );

  channel_tile u_tile3 (
    .clk         (clk),
    .rst_n       (reset_n),
    .sample_data (adc3_data),
    .event_valid (tile_event_valid[3]),
    .event_type  (tile_event_type[3]),
    .event_level (tile_event_level[3]),
    .cfg_req     (tile_request[3]),
    .cfg_we      (bus_write_enable),
    .cfg_addr    (bus_address),
    .cfg_wdata   (bus_write_data),
    .cfg_ack     (tile_acknowledge[3]),
    .cfg_rdata   (tile_read_data[3]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[3][2:0], scan_in[3]}),
    .scan_out    (tile_scan_out[3])
  );

  channel_tile u_tile4 (
    .clk         (clk),
    .rst_n       (reset_n),
    .sample_data (adc4_data),
    .event_valid (tile_event_valid[4]),
    .event_type  (tile_event_type[4]),
    .event_level (tile_event_level[4]),
    .cfg_req     (tile_request[4]),
    .cfg_we      (bus_write_enable),
    .cfg_addr    (bus_address),
    .cfg_wdata   (bus_write_data),
    .cfg_ack     (tile_acknowledge[4]),
    .cfg_rdata   (tile_read_data[4]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[4][2:0], scan_in[4]}),
    .scan_out    (tile_scan_out[4])
  );

  channel_tile u_tile5 (
    .clk         (clk),
    .rst_n       (reset_n),
    .sample_data (adc5_data),
    .event_valid (tile_event_valid[5]),
    .event_type  (tile_event_type[5]),
    .event_level (tile_event_level[5]),
    .cfg_req     (tile_request[5]),
    .cfg_we      (bus_write_enable),
    .cfg_addr    (bus_address),
    .cfg_wdata   (bus_write_data),
    .cfg_ack     (tile_acknowledge[5]),
    .cfg_rdata   (tile_read_data[5]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[5][2:0], scan_in[5]}),
    .scan_out    (tile_scan_out[5])
  );

  channel_tile u_tile6 (
    .clk         (clk),
    .rst_n       (reset_n),
    .sample_data (adc6_data),
    .event_valid (tile_event_valid[6]),
    .event_type  (tile_event_type[6]),
    .event_level (tile_event_level[6]),
    .cfg_req     (tile_request[6]),
    .cfg_we      (bus_write_enable),
    .cfg_addr    (bus_address),
    .cfg_wdata   (bus_write_data),
    .cfg_ack     (tile_acknowledge[6]),
    .cfg_rdata   (tile_read_data[6]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[6][2:0], scan_in[6]}),
    .scan_out    (tile_scan_out[6])
  );

  channel_tile u_tile7 (
    .clk         (clk),
    .rst_n       (reset_n),
    .sample_data (adc7_data),
    .event_valid (tile_event_valid[7]),
    .event_type  (tile_event_type[7]),
    .event_level (tile_event_level[7]),
    .cfg_req     (tile_request[7]),
    .cfg_we      (bus_write_enable),
    .cfg_addr    (bus_address),
    .cfg_wdata   (bus_write_data),
    .cfg_ack     (tile_acknowledge[7]),
    .cfg_rdata   (tile_read_data[7]),
    .scan_en     (scan_en),
    .scan_in     ({tile_scan_out[7][2:0], scan_in[7]}),
    .scan_out    (tile_scan_out[7])
  );

  // --------------------------------------------------------------------------
  // S1 event capture, one beside each tile
  // --------------------------------------------------------------------------

  event_capture u_capture0 (
    .clk            (clk),
    .reset_n        (extended_reset_n),
    .event_valid    (tile_event_valid[0]),
    .event_type     (tile_event_type[0]),
    .event_level    (tile_event_level[0]),
    .captured_valid (captured_valid[0]),
    .captured_type  (captured_type[0]),
    .captured_level (captured_level[0])
  );

  event_capture u_capture1 (
    .clk            (clk),
    .reset_n        (extended_reset_n),
    .event_valid    (tile_event_valid[1]),
    .event_type     (tile_event_type[1]),
    .event_level    (tile_event_level[1]),
    .captured_valid (captured_valid[1]),
    .captured_type  (captured_type[1]),
    .captured_level (captured_level[1])
  );

  event_capture u_capture2 (
    .clk            (clk),
    .reset_n        (extended_reset_n),
    .event_valid    (tile_event_valid[2]),
    .event_type     (tile_event_type[2]),
    .event_level    (tile_event_level[2]),
    .captured_valid (captured_valid[2]),
    .captured_type  (captured_type[2]),
    .captured_level (captured_level[2])
  );

  event_capture u_capture3 (
    .clk            (clk),
    .reset_n        (extended_reset_n),
    .event_valid    (tile_event_valid[3]),
    .event_type     (tile_event_type[3]),
    .event_level    (tile_event_level[3]),
    .captured_valid (captured_valid[3]),
    .captured_type  (captured_type[3]),
    .captured_level (captured_level[3])
  );

  event_capture u_capture4 (
    .clk            (clk),
    .reset_n        (extended_reset_n),
    .event_valid    (tile_event_valid[4]),
    .event_type     (tile_event_type[4]),
    .event_level    (tile_event_level[4]),
    .captured_valid (captured_valid[4]),
    .captured_type  (captured_type[4]),
    .captured_level (captured_level[4])
  );

  event_capture u_capture5 (
    .clk            (clk),
    .reset_n        (extended_reset_n),
    .event_valid    (tile_event_valid[5]),
    .event_type     (tile_event_type[5]),
    .event_level    (tile_event_level[5]),
    .captured_valid (captured_valid[5]),
    .captured_type  (captured_type[5]),
    .captured_level (captured_level[5])
  );

  event_capture u_capture6 (
    .clk            (clk),
    .reset_n        (extended_reset_n),
    .event_valid    (tile_event_valid[6]),
    .event_type     (tile_event_type[6]),
    .event_level    (tile_event_level[6]),
    .captured_valid (captured_valid[6]),
    .captured_type  (captured_type[6]),
    .captured_level (captured_level[6])
  );

  event_capture u_capture7 (
    .clk            (clk),
    .reset_n        (extended_reset_n),
    .event_valid    (tile_event_valid[7]),
    .event_type     (tile_event_type[7]),
    .event_level    (tile_event_level[7]),
    .captured_valid (captured_valid[7]),
    .captured_type  (captured_type[7]),
    .captured_level (captured_level[7])
  );

  // --------------------------------------------------------------------------
  // S2 to S4
  // --------------------------------------------------------------------------

  cross_channel_logic u_cross_channel_logic (
    .clk           (clk),
    .reset_n       (reset_n),
    .source_mask   (source_mask),
    .level_qualify (level_qualify),
    .event_valid   (captured_valid),
    .event_type    (captured_type),
    .event_level   (captured_level),
    .lane_valid    (lane_valid),
    .lane_channel  (lane_channel),
    .lane_type     (lane_type)
  );

  trigger_select u_trigger_select (
    .clk            (clk),
    .reset_n        (reset_n),
    .arm            (arm),
    .holdoff        (holdoff),
    .lane_valid     (lane_valid),
    .lane_channel   (lane_channel),
    .lane_type      (lane_type),
    .record_valid   (record_valid),
    .record_channel (record_channel),
    .record_lane    (record_lane),
    .record_type    (record_type)
  );

  trigger_record u_trigger_record (
    .clk            (clk),
    .reset_n        (reset_n),
    .output_reset_n (reset_synchronized_n),
    .record_valid   (record_valid),
    .record_channel (record_channel),
    .record_lane    (record_lane),
    .record_type    (record_type),
    .trig_valid     (trig_valid),
    .trig_record    (trig_record)
  );

  // --------------------------------------------------------------------------
  // Scan outputs
  // --------------------------------------------------------------------------

  // Chain k runs through the four chains of tile k. Chains 8 and 9 hold the
  // top's own registers and read 0 until they are stitched.
  assign scan_out = {2'b00,
                     tile_scan_out[7][3],
                     tile_scan_out[6][3],
                     tile_scan_out[5][3],
                     tile_scan_out[4][3],
                     tile_scan_out[3][3],
                     tile_scan_out[2][3],
                     tile_scan_out[1][3],
                     tile_scan_out[0][3]};

endmodule
