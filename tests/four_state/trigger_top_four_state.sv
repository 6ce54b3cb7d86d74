// ============================================================================
// trigger_top_four_state.sv -- four-state reset harness of the trigger top
// ============================================================================

`timescale 1ns/1ps

module trigger_top_four_state;

  localparam int RESET_CYCLES   = 40;
  localparam int TRAFFIC_CYCLES = 1000;

  logic         clk       = 1'b0;
  logic         reg_clk   = 1'b0;
  logic         rst_n     = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [119:0] adc_data [8];
  logic         trig_valid;
  logic [63:0]  trig_record;
  logic         reg_req   = 1'b0;
  logic         reg_we    = 1'bx;
  logic [15:0]  reg_addr  = 16'hxxxx;
  logic [31:0]  reg_wdata = 32'hxxxx_xxxx;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [9:0]   scan_out;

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
    .test_mode   (1'b0),
    .scan_in     (10'h0),
    .scan_out    (scan_out)
  );

  always #0.5 clk = ~clk;
  always #5.0 reg_clk = ~reg_clk;

  // ==========================================================================
  // Samples
  // ==========================================================================

  // Square wave per channel, shifted by channel, with a runt every fourth period
  function automatic logic [11:0] sample_code(int channel, int index);
    int position;
    position = (index + 7 * channel) % 96;
    if (position < 12)
      return 12'd3400;
    if (position >= 48 && position < 52 && ((index + 7 * channel) / 96) % 4 == 1)
      return 12'd2000;
    if (position >= 60 && position < 72)
      return 12'd3600;
    return 12'd700;
  endfunction

  int cycle          = 0;
  int control_errors = 0;
  int data_unknown   = 0;
  int acknowledged   = 0;

  initial begin
    for (int channel = 0; channel < 8; channel++)
      adc_data[channel] = 'x;
    repeat (RESET_CYCLES + TRAFFIC_CYCLES) begin
      @(negedge clk);
      cycle++;
      if (cycle > RESET_CYCLES) begin
        if ((^trig_valid) === 1'bx) begin
          control_errors++;
          if (control_errors <= 10)
            $display("cycle %0d: trig_valid unknown", cycle);
        end
        if ((^trig_record) === 1'bx) begin
          data_unknown++;
          if (data_unknown <= 10)
            $display("cycle %0d: trig_record unknown", cycle);
        end
      end
      // Samples of reset cycles must never be used, so they are unknown
      for (int channel = 0; channel < 8; channel++)
        for (int lane = 0; lane < 10; lane++)
          if (cycle < RESET_CYCLES)
            adc_data[channel][12 * lane +: 12] = 12'hxxx;
          else
            adc_data[channel][12 * lane +: 12] = sample_code(channel, 10 * cycle + lane) ^ 12'h800;
`ifndef FOUR_STATE_NO_RESET
      rst_n = (cycle >= RESET_CYCLES);
`else
      rst_n = 1'b1;
`endif
    end

    $display("register accesses acknowledged: %0d of 8", acknowledged);
    if (control_errors == 0 && data_unknown == 0)
      $display("FOUR_STATE PASS trigger_top, %0d clk cycles after reset", TRAFFIC_CYCLES);
    else
      $display("FOUR_STATE FAIL trigger_top, unknown outputs after reset: control in %0d checks, data in %0d checks",
               control_errors, data_unknown);
    $finish;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  int reg_cycle    = 0;

  always @(negedge reg_clk) begin
    reg_cycle++;
`ifndef FOUR_STATE_NO_RESET
    reg_rst_n <= (reg_cycle >= 5);
`else
    reg_rst_n <= 1'b1;
`endif
    if (reg_cycle > 5 && (^reg_ack) === 1'bx) begin
      control_errors++;
      if (control_errors <= 10)
        $display("register cycle %0d: reg_ack unknown", reg_cycle);
    end
    if (reg_cycle > 5 && (^reg_rdata) === 1'bx) begin
      data_unknown++;
      if (data_unknown <= 10)
        $display("register cycle %0d: reg_rdata unknown", reg_cycle);
    end
  end

  // Four-phase accesses: identity, manual tile set up, arm, reads
  task automatic access(logic write, logic [15:0] addr, logic [31:0] data);
    int wait_cycles;
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = addr;
    reg_wdata = data;
    wait_cycles = 0;
    while (reg_ack !== 1'b1 && wait_cycles < 40) begin
      @(negedge reg_clk);
      wait_cycles++;
    end
    if (reg_ack === 1'b1)
      acknowledged++;
    reg_req = 1'b0;
    wait_cycles = 0;
    while (reg_ack !== 1'b0 && wait_cycles < 40) begin
      @(negedge reg_clk);
      reg_we    = 1'bx;
      reg_addr  = 16'hxxxx;
      reg_wdata = 32'hxxxx_xxxx;
      wait_cycles++;
    end
  endtask

  initial begin
    repeat (8) @(negedge reg_clk);
    access(1'b0, 16'h0000, 32'h0);
    access(1'b1, 16'h0100, 32'h1);
    access(1'b1, 16'h0101, 32'h2);
    access(1'b1, 16'h0001, 32'h1);
    access(1'b0, 16'h0102, 32'h0);
    access(1'b0, 16'h0005, 32'h0);
    access(1'b0, 16'h0140, 32'h0);
    access(1'b0, 16'h1000, 32'h0);
  end

endmodule
