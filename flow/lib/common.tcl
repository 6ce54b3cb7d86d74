# ============================================================================
# common.tcl -- procedures shared by the OpenROAD stages
# ============================================================================

# ----------------------------------------------------------------------------
# Kit and design
# ----------------------------------------------------------------------------

# Hold is repaired 20 ps beyond zero at the clock tree and global route
# stages, unless a level's setup sets its own margins (the tile's are
# derived there). With 10 ps, the tile read +8.5 ps of hold at global route
# (run 28), +2.1 ps after detailed route and extraction (run 30) and -0.8 ps
# in sign-off (runs 36 to 40): 9.3 ps lost after global route. Flat timing
# also reads hold inside a block a few ps worse than the block alone.
set hold_margin_cts          20
set hold_margin_global_route 20

# Setup is repaired 20 ps beyond zero. The tile's second pass read -6.7 ps
# after repair at global route and -18.2 ps after detailed route and
# extraction (run 44), and the top's worst path ended at +4.4 ps in sign-off
# (run 51), inside the run-to-run spread of about 3 ps.
set setup_margin 20

# Setup repair. A level whose setup defines flow_input_margins tightens those
# inputs' budgets for the repair alone and gives the constraints back after
# it, so that reports, sign-off and the hand-off views read the
# specification's budgets.
proc repair_setup {margin} {
    set tightened [expr {[info procs flow_input_margins] ne ""}]
    if {$tightened} {
        flow_input_margins tight
    }
    repair_timing -setup -setup_margin $margin -repair_tns 100 -verbose
    if {$tightened} {
        flow_input_margins specification
    }
}

proc read_kit_lefs {flavours} {
    read_lef $::kit_tech_lef
    foreach flavour $flavours {
        read_lef [kit_cell_lef $flavour]
    }
}

proc read_kit_liberty {flavours corner {scene ""}} {
    suppress_message STA 1212
    set options {}
    if {$scene ne ""} {
        set options [list -corner $scene]
    }
    foreach flavour $flavours {
        foreach file [kit_liberty $flavour $corner] {
            read_liberty {*}$options $file
        }
    }
}

# Abstract and timing models of a hardened block, one corner: the late model
# for max paths and the early model for min paths, so that hold repair sees
# the block's earliest outputs
proc read_macro_views {corner {scene ""}} {
    if {![info exists ::tile]} {
        return
    }
    if {[[ord::get_db] findMaster $::tile] eq "NULL"} {
        read_lef $::tile_views/$::tile.lef
    }
    set options {}
    if {$scene ne ""} {
        set options [list -corner $scene]
    }
    read_liberty {*}$options -max $::tile_views/${::tile}_$corner.lib
    read_liberty {*}$options -min $::tile_views/${::tile}_${corner}_early.lib
}

# Slow corner for setup and fast corner for hold, in one session
proc read_timing_corners {flavours} {
    define_corners SS FF
    foreach corner {SS FF} {
        read_kit_liberty $flavours $corner $corner
        read_macro_views $corner $corner
    }
}

# A constraint whose object query matches nothing stops the stage
proc read_constraints {file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        utl::error FLW 101 "$file: $message"
    }
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].* not found\.?$} $log]
    if {$unmatched > 0} {
        utl::error FLW 102 "$file: $unmatched constraints match no object"
    }
}

proc set_parasitic_model {} {
    source $::kit_dir/setRC.tcl

    # Clock wires go on M5, whose resistance is a third of the platform's
    # default clock estimate
    set_wire_rc -clock -layer M5
}

proc set_routing_model {} {
    global min_routing_layer max_routing_layer min_clock_routing_layer
    set_routing_layers -signal $min_routing_layer-$max_routing_layer \
                       -clock  $min_clock_routing_layer-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
}

proc set_flow_dont_use {} {
    set_dont_use $::kit_dont_use
}

# Hold repair. A level that lists delay cells (hold_delay_cells in its
# setup) frees them from the kit's dont-use list for this repair alone:
# freed for every stage, buffer_ports took HB3xp67 as the tile's cfg_ack
# output buffer in the first pass of this change.
proc repair_hold {margin} {
    if {[info exists ::hold_delay_cells]} {
        unset_dont_use $::hold_delay_cells
    }
    repair_timing -hold -hold_margin $margin -verbose
    if {[info exists ::hold_delay_cells]} {
        set_dont_use $::hold_delay_cells
    }
}

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------

# A buffer or hold buffer, as an input port's single load
proc is_port_buffer {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match BUF* $name] || [string match HB* $name]}]
}

proc is_logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    return [expr {[$master getType] eq "CORE"}]
}

proc logic_cell_area {} {
    set block  [ord::get_db_block]
    set scale  [$block getDbUnitsPerMicron]
    set area   0.0
    foreach inst [$block getInsts] {
        if {[is_logic_cell $inst]} {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
        }
    }
    return $area
}

proc core_area {} {
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    return [expr {double([$core dx]) * [$core dy] / $scale / $scale}]
}

