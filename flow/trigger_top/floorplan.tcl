# ============================================================================
# floorplan.tcl -- trigger_top tile rows, spine and edge pins
# ============================================================================

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::scale)}]
}

# ----------------------------------------------------------------------------
# Tiles by channel
# ----------------------------------------------------------------------------

set tiles [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile} {
        if {![regexp {(\d+)$} [$inst getName] -> channel]} {
            utl::error FLW 311 "tile [$inst getName] has no channel number"
        }
        dict set tiles $channel $inst
    }
}
if {[dict size $tiles] != 8} {
    utl::error FLW 312 "[dict size $tiles] tiles found, 8 expected"
}

set tile_master [[dict get $tiles 0] getMaster]
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Two rows of four tiles around the spine. The margin holds the core's rows
# outside the tiles, and the spine height is a whole number of row pairs near
# 24 um, enough for the event buses of eight tiles and the register bus.
set margin      1.08
set edge        3.24
set channel     8.0
set row_pair    0.54
set site_width  0.054
set spine       [expr {$row_pair * round(24.0 / $row_pair)}]

proc snap {value step} {
    return [expr {$step * round($value / $step)}]
}

# The global router's cells here are 0.57 um squares from the die's origin.
# A tile pin whose cell lies wholly inside the tile's obstruction has no
# track to reach it, and the centre pin groups then overflowed at both edges
# of the spine (run 143, tile edges 0.06 um past a cell boundary). The tiles
# go up by whole rows until each pin row's cell reaches into the spine.
set gcell      0.57
set pin_depth  0.24
set row_height 0.27

proc pin_cell_margin {lower_edge} {
    global gcell pin_depth tile_height spine
    set lower_pins [expr {fmod($lower_edge + $tile_height, $gcell)}]
    set upper_pins [expr {fmod($lower_edge + $tile_height + $spine, $gcell)}]
    return [tcl::mathfunc::min [expr {$lower_pins - $pin_depth}] [expr {$gcell - $lower_pins}] \
                [expr {$gcell - $pin_depth - $upper_pins}] $upper_pins]
}

set lift 0
for {set rows 1} {$rows < 6} {incr rows} {
    if {[pin_cell_margin [expr {$margin + $edge + $rows * $row_height}]] >
        [pin_cell_margin [expr {$margin + $edge + $lift * $row_height}]] + 0.01} {
        set lift $rows
    }
}

set pitch_x    [snap [expr {$tile_width + $channel}] $site_width]
set die_width  [expr {2 * ($margin + $edge) + 3 * $pitch_x + $tile_width}]
set die_height [expr {2 * ($margin + $edge) + $lift * $row_height + 2 * $tile_height + $spine}]
set die_width  [snap [expr {$die_width + 0.5 * $site_width}] $site_width]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site      $kit_site
source $kit_dir/openRoad/make_tracks.tcl
suppress_message PPL 70

add_stage_metric die_width_um  [format %.3f $die_width]
add_stage_metric die_height_um [format %.3f $die_height]
add_stage_metric spine_um      [format %.3f $spine]
add_stage_metric channel_um    [format %.3f [expr {$pitch_x - $tile_width}]]

# ----------------------------------------------------------------------------
# Tile placement
# ----------------------------------------------------------------------------

# Channels 0 to 3 in the upper row in R0, pins facing south onto the spine.
# Channels 4 to 7 in the lower row mirrored in MX, pins facing north.
set lower_y [expr {$margin + $edge + $lift * $row_height}]
set spine_y [expr {$lower_y + $tile_height}]
set upper_y [expr {$spine_y + $spine}]

dict for {channel inst} $tiles {
    set column [expr {$channel % 4}]
    set x [expr {$margin + $edge + $column * $pitch_x}]
    if {$channel < 4} {
        place_macro -macro_name [$inst getName] -location [list $x $upper_y] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $lower_y] -orientation MX
    }
    $inst setPlacementStatus FIRM
}

add_stage_metric pin_cell_margin_um [format %.3f [pin_cell_margin $lower_y]]
add_stage_metric spine_y0_um [format %.3f $spine_y]
add_stage_metric spine_y1_um [format %.3f $upper_y]

# ----------------------------------------------------------------------------
# Sample ports on the south edge, M7
# ----------------------------------------------------------------------------

# Each lane of a column takes 24 ports under the tiles' lane pins: the lower
# tile's 12 bits, then the upper tile's, two M7 tracks apart, so that each bus
# stays in its own column and in lane-major order.
set m7_offset 0.016
set m7_pitch  0.064
set bus_pitch [expr {2 * $m7_pitch}]
set m7_size   {0.032 0.240}

proc tile_pin_x {inst pin} {
    set box [[$inst findITerm $pin] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::scale}]
}

proc snap_to_track {x offset pitch} {
    return [expr {$offset + $pitch * round(($x - $offset) / $pitch)}]
}

