// ============================================================================
// register_bridge.sv -- register port crossing from reg_clk to clk
// ============================================================================

module register_bridge (
  // Register port, reg_clk domain
  input  logic        reg_clk,
  input  logic        register_reset_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Access side, clk domain
  input  logic        clk,
  input  logic        reset_n,
  output logic        access_request,
  output logic        access_write_enable,
  output logic [15:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_acknowledge,
  input  logic [31:0] access_read_data
);

  logic        request_flag;
  logic        acknowledge;
  logic [31:0] read_data;
  logic        acknowledge_synchronized;
  logic        accept;
  logic        held_write_enable;
  logic [15:0] held_address;
  logic [31:0] held_write_data;

  logic        request_synchronized;
  logic        busy;
  logic        acknowledge_flag;
  logic        start;
  logic [5:0]  settle_count;
  logic        settled;
  logic [31:0] held_read_data;

  // --------------------------------------------------------------------------
  // reg_clk side
  // --------------------------------------------------------------------------

  // A new request waits for a low acknowledge, so an acknowledge left over
  // from before a reset of this side cannot complete it.
  assign accept = reg_req && !request_flag && !acknowledge && !acknowledge_synchronized;

  // Handshake phases
  always_ff @(posedge reg_clk) begin
    if (!register_reset_n) begin
      request_flag <= 1'b0;
      acknowledge  <= 1'b0;
      read_data    <= '0;
    end else begin
      case ({request_flag, acknowledge})
        2'b00: begin
          if (accept) begin
            request_flag <= 1'b1;
          end
        end
        2'b10: begin
          if (acknowledge_synchronized) begin
            acknowledge <= 1'b1;
            read_data   <= held_read_data;
          end
        end
        2'b11: begin
          if (!reg_req) begin
            request_flag <= 1'b0;
          end
        end
        2'b01: begin
          if (!acknowledge_synchronized) begin
            acknowledge <= 1'b0;
            read_data   <= '0;
          end
        end
      endcase
    end
  end

  // The outputs are also 0 in the first cycle of a reset, before the
  // synchronous reset has cleared the registers.
  assign reg_ack   = acknowledge && register_reset_n;
  assign reg_rdata = read_data & {32{register_reset_n}};

  // Held request
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      held_write_enable <= reg_we;
      held_address      <= reg_addr;
      held_write_data   <= reg_wdata;
    end
  end

  bit_synchronizer u_acknowledge_synchronizer (
    .clk      (reg_clk),
    .data_in  (acknowledge_flag),
    .data_out (acknowledge_synchronized)
  );

  // --------------------------------------------------------------------------
  // clk side
  // --------------------------------------------------------------------------

  bit_synchronizer u_request_synchronizer (
    .clk      (clk),
    .data_in  (request_flag),
    .data_out (request_synchronized)
  );

  // Settling after reset
  //
  // A reset of this side can clear acknowledge_flag while the reg_clk side is
  // capturing held_read_data, and a request that is still raised is then
  // served again. No access starts for 64 cycles after the reset, so the read
  // data holds until that capture is over.
  assign settled = &settle_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 6'd1;
    end
  end

  // Access control
  assign start = request_synchronized && settled && !busy && !acknowledge_flag;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_request   <= 1'b0;
      busy             <= 1'b0;
      acknowledge_flag <= 1'b0;
    end else begin
      access_request <= start;

      if (start) begin
        busy <= 1'b1;
      end else if (access_acknowledge) begin
        busy <= 1'b0;
      end

      // A request dropped by a reset of the reg_clk side gets no acknowledge
      if (access_acknowledge) begin
        acknowledge_flag <= request_synchronized;
      end else if (!request_synchronized) begin
        acknowledge_flag <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_acknowledge) begin
      held_read_data <= access_read_data;
    end
  end

  // The held request has been stable for at least two clk cycles when
  // access_request rises, and it is captured only in that cycle.
  assign access_write_enable = held_write_enable;
  assign access_address      = held_address;
  assign access_write_data   = held_write_data;

endmodule
