# ============================================================================
# views.tcl -- abstract and timing model of the tile
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/common.tcl
source flow/$::env(DESIGN)/setup.tcl

set out    $::env(BUILD_DIR)
set views  $::env(VIEWS_DIR)
set corner $::env(CORNER)
file mkdir $views

# One corner a session, so that every model keeps its own corner's clock to
# output. The constraints set no driving cell, which would be counted into
# every arc.
# The routed tile gives the hand-off views. The placed tile's views, with
# ideal clocks and estimated wires, let the top start before the tile is
# routed.
read_kit_liberty $flavours $corner
set ::views_without_driver 1
if {$::env(VIEWS_SOURCE) eq "final"} {
    read_db $out/6_final.odb
    set ::clock_tree_built 1
    read_constraints constraints/$design/func.sdc
    set_propagated_clock [all_clocks]
    read_spef $out/6_final.spef
} else {
    read_db $out/3_place.odb
    read_constraints constraints/$design/func.sdc
    set_parasitic_model
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# Mean clock arrival at the tile's registers from its clk pin, which the
# top's registers are balanced to. Zero for the placed tile's ideal clock.
set sum   0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
}
set file [open $views/${design}_${corner}_clock.txt w]
puts $file [format %.1f [expr {$sum / $count}]]
close $file
report_clock_latency > $views/${design}_${corner}_clock.rpt
