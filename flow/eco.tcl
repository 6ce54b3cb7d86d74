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

# ----------------------------------------------------------------------------
# Slack on the routed wires
# ----------------------------------------------------------------------------

# The parasitics come from a session of their own, which keeps the router's
# patches in this database
read_spef -corner SS $out/5_2_route.spef
read_spef -corner FF $out/5_2_route.spef
report_stage eco_before

# The level's ECO file sets eco_hold_margin and eco_setup_margin (ps) and
# eco_reroute_nets, and holds the edits. Without a violation, a slack under
# those margins or a net to reroute, the database passes unchanged.
set eco_hold_margin  0
set eco_setup_margin 0
set eco_reroute_nets {}
source flow/$design/eco.tcl

# A request file named by ECO_REQUEST holds edits that run in place of the
# level's eco_edits, whatever the slack, after the flavour swaps. The test
# requests are tests/cases/eco_*.tcl.
if {[info exists ::env(ECO_REQUEST)]} {
    set eco_request $::env(ECO_REQUEST)
    if {![file readable $eco_request]} {
        utl::error FLW 809 "ECO request $eco_request not found"
    }
    proc eco_edits {} {
        uplevel #0 [list source $::eco_request]
    }
    utl::info FLW 810 "ECO request $eco_request"
}

# A level's ECO file may also hold its edits back, with the reason
if {[info exists eco_held_back]} {
    utl::warn FLW 805 "ECO held back: $eco_held_back"
    write_db $out/5_3_eco.odb
    exit
}

# ----------------------------------------------------------------------------
# Electrical limits and port buffers
# ----------------------------------------------------------------------------

# The routed top of run 62 came here with two placement buffers over the
# slew limit and scan_in[9] wired straight to the first flop of its chain,
# because the RTL leaves that input unloaded, so buffer_ports gave it no
# buffer before the chains were stitched. A stage that looked at slack alone
# passed both on.
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# Clocks and the inputs held by case analysis in both modes, whose trees
# the clock tree and placement stages build, are left out
set skipped_ports [list $scan_enable_port]
if {[info exists test_mode_port]} {
    lappend skipped_ports $test_mode_port
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skipped_ports [get_full_name $source]
    }
}

set unbuffered_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"
        || [$bterm getName] in $skipped_ports} {
        continue
    }
    # A buffer or a delay cell (is_port_buffer), as in check_port_buffers.py:
    # with BUF* alone, the tile's 159 inputs whose hold delay cell sits at
    # the port each took a buffer here, and 622 nets were rerouted
    foreach iterm [$net getITerms] {
        if {![is_port_buffer [$iterm getInst]]} {
            lappend unbuffered_ports [$bterm getName]
            break
        }
    }
}
utl::info FLW 814 "$electrical_before pins over slew or load limits; [llength $unbuffered_ports] inputs wired straight to a cell: $unbuffered_ports"
add_stage_metric eco_electrical_before $electrical_before
add_stage_metric eco_unbuffered_ports [llength $unbuffered_ports]

# Drivers over the slew or load limit take the next buffer or inverter size
# up until the extracted wires leave them within it. repair_design estimates
# the wires afresh, and on the routed top it saw neither violation. An
# inverter of the register broadcast (INVx4, 333.9 ps into four tiles' pins
# at SS) was left over the limit while only buffers were sized; INVx5 read
# within it on the same wires.
proc electrical_violators {} {
    with_output_to_variable report {
        report_check_types -max_slew -max_capacitance -violators
    }
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

proc upsize_drivers {} {
    set db [ord::get_db]
    set sizes [dict create BUF {2 3 4f 6f 8 12f 16f} INV {2 3 4 5 6 8 11 13}]
    for {set round 0} {$round < 9} {incr round} {
        set drivers [dict create]
        foreach pin [electrical_violators] {
            set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    dict set drivers [[$iterm getInst] getName] [$iterm getInst]
                }
            }
        }
        if {[dict size $drivers] == 0} {
            return
        }
        set resized 0
        dict for {name inst} $drivers {
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV)x(\d+)f?_ASAP7_75t_(L|SL|R)$} $master -> kind drive flavour]} {
                utl::warn FLW 815 "$name ($master) is over an electrical limit and is no buffer or inverter"
                continue
            }
            foreach size [dict get $sizes $kind] {
                if {[string trimright $size f] > $drive} {
                    $inst swapMaster [$db findMaster ${kind}x${size}_ASAP7_75t_$flavour]
                    incr resized
                    break
                }
            }
        }
        utl::info FLW 816 "electrical round $round: [dict size $drivers] drivers, $resized sized up"
        if {$resized == 0} {
            return
        }
    }
}

set setup_before [sta::worst_slack_cmd max]
set hold_before  [sta::worst_slack_cmd min]
if {$setup_before >= [sta::time_ui_sta $eco_setup_margin] && $hold_before >= [sta::time_ui_sta $eco_hold_margin]
    && $electrical_before == 0 && [llength $unbuffered_ports] == 0
    && [llength $eco_reroute_nets] == 0 && ![info exists eco_request]} {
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

# Swaps of threshold flavour in place come first, outside the incremental
# global route: inside it, each swap took the wires of the cell's nets (the
# tile's first flavour ECO left 88 nets without wires, sign-off lvs).
if {[info procs eco_swaps] ne ""} {
    eco_swaps
}

# Edits that move, add or resize cells run inside the incremental global
# route, and only where a violation or a net to reroute is left
if {[sta::worst_slack_cmd max] < [sta::time_ui_sta $eco_setup_margin]
    || [sta::worst_slack_cmd min] < [sta::time_ui_sta $eco_hold_margin]
    || $electrical_before > 0 || [llength $unbuffered_ports] > 0
    || [llength $eco_reroute_nets] > 0 || [info exists eco_request]} {
    global_route -start_incremental

    foreach port $unbuffered_ports {
        set name [string map {[ _ ] _} $port]
        insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell BUFx4f_ASAP7_75t_L \
            -buffer_name ${name}_eco_buffer -net_name ${name}_eco_buffered
    }
    if {$electrical_before > 0} {
        upsize_drivers
    }

    eco_edits
} else {
    utl::info FLW 808 "no violation left after the flavour swaps; no further edits"
}

# A resized cell keeps its instance and so its lock: it is freed, so that
# legal placement moves it off the neighbours that a larger size overlaps
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $name] &&
        [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Nets on a new, resized or moved cell lose their wires and are routed again.
# A cell that only changed its threshold flavour in place keeps its
# footprint and pins, and its nets keep their wires.
proc footprint_name {master_name} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master_name {} base
    return $base
}

