# ============================================================================
# hold_buffers.tcl -- the hold buffers of a flow database, by what they feed
# ============================================================================
#
# Every instance that hold repair inserted (named hold*) is followed through
# the hold buffers after it to the pins that it delays, and back through
# those before it to the driver of the chain. Each buffer is written with
# the class of the pins it ends on:
#
#   shift chain        SI pins of scan flops
#   scan enable        SE pins of scan flops
#   clock gate         pins of a clock gate
#   input PORT         D pins driven from a level's input port
#   functional         D pins driven by a cell
#   output             output ports
#
#   DESIGN  channel_tile or trigger_top
#   DB      saved database
#   OUT     TSV to write

set db  $::env(DB)
set out $::env(OUT)

read_db $db
set block [ord::get_db_block]

proc is_hold {inst} {
    return [string match hold* [$inst getName]]
}

# Pins that a net's chain of hold buffers ends on
proc sinks_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_hold $inst]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[sinks_of $next]
            }
        } else {
            lappend found [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found [list [$bterm getName] port port]
    }
    return $found
}

# The driver at the head of a chain of hold buffers
proc head_of {inst} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
        return {- -}
    }
    foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[is_hold $driver]} {
                return [head_of $driver]
            }
            return [list [[$driver getMaster] getName] [$driver getName]]
        }
    }
    return {- -}
}

set file [open $out w]
puts $file [join {buffer cell head_kind head sinks sink_pins sink_cells} \t]
set count 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr count
    set sinks [sinks_of [[$inst findITerm Y] getNet]]
    lassign [head_of $inst] head_kind head
    set names {}
    set pins  {}
    set cells {}
    foreach sink $sinks {
        lassign $sink name pin cell
        lappend names $name
        lappend pins  $pin
        lappend cells $cell
    }
    puts $file [join [list [$inst getName] [[$inst getMaster] getName] $head_kind $head \
                          [join $names ,] [join $pins ,] [join $cells ,]] \t]
}
close $file
puts "HOLD_BUFFERS $count in $db"
