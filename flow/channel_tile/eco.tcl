# ============================================================================
# eco.tcl -- channel_tile timing edits on the routed database
# ============================================================================

repair_timing -setup -repair_tns 100 -verbose

# The scan enable is free for hold, as at the clock tree stage
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin -verbose
set_case_analysis 0 [get_ports $scan_enable_port]
