# ============================================================================
# clock.tcl -- channel_tile clock tree
# ============================================================================

# Clock wires are estimated on M5 and the tree is built of LVT buffers, the
# flops' own flavour, from one BUFx12f root at the clk pin.
set_wire_rc -clock -layer M5

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Sinks are clustered by 20 within 40 um, so that each histogram bin's gated
# counter and its neighbours share a leaf buffer
clock_tree_synthesis \
    -root_buf                     BUFx12f_ASAP7_75t_L \
    -buf_list                     $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         20 \
    -sink_clustering_max_diameter 40
