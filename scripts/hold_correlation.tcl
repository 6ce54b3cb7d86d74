# ============================================================================
# hold_correlation.tcl -- the flow's hold estimates against extracted wires
# ============================================================================
#
# Reads a build's global-route database, whose netlist is the routed one when
# the ECO stage changed nothing, and writes each endpoint's hold slack, the
# worse of the slow and fast corner and the fast corner alone, three times:
#
#   placement     estimate_parasitics -placement (clock tree stage's repair)
#   global_route  global route again, as the stage does, and
#                 estimate_parasitics -global_routing (global route's repair)
#   extracted     the extracted SPEF of sign-off's run, each corner its own
#
# with the scan enable free, as the flow's hold repair times it. Endpoints
# listed are those under LIMIT_PS in any of the three.
#
#   DESIGN      channel_tile or trigger_top
#   DB          the build's 5_1_global_route.odb
#   SPEF_SS     sign-off's parasitics/SS.spef of the same build
#   SPEF_FF     sign-off's parasitics/FF.spef
#   LIMIT_PS    default 60
#   OUT         TSV to write

source flow/lib/kit.tcl
source flow/lib/common.tcl
source flow/$::env(DESIGN)/setup.tcl

set limit 60
if {[info exists ::env(LIMIT_PS)] && $::env(LIMIT_PS) ne ""} {
    set limit $::env(LIMIT_PS)
}

read_db $::env(DB)
read_timing_corners $flavours
set ::clock_tree_built 1
read_constraints constraints/$design/func.sdc
set_propagated_clock [all_clocks]
set_parasitic_model
set_routing_model
unset_case_analysis [get_ports $scan_enable_port]

# Worst hold slack at each endpoint under the limit: all corners, and FF
proc endpoint_slacks {} {
    global limit
    set slacks [dict create]
    foreach corner {all FF} {
        set options {}
        if {$corner ne "all"} {
            set options [list -corner $corner]
        }
        foreach end [find_timing_paths -path_delay min -group_path_count 1000000 \
                         -endpoint_path_count 1 -slack_max $limit {*}$options] {
            dict set slacks [get_full_name [get_property $end endpoint]] $corner \
                [get_property $end slack]
        }
    }
    return $slacks
}

estimate_parasitics -placement
set placement [endpoint_slacks]
utl::info FLW 1911 "placement estimate: [dict size $placement] endpoints"

global_route -congestion_iterations 50
estimate_parasitics -global_routing
set routed [endpoint_slacks]
utl::info FLW 1912 "global-route estimate: [dict size $routed] endpoints"

read_spef -corner SS $::env(SPEF_SS)
read_spef -corner FF $::env(SPEF_FF)
set extracted [endpoint_slacks]
utl::info FLW 1913 "extracted: [dict size $extracted] endpoints"

# Endpoints missing from a set were above the limit there
proc value {set name corner} {
    if {[dict exists $set $name $corner]} {
        return [format %.2f [dict get $set $name $corner]]
    }
    return ">"
}

set names [lsort -unique [concat [dict keys $placement] [dict keys $routed] [dict keys $extracted]]]
set file [open $::env(OUT) w]
puts $file [join {endpoint placement global_route extracted placement_ff global_route_ff extracted_ff} \t]
foreach name $names {
    set row [list $name]
    foreach corner {all FF} {
        foreach set [list $placement $routed $extracted] {
            lappend row [value $set $name $corner]
        }
    }
    puts $file [join [lrange $row 0 0] \t]\t[join [list [lindex $row 1] [lindex $row 2] [lindex $row 3] [lindex $row 4] [lindex $row 5] [lindex $row 6]] \t]
}
close $file
utl::info FLW 1914 "wrote $::env(OUT) ([llength $names] endpoints)"
