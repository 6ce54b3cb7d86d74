// ============================================================================
// tile_register_bus.sv -- register broadcast to the tiles and read-back
// ============================================================================

module tile_register_bus (
  input  logic             clk,
  input  logic             reset_n,

  // Access from the bridge
  input  logic             access_request,
  input  logic             access_write_enable,
  input  logic [15:0]      access_address,
  input  logic [31:0]      access_write_data,
  output logic             access_acknowledge,
  output logic [31:0]      access_read_data,

  // Broadcast
  output logic [7:0]       tile_request,
  output logic             top_request,
  output logic             bus_write_enable,
  output logic [7:0]       bus_address,
  output logic [31:0]      bus_write_data,

  // Returns
  input  logic [7:0]       tile_acknowledge,
  input  logic [7:0][31:0] tile_read_data,
  input  logic             top_acknowledge,
  input  logic [31:0]      top_read_data
);

  logic [7:0]  page;
  logic        unmapped_request;
  logic [31:0] returned_data;

  assign page = access_address[15:8];

  // Page decode
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_request     <= '0;
      top_request      <= 1'b0;
      unmapped_request <= 1'b0;
    end else begin
      for (int tile = 0; tile < 8; tile++) begin
        tile_request[tile] <= access_request && (page == 8'(tile + 1));
      end
      top_request      <= access_request && (page == 8'h00);
      unmapped_request <= access_request && (page > 8'h08);
    end
  end

  // Address and data broadcast
  always_ff @(posedge clk) begin
    if (access_request) begin
      bus_write_enable <= access_write_enable;
      bus_address      <= access_address[7:0];
      bus_write_data   <= access_write_data;
    end
  end

  // Registered OR of the returns
  //
  // Every source drives 0 when it does not acknowledge. An unmapped address
  // is acknowledged one cycle after its request, with read data 0.
  always_comb begin
    returned_data = top_read_data;
    for (int tile = 0; tile < 8; tile++) begin
      returned_data = returned_data | tile_read_data[tile];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_acknowledge <= 1'b0;
    end else begin
      access_acknowledge <= (|tile_acknowledge) || top_acknowledge || unmapped_request;
    end
  end

  always_ff @(posedge clk) begin
    access_read_data <= returned_data;
  end

endmodule
