# ============================================================================
# floorplan.tcl -- channel_tile outline and south-edge pins
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core is a 1.5:1 rectangle at 54% of the scan netlist's cell area. Its
# height is a whole number of row pairs and its width a multiple of 0.432 um,
# which is on both the site and the M5 track grid.
set utilization 0.54
set aspect      1.5
set margin      1.08
set row_pair    0.54
set width_step  0.432

set core_area   [expr {$scan_area / $utilization}]
set core_height [expr {$row_pair * round(sqrt($core_area / $aspect) / $row_pair)}]
set core_width  [expr {$width_step * round($core_area / $core_height / $width_step)}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site      $kit_site
source $kit_dir/openRoad/make_tracks.tcl
suppress_message PPL 70

add_stage_metric die_width_um  [format %.3f $die_width]
add_stage_metric die_height_um [format %.3f $die_height]

# ----------------------------------------------------------------------------
# Pin groups, west to east
# ----------------------------------------------------------------------------

# Each lane group holds the lane's sample bits, then its event pins
proc lane_pins {lane} {
    set pins {}
    for {set bit 0} {$bit < 12} {incr bit} {
        lappend pins "sample_data\[[expr {12 * $lane + $bit}]\]"
    }
    lappend pins "event_valid\[$lane\]"
    for {set bit 0} {$bit < 3} {incr bit} {
        lappend pins "event_type\[[expr {3 * $lane + $bit}]\]"
    }
    lappend pins "event_level\[$lane\]"
    return $pins
}

proc bus_pins {name width} {
    set pins {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend pins "$name\[$bit\]"
    }
    return $pins
}

# Register port, clock, reset and scan, with clk near the middle
set centre_pins [concat \
    [bus_pins scan_in 4] scan_en cfg_req cfg_we \
    [bus_pins cfg_addr 8] [bus_pins cfg_wdata 32] rst_n clk cfg_ack \
    [bus_pins cfg_rdata 32] [bus_pins scan_out 4]]

set groups {}
for {set lane 0} {$lane < 5} {incr lane} {
    lappend groups [lane_pins $lane]
}
lappend groups $centre_pins
for {set lane 5} {$lane < 10} {incr lane} {
    lappend groups [lane_pins $lane]
}

set all_pins [concat {*}$groups]
if {[llength $all_pins] != [llength [[ord::get_db_block] getBTerms]]} {
    utl::error FLW 301 "[llength $all_pins] pins placed of [llength [[ord::get_db_block] getBTerms]] ports"
}

# ----------------------------------------------------------------------------
# Pin positions on M5
# ----------------------------------------------------------------------------

# The centre group is packed at two M5 tracks with 1.5 um kept clear on each
# side for power straps. The ten lane slots share the rest of the edge, and
# each lane group sits in the middle of its slot at four tracks.
set track_offset 0.012
set track_pitch  0.048
set centre_pitch [expr {2 * $track_pitch}]
set lane_pitch   [expr {4 * $track_pitch}]
set strap_clear  1.5
set pin_size     {0.024 0.240}

set centre_slot [expr {[llength $centre_pins] * $centre_pitch + 2 * $strap_clear}]
set lane_slot   [expr {($die_width - $centre_slot) / 10.0}]

proc snap_to_track {x} {
    global track_offset track_pitch
    return [expr {$track_offset + $track_pitch * round(($x - $track_offset) / $track_pitch)}]
}

set slot_start 0.0
set index 0
foreach group $groups {
    set is_centre [expr {$index == 5}]
    set slot  [expr {$is_centre ? $centre_slot : $lane_slot}]
    set pitch [expr {$is_centre ? $centre_pitch : $lane_pitch}]
    set span  [expr {([llength $group] - 1) * $pitch}]
    set x     [snap_to_track [expr {$slot_start + ($slot - $span) / 2.0}]]
    foreach pin $group {
        place_pin -pin_name $pin -layer M5 -location [list $x 0] \
            -pin_size $pin_size -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    set slot_start [expr {$slot_start + $slot}]
    incr index
}
