# ============================================================================
# setup.tcl -- channel_tile design settings
# ============================================================================

set design       channel_tile
set clock_port   clk
set clock_period 1000

# Synthesis
set synthesis_blackboxes {}
set abc_delay_target     900

# Threshold flavours, primary first
set flavours {LVT SLVT}

# Scan enable of every scan flop
set scan_enable_port scan_en

# Routing
set min_routing_layer       M2
set max_routing_layer       M6
set min_clock_routing_layer M4
set macro_halo              0

# Hold repair. Each stage's margin is the 5 ps that sign-off is to keep at
# FF plus the most that the stage's estimate lost against sign-off's
# extraction, over four builds, at the endpoints that it read under 25 ps,
# which are those that repair leaves near its margin (make hold-correlation:
# each endpoint's FF hold on the routed netlist under each estimate and
# under sign-off's SPEF, builds of commits 6a5d30d, a2bc42e, 815dec7 and
# 7cf111f). Placement parasitics lost at most 6.20 ps (means -0.0 to
# +0.2 ps), global-route parasitics at most 8.18 ps (means -0.5 to
# -0.4 ps); rounded up to half a ps. With the old 20 ps at both stages,
# about 1,900 buffers went on chain links inside one clock gate's branch
# that the placement estimate read at 10 to 20 ps unbuffered (release
# 1.0.1 build).
set hold_margin_cts          11.5
set hold_margin_global_route 13.5

# The kit's delay cells, for hold repair alone (common.tcl, repair_hold).
# The kit's *xp* rule bars them as narrow cells, but HB2xp67 to HB4xp67 are
# 0.27 to 0.378 um wide, as wide as BUFx2 or wider. HB4xp67 gives 28.6 ps at
# FF for 1.4 times the area of BUFx2's 11.0 ps, so that a hold path that
# needs several buffers takes one or two cells.
set hold_delay_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Placement
set place_density   0.75
set cell_padding    1

# Scan chains by clock domain; the tile's four chains split it west to east
set scan_domains    {clk {0 1 2 3}}
set scan_row_height 2.16

# Units highlighted in the layout picture
set picture_units {u_above.* u_below.* u_input.* u_tracker.* u_classifier.* u_qualifier.* u_registers.*}
