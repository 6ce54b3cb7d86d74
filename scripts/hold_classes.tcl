# ============================================================================
# hold_classes.tcl -- hold endpoints of a flow database, by class
# ============================================================================
#
# Reads a saved database of one level the way the flow's hold repair does
# (slow and fast corner, placement or global-route parasitics, scan enable
# free, so that shift paths and the enable's own paths are timed), and lists
# every endpoint whose hold slack is under the flow's hold margin, with its
# class, its unit, the launch and capture clock arrivals and the clock
# branches that they hang on.
#
#   DESIGN      channel_tile or trigger_top
#   DB          saved database
#   PARASITICS  placement or global_route
#   MARGIN_PS   list endpoints under this slack (default: the flow's margin)
#   OUT         TSV to write
#
# Run from the project's root by 'make hold-classes'; scripts/hold_classes.py
# reads the TSV and writes the tables.

source flow/lib/kit.tcl
source flow/lib/common.tcl
source flow/$::env(DESIGN)/setup.tcl

set db          $::env(DB)
set parasitics  $::env(PARASITICS)
set out         $::env(OUT)
if {[info exists ::env(MARGIN_PS)] && $::env(MARGIN_PS) ne ""} {
    set margin $::env(MARGIN_PS)
} elseif {$parasitics eq "global_route"} {
    set margin $hold_margin_global_route
} else {
    set margin $hold_margin_cts
}

read_db $db
read_timing_corners $flavours
set ::clock_tree_built 1
read_constraints constraints/$design/func.sdc
set_propagated_clock [all_clocks]
set_parasitic_model
set_routing_model
if {$parasitics eq "global_route"} {
    if {![grt::have_routes]} {
        utl::error FLW 1901 "$db has no global routes"
    }
    estimate_parasitics -global_routing
} elseif {$parasitics eq "placement"} {
    estimate_parasitics -placement
} else {
    utl::error FLW 1902 "PARASITICS must be placement or global_route, not $parasitics"
}
unset_case_analysis [get_ports $scan_enable_port]

# ----------------------------------------------------------------------------
# Clock branches: the leaf driver of each clock pin, and the first clock
# gate above it
# ----------------------------------------------------------------------------

proc driver_inst {pin} {
    set net [$pin net]
    if {$net eq "NULL"} {
        return ""
    }
    foreach term [get_pins -quiet -of_objects $net -filter "direction == output"] {
        return [get_cells -of_objects $term]
    }
    return ""
}

set gate_of [dict create]
proc clock_gate_above {inst} {
    global gate_of
    set name [get_full_name $inst]
    if {[dict exists $gate_of $name]} {
        return [dict get $gate_of $name]
    }
    set cell [get_property $inst ref_name]
    if {[string match ICG* $cell]} {
        set gate $name
    } else {
        set gate "-"
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
            set up [driver_inst $pin]
            if {$up ne ""} {
                set gate [clock_gate_above $up]
            }
            break
        }
    }
    dict set gate_of $name $gate
    return $gate
}

proc clock_branch {clock_pin} {
    if {$clock_pin eq "NULL" || $clock_pin eq ""} {
        return {- -}
    }
    set leaf [driver_inst $clock_pin]
    if {$leaf eq ""} {
        return {port -}
    }
    return [list [get_full_name $leaf] [clock_gate_above $leaf]]
}

proc clock_arrival_ps {clock_pin} {
    if {$clock_pin eq "NULL" || $clock_pin eq ""} {
        return "-"
    }
    set vertex [lindex [$clock_pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$path eq "NULL"} {
        return "-"
    }
    return [format %.1f [time_ps [$path arrival]]]
}

proc register_clock_pin {pin} {
    set inst [get_cells -of_objects $pin]
    foreach name {CLK GCLK} {
        set clock_pin [get_pins -quiet [get_full_name $inst]/$name]
        if {$clock_pin ne ""} {
            return $clock_pin
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Endpoints under the margin, worst path each
# ----------------------------------------------------------------------------

set ends [find_timing_paths -path_delay min -group_path_count 1000000 \
              -endpoint_path_count 1 -slack_max [expr {$margin * 1.0}]]
utl::info FLW 1903 "[llength $ends] endpoints under $margin ps of hold slack in $db"

# The worst endpoint of each kind (endpoint pin, port or cell start, one
# gate branch or two) gets a full path report, clock paths expanded
set worst_of [dict create]

set file [open $out w]
puts $file [join {endpoint end_pin end_cell start start_kind slack_ps
                  launch_ps capture_ps launch_leaf capture_leaf launch_gate capture_gate} \t]
foreach end $ends {
    set end_pin   [get_property $end endpoint]
    set start_pin [get_property $end startpoint]
    set slack     [format %.2f [get_property $end slack]]
    if {[get_property $end_pin is_port]} {
        set pin_name  port
        set end_cell  port
        set capture   [get_property $end endpoint_clock_pin]
    } else {
        set pin_name  [get_property $end_pin lib_pin_name]
        set end_cell  [get_property [get_cells -of_objects $end_pin] ref_name]
        set capture   [register_clock_pin $end_pin]
    }
    if {[get_property $start_pin is_port]} {
        set start_kind port
        set launch     ""
    } else {
        set start_kind [get_property [get_cells -of_objects $start_pin] ref_name]
        set launch     [register_clock_pin $start_pin]
    }
    lassign [clock_branch $launch]  launch_leaf  launch_gate
    lassign [clock_branch $capture] capture_leaf capture_gate
    puts $file [join [list [get_full_name $end_pin] $pin_name $end_cell \
                          [get_full_name $start_pin] $start_kind $slack \
                          [clock_arrival_ps $launch] [clock_arrival_ps $capture] \
                          $launch_leaf $capture_leaf $launch_gate $capture_gate] \t]
    set kind [list $pin_name [expr {$start_kind eq "port" ? "port" : "cell"}] \
                  [expr {$launch_gate eq $capture_gate ? "one branch" : "two branches"}]]
    if {![dict exists $worst_of $kind] || $slack < [lindex [dict get $worst_of $kind] 1]} {
        dict set worst_of $kind [list $end_pin $slack]
    }
}
close $file

set paths [file rootname $out].paths.rpt
close [open $paths w]
dict for {kind worst} $worst_of {
    lassign $worst pin slack
    set handle [open $paths a]
    puts $handle "# worst of [join $kind {, }]: [get_full_name $pin] at $slack ps"
    close $handle
    report_checks -path_delay min -to $pin -format full_clock_expanded \
        -fields {slew cap} -digits 1 >> $paths
}
utl::info FLW 1904 "wrote $out"
