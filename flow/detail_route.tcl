# ============================================================================
# detail_route.tcl -- detailed route on the global route's guides
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/common.tcl
source flow/$::env(DESIGN)/setup.tcl

set out     $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports

read_db $out/5_1_global_route.odb
read_guides $out/5_1_global_route.guide
set_routing_model

set_thread_count [thread_count]
detailed_route \
    -output_drc      $reports/route_drc.rpt \
    -output_maze     $out/route_maze.log \
    -droute_end_iter 64 \
    -verbose         1

set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set file [open $reports/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
utl::info FLW 702 "$violations violations after detailed routing"
write_db $out/5_2_route.odb
if {$violations > 0} {
    utl::error FLW 701 "$violations violations after detailed routing"
}
