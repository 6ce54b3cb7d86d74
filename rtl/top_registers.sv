// ============================================================================
// top_registers.sv -- configuration and status registers of the top
// ============================================================================

module top_registers (
  input  logic        clk,
  input  logic        reset_n,

  // Register bus
  input  logic        request,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [23:0] write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

  // Trigger control
  input  logic        record_valid,
  output logic        arm,
  output logic [7:0]  source_mask,
  output logic [15:0] level_qualify,
  output logic [23:0] holdoff
);

  // Addresses
  localparam logic [7:0] IDENT_ADDRESS         = 8'h00;
  localparam logic [7:0] CONTROL_ADDRESS       = 8'h01;
  localparam logic [7:0] SOURCE_MASK_ADDRESS   = 8'h02;
  localparam logic [7:0] LEVEL_QUALIFY_ADDRESS = 8'h03;
  localparam logic [7:0] HOLDOFF_ADDRESS       = 8'h04;
  localparam logic [7:0] TRIGGER_COUNT_ADDRESS = 8'h05;

  localparam logic [31:0] IDENT = 32'h5452_4731;

  logic        write;
  logic [31:0] trigger_count;
  logic [31:0] read_value;

  assign write = request && write_enable;

  // Configuration
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arm           <= 1'b0;
      source_mask   <= 8'hFF;
      level_qualify <= '0;
      holdoff       <= '0;
    end else if (write) begin
      case (address)
        CONTROL_ADDRESS:       arm           <= write_data[0];
        SOURCE_MASK_ADDRESS:   source_mask   <= write_data[7:0];
        LEVEL_QUALIFY_ADDRESS: level_qualify <= write_data[15:0];
        HOLDOFF_ADDRESS:       holdoff       <= write_data[23:0];
        default:               ;
      endcase
    end
  end

  // Record count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      trigger_count <= '0;
    end else if (record_valid) begin
      trigger_count <= trigger_count + 32'd1;
    end
  end

  // Read multiplexer
  always_comb begin
    case (address)
      IDENT_ADDRESS:         read_value = IDENT;
      CONTROL_ADDRESS:       read_value = {31'd0, arm};
      SOURCE_MASK_ADDRESS:   read_value = {24'd0, source_mask};
      LEVEL_QUALIFY_ADDRESS: read_value = {16'd0, level_qualify};
      HOLDOFF_ADDRESS:       read_value = {8'd0, holdoff};
      TRIGGER_COUNT_ADDRESS: read_value = trigger_count;
      default:               read_value = '0;
    endcase
  end

  // Response one cycle after the request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= (request && !write_enable) ? read_value : '0;
  end

endmodule
