# ============================================================================
# eco.tcl -- trigger_top timing edits on the routed database
# ============================================================================

set eco_hold_margin 5

proc eco_edits {} {
    global eco_hold_margin scan_enable_port
    repair_design
    repair_timing -setup -repair_tns 100 -verbose

    # The scan enable is free for hold, as at the clock tree stage
    unset_case_analysis [get_ports $scan_enable_port]
    repair_timing -hold -hold_margin $eco_hold_margin -verbose
    set_case_analysis 0 [get_ports $scan_enable_port]
}
