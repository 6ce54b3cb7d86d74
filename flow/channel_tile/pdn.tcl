# ============================================================================
# pdn.tcl -- channel_tile power grid, M1 to M6
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6

# ----------------------------------------------------------------------------
# Rails
# ----------------------------------------------------------------------------

add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# ----------------------------------------------------------------------------
# M5 straps between the pin groups
# ----------------------------------------------------------------------------

# Pin groups are found from the placed south-edge pins, and a VDD and VSS
# pair goes every 2.7 um or closer in each gap between them, 0.6 um clear of
# the pins, so that no strap lies over a pin's fan-in track.
set block       [ord::get_db_block]
set scale       [$block getDbUnitsPerMicron]
set core        [$block getCoreArea]
set core_x0     [expr {[$core xMin] / double($scale)}]
set core_x1     [expr {[$core xMax] / double($scale)}]
set strap_width 0.12
set strap_space 0.072
set strap_pair  [expr {2 * $strap_width + $strap_space}]
set strap_pitch 2.7
set pin_clear   0.6
set group_gap   1.0

set pin_x {}
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
}
set pin_x [lsort -real $pin_x]

set gaps     {}
set previous [lindex $pin_x 0]
lappend gaps [list $core_x0 [expr {$previous - $pin_clear}]]
foreach x [lrange $pin_x 1 end] {
    if {$x - $previous > $group_gap} {
        lappend gaps [list [expr {$previous + $pin_clear}] [expr {$x - $pin_clear}]]
    }
    set previous $x
}
lappend gaps [list [expr {$previous + $pin_clear}] $core_x1]

set strap_count 0
foreach gap $gaps {
    lassign $gap west east
    set room [expr {$east - $west - $strap_pair}]
    if {$room < 0} {
        continue
    }
    set pairs [expr {int(ceil($room / $strap_pitch)) + 1}]
    for {set pair 0} {$pair < $pairs} {incr pair} {
        set x [expr {$west + $room * $pair / ($pairs - 1.0)}]
        add_pdn_stripe -grid tile -layer M5 -width $strap_width -spacing $strap_space \
            -pitch [expr {2 * $strap_pair}] -number_of_straps 1 \
            -offset [format %.3f [expr {$x - $core_x0}]]
        incr strap_count
    }
}
utl::info FLW 401 "$strap_count M5 strap pairs in [llength $gaps] gaps between pin groups"

# ----------------------------------------------------------------------------
# M6 straps above the pin band; these are the tile's power pins
# ----------------------------------------------------------------------------

# The offset places a strap's centre, so the first one is raised by half
# its width to clear the band
set pin_band 3.0
set m6_width 0.288
set core_y0  [expr {[$core yMin] / double($scale)}]

add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing 0.096 -pitch 5.4 \
    -offset [expr {$pin_band + $m6_width / 2.0 - $core_y0}]

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
