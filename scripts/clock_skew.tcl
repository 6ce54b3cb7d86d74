# ============================================================================
# clock_skew.tcl -- clock arrival at the port registers of one level
# ============================================================================

source scripts/sta_design.tcl

set level       [session_input LEVEL]
set corner      [session_input CORNER]
set reports     [session_input REPORT_DIR]
set tiles       [session_input TILES]
set parasitics  [session_input PARASITICS]
file mkdir $reports

# ----------------------------------------------------------------------------
# Design, functional mode
# ----------------------------------------------------------------------------

read_cell_liberty $corner
if {$level eq "tile"} {
    read_netlists channel_tile [list [session_input TILE_NETLIST]]
    read_constraints_with_parasitics constraints/channel_tile/func.sdc $parasitics
} else {
    read_netlists trigger_top [list [session_input TILE_NETLIST] [session_input TOP_NETLIST]]
    check_tiles $tiles
    read_constraints_with_parasitics constraints/trigger_top/func.sdc $parasitics
}

# A run without parasitics has no tree either, and its arrivals only show
# that the measurement runs
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 2

# ----------------------------------------------------------------------------
# Registers and their clock arrival
# ----------------------------------------------------------------------------

# Clock gates are no sinks of the tree and are left out
set clock_pin_of [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}

# Register clock pins, by instance name, on paths from the input pins and to
# the output pins. At a tile's pins both sides are wanted, so the paths to
# its inputs and from its outputs are followed as well.
proc registers_at {pins {both_sides 0}} {
    set inputs  {}
    set outputs {}
    foreach pin $pins {
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    if {$both_sides} {
        set from $pins
        set to   $pins
    } else {
        set from $inputs
        set to   $outputs
    }
    set found [dict create]
    if {[llength $from] > 0} {
        foreach end [get_fanout -from $from -endpoints_only -flat -trace_arcs enabled] {
            if {![get_property $end is_port]} {
                add_register found [get_full_name [get_cells -of_objects $end]]
            }
        }
    }
    if {[llength $to] > 0} {
        foreach start [get_fanin -to $to -startpoints_only -flat -trace_arcs enabled] {
            if {![get_property $start is_port]} {
                add_register found [get_full_name [get_cells -of_objects $start]]
            }
        }
    }
    return $found
}

proc add_register {found_name instance} {
    upvar 1 $found_name found
    if {[dict exists $::clock_pin_of $instance]} {
        dict set found $instance [dict get $::clock_pin_of $instance]
    }
}

# Arrival of the rising edge, midway between early and late, by clock
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early eq "NULL" || $late eq "NULL"} {
        error "no clock arrives at [get_full_name $pin]"
    }
    set clocks {}
    foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
    }
    if {[llength $clocks] != 1} {
        error "[get_full_name $pin] is clocked by [llength $clocks] clocks"
    }
    return [list [lindex $clocks 0] [to_ps [expr {([$early arrival] + [$late arrival]) / 2}]]]
}

set listing [open $reports/registers.tsv w]
puts $listing "set\tclock\tregister\tarrival_ps"
set summary [open $reports/skew.rpt w]
puts $summary "level $level"
puts $summary "corner $corner"
puts $summary "parasitics [expr {[llength $parasitics] > 0 ? "spef" : "none"}]"
if {[llength $parasitics] > 0} {
    puts $summary [check_annotation $reports/annotation.rpt]
}

# One line a clock: registers, mean, spread (max - min), min and max in ps
proc report_set {name registers} {
    set times [dict create]
    dict for {instance pin} $registers {
        lassign [arrival $pin] clock time
        dict lappend times $clock $time
        puts $::listing "$name\t$clock\t$instance\t$time"
    }
    if {[dict size $times] == 0} {
        puts $::summary "set $name none"
    }
    set means [dict create]
    dict for {clock values} $times {
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set means $clock $mean
        puts $::summary [format "set %s clock %s registers %d mean %.2f spread %.2f min %.2f max %.2f" \
                             $name $clock [llength $values] $mean [expr {$high - $low}] $low $high]
    }
    return $means
}

