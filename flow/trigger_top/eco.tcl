# ============================================================================
# eco.tcl -- trigger_top timing edits on the routed database
# ============================================================================

# Hold is mended to 20 ps on the routed wires: with 5, the routed top of
# run 80 read +7.9 ps at FF here on u_tile6's sample inputs and +1.3 ps in
# sign-off (run 82), which counts the tiles' clock arrivals on its own
# extraction.
set eco_hold_margin 20

proc eco_edits {} {
    global eco_hold_margin scan_enable_port
    repair_design
    repair_setup 0

    # The scan enable is free for hold, as at the clock tree stage
    unset_case_analysis [get_ports $scan_enable_port]
    repair_timing -hold -hold_margin $eco_hold_margin -verbose
    set_case_analysis 0 [get_ports $scan_enable_port]
}
