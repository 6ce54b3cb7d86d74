# ============================================================================
# eco.tcl -- trigger_top timing edits on the routed database
# ============================================================================

# Hold is mended to 20 ps on the routed wires: with 5, the routed top of
# run 80 read +7.9 ps at FF here on u_tile6's sample inputs and +1.3 ps in
# sign-off (run 82), which counts the tiles' clock arrivals on its own
# extraction.
set eco_hold_margin 20

# Setup is mended to 20 ps on the routed wires. The flow times the output
# budgets from the register nearest the mean arrival with SS and FF loaded,
# and sign-off with one corner at a time picks another register: scan_out[7]
# read +7.7 ps here and -2.4 ps in sign-off (run 134), 10 ps apart, and
# +53.6 against +38.0 ps in run 119.
set eco_setup_margin 20

proc eco_edits {} {
    global eco_hold_margin eco_setup_margin scan_enable_port
    repair_design
    repair_setup $eco_setup_margin

    # The scan enable is free for hold, as at the clock tree stage
    unset_case_analysis [get_ports $scan_enable_port]
    repair_timing -hold -hold_margin $eco_hold_margin -verbose
    set_case_analysis 0 [get_ports $scan_enable_port]
}