proc own_registers {registers tiles} {
    set own [dict create]
    dict for {instance pin} $registers {
        if {[lindex [split $instance /] 0] ni $tiles} {
            dict set own $instance $pin
        }
    }
    return $own
}

proc registers_in {registers tile} {
    set inside [dict create]
    dict for {instance pin} $registers {
        if {[string match $tile/* $instance]} {
            dict set inside $instance $pin
        }
    }
    return $inside
}

# ----------------------------------------------------------------------------
# Tile alone: registers on its port paths
# ----------------------------------------------------------------------------

if {$level eq "tile"} {
    set ports [dict create]
    foreach {group patterns} $tile_interfaces {
        set registers [registers_at [get_ports $patterns]]
        report_set port:$group $registers
        set ports [dict merge $ports $registers]
    }
    report_set port:all $ports
    report_set all $clock_pin_of
}

# ----------------------------------------------------------------------------
# Top, flat: own port registers and both sides of the tile boundary
# ----------------------------------------------------------------------------

if {$level eq "top"} {
    set top_interfaces {
        sample   {adc*}
        record   {trig_*}
        register {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}
        reset    {rst_n reg_rst_n}
        scan     {scan_in* scan_out* test_mode}
    }
    set own_ports [dict create]
    foreach {group patterns} $top_interfaces {
        set registers [own_registers [registers_at [get_ports $patterns]] $tiles]
        report_set own_port:$group $registers
        set own_ports [dict merge $own_ports $registers]
    }
    set own_port_means [report_set own_port:all $own_ports]

    set own_side  [dict create]
    set tile_side [dict create]
    foreach {group patterns} $tile_interfaces {
        dict set own_side  $group [dict create]
        dict set tile_side $group [dict create]
    }
    foreach tile $tiles {
        set inside [dict create]
        foreach {group patterns} $tile_interfaces {
            set registers [registers_at [tile_pins $tile $patterns] 1]
            set tile_registers [registers_in $registers $tile]
            set inside [dict merge $inside $tile_registers]
            dict set tile_side $group [dict merge [dict get $tile_side $group] $tile_registers]
            dict set own_side  $group [dict merge [dict get $own_side $group] [own_registers $registers $tiles]]
        }
        report_set tile_boundary:$tile $inside
    }

    set tile_boundary [dict create]
    set own_boundary  [dict create]
    set pairs {}
    foreach {group patterns} $tile_interfaces {
        set tile_group_means [report_set tile_boundary:$group [dict get $tile_side $group]]
        set own_group_means  [report_set own_boundary:$group  [dict get $own_side $group]]
        lappend pairs own_boundary:$group tile_boundary:$group $own_group_means $tile_group_means
        set tile_boundary [dict merge $tile_boundary [dict get $tile_side $group]]
        set own_boundary  [dict merge $own_boundary [dict get $own_side $group]]
    }
    set tile_means         [report_set tile_boundary:all $tile_boundary]
    set own_boundary_means [report_set own_boundary:all $own_boundary]
    report_set port_registers [dict merge $own_ports $tile_boundary]

    set own_all  [own_registers $clock_pin_of $tiles]
    set tile_all [dict create]
    foreach tile $tiles {
        set tile_all [dict merge $tile_all [registers_in $clock_pin_of $tile]]
    }
    report_set own_all $own_all
    report_set tile_all $tile_all

    # Mean arrival of the top's own registers less that of the tiles' boundary
    # registers, in all and for each interface, on each clock that both reach
    lappend pairs own_port:all tile_boundary:all $own_port_means $tile_means \
                  own_boundary:all tile_boundary:all $own_boundary_means $tile_means
    foreach {name reference means reference_means} $pairs {
        dict for {clock mean} $means {
            if {[dict exists $reference_means $clock]} {
                puts $summary [format "difference %s %s clock %s %.2f" $name $reference $clock \
                                   [expr {$mean - [dict get $reference_means $clock]}]]
            }
        }
    }
}

puts $summary "end"
close $summary
close $listing
