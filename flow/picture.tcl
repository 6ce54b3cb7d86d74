# ============================================================================
# picture.tcl -- layout picture with units highlighted
# ============================================================================

source flow/$::env(DESIGN)/setup.tcl

read_db $::env(BUILD_DIR)/$::env(PICTURE_DB)

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# The routed picture shows the signal wires of every routing layer too
if {$::env(PICTURE_DB) eq "6_final.odb"} {
    foreach layer {M2 M3 M4 M5 M7} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Shape Types/Routing/*" visible true
}

# Only the units' cells are drawn, one highlight group each, with the M6
# straps
set group 0
foreach pattern $picture_units {
    select -name $pattern -type Inst -highlight $group
    incr group
}

# About 3.5 pixels a micron, at most 1000, keeps the file small
set die    [[ord::get_db_block] getDieArea]
set width  [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set pixels [expr {min(1000, int(3.5 * $width))}]
save_image -area [list 0 0 $width $height] -width $pixels $::env(PICTURE)
