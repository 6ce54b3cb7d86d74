# ============================================================================
# cts_repair.tcl -- setup and hold repair on the built trees
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/common.tcl
source flow/$::env(DESIGN)/setup.tcl

set out     $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports

read_db $out/4_1_tree.odb
read_timing_corners $flavours
set ::clock_tree_built 1
read_constraints constraints/$design/func.sdc
set_propagated_clock [all_clocks]
set_parasitic_model
set_routing_model
set_flow_dont_use
estimate_parasitics -placement

repair_design
repair_setup $setup_margin
detailed_placement
estimate_parasitics -placement

# Hold is repaired with the scan enable free, so that the shift mode's
# chain paths get their buffers too
unset_case_analysis [get_ports $scan_enable_port]
repair_hold $hold_margin_cts
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

report_stage cts
write_db $out/4_cts.odb