for {set column 0} {$column < 4} {incr column} {
    set lower [dict get $tiles [expr {$column + 4}]]
    for {set lane 0} {$lane < 10} {incr lane} {
        set first  [tile_pin_x $lower "sample_data\[[expr {12 * $lane}]\]"]
        set last   [tile_pin_x $lower "sample_data\[[expr {12 * $lane + 11}]\]"]
        set centre [expr {($first + $last) / 2.0}]
        set x [snap_to_track [expr {$centre - 11.5 * $bus_pitch}] $m7_offset $m7_pitch]
        foreach channel [list [expr {$column + 4}] $column] {
            for {set bit 0} {$bit < 12} {incr bit} {
                set port "adc${channel}_data\[[expr {12 * $lane + $bit}]\]"
                place_pin -pin_name $port -layer M7 -location [list $x 0] \
                    -pin_size $m7_size -force_to_die_boundary
                set x [expr {$x + $bus_pitch}]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Clock and reset on the south edge in the central channel, M5
# ----------------------------------------------------------------------------

set m5_offset 0.012
set m5_pitch  0.048
set m5_size   {0.024 0.240}
set centre_x  [expr {$margin + $edge + 2 * $pitch_x - ($pitch_x - $tile_width) / 2.0}]

place_pin -pin_name clk   -layer M5 -location [list [snap_to_track [expr {$centre_x - 0.48}] $m5_offset $m5_pitch] 0] \
    -pin_size $m5_size -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [snap_to_track [expr {$centre_x + 0.48}] $m5_offset $m5_pitch] 0] \
    -pin_size $m5_size -force_to_die_boundary

# ----------------------------------------------------------------------------
# Register, scan and record ports at the spine, M4
# ----------------------------------------------------------------------------

# West edge: register port and its clock and reset, then test. East edge:
# the trigger record. Both are centred on the spine, three M4 tracks apart.
set m4_offset 0.012
set m4_pitch  0.048
set side_pitch [expr {3 * $m4_pitch}]
set m4_size   {0.240 0.024}
set spine_centre [expr {$spine_y + $spine / 2.0}]

proc bus_pins {name width} {
    set pins {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend pins "$name\[$bit\]"
    }
    return $pins
}

proc place_side {pins x} {
    global spine_centre side_pitch m4_offset m4_pitch m4_size
    set y [snap_to_track [expr {$spine_centre - ([llength $pins] - 1) * $side_pitch / 2.0}] $m4_offset $m4_pitch]
    foreach pin $pins {
        place_pin -pin_name $pin -layer M4 -location [list $x $y] \
            -pin_size $m4_size -force_to_die_boundary
        set y [expr {$y + $side_pitch}]
    }
}

set west_pins [concat reg_clk reg_rst_n reg_req reg_we [bus_pins reg_addr 16] \
    [bus_pins reg_wdata 32] reg_ack [bus_pins reg_rdata 32] \
    scan_en test_mode [bus_pins scan_in 10] [bus_pins scan_out 10]]
set east_pins [concat trig_valid [bus_pins trig_record 64]]

place_side $west_pins 0
place_side $east_pins $die_width

set placed [expr {8 * 120 + 2 + [llength $west_pins] + [llength $east_pins]}]
if {$placed != [llength [$block getBTerms]]} {
    utl::error FLW 313 "$placed pins placed of [llength [$block getBTerms]] ports"
}

# ----------------------------------------------------------------------------
# Event capture beside each tile
# ----------------------------------------------------------------------------

# Each tile's S1 capture registers are fenced into a strip of the spine at
# the middle of the tile's column, so that the tile's event outputs reach
# them over a short wire as the tile's output budget assumes.
set fence_width 16.0
set spine_y0 [expr {int($spine_y * $scale)}]
set spine_y1 [expr {int($upper_y * $scale)}]
dict for {channel inst} $tiles {
    set box    [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set half   [expr {int($fence_width * $scale / 2)}]
    set region [odb::dbRegion_create $block "capture$channel"]
    $region setRegionType EXCLUSIVE
    if {$channel < 4} {
        odb::dbBox_create $region [expr {$middle - $half}] [expr {($spine_y0 + $spine_y1) / 2}] [expr {$middle + $half}] $spine_y1
    } else {
        odb::dbBox_create $region [expr {$middle - $half}] $spine_y0 [expr {$middle + $half}] [expr {($spine_y0 + $spine_y1) / 2}]
    }
    set group [odb::dbGroup_create $region "capture$channel"]
    set members 0
    foreach cell [$block getInsts] {
        if {[string match "u_capture$channel.*" [$cell getName]]} {
            $group addInst $cell
            incr members
        }
    }
    if {$members == 0} {
        utl::error FLW 314 "no cells of u_capture$channel found"
    }
}
