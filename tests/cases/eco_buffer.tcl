# ============================================================================
# eco_buffer.tcl -- ECO request, one buffer on a named net
# ============================================================================

# Net into the minimum count's clock gate, on the reset path
insert_buffer -net u_registers.u_min_count.n_34 -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name eco_buffer -net_name eco_net
