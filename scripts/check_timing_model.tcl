# ============================================================================
# check_timing_model.tcl -- port slacks of a netlist or its timing model
# ============================================================================

source scripts/sta_design.tcl

set design  [session_input DESIGN]
set corner  [session_input CORNER]
set side    [session_input SIDE]
set slew    [session_input SLEW]
set loads   [session_input LOADS]
set report  [session_input REPORT]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Each model is read as OpenSTA reads a late and an early library: the late
# one for max paths, the early one for min paths. Macros alike on both sides.
read_cell_liberty $corner
foreach file [session_input MACRO_LIBERTY] {
    read_liberty -max $file
}
foreach file [session_input MACRO_LIBERTY_EARLY] {
    read_liberty -min $file
}

if {$side eq "netlist"} {
    read_netlists $design [list [session_input NETLIST]]
    set parasitics [list [list "" [session_input SPEF]]]
} else {
    read_liberty -max [session_input MODEL]
    read_liberty -min [session_input EARLY_MODEL]
    read_netlists ${design}_model [list [session_input WRAPPER]]
    set parasitics {}
}

# ----------------------------------------------------------------------------
# Probe constraints
# ----------------------------------------------------------------------------

# The mode's clocks and constants, then every port at zero delay against
# every clock, so that each slack is the arc itself against the period
read_sdc [session_input PROBE_SDC]
set_propagated_clock [all_clocks]
set_input_transition $slew [all_inputs]
foreach clock [all_clocks] {
    set_input_delay  0 -clock $clock -add_delay [all_inputs -no_clocks]
    set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# ----------------------------------------------------------------------------
# Slacks by port, late and early, rising and falling
# ----------------------------------------------------------------------------

proc slack_field {port property} {
    set value [get_property $port $property]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return INF
    }
    return [format %.3f $value]
}

set file [open $report w]
foreach load $loads {
    set_load $load [all_outputs]
    # A load set after the SPEF is timed only once the SPEF is read again
    read_parasitics $parasitics
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set direction [get_property $port direction]
        set fanout [llength [get_fanout -from $port -flat -pin_levels 1 -trace_arcs all]]
        set fanin  [llength [get_fanin -to $port -flat -pin_levels 1 -trace_arcs all]]
        set fields [list $load [get_full_name $port] $direction]
        foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            lappend fields [slack_field $port $property]
        }
        lappend fields [expr {$direction eq "input" ? $fanout - 1 : $fanin - 1}]
        puts $file "port [join $fields { }]"
    }
}
puts $file "end"
close $file
