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

# Scan enable of every scan flop, and the reset synchronizers' bypass
set scan_enable_port scan_en
set test_mode_port   test_mode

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

# Inputs that reach tile registers with no top register between them: the
# sample buses and the eight chains that run through the tiles. Flat timing
# counts the clk budgets from the die's mean register arrival, which the
# tiles' registers decide; in runs 79 and 82 it lay 51.0 ps after the top's
# own (426.9 against 375.9 ps at SS). scan_in[7], whose path crosses the die
# from the west edge to u_tile7 through 361 ps of buffers, read +52.9 ps in
# the top's own sign-off and -13.22 ps flat. The flow's setup repair
# therefore meets these inputs' budgets 70 ps early (the 66.1 ps between the
# two readings, rounded up); reports, sign-off and the hand-off views keep
# the specification's budget of 400 ps (func constraints).
# Both settings count from the register nearest the mean clock arrival on the
# session's parasitics at the time, as sign-off does. The constraints, read
# before the parasitics, chose a register whose arrival lay 10.1 ps later on
# the routed top of run 80, so that the flow read scan_in[7] at +42.1 ps
# where sign-off read +52.9.
set tile_input_ports  {adc* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set tile_input_budget 400
set flat_reference_margin 70

proc flow_input_margins {which} {
    set delay $::tile_input_budget
    if {$which eq "tight"} {
        set delay [expr {$delay + $::flat_reference_margin}]
    }
    set_input_delay {*}[at_mean_arrival clk] -max $delay [get_ports $::tile_input_ports]
}

# Inputs that enter synchronizers; no chain ends on their first stage
set asynchronous_ports {rst_n reg_rst_n}
set scan_row_height 12.0

# Units highlighted in the layout picture
set picture_units {u_capture* u_cross_channel_logic.* u_trigger_select.* u_trigger_record.* u_register_bridge.* u_tile_register_bus.* u_top_registers.*}

# The global router blocks every routing layer over a block, M7 too, although
# the tile's abstract obstructs M1 to M6 only. The sample buses then went
# round the tiles through the channels, on M2 to M5 (up to 365 ps of slew at
# SS), where the floorplan runs them north on M7 over the lower row. In the
# top's stages, global_route therefore sees the tile as a core cell, whose
# obstructions block M1 to M6 and leave M7 free; the tile is a block again
# before anything else runs. The detailed router reads the obstructions as
# they are.
if {[info commands global_route] ne "" && [info commands global_route_over_blocks] eq ""} {
    rename global_route global_route_over_blocks
    proc global_route {args} {
        set master [[ord::get_db] findMaster $::tile]
        set block_type [$master getType]
        $master setType CORE
        set failed [catch {global_route_over_blocks {*}$args} message options]
        $master setType $block_type
        return -options $options $message
    }
}
