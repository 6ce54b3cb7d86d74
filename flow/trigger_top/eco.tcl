# ============================================================================
# eco.tcl -- trigger_top timing ECO on a placed or routed database
# ============================================================================

# Unchanged cells are locked, so that only new and resized cells move
set cells_before [sta::network_leaf_instance_count]
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 10 -repair_tns 100
detailed_placement

foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
utl::info FLW 601 "ECO added [expr {[sta::network_leaf_instance_count] - $cells_before}] cells"
