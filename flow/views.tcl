# ============================================================================
# views.tcl -- abstract, timing model and mode constraints of a level
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/common.tcl
source flow/$::env(DESIGN)/setup.tcl

set out    $::env(BUILD_DIR)
set views  $::env(VIEWS_DIR)
file mkdir $views

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

# A session with MODE set writes that mode's constraints of the routed level
# with every budget resolved, and nothing else. Both sign-off corners are
# loaded, so that the budgets refer to the same register as the flow's.
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
    read_db $out/6_final.odb
    read_timing_corners $flavours
    set ::clock_tree_built 1
    read_constraints constraints/$design/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/${design}_$mode.sdc
    exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set corner $::env(CORNER)

# One corner a session, so that every model keeps its own corner's clock to
# output. The constraints set no driving cell, which would be counted into
# every arc.
# The routed tile gives the hand-off views. The placed tile's views, with
# ideal clocks and estimated wires, let the top start before the tile is
# routed.
# The top's timing model times its tiles by their own models at the same
# corner.
set final [expr {$::env(VIEWS_SOURCE) eq "final"}]
read_kit_liberty $flavours $corner
read_db $out/[expr {$final ? "6_final.odb" : "3_place.odb"}]
read_macro_views $corner
set ::views_without_driver 1

# The top's constraints drive every input from a BUFx4 in every session,
# which write_timing_model would count into every arc. For the views the
# driver is replaced by the tile's 25 ps slew.
rename set_driving_cell {}
proc set_driving_cell {args} {
    set_input_transition 25 [lindex $args end]
}

if {$final} {
    set ::clock_tree_built 1
    read_constraints constraints/$design/func.sdc
    set_propagated_clock [all_clocks]
    read_spef $out/6_final.spef
} else {
    read_constraints constraints/$design/func.sdc
    set_parasitic_model
    estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

proc microns {value} {
    return [format %.3f [expr {$value / double($::scale)}]]
}

# The top has no supply pins, since bumps feed its M9 straps. Its abstract
# offers the bump sites alone as VDD and VSS pins: the strap pieces under
# each pad of the bump map, where sign-off's IR analysis fed the grid.
proc bump_sites {block} {
    set die [$block getDieArea]
    set plan [exec python3 scripts/bumps.py table --die [microns [$die dx]] [microns [$die dy]]]
    if {![regexp {pads (\d+(?:\.\d+)?) um} $plan -> pad]} {
        utl::error FLW 501 "bumps.py gave no pad size"
    }
    set half [expr {round($pad / 2.0 * $::scale)}]
    set sites {}
    foreach {line net x y} [regexp -all -inline -line {^\S+\s+(VDD|VSS)\s+(\S+)\s+(\S+)$} $plan] {
        set x [expr {round($x * $::scale)}]
        set y [expr {round($y * $::scale)}]
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                    continue
                }
                if {[$box xMin] < $x - $half || [$box xMax] > $x + $half} {
                    continue
                }
                set y0 [expr {max([$box yMin], $y - $half)}]
                set y1 [expr {min([$box yMax], $y + $half)}]
                if {$y1 > $y0} {
                    dict lappend sites $net [list [$box xMin] $y0 [$box xMax] $y1]
                }
            }
        }
    }
    return $sites
}

