# ============================================================================
# global_place.tcl -- port buffers and timing-driven global placement
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/common.tcl
source flow/$::env(DESIGN)/setup.tcl

set out     $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Floorplan and constraints
# ----------------------------------------------------------------------------

read_db $out/2_floorplan.odb
read_kit_liberty $flavours SS
read_macro_views SS
read_constraints constraints/$design/func.sdc
set_parasitic_model
set_flow_dont_use

check_supplies
check_macros

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs

global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $cell_padding -pad_right $cell_padding

# A level may place some port buffers by its floorplan's plan
if {[file exists flow/$design/port_buffers.tcl]} {
    source flow/$design/port_buffers.tcl
}

write_db $out/3_1_global_unchecked.odb

# Hard checks of the CI run; new buffers join the supplies first
global_connect
check_unconstrained
check_supplies 0
check_macros

estimate_parasitics -placement
report_stage global
write_db $out/3_1_global.odb
