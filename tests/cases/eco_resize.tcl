# ============================================================================
# eco_resize.tcl -- ECO request, one inverter two sizes up
# ============================================================================

# Inverter ahead of the shadow run limit's clock gate enable, on the reset
# path, two sizes up and in SLVT
replace_cell u_registers.u_shadow_run_limit.cell_33 INVx4_ASAP7_75t_SL
