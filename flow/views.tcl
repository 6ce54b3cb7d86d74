# ============================================================================
# views.tcl -- abstract and timing model of the placed tile
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/common.tcl
source flow/$::env(DESIGN)/setup.tcl

set out    $::env(BUILD_DIR)
set views  $out/views
set corner $::env(CORNER)
file mkdir $views

# One corner a session, so that every model keeps its own corner's clock to
# output. The constraints set no driving cell, which would be counted into
# every arc.
read_db $out/3_place.odb
read_kit_liberty $flavours $corner
set ::views_without_driver 1
read_constraints constraints/$design/func.sdc
set_parasitic_model
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
