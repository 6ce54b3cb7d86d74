# ============================================================================
# port_buffers.tcl -- channel_tile output buffers at their pins
# ============================================================================

# Sourced by global placement after the port buffers are placed. Each output
# port's buffer goes to the core row beside its pin on the south edge. Left
# to the placer, 20 of them stood 17 to 44 um from their pins, so each drove
# a long wire to its port. The tile's timing model leaves out that wire's
# resistance, and at FF it read the clock to output of event_type[12] 2.05 ps
# early against the extracted netlist (the view check allows 2.0). With the
# buffer at the pin the long wire lies ahead of the buffer, inside the arc
# that the model characterises. Detailed placement legalizes the buffers
# near the spot given here.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set port [$bterm getName]
    set pin  [$bterm getBBox]
    if {[$pin yMin] != [$die yMin]} {
        utl::error FLW 341 "output $port is not on the south edge"
    }
    set drivers [[$bterm getNet] getITerms]
    if {[llength $drivers] != 1} {
        utl::error FLW 342 "output $port has [llength $drivers] cell pins, one buffer expected"
    }
    set buffer [[lindex $drivers 0] getInst]
    set master [$buffer getMaster]
    if {![string match BUF* [$master getName]] || [[[lindex $drivers 0] getMTerm] getName] ne "Y"} {
        utl::error FLW 343 "output $port is driven by [$buffer getName] ([$master getName]), not a buffer"
    }
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    $buffer setLocation $x [$core yMin]
    $buffer setPlacementStatus PLACED
    incr moved
}
if {$moved == 0} {
    utl::error FLW 344 "no output buffer found"
}
utl::info FLW 345 "$moved output buffers moved to their pins"
