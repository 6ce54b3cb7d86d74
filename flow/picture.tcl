# ============================================================================
# picture.tcl -- placed layout picture with units highlighted
# ============================================================================

source flow/$::env(DESIGN)/setup.tcl

read_db $::env(BUILD_DIR)/3_place.odb

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# One highlight group per unit, in the order of the setup's list
set group 0
foreach pattern $picture_units {
    select -name $pattern -type Inst -highlight $group
    incr group
}

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 900 $::env(PICTURE)
