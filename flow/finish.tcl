# ============================================================================
# finish.tcl -- fill, final database, netlist, parasitics and reports
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/common.tcl
source flow/$::env(DESIGN)/setup.tcl

set out     $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports

read_db $out/5_3_eco.odb
read_timing_corners $flavours
set ::clock_tree_built 1
read_constraints constraints/$design/func.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set fill_cells {}
foreach flavour $flavours {
    set tag [kit_tag $flavour]
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$tag
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supplies

write_db  $out/6_final.odb
write_def $out/6_final.def
# Fill, decap and tap cells have no Liberty view, so they are left out of
# the netlist by their master names
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out/6_final.v

# ----------------------------------------------------------------------------
# Parasitics and final timing
# ----------------------------------------------------------------------------

# The database is written before extraction, which drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef -corner SS $out/6_final.spef
read_spef -corner FF $out/6_final.spef

report_stage final
write_sdc -no_timestamp $out/6_final.sdc
