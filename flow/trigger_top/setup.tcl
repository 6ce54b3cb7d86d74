# ============================================================================
# setup.tcl -- trigger_top design settings
# ============================================================================

set design       trigger_top
set clock_port   clk
set clock_period 1000

# Synthesis
set synthesis_blackboxes {channel_tile}
set abc_delay_target     900

# Threshold flavours, primary first
set flavours {LVT SLVT}

# Hardened tile and its views
set tile         channel_tile
set tile_views   build/channel_tile/views
if {[info exists ::env(TILE_VIEWS)]} {
    set tile_views $::env(TILE_VIEWS)
}

# Scan enable of every scan flop
set scan_enable_port scan_en

# Routing; M8 and M9 carry power only
set min_routing_layer       M2
set max_routing_layer       M7
set min_clock_routing_layer M4
set macro_halo              2

# Placement
set place_density   0.60
set cell_padding    1

# Scan chains by clock domain; chains 0 to 7 run through the tiles in RTL
set scan_domains    {clk {8} reg_clk {9}}

# Inputs that enter synchronizers; no chain ends on their first stage
set asynchronous_ports {rst_n reg_rst_n}
set scan_row_height 12.0

# Units highlighted in the layout picture
set picture_units {u_capture* u_cross_channel_logic.* u_trigger_select.* u_trigger_record.* u_register_bridge.* u_tile_register_bus.* u_top_registers.*}