proc macro_area {} {
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set area  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $scale / $scale}]
        }
    }
    return $area
}

# Logic cells by threshold flavour, from the cell name suffix
proc flavour_counts {} {
    set counts [dict create L 0 SL 0 R 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_logic_cell $inst]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> tag]} {
            dict incr counts $tag
        }
    }
    return $counts
}

# ----------------------------------------------------------------------------
# Hard checks
# ----------------------------------------------------------------------------

# An endpoint that check_setup reports is accepted only if an exception
# bounds it: the asynchronous reset inputs reach their synchronizers under
# set_max_delay alone, which check_setup still lists
proc check_unconstrained {} {
    utl::teeStringBegin
    check_setup -unconstrained_endpoints -verbose
    set log [utl::teeStringEnd]
    set open    0
    set listing 0
    foreach line [split $log "\n"] {
        if {[string match "*unconstrained endpoints*" $line]} {
            set listing 1
            continue
        }
        if {!$listing || ![regexp {^\s+(\S+)\s*$} $line -> name]} {
            set listing 0
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        set slack [expr {$pin eq "" ? "INF" : [get_property $pin slack_max]}]
        if {![string is double -strict $slack] || abs($slack) > 1e20} {
            utl::warn FLW 111 "unconstrained endpoint $name"
            incr open
        }
    }
    if {$open > 0} {
        utl::error FLW 103 "$open unconstrained timing endpoints"
    }
}

# Every supply pin of every instance is on the net of its kind. Before legal
# placement the grid check leaves out the cells, which are off their rows.
proc check_supplies {{legal 1}} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} {
                    utl::warn FLW 104 "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                }
            }
        }
    }
    if {$open > 0} {
        utl::error FLW 105 "$open supply pins are not connected"
    }
    set options {}
    if {!$legal} {
        lappend options -floorplanning
    }
    # The top has no supply pins; its bumps feed the M9 straps
    foreach net {VDD VSS} {
        set terminals [llength [[[ord::get_db_block] findNet $net] getBTerms]]
        if {$terminals == 0} {
            check_power_grid -net $net -dont_require_terminals {*}$options
        } else {
            check_power_grid -net $net {*}$options
        }
    }
}

# Every macro is placed and fixed, inside the core, on the manufacturing
# grid, and overlaps no other macro
proc check_macros {} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set grid   [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes  {}
    set bad    0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            utl::warn FLW 106 "macro $name is not fixed"
            incr bad
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::warn FLW 107 "macro $name lies outside the core"
            incr bad
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            utl::warn FLW 108 "macro $name is off the manufacturing grid"
            incr bad
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                utl::warn FLW 109 "macros $name and $other_name overlap"
                incr bad
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$bad > 0} {
        utl::error FLW 110 "$bad macro placement faults"
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc time_ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

proc report_stage {stage} {
    set dir $::reports
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout input_pin} -digits 1 > $dir/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 5 \
        -fields {slew cap fanout input_pin} -digits 1 > $dir/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${stage}_electrical.rpt

    set counts [flavour_counts]
    set cells  [tcl::mathop::+ {*}[dict values $counts]]
    set slvt   [expr {$cells > 0 ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
    set area   [logic_cell_area]
    set util   [expr {100.0 * ($area + [macro_area]) / [core_area]}]

    set metrics [dict create \
        stage           $stage \
        setup_wns_ps    [time_ps [sta::worst_slack_cmd max]] \
        setup_tns_ps    [time_ps [sta::total_negative_slack_cmd max]] \
        hold_wns_ps     [time_ps [sta::worst_slack_cmd min]] \
        cells           $cells \
        cell_area_um2   [format %.1f $area] \
        core_area_um2   [format %.1f [core_area]] \
        utilization_pct [format %.1f $util] \
        slvt_pct        [format %.1f $slvt]]
    foreach {key value} $::stage_metrics {
        dict set metrics $key $value
    }

    set file [open $dir/${stage}_metrics.json w]
    set fields {}
    dict for {key value} $metrics {
        if {[string is double -strict $value]} {
            lappend fields "  \"$key\": $value"
        } else {
            lappend fields "  \"$key\": \"$value\""
        }
    }
    puts $file "\{\n[join $fields ",\n"]\n\}"
    close $file
    foreach {key value} $metrics {
        puts [format "%-16s %s" $key $value]
    }
}

# Widest clock net: the larger side of the box around its pins, in um. A
# leaf net that strays along the top's spine slows its clock edges.
proc widest_clock_net {} {
    set block [ord::get_db_block]
    set scale [$block getDbUnitsPerMicron]
    set widest 0.0
    set name   ""
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {![[$iterm getInst] isPlaced]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] < 2} {
            continue
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set span [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0]) / double($scale)}]
        if {$span > $widest} {
            set widest $span
            set name   [$net getName]
        }
    }
    return [list $name $widest]
}

set stage_metrics {}

proc add_stage_metric {key value} {
    lappend ::stage_metrics $key $value
}
