// ============================================================================
// trigger_record.sv -- S4 record registers and timestamp counter
// ============================================================================

module trigger_record (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        output_reset_n,

  // Selected record
  input  logic        record_valid,
  input  logic [2:0]  record_channel,
  input  logic [3:0]  record_lane,
  input  logic [2:0]  record_type,

  // Record port
  output logic        trig_valid,
  output logic [63:0] trig_record
);

  // The counter leaves reset at -10, because the record of input cycle n is
  // loaded ten cycles after that cycle and its timestamp must read n - n0.
  localparam logic [53:0] TIMESTAMP_START = 54'h3F_FFFF_FFFF_FFF6;

  logic [53:0] timestamp;
  logic        send;

  // Timestamp
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      timestamp <= TIMESTAMP_START;
    end else begin
      timestamp <= timestamp + 54'd1;
    end
  end

  // Record registers
  //
  // output_reset_n is the synchronized reset one cycle ahead of the
  // distributed one, so trig_valid is already 0 in the first cycle in which
  // the tiles are in reset. Both resets hold the registers clear, because S3
  // is cleared a cycle after them and would otherwise send a record that it
  // took before a one-cycle reset.
  logic clear;

  assign clear = !output_reset_n || !reset_n;
  assign send  = record_valid && !clear;

  always_ff @(posedge clk) begin
    if (clear) begin
      trig_valid <= 1'b0;
    end else begin
      trig_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      trig_record <= {record_channel, record_lane, record_type, timestamp};
    end else begin
      trig_record <= '0;
    end
  end

endmodule
