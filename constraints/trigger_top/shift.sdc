# ============================================================================
# shift.sdc -- trigger_top scan shift, both clocks at 100 MHz
# ============================================================================

# Times in ps, capacitance in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan flops shift, every clock gate is open, and the resets bypass their
# synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/trigger_top/common.sdc

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------

# Every port at 40% of the period, on the clock of its domain
source /opt/signoff/sdc.tcl
set sample   [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

set sample_inputs    [get_ports {adc* rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set sample_outputs   [get_ports {trig_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set register_inputs  [get_ports {reg_rst_n reg_req reg_we reg_addr* reg_wdata* scan_in[9]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[9]}]

set_input_delay  {*}$sample   -max 4000 $sample_inputs
set_input_delay  {*}$sample   -min 0    $sample_inputs
set_output_delay {*}$sample   -max 4000 $sample_outputs
set_output_delay {*}$sample   -min 0    $sample_outputs
set_input_delay  {*}$register -max 4000 $register_inputs
set_input_delay  {*}$register -min 0    $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0    $register_outputs

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# The register bridge's crossings stay bounded in shift, as in functional
# mode: one sample clock period, no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# In shift every scan flop loads its SI, so no flop captures its D pin. The
# reset inputs reach the D pins of their synchronizers' first stages, and
# through the test_mode bypass the reset distribution register's, over short
# paths whose hold checks are thus void in this mode.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}] \
    -to [get_pins {u_reset_synchronizer.u_synchronizer.first_stage*/D u_register_reset_synchronizer.u_synchronizer.first_stage*/D reset_distribution_n*/D}]
