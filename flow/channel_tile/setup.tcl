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

# Placement
set place_density   0.75
set cell_padding    1

# Scan chains by clock domain; the tile's four chains split it west to east
set scan_domains    {clk {0 1 2 3}}
set scan_row_height 2.16

# Units highlighted in the layout picture
set picture_units {u_above.* u_below.* u_input.* u_tracker.* u_classifier.* u_qualifier.* u_registers.*}
