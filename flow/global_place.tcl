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

# Inputs under case analysis
# buffer_ports skips them, and repair skips their nets as constants in both
# modes, so test_mode drove the top's reset bypass gates straight from the
# pin (523 ps of slew at SS). Every input still driving more than one pin,
# other than a clock and the scan enable (whose tree place.tcl builds), gets
# a buffer of its own here, and the placer puts it by its loads.
set port_buffer_cell BUFx4f_ASAP7_75t_L
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $port in $clock_ports
        || $port eq $scan_enable_port} {
        continue
    }
    set loads [llength [[$bterm getNet] getITerms]]
    if {$loads < 2} {
        continue
    }
    if {$loads > 16} {
        utl::error FLW 336 "input $port drives $loads pins unbuffered, more than one buffer can serve"
    }
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer_cell \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
    utl::info FLW 337 "input $port: buffer ${port}_port_buffer for its $loads loads"
}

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
