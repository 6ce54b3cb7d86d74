# ============================================================================
# pdn.tcl -- trigger_top power grid, M1 to M9
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($scale)}]
set core_y0 [expr {[$core yMin] / double($scale)}]
set core_x1 [expr {[$core xMax] / double($scale)}]

# ----------------------------------------------------------------------------
# Rails and spine straps
# ----------------------------------------------------------------------------

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0

# ----------------------------------------------------------------------------
# M5 and M7 straps in the gaps between sample buses
# ----------------------------------------------------------------------------

# The sample ports' lane groups are found on the south edge. One VDD and VSS
# pair of M7 goes in each gap between them and in each channel, with an M5
# pair under it in the spine, clear of the tile pins and of the buses.
set m7_width 0.544
set m7_space 0.096
set m7_pair  [expr {2 * $m7_width + $m7_space}]
set m5_width 0.12
set m5_space 0.072
set bus_clear 0.4
set group_gap 1.0

set bus_x {}
foreach bterm [$block getBTerms] {
    if {[string match adc* [$bterm getName]]} {
        set box [$bterm getBBox]
        lappend bus_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
    }
}
set bus_x [lsort -real $bus_x]

set centres  {}
set previous [lindex $bus_x 0]
foreach x [lrange $bus_x 1 end] {
    if {$x - $previous > $group_gap} {
        set west [expr {$previous + $bus_clear}]
        set east [expr {$x - $bus_clear}]
        if {$east - $west > $m7_pair} {
            lappend centres [expr {($west + $east) / 2.0}]
        }
    }
    set previous $x
}

# pdngen puts a strap's centre at its offset from the core's edge, so each
# pair's first strap is offset to half a strap west of the gap's centre
foreach x $centres {
    add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_space \
        -pitch [expr {2 * $m7_pair}] -number_of_straps 1 \
        -offset [format %.3f [expr {$x - ($m7_width + $m7_space) / 2.0 - $core_x0}]]
    add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_space \
        -pitch 1.0 -number_of_straps 1 \
        -offset [format %.3f [expr {$x - ($m5_width + $m5_space) / 2.0 - $core_x0}]]
}
utl::info FLW 402 "[llength $centres] M7 strap pairs between the sample buses"

# ----------------------------------------------------------------------------
# M5 straps beside the tiles' centre pin groups
# ----------------------------------------------------------------------------

# The widest gap between sample buses lies over each tile's centre pin group
# (clock, reset, register bus and scan pins), and it has one pair, at its
# middle. The column's trunk buffer, the register clusters' buffers and the
# register tree's buffers are pushed out of the capture fence there to its
# east edge, which lay 8.9 um from that pair and 8.0 um from the next: the
# rails between them carried about 140 uW of clock buffers, and the top's
# worst VDD drop read 1.727% against 1.8% at those buffers (run 97). An M5
# pair now also stands in each gap of the tiles' own pin row that holds no
# pair yet, clear of the pins; the M6 straps feed it from the M7 pairs.
set tile_pin_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        lappend tile_pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
    }
}
set tile_pin_x [lsort -real -unique $tile_pin_x]

set m5_pair [expr {2 * $m5_width + $m5_space}]
set pin_gap_centres {}
set previous [lindex $tile_pin_x 0]
foreach x [lrange $tile_pin_x 1 end] {
    set west [expr {$previous + $bus_clear}]
    set east [expr {$x - $bus_clear}]
    if {$east - $west > $m5_pair} {
        set held 0
        foreach centre $centres {
            if {$centre > $previous && $centre < $x} {
                set held 1
                break
            }
        }
        if {!$held} {
            lappend pin_gap_centres [expr {($west + $east) / 2.0}]
        }
    }
    set previous $x
}

foreach x $pin_gap_centres {
    add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_space \
        -pitch 1.0 -number_of_straps 1 \
        -offset [format %.3f [expr {$x - ($m5_width + $m5_space) / 2.0 - $core_x0}]]
}
utl::info FLW 403 "[llength $pin_gap_centres] M5 strap pairs in gaps of the tiles' pin rows"

# ----------------------------------------------------------------------------
# M5 and M7 straps at the spine's ends
# ----------------------------------------------------------------------------

# The outermost pairs of the core's edge stop short of the spine, clear of
# the register and record ports there, and the last pair between the sample
# buses stands about 20 um inside the core. The trigger record's registers
# and output buffers fill that end of the spine, and their rails reached the
# grid only over M2: the top's VSS drop read 1.864% against 1.8% at
# trig_record[24] (run 147), 13 mV at x 540 to 546 um against 1.7 mV at x 525 um.
# A pair of M5 and M7 straps now stands at each end of the spine, midway
# between the outermost sample bus pin and the core's edge.
set end_centres [list \
    [expr {($core_x0 + [lindex $bus_x 0] - $bus_clear) / 2.0}] \
    [expr {([lindex $bus_x end] + $bus_clear + $core_x1) / 2.0}]]
foreach x $end_centres {
    add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_space \
        -pitch [expr {2 * $m7_pair}] -number_of_straps 1 \
        -offset [format %.3f [expr {$x - ($m7_width + $m7_space) / 2.0 - $core_x0}]]
    add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_space \
        -pitch 1.0 -number_of_straps 1 \
        -offset [format %.3f [expr {$x - ($m5_width + $m5_space) / 2.0 - $core_x0}]]
}
utl::info FLW 404 "M5 and M7 pairs at the spine's ends, x [format {%.3f %.3f} {*}$end_centres] um"

# ----------------------------------------------------------------------------
# M8 and M9 under the bumps
# ----------------------------------------------------------------------------

# The bump map gives each rail's straps: two under every 16 um pad of that
# rail, on M9 across the die and on M8 along it.
set die [$block getDieArea]
set bump_plan [exec python3 scripts/bumps.py tcl --die [expr {[$die dx] / double($scale)}] \
                   [expr {[$die dy] / double($scale)}]]
set bump_pitch  [dict get $bump_plan pitch]
set strap_width [dict get $bump_plan width]

# Each planned strap is laid as two straps 4 um apart, so that a pad has four
# on each layer. The tiles' current reaches the bumps over M8 and M9, and with
# two straps a pad the top's VSS drop stood at its share.
set strap_split 4.0

# M9 runs to the die edge. pdngen otherwise ends it at the last M8 strap of
# its rail, which can lie inside the pad of an outer bump, and such a bump
# then fed the grid at two of its three points. pdngen centres each strap on
# its offset; before this was known, the straps stood half a strap (0.8 um)
# west of the plan.
foreach {layer plan origin extend} [list M9 straps_x $core_x0 -extend_to_boundary M8 straps_y $core_y0 {}] {
    dict for {net centres} [dict get $bump_plan $plan] {
        foreach planned $centres {
            foreach centre [list [expr {$planned - $strap_split / 2}] [expr {$planned + $strap_split / 2}]] {
                add_pdn_stripe -grid top -layer $layer -nets $net -width $strap_width -pitch $bump_pitch \
                    -offset [format %.3f [expr {$centre - $origin}]] {*}$extend
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Vias
# ----------------------------------------------------------------------------

# Cut pitches keep the M6-M7 and M8-M9 via arrays at the deck's spacing
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tile power pins
# ----------------------------------------------------------------------------

define_pdn_grid -name tiles -macro -cells $tile -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
