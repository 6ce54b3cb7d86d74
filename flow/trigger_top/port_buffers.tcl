# ============================================================================
# port_buffers.tcl -- trigger_top sample input buffers into the spine
# ============================================================================

# Sourced by global placement after the port buffers are placed. Each sample
# port's buffer goes into the spine beside its tile's pin, as the floorplan
# plans: the port's M7 wire runs north over the lower row to the spine, and
# the buffer drives only the short hop to the tile pin. Left to the placer,
# the buffers stood at their ports on the south edge, where they drove the
# whole wire (36 slew misses, worst 365 ps) and sat below the lowest M8
# straps (the worst IR drop of the top).
#
# The port nets keep their single wire: they are set dont_touch, so that no
# repair puts a repeater back at the edge. Detailed placement legalizes the
# buffers near the spot given here.

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]

# The spine's edges from the tiles: upper row pins face south, lower row
# pins face north
set spine_y0 0
set spine_y1 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile} {
        continue
    }
    regexp {(\d+)$} [$inst getName] -> channel
    set box [$inst getBBox]
    if {$channel < 4} {
        set spine_y1 [$box yMin]
    } else {
        set spine_y0 [$box yMax]
    }
}
if {$spine_y0 == 0 || $spine_y1 <= $spine_y0} {
    utl::error FLW 331 "spine not found between the tile rows"
}

# Two rows in from the spine's edge, clear of the tiles' halo
set inset [expr {int(($macro_halo + 0.54) * $scale)}]

set moved 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![regexp {^adc(\d)_data\[\d+\]$} $port -> channel]} {
        continue
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        utl::error FLW 332 "port $port drives [llength $loads] pins, one buffer expected"
    }
    set buffer [[lindex $loads 0] getInst]
    set master [$buffer getMaster]
    if {[$master getType] ne "CORE" || [$buffer findITerm Y] eq "NULL"} {
        utl::error FLW 333 "port $port drives [$buffer getName], not a buffer"
    }
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    if {$channel < 4} {
        set y [expr {$spine_y1 - $inset - [$master getHeight]}]
    } else {
        set y [expr {$spine_y0 + $inset}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr moved
}
if {$moved != 960} {
    utl::error FLW 334 "$moved sample port buffers moved, 960 expected"
}
utl::info FLW 335 "$moved sample port buffers moved into the spine"
