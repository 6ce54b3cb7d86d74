# ============================================================================
# eco.tcl -- channel_tile timing edits on the routed database
# ============================================================================

# Hold is mended to 5 ps on the routed wires, since sign-off's extraction
# read hold a few ps worse than the flow's on the tile's sample inputs
set eco_hold_margin 5

proc eco_edits {} {
    global eco_hold_margin scan_enable_port
    repair_timing -setup -repair_tns 100 -verbose

    # The scan enable is free for hold, as at the clock tree stage
    unset_case_analysis [get_ports $scan_enable_port]
    repair_timing -hold -hold_margin $eco_hold_margin -verbose
    set_case_analysis 0 [get_ports $scan_enable_port]
}
