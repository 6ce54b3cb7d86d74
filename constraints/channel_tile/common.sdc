# ============================================================================
# common.sdc -- channel_tile variation and electrical environment
# ============================================================================

# Times in ps, capacitance in fF

# ----------------------------------------------------------------------------
# Clock uncertainty
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Electrical environment
# ----------------------------------------------------------------------------

# The pins are driven by the spine's registers and buffers. The timing views
# take the drive as a slew, since write_timing_model would fold a driving
# cell's delay into every arc. Sign-off and the flow take the spine's buffer.
if {[info exists ::views_without_driver]} {
    set_input_transition 25 [all_inputs]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Spine register input and about 20 um of wire
set_load 4 [all_outputs]
