# ============================================================================
# func.sdc -- trigger_top functional mode, clk at 1.0 GHz
# ============================================================================

# Times in ps, capacitance in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 1000  [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift is off and the reset synchronizers are in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/trigger_top/common.sdc

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set sample   [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Sample buses
set_input_delay  {*}$sample -max 400 [get_ports adc*]
set_input_delay  {*}$sample -min 0   [get_ports adc*]

# Trigger record
set_output_delay {*}$sample -max 500 [get_ports trig_*]
set_output_delay {*}$sample -min 0   [get_ports trig_*]

# Register port
set_input_delay  {*}$register -max 4500 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$register -min 0    [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register -max 4500 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0    [get_ports {reg_ack reg_rdata*}]

# Scan, 40% of the period; chain 9 is on reg_clk
set clk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

set_input_delay  {*}$sample   -max 400  [get_ports {scan_en test_mode}]
set_input_delay  {*}$sample   -min 0    [get_ports {scan_en test_mode}]
set_input_delay  {*}$sample   -max 400  $clk_scan_in
set_input_delay  {*}$sample   -min 0    $clk_scan_in
set_input_delay  {*}$register -max 4000 [get_ports {scan_in[9]}]
set_input_delay  {*}$register -min 0    [get_ports {scan_in[9]}]
set_output_delay {*}$sample   -max 400  $clk_scan_out
set_output_delay {*}$sample   -min 0    $clk_scan_out
set_output_delay {*}$register -max 4000 [get_ports {scan_out[9]}]
set_output_delay {*}$register -min 0    [get_ports {scan_out[9]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs and clock crossings
# ----------------------------------------------------------------------------

# rst_n and reg_rst_n are asynchronous and enter two-flop synchronizers. Their
# delay to the first stage is bounded to one sample clock period, so that the
# synchronizer sees an edge within one cycle of the pin, and has no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# The register bridge crosses between reg_clk and clk through flag
# synchronizers, with address, data and read data held stable while the flags
# cross. Both directions are bounded to one sample clock period, which keeps the
# held bits within one cycle of each other and of their flag, and have no hold
# check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
