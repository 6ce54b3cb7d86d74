# ============================================================================
# eco.tcl -- channel_tile timing edits on the routed database
# ============================================================================

# Hold is mended to 5 ps on the routed wires, since sign-off's extraction
# read hold a few ps worse than the flow's on the tile's sample inputs
set eco_hold_margin 5

# Setup is mended by threshold flavour first: each LVT cell on a failing
# path takes its SLVT twin, which has the same footprint and pins, so the
# routing stands. Larger cells and buffers, which need routing, come only
# where the swaps leave a violation. The routed tile of run 44 missed setup by 18.2 ps on the
# reset's paths to seven clock gate enables; repair_timing mended them with
# five larger cells among its twelve changes, and the incremental routing
# after it did not converge (350 violations after its first pass).
proc eco_swaps {} {
    set db [ord::get_db]
    for {set round 0} {$round < 20} {incr round} {
        set ends [find_timing_paths -path_delay max -group_path_count 100 \
                      -endpoint_path_count 1 -slack_max 0]
        set swaps 0
        foreach end $ends {
            foreach point [get_property $end points] {
                set pin [get_property $point pin]
                # Ports have no instance
                if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] ||
                    [regexp {^(SDF|DFF|ICG|DHL|DLL)} $base]} {
                    continue
                }
                set twin [$db findMaster ${base}_ASAP7_75t_SL]
                if {$twin ne "NULL"} {
                    $inst swapMaster $twin
                    incr swaps
                }
            }
        }
        utl::info FLW 811 "ECO round $round: [llength $ends] failing endpoints, $swaps cells to SLVT"
        if {$swaps == 0} {
            break
        }
    }
}

proc eco_edits {} {
    global eco_hold_margin scan_enable_port
    repair_setup 0

    # The scan enable is free for hold, as at the clock tree stage
    unset_case_analysis [get_ports $scan_enable_port]
    repair_hold $eco_hold_margin
    set_case_analysis 0 [get_ports $scan_enable_port]
}