set touched [dict create]
set changed {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master_before location_before
        set master_now [[$inst getMaster] getName]
        if {$location_before eq [$inst getLocation]} {
            if {$master_before eq $master_now} {
                continue
            }
            if {[footprint_name $master_before] eq [footprint_name $master_now]} {
                incr swapped
                continue
            }
        }
    }
    lappend changed $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach name $eco_reroute_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 803 "ECO net $name not found"
    }
    dict set touched $name $net
}
utl::info FLW 806 "ECO swapped the threshold flavour of $swapped cells in place"
add_stage_metric eco_flavour_swaps $swapped

# With no net to route again, the routed wires and their parasitics stand
if {[dict size $touched] == 0} {
    utl::info FLW 807 "ECO changed no net; no routing"
    add_stage_metric eco_nets 0
    report_stage eco
    write_db $out/5_3_eco.odb
    exit
}

# Nets of the cells beside a new, resized or moved cell in its row are routed
# again too. The routed top of run 87 stopped its ECO's
# detailed routing after 8 minutes with DRT-1231 (no access point) on the
# scan enable pin of an unchanged flop, on a net that kept its wires, after
# 46 hold buffers had been placed.
proc row_neighbours {block cells gap} {
    set boxes {}
    foreach cell $cells {
        set box [$cell getBBox]
        lappend boxes [list [expr {[$box xMin] - $gap}] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax] $cell]
    }
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach near $boxes {
            lassign $near x0 y0 x1 y1 cell
            if {$inst ne $cell && [$box xMin] < $x1 && [$box xMax] > $x0
                && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc add_cell_nets {touched_name inst} {
    upvar 1 $touched_name touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
            dict set touched [$net getName] $net
        }
    }
}

# Cells whose pins had no access point in an earlier run of this stage
set access_file $out/eco_access_cells.txt
if {[file exists $access_file]} {
    set file [open $access_file]
    foreach name [split [string trim [read $file]] \n] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 820 "$access_file names $name, which is not in the database"
        }
        lappend neighbours_extra $inst
    }
    close $file
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set neighbours [row_neighbours $block $changed [expr {2 * $site_width}]]
set before_neighbours [dict size $touched]
if {[info exists neighbours_extra]} {
    utl::info FLW 821 "[llength $neighbours_extra] cells whose pins had no access point in an earlier run"
    lappend neighbours {*}$neighbours_extra
}
foreach inst $neighbours {
    add_cell_nets touched $inst
}
utl::info FLW 817 "[llength $neighbours] cells beside [llength $changed] changed ones add [expr {[dict size $touched] - $before_neighbours}] nets"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 802 "ECO changed [dict size $touched] nets"
add_stage_metric eco_nets [dict size $touched]

# Clock nets keep the tree's non-default rule (double spacing) in the routed
# database. A new detailed routing session reads their wires back and checks
# the stubs that were tapered to the default rule at the pins at double
# spacing: 184 spacing violations at clock pins, most of them beside the
# rails, on the routed tile with nothing changed, and a repair pass left
# them as they were.
# Every net that keeps its wires loses the rule, so that it is checked as it
# was drawn; nets routed again keep theirs.
set cleared 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && ![dict exists $touched [$net getName]]} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
utl::info FLW 812 "$cleared nets that keep their wires lose their non-default rule"

global_connect
check_supplies

file delete -force $reports/eco_drc.rpt
set_thread_count [thread_count]

# A pin left without an access point (DRT-1231) stops the router, and a
# second routing in the same session kept the first one's unfinished wires
# (59 violations stayed through 30 iterations). The pin's cell is written to
# eco_access_cells.txt and the stage stops; make runs it again, and the
# cell's nets then lose their wires with the others.
utl::teeStringBegin
set failed [catch {
    detailed_route \
        -output_drc      $reports/eco_drc.rpt \
        -droute_end_iter 64 \
        -verbose         1
} message options]
set log [utl::teeStringEnd]
if {$failed} {
    if {[regexp {\[ERROR DRT-1231\] Pin (\S+)/\S+ does not have access point} $log -> pin_inst]} {
        set inst [$block findInst $pin_inst]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $pin_inst]]
        }
        if {$inst eq "NULL"} {
            utl::error FLW 818 "DRT-1231 names $pin_inst, which is not in the database"
        }
        set file [open $access_file a]
        puts $file [$inst getName]
        close $file
        utl::error FLW 819 "[$inst getName] has a pin without access point; its nets lose their wires in the next run of this stage"
    }
    error $message
}

# The router writes the report, empty when clean, only once it has ended
if {![file exists $reports/eco_drc.rpt]} {
    utl::error FLW 813 "no violation report from the ECO's detailed routing"
}
set file [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
add_stage_metric router_violations $violations
write_db $out/5_3_eco.odb
if {$violations > 0} {
    utl::error FLW 804 "$violations violations after the ECO's detailed routing"
}
