# ============================================================================
# func.sdc -- channel_tile functional mode, clk at 1.0 GHz
# ============================================================================

# Times in ps, capacitance in fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

source constraints/channel_tile/common.sdc

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------

# Budgets taken from the top's floorplan, outside delay in ps:
#   sample_data  500 in   400 at the top's port, 40 port driver and M7 wire
#                         over the lower row, 30 spine buffer, 30 wire to the pin
#   cfg_*        300 in   spine register beside the tile: clock to output 70,
#                         wire 30, skew between the top's and the tile's tree 200
#   rst_n        500 in   last register of the top's reset pipeline, wire
#                         along the spine to the farthest tile
#   event_*      600 out  S1 registers beside the tile: wire 30, setup 30,
#                         skew 200, and the rest left to the top
#   cfg_*        300 out  registered read-data OR beside the tile
#   scan_*       400      40% of the period
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]

set_input_delay  {*}$spine -max 500 [get_ports sample_data*]
set_input_delay  {*}$spine -min 0   [get_ports sample_data*]

set_input_delay  {*}$spine -max 300 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay  {*}$spine -min 0   [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]

set_input_delay  {*}$spine -max 500 [get_ports rst_n]
set_input_delay  {*}$spine -min 0   [get_ports rst_n]

set_input_delay  {*}$spine -max 400 [get_ports {scan_en scan_in*}]
set_input_delay  {*}$spine -min 0   [get_ports {scan_en scan_in*}]

set_output_delay {*}$spine -max 600 [get_ports event_*]
set_output_delay {*}$spine -min 0   [get_ports event_*]

set_output_delay {*}$spine -max 300 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$spine -min 0   [get_ports {cfg_ack cfg_rdata*}]

set_output_delay {*}$spine -max 400 [get_ports scan_out*]
set_output_delay {*}$spine -min 0   [get_ports scan_out*]
