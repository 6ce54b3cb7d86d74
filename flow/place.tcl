# ============================================================================
# place.tcl -- scan chains, repair and legal placement
# ============================================================================

source flow/lib/kit.tcl
source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/$::env(DESIGN)/setup.tcl

set out     $::env(BUILD_DIR)
set reports $out/reports
file mkdir $reports

read_db $out/3_1_global.odb
read_kit_liberty $flavours SS
read_macro_views SS
read_constraints constraints/$design/func.sdc
set_parasitic_model
set_routing_model
set_flow_dont_use

# ----------------------------------------------------------------------------
# Scan chains by location
# ----------------------------------------------------------------------------

# Asynchronous inputs are listed in the level's setup; the tile has none
if {![info exists asynchronous_ports]} {
    set asynchronous_ports {}
}

set domain_of [dict create]
set domains   [dict create]
foreach {clock chains} $scan_domains {
    foreach inst [all_registers -clock $clock -cells] {
        set db_inst [sta::sta_to_db_inst $inst]
        if {[string match SDFH* [[$db_inst getMaster] getName]]} {
            dict set domain_of [$db_inst getName] $clock
            dict lappend domains $clock $db_inst
        }
    }
}

foreach {clock chains} $scan_domains {
    set strips [split_by_x [dict get $domains $clock] [llength $chains]]
    foreach chain $chains strip $strips {
        # A chain whose scan pins are on the south edge (the tile's) runs
        # in a U and ends there. With serpentine rows from south to north,
        # the tile's chain 3 ended at its north edge, its scan output took
        # 446 ps from the tile's clock pin, and the top's scan_out[7] missed
        # its budget by 5.7 ps (run 39).
        if {[port_on_south_edge "scan_out\[$chain\]"]} {
            set ordered [u_order $strip $scan_row_height [port_x "scan_out\[$chain\]"]]
        } else {
            set ordered [serpentine_order $strip $scan_row_height]
        }
        set ordered [group_by_gate $ordered]
        set ordered [end_off_synchronizers $ordered $domain_of $asynchronous_ports]
        set length  [stitch_chain $ordered "scan_in\[$chain\]" "scan_out\[$chain\]"]
        add_stage_metric scan_chain_$chain $length
    }
}

# ----------------------------------------------------------------------------
# Electrical repair and legal placement
# ----------------------------------------------------------------------------

# The scan enable and the top's test mode are held by case analysis in both
# modes, so repair_design would leave their nets alone: the scan enable's
# several thousand loads, and the test mode's reset bypass gates, which the
# one buffer at its port drove at 549 ps of slew at SS over about 350 um
# (run 54). Their buffer trees are built with the case analysis lifted.
set held_ports [list $scan_enable_port]
if {[info exists test_mode_port]} {
    lappend held_ports $test_mode_port
}
estimate_parasitics -placement
unset_case_analysis [get_ports $held_ports]
repair_design

# Input port buffers, the stitched scan inputs among them
# buffer_ports, in global placement, buffers the inputs that the netlist
# loads. The chains are stitched after it, so a scan input that the netlist
# leaves unloaded (the top's scan_in[9]) came to drive its first flop from
# the pin, and whether a buffer landed there later depended on hold repair.
# The tile's scan inputs drove their first flops too, and the scan enable
# kept a few flops on its pin beside the tree that repair builds. Every input
# is found here by query once that tree stands, the clocks left to their
# trees: each one that drives anything but a single buffer gets a buffer of
# its own, which then drives all its loads, and repair runs again on the new
# nets. Buffered ahead of the first repair, the tile's scan enable got a
# sparser tree (46 buffers against 124), whose routed wires left 144 scan
# enable pins over the slew limit. scripts/check_port_buffers.py shows that
# no input drives more than its buffer.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffers 0
foreach port [all_inputs] {
    set name [get_full_name $port]
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$name in $clock_ports || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
        continue
    }
    if {[llength $loads] == 1 && [is_port_buffer [[lindex $loads 0] getInst]]} {
        continue
    }
    if {[$net isDoNotTouch]} {
        utl::error FLW 338 "input $name drives [llength $loads] pins on a dont_touch net"
    }
    set cell [string map {[ _ ] _} $name]
    insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_L \
        -buffer_name ${cell}_input_buffer -net_name ${cell}_input_buffered
    utl::info FLW 339 "input $name: buffer ${cell}_input_buffer for its [llength $loads] loads"
    incr port_buffers
}
add_stage_metric input_port_buffers $port_buffers

estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $held_ports]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair at SS; SLVT swaps are allowed here only
# ----------------------------------------------------------------------------

repair_setup $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

report_stage place

# SLVT is allowed on at most 28% of the cells of each level
set slvt_limit 28.0
set counts [flavour_counts]
set share  [expr {100.0 * [dict get $counts SL] / max(1, [tcl::mathop::+ {*}[dict values $counts]])}]
if {$share > $slvt_limit} {
    utl::error FLW 504 [format "SLVT on %.1f%% of the cells, above %.0f%%" $share $slvt_limit]
}

write_db $out/3_place.odb
write_verilog $out/3_place.v

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------

utl::teeStringBegin
set failed [catch {global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt} message]
set log [utl::teeStringEnd]
if {$failed} {
    utl::error FLW 502 "global route: $message"
}
if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $log -> overflow]} {
    utl::error FLW 503 "no congestion report from global route"
}
utl::info FLW 501 "global route overflow after placement: $overflow"
set file [open $reports/place_overflow.txt w]
puts $file $overflow
close $file
