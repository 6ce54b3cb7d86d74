# ============================================================================
# floorplan.tcl -- scan swap, floorplan, pins, taps and power grid
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/$::env(DESIGN)/setup.tcl

set out     $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

read_kit_lefs $flavours
read_kit_liberty $flavours SS
read_macro_views SS
read_verilog $out/1_synth.v
link_design $design

read_constraints constraints/$design/func.sdc
set_parasitic_model
set_flow_dont_use

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set synthesized_area [logic_cell_area]
swap_scan_flops $scan_enable_port
set scan_area [logic_cell_area]
add_stage_metric synthesized_area_um2 [format %.1f $synthesized_area]
add_stage_metric scan_area_um2        [format %.1f $scan_area]

# ----------------------------------------------------------------------------
# Outline, rows, tracks and pins
# ----------------------------------------------------------------------------

source flow/$design/floorplan.tcl

set_routing_model

# Ties are split so that each load has its own cell
repair_tie_fanout -separation 2 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

source flow/$design/pdn.tcl
pdngen
check_supplies

report_stage floorplan
write_db $out/2_floorplan.odb
