# ============================================================================
# eco.tcl -- timing ECO on the routed database
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/common.tcl
source flow/$::env(DESIGN)/setup.tcl

set out     $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports

read_db $out/5_2_route.odb
read_timing_corners $flavours
set ::clock_tree_built 1
read_constraints constraints/$design/func.sdc
set_propagated_clock [all_clocks]
set_parasitic_model
set_routing_model
set_flow_dont_use

proc extract_routed {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
    write_spef $spef
    read_spef -corner SS $spef
    read_spef -corner FF $spef
}

# ----------------------------------------------------------------------------
# Slack on the routed wires
# ----------------------------------------------------------------------------

extract_routed $out/eco_before.spef
report_stage eco_before

set setup_before [sta::worst_slack_cmd max]
set hold_before  [sta::worst_slack_cmd min]
if {$setup_before >= 0 && $hold_before >= 0} {
    utl::info FLW 801 "no timing violation on the routed database; nothing to change"
    write_db $out/5_3_eco.odb
    exit
}

# ----------------------------------------------------------------------------
# Edits: only new and resized cells move
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

global_route -start_incremental
source flow/$design/eco.tcl
detailed_placement

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Nets on a new, resized or moved cell lose their wires and are routed again
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 802 "ECO changed [dict size $touched] nets"
add_stage_metric eco_nets [dict size $touched]

global_connect
check_supplies

set_thread_count [thread_count]
detailed_route \
    -output_drc      $reports/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose         1

set violations 0
if {[file exists $reports/eco_drc.rpt]} {
    set file [open $reports/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
add_stage_metric router_violations $violations
write_db $out/5_3_eco.odb

extract_routed $out/eco_after.spef
report_stage eco
