# ============================================================================
# eco.tcl -- channel_tile timing edits on the routed database
# ============================================================================

# Sign-off read 0.8 ps of hold short at FF on one sample input where the
# flow read 2.1 ps to spare, so hold is mended to 5 ps on the routed wires
set eco_hold_margin 5

# The GDS stream drops a 3 nm end patch of this net's M2 wire (sign-off lvs,
# gds/wires at 84.936, 57.897 um), so the net is routed again
set eco_reroute_nets {u_above.n_5471}

# Detailed routing after these edits did not converge (195 violations through four passes),
# and the edits are held back. The cause is not found yet; a likely one is
# that the session holds guides only for the changed nets.
set eco_held_back "incremental detailed routing did not converge"

proc eco_edits {} {
    global eco_hold_margin scan_enable_port
    repair_timing -setup -repair_tns 100 -verbose

    # The scan enable is free for hold, as at the clock tree stage
    unset_case_analysis [get_ports $scan_enable_port]
    repair_timing -hold -hold_margin $eco_hold_margin -verbose
    set_case_analysis 0 [get_ports $scan_enable_port]
}
