# ============================================================================
# shift.sdc -- channel_tile scan shift, clk at 100 MHz
# ============================================================================

# Times in ps, capacitance in fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan flops shift and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/channel_tile/common.sdc

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------

# Every port at 40% of the period
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]

set_input_delay  {*}$tester -max 4000 $inputs
set_input_delay  {*}$tester -min 0    $inputs
set_output_delay {*}$tester -max 4000 [all_outputs]
set_output_delay {*}$tester -min 0    [all_outputs]
