# ============================================================================
# extract.tcl -- parasitics of the routed database
# ============================================================================

source flow/lib/kit.tcl

set out $::env(BUILD_DIR)

# A session of its own, since extract_parasitics drops the router's patches
# from the database it runs on
read_db $out/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $out/5_2_route.spef