if {$corner eq "SS"} {
    set bumped [expr {[llength [[$block findNet VDD] getBTerms]] == 0}]
    if {$bumped} {
        set m9 [[[ord::get_db] getTech] findLayer M9]
        set sites [bump_sites $block]
        foreach net {VDD VSS} {
            if {![dict exists $sites $net]} {
                utl::error FLW 502 "no M9 strap of $net lies under a bump"
            }
            set bterm [odb::dbBTerm_create [$block findNet $net] $net]
            $bterm setSigType [[$block findNet $net] getSigType]
            $bterm setIoType INOUT
            set bpin [odb::dbBPin_create $bterm]
            foreach site [dict get $sites $net] {
                odb::dbBox_create $bpin $m9 {*}$site
            }
            $bpin setPlacementStatus FIRM
            utl::info FLW 503 "$net: [llength [dict get $sites $net]] bump sites on M9"
        }
    }

    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # M9 is obstructed along its straps outside the bump sites, so that the
    # sites stay open to the bumps above
    if {$bumped} {
        set obstruction {}
        foreach net {VDD VSS} {
            foreach wire [[$block findNet $net] getSWires] {
                foreach box [$wire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                        continue
                    }
                    set cuts {}
                    foreach site [dict get $sites $net] {
                        lassign $site x0 y0 x1 y1
                        if {$x0 == [$box xMin] && $x1 == [$box xMax]} {
                            lappend cuts [list $y0 $y1]
                        }
                    }
                    set y [$box yMin]
                    foreach cut [lsort -integer -index 0 $cuts] {
                        lassign $cut y0 y1
                        if {$y0 > $y} {
                            lappend obstruction [list [$box xMin] $y [$box xMax] $y0]
                        }
                        set y [expr {max($y, $y1)}]
                    }
                    if {$y < [$box yMax]} {
                        lappend obstruction [list [$box xMin] $y [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        set rects ""
        foreach rect $obstruction {
            append rects "     RECT  [join [lmap value $rect {microns $value}] { }] ;\n"
        }
        set file [open $views/$design.lef]
        set lef [read $file]
        close $file
        if {![regsub {(\n    LAYER M9 ;\n)(     RECT [^\n]*\n)+} $lef "\\1$rects" lef]} {
            utl::error FLW 504 "$views/$design.lef has no M9 obstruction"
        }
        set file [open $views/$design.lef w]
        puts -nonewline $file $lef
        close $file
    }
}

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# Mean clock arrival at the level's registers from its clk pin, which the
# top's registers are balanced to. Zero for the placed tile's ideal clock.
set sum   0.0
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
}
set file [open $views/${design}_${corner}_clock.txt w]
puts $file [format %.1f [expr {$sum / $count}]]
close $file
report_clock_latency > $views/${design}_${corner}_clock.rpt

# ----------------------------------------------------------------------------
# Early clock to output
# ----------------------------------------------------------------------------

# write_timing_model gives each output its late arrival alone, which is
# optimistic for hold wherever a level's earliest path to an output is
# shorter than its latest. The early arrival and slew of every output are
# measured here, at each load of the model's tables, with the wires as
# extracted (estimated for the placed tile); the clock latency is the
# propagated one, as in the late arcs. A table's load is the output net's
# total: the port's load plus the capacitance that the model gives its pin.
# scripts/early_model.py writes them into a copy of the model, the early
# model, which OpenSTA reads with read_liberty -min beside the late model
# with -max. The session's last step, since it changes the output loads.
set file [open $views/${design}_$corner.lib]
set model [read $file]
close $file
set loads {}
foreach {match index} [regexp -all -inline {index_1\("([^"]+)"\)} $model] {
    foreach value [split $index ,] {
        lappend loads [format %.5f [string trim $value]]
    }
}
set loads [lsort -real -unique $loads]
if {[llength $loads] == 0} {
    utl::error FLW 505 "$views/${design}_$corner.lib has no load table"
}
set pin_capacitance [dict create]
foreach {match name capacitance} [regexp -all -inline \
        {pin\("([^"]+)"\) \{\s*direction : output;\s*capacitance : ([0-9.]+);} $model] {
    dict set pin_capacitance $name $capacitance
}
set outputs [all_outputs]
if {[dict size $pin_capacitance] != [llength $outputs]} {
    utl::error FLW 506 "$views/${design}_$corner.lib gives [dict size $pin_capacitance] output pin capacitances for [llength $outputs] outputs"
}

proc arrival_field {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return INF
    }
    return [format %.4f $value]
}

# The constraints' derates are left out, as write_timing_model leaves them
# out of the late arcs: the model is nominal, and its user derates it
unset_timing_derate

# A load below a pin's own capacitance is not measured; early_model.py
# extends the table to it from the next two loads
set file [open $views/${design}_${corner}_early.txt w]
puts $file "# early arrival and slew at each output, in ps: total load (fF), port, port load (fF), arrival rise, fall, slew rise, fall"
foreach load $loads {
    set measured {}
    foreach port $outputs {
        set external [expr {$load - [dict get $pin_capacitance [get_full_name $port]]}]
        if {$external >= 0} {
            set_load $external $port
            lappend measured $port $external
        }
    }
    # A load set after the parasitics is timed only once they are read again
    if {$final} {
        read_spef $out/6_final.spef
    } else {
        estimate_parasitics -placement
    }
    foreach {port external} $measured {
        set pin [sta::get_port_pin $port]
        set fields [list $load [get_full_name $port] [format %.5f $external]]
        foreach property {arrival_min_rise arrival_min_fall slew_min_rise slew_min_fall} {
            lappend fields [arrival_field $pin $property]
        }
        puts $file [join $fields " "]
    }
}
puts $file "end"
close $file
