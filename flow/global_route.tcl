# ============================================================================
# global_route.tcl -- global route and repair on its parasitics
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/common.tcl
source flow/$::env(DESIGN)/setup.tcl

set out     $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports

read_db $out/4_cts.odb
read_timing_corners $flavours
set ::clock_tree_built 1
read_constraints constraints/$design/func.sdc
set_propagated_clock [all_clocks]
set_parasitic_model
set_routing_model
set_flow_dont_use

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $reports/route_congestion.rpt

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage global_route_before_repair

# Slew and capacitance are repaired with a margin, since the extracted wires
# of the top's first routing gave two cross-channel gates 25.6 fF against
# 23.04 fF where global route read them within the limit
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 15
repair_setup $setup_margin
unset_case_analysis [get_ports $scan_enable_port]
repair_hold $hold_margin_global_route
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

global_connect
check_supplies
estimate_parasitics -global_routing
report_stage global_route
write_db $out/5_1_global_route.odb
write_guides $out/5_1_global_route.guide
