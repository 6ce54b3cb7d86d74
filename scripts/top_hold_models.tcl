# ============================================================================
# top_hold_models.tcl -- top hold with the tile's late or early models
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/common.tcl
source flow/trigger_top/setup.tcl

set corner $::env(CORNER)
set mode   $::env(MODE)
set models $::env(MODELS)
set out    build/trigger_top

read_kit_liberty $flavours $corner
read_db $out/6_final.odb

# Late alone, as sign-off reads the tile, or late and early as the flow does
if {$models eq "early"} {
    read_macro_views $corner
} else {
    if {[[ord::get_db] findMaster $tile] eq "NULL"} {
        read_lef $tile_views/$tile.lef
    }
    read_liberty $tile_views/${tile}_$corner.lib
}

set ::clock_tree_built 1
read_constraints constraints/trigger_top/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef

set worst [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
puts [format "hold %s %s %s models: %+.2f ps at %s" $corner $mode $models \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
