// ============================================================================
// channel_tile_four_state.sv -- four-state reset harness of the channel tile
// ============================================================================

`timescale 1ns/1ps

module channel_tile_four_state;

  localparam int RESET_CYCLES   = 6;
  localparam int TRAFFIC_CYCLES = 400;

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic [119:0] sample_data;
  logic [9:0]   event_valid;
  logic [29:0]  event_type;
  logic [9:0]   event_level;
  logic         cfg_req   = 1'b0;
  logic         cfg_we    = 1'b0;
  logic [7:0]   cfg_addr  = 8'h00;
  logic [31:0]  cfg_wdata = 32'h0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [3:0]   scan_out;

  channel_tile dut (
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
    .scan_en     (1'b0),
    .scan_in     (4'h0),
    .scan_out    (scan_out)
  );

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Square wave of 12 samples per level with a runt every fourth period
  function automatic logic [11:0] sample_code(int index);
    int position;
    position = index % 96;
    if (position < 12)
      return 12'd3400;
    if (position >= 48 && position < 52 && (index / 96) % 4 == 1)
      return 12'd2000;
    if (position >= 60 && position < 72)
      return 12'd3600;
    return 12'd700;
  endfunction

  // Samples of reset cycles must never be used, so they are unknown
  task automatic drive_samples(int cycle);
    for (int lane = 0; lane < 10; lane++)
      if (cycle < RESET_CYCLES)
        sample_data[12 * lane +: 12] = 12'hxxx;
      else
        sample_data[12 * lane +: 12] = sample_code(10 * cycle + lane) ^ 12'h800;
  endtask

  // Register accesses: manual set up, then reads of status, thresholds and bins.
  // Direction, address and data are unknown whenever no request is made.
  task automatic drive_register(int cycle);
    cfg_req   = 1'b0;
    cfg_we    = 1'bx;
    cfg_addr  = 8'hxx;
    cfg_wdata = 32'hxxxx_xxxx;
    case (cycle - RESET_CYCLES)
      2:  begin cfg_req = 1'b1; cfg_we = 1'b1; cfg_addr = 8'h05; cfg_wdata = 32'd256;  end
      4:  begin cfg_req = 1'b1; cfg_we = 1'b1; cfg_addr = 8'h08; cfg_wdata = 32'd10;   end
      40: begin cfg_req = 1'b1; cfg_we = 1'b1; cfg_addr = 8'h00; cfg_wdata = 32'd1;    end
      41: begin cfg_req = 1'b1; cfg_we = 1'b1; cfg_addr = 8'h01; cfg_wdata = 32'd2;    end
      200: begin cfg_req = 1'b1; cfg_we = 1'b1; cfg_addr = 8'h00; cfg_wdata = 32'd2;   end
      default:
        if ((cycle % 7) == 0) begin
          cfg_req   = 1'b1;
          cfg_we    = 1'b0;
          cfg_addr  = 8'((cycle * 37) % 256);
          cfg_wdata = 32'h0;
        end
    endcase
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  int cycle          = 0;
  int control_errors = 0;
  int data_unknown   = 0;

  initial begin
    sample_data = 'x;
`ifdef FOUR_STATE_NO_RESET
    rst_n = 1'b1;
`endif
    repeat (RESET_CYCLES + TRAFFIC_CYCLES) begin
      @(negedge clk);
      cycle++;

      // Outputs of a cycle after reset has acted
      if (cycle > RESET_CYCLES) begin
        if ((^event_valid) === 1'bx || (^cfg_ack) === 1'bx) begin
          control_errors++;
          if (control_errors <= 10)
            $display("cycle %0d: control output unknown: event_valid %b cfg_ack %b", cycle,
                     event_valid, cfg_ack);
        end
        if ((^event_type) === 1'bx || (^event_level) === 1'bx || (^cfg_rdata) === 1'bx) begin
          data_unknown++;
          if (data_unknown <= 10)
            $display("cycle %0d: data output unknown: event_type %h event_level %b cfg_rdata %h",
                     cycle, event_type, event_level, cfg_rdata);
        end
      end

      drive_samples(cycle);
      drive_register(cycle);
`ifndef FOUR_STATE_NO_RESET
      rst_n = (cycle >= RESET_CYCLES);
`endif
    end

    if (control_errors == 0 && data_unknown == 0)
      $display("FOUR_STATE PASS channel_tile, %0d cycles after reset", TRAFFIC_CYCLES);
    else
      $display("FOUR_STATE FAIL channel_tile, unknown outputs after reset: control in %0d cycles, data in %0d cycles",
               control_errors, data_unknown);
    $finish;
  end

endmodule
