# ============================================================================
# eco.tcl -- trigger_top timing edits on the routed database
# ============================================================================

# Detailed routing after these edits did not converge (382 violations after its first pass),
# and the edits are held back. The cause is not found yet; a likely one is
# that the session holds guides only for the changed nets.
set eco_held_back "incremental detailed routing did not converge"

proc eco_edits {} {
    global hold_margin scan_enable_port
    repair_timing -setup -repair_tns 100 -verbose

    # The scan enable is free for hold, as at the clock tree stage
    unset_case_analysis [get_ports $scan_enable_port]
    repair_timing -hold -hold_margin $hold_margin -verbose
    set_case_analysis 0 [get_ports $scan_enable_port]
}
