# ============================================================================
# scan.tcl -- scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Each DFFHQNxN becomes SDFHxN of the same flavour. Both give QN = !D with
# SE low, so the function is unchanged. SE goes to the scan enable port and
# SI to the flop's own output until the chains are stitched.
proc swap_scan_flops {enable_port} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set enable [scan_port_net $enable_port]
    set count  0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size tag]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$tag]
        if {$scan_master eq "NULL"} {
            utl::error FLW 201 "no scan flop for [$master getName]"
        }
        set name   [$inst getName]
        set module [$inst getModule]
        set nets   {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $scan_master $name]
        foreach pin {D CLK QN} {
            [$scan findITerm $pin] connect [dict get $nets $pin]
        }
        [$scan findITerm SE] connect $enable
        [$scan findITerm SI] connect [dict get $nets QN]
        incr count
    }
    utl::info FLW 202 "$count flops swapped to scan flops"
    return $count
}

proc scan_port_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 203 "no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Orders flops in a serpentine over rows of the given height, west to east on
# even rows and back on odd ones
proc serpentine_order {flops row_height} {
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    set step  [expr {int($row_height * $scale)}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $step}]
        set key [expr {$row % 2 == 0 ? $x : -$x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Orders flops in a U: up the rows of one half of the strip and down the
# rows of the other, serpentine in each, so that the chain starts and ends
# at the south edge where the scan pins are. The half nearer end_x (the scan
# output's x, database units) comes last.
proc u_order {flops row_height end_x} {
    set halves [split_by_x $flops 2]
    set centres {}
    foreach half $halves {
        set sum 0
        foreach inst $half {
            incr sum [lindex [$inst getLocation] 0]
        }
        lappend centres [expr {double($sum) / max(1, [llength $half])}]
    }
    lassign $halves west east
    lassign $centres west_x east_x
    if {abs($west_x - $end_x) < abs($east_x - $end_x)} {
        set first $east
        set last  $west
    } else {
        set first $west
        set last  $east
    }
    return [concat [serpentine_order $first $row_height] \
                   [lreverse [serpentine_order $last $row_height]]]
}

proc port_on_south_edge {port} {
    set block [ord::get_db_block]
    set box   [[$block findBTerm $port] getBBox]
    return [expr {[$box yMin] == [[$block getDieArea] yMin]}]
}

proc port_x {port} {
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Splits flops into vertical strips of equal count, west to east
proc split_by_x {flops parts} {
    set keyed {}
    foreach inst $flops {
        lappend keyed [list [lindex [$inst getLocation] 0] $inst]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $item 1]
    }
    set total [llength $sorted]
    set strips {}
    for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * $total / $parts}]
        set last  [expr {($part + 1) * $total / $parts - 1}]
        lappend strips [lrange $sorted $first $last]
    }
    return $strips
}

proc reconnect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The net that a scan input port drives, past its port buffer
proc chain_start_net {port} {
    set net [scan_port_net $port]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# The RTL ties each scan output low. Walks back from the port through its
# buffers to the tie cell, cuts the tie off and returns the load it drove.
proc chain_end_load {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net   [$bterm getNet]
    set load  $bterm
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            utl::error FLW 204 "$port has no driver to replace"
        }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match TIE* $name]} {
            $load disconnect
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
            }
            return $load
        }
        if {![string match BUF* $name]} {
            utl::error FLW 205 "$port is driven by $name, not by a tied buffer chain"
        }
        set load [$inst findITerm A]
        set net  [$load getNet]
    }
}

# What drives a pin, looked up past buffers and inverters: {port NAME},
# {cell INSTANCE} or nothing
proc pin_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [list port [[lindex $ports 0] getName]]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return [list cell $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# A first synchronizer stage takes its D from an asynchronous input port or
# from a flop of another clock domain
proc is_first_stage {inst domain_of asynchronous_ports} {
    lassign [pin_source [$inst findITerm D]] kind source
    if {$kind eq "port"} {
        return [expr {$source in $asynchronous_ports}]
    }
    if {$kind eq "cell" && [dict exists $domain_of [$source getName]]} {
        return [expr {[dict get $domain_of [$source getName]] ne [dict get $domain_of [$inst getName]]}]
    }
    return 0
}

# No chain may end on a first synchronizer stage: the last flop that is not
# one is moved to the chain's end
proc end_off_synchronizers {ordered domain_of asynchronous_ports} {
    for {set index [expr {[llength $ordered] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $ordered $index]
        if {![is_first_stage $inst $domain_of $asynchronous_ports]} {
            return [concat [lreplace $ordered $index $index] [list $inst]]
        }
    }
    utl::error FLW 206 "every flop of the chain is a first synchronizer stage"
}

# The clock gate that drives a flop's clock pin, or "" for a flop on the
# free clock. The chains are stitched before the tree is built, so the gate
# drives the pin's net directly.
proc flop_clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[string match ICG* [[$driver getMaster] getName]]} {
                return [$driver getName]
            }
        }
    }
    return ""
}

# Keeps the flops behind each clock gate together in a chain: where the
# ordered chain first meets a gate's flop, all that gate's flops follow in
# their order, and free flops stay where they are. A chain link between two
# clock branches carries the derate on both branches below their common
# point, and the tree builder hangs the gates and the free registers on
# separate trunks that meet only at the clock pin. Ordered by location
# alone, the tile's chains of release 1.0.1 crossed branches at 760 links
# under the clock tree stage's hold margin (240 of them negative, worst
# -42.8 ps at SS: launch 195.3 ps behind a gate, capture 276.2 ps), and
# those links took 1,468 of the stage's 4,311 hold buffers.
proc group_by_gate {ordered} {
    set groups [dict create]
    foreach inst $ordered {
        set gate [flop_clock_gate $inst]
        if {$gate ne ""} {
            dict lappend groups $gate $inst
        }
    }
    set result {}
    set emitted [dict create]
    foreach inst $ordered {
        set gate [flop_clock_gate $inst]
        if {$gate eq ""} {
            lappend result $inst
        } elseif {![dict exists $emitted $gate]} {
            dict set emitted $gate 1
            lappend result {*}[dict get $groups $gate]
        }
    }
    return $result
}

# Links an ordered list of scan flops between two ports. Returns the length.
proc stitch_chain {flops scan_in scan_out} {
    set previous [chain_start_net $scan_in]
    foreach inst $flops {
        reconnect [$inst findITerm SI] $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set load [chain_end_load $scan_out]
    $load connect $previous
    return [llength $flops]
}
