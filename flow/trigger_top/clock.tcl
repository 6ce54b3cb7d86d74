# ============================================================================
# clock.tcl -- trigger_top clock trees
# ============================================================================

# The tile's timing model holds its own insertion delay in its arcs, so the
# top's registers are balanced to the tiles' clock pins with that delay added
# as macro insertion, which clock_tree_synthesis reads from the model.
set_wire_rc -clock -layer M5

set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# clk runs from the central channel along the spine to the eight tile pins;
# reg_clk has its own small tree at the west end
clock_tree_synthesis \
    -root_buf                     BUFx12f_ASAP7_75t_L \
    -buf_list                     $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size         20 \
    -sink_clustering_max_diameter 40 \
    -macro_clustering_size        4 \
    -balance_levels

# Port budgets follow the built tree
set ::clock_tree_built 1
read_constraints constraints/trigger_top/func.sdc
