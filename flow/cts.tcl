# ============================================================================
# cts.tcl -- clock trees
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/common.tcl
source flow/$::env(DESIGN)/setup.tcl

set out     $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports

# The tree is built with the slow corner alone: with a fast corner loaded,
# clock_tree_synthesis finds no layout for its dummy loads (CTS-0118)
read_db $out/3_place.odb
read_kit_liberty $flavours SS
read_macro_views SS
read_constraints constraints/$design/func.sdc
set_parasitic_model
set_routing_model
set_flow_dont_use

source flow/$design/clock.tcl

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_constraints constraints/$design/func.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_clock_nets
detailed_placement
global_connect
estimate_parasitics -placement
report_clock_skew   > $reports/cts_skew.rpt
report_clock_latency > $reports/cts_latency.rpt
lassign [widest_clock_net] widest_net widest_span
utl::info FLW 601 [format "widest clock net %s, %.1f um" $widest_net $widest_span]
add_stage_metric widest_clock_net_um [format %.1f $widest_span]
report_stage cts_tree
write_db $out/4_1_tree.odb
