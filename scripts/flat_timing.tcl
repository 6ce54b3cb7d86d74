# ============================================================================
# flat_timing.tcl -- trigger_top timed flat with every channel_tile
# ============================================================================

source scripts/sta_design.tcl

set mode        [session_input MODE]
set corner      [session_input CORNER]
set reports     [session_input REPORT_DIR]
set tiles       [session_input TILES]
set parasitics  [session_input PARASITICS]
file mkdir $reports

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_cell_liberty $corner
read_netlists trigger_top [list [session_input TILE_NETLIST] [session_input TOP_NETLIST]]
check_tiles $tiles

read_constraints_with_parasitics constraints/trigger_top/$mode.sdc $parasitics

# Clock trees exist only in the final netlists, so a run without parasitics
# keeps ideal clocks
if {[llength $parasitics] > 0} {
    set_propagated_clock [all_clocks]
    set clocks propagated
} else {
    set clocks ideal
}

# scan_en at 1 holds the SE pin of every clock gate, and sta then passes no
# rising edge through the gate, so the registers behind it go untimed. The
# value is moved from the port to the scan flops' own SE pins, which keeps
# the shift paths and leaves the gates free.
if {$mode eq "shift"} {
    set enables {}
    foreach register [all_registers -edge_triggered -cells] {
        foreach pin [get_pins -of_objects $register] {
            if {[get_property $pin lib_pin_name] eq "SE"} {
                lappend enables $pin
            }
        }
    }
    unset_case_analysis [get_ports scan_en]
    if {[llength $enables] > 0} {
        set_case_analysis 1 $enables
    }
    puts "shift: scan_en case moved to [llength $enables] scan flop SE pins"
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

set summary [open $reports/summary.rpt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "clocks $clocks"
puts $summary "parasitics [expr {[llength $parasitics] > 0 ? "spef" : "none"}]"

if {[llength $parasitics] > 0} {
    puts $summary [check_annotation $reports/annotation.rpt]
}

# The register that each clock's port budgets refer to. Flat, the mean
# arrival that picks it counts the tiles' registers too.
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        puts $summary "reference [string map {, " "} $key]"
    }
}
close $summary

sta::redirect_file_append_begin $reports/summary.rpt
report_worst_slack -max -digits 2
report_tns -max -digits 2
report_worst_slack -min -digits 2
report_tns -min -digits 2
sta::redirect_file_end

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pin} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pin} -digits 1 > $reports/hold.rpt

# Endpoints that check_setup lists are untimed only without a slack: the
# reset inputs reach their synchronizers under set_max_delay alone, which
# check_setup still lists
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set log [sta::redirect_string_end]
set untimed {}
foreach line [split $log "\n"] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    set slack [expr {$pin eq "" ? "INF" : [get_property $pin slack_max]}]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        lappend untimed $name
    }
}
set file [open $reports/untimed.rpt w]
puts $file [join $untimed "\n"]
close $file
set summary [open $reports/summary.rpt a]
puts $summary "untimed endpoints [llength $untimed]"

# ----------------------------------------------------------------------------
# Paths across the tile boundary
# ----------------------------------------------------------------------------

# Worst path through the pins as "slack startpoint endpoint", or "none"
proc worst_through {pins delay} {
    set worst none
    set ends [find_timing_paths -through $pins -path_delay $delay \
                  -group_path_count 1 -endpoint_path_count 1]
    foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < [lindex $worst 0]} {
            set worst [list $slack \
                           [get_full_name [get_property $end startpoint]] \
                           [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

foreach tile $tiles {
    foreach {group patterns} $tile_interfaces {
        set pins [tile_pins $tile $patterns]
        if {[llength $pins] == 0} {
            error "$tile has no pins $patterns"
        }
        foreach {check delay} {setup max hold min} {
            set worst [worst_through $pins $delay]
            if {$worst eq "none"} {
                puts $summary [format "boundary %-8s %-9s %-5s none" $tile $group $check]
            } else {
                lassign $worst slack from to
                puts $summary [format "boundary %-8s %-9s %-5s %.2f %s %s" \
                                $tile $group $check $slack $from $to]
            }
        }
    }
}

# Worst paths of the two interfaces of design review DR11, all tiles
foreach group {event readback} {
    set pins [tile_pins $tiles [dict get $tile_interfaces $group]]
    report_checks -through $pins -path_delay max -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap input_pin} -digits 1 > $reports/${group}_setup.rpt
    report_checks -through $pins -path_delay min -group_path_count 5 -endpoint_path_count 1 \
        -fields {slew cap input_pin} -digits 1 > $reports/${group}_hold.rpt
}

puts $summary "end"
close $summary
