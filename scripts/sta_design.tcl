# ============================================================================
# sta_design.tcl -- netlists, parasitics and constraints for sta sessions
# ============================================================================

source flow/lib/kit.tcl

# ----------------------------------------------------------------------------
# Session inputs
# ----------------------------------------------------------------------------

# Inputs come from the driver's environment. The parasitics list is empty for
# a run without parasitics.
proc session_input {name} {
    if {![info exists ::env($name)]} {
        error "missing session input $name"
    }
    return $::env($name)
}

# A setting of one level, read in a child interpreter so that the setup files
# of the two levels do not overwrite each other
proc level_setting {level name} {
    set child [interp create]
    $child eval [list source flow/$level/setup.tcl]
    set value [$child eval [list set $name]]
    interp delete $child
    return $value
}

# ----------------------------------------------------------------------------
# Cells and netlists
# ----------------------------------------------------------------------------

proc read_cell_liberty {corner} {
    set flavours {}
    foreach level {channel_tile trigger_top} {
        lappend flavours {*}[level_setting $level flavours]
    }
    suppress_msg 1212
    foreach flavour [lsort -unique $flavours] {
        foreach file [kit_liberty $flavour $corner] {
            read_liberty $file
        }
    }
}

# Only physical cells (taps, fillers, decaps) may be left without a timing
# model. Any other black box, a missing tile among them, stops the session.
proc read_netlists {top files} {
    foreach file $files {
        read_verilog $file
    }
    sta::redirect_string_begin
    set failed [catch {link_design $top} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        error "link_design $top: $message"
    }
    foreach {line module} [regexp -all -inline -line {module (\S+) not found} $log] {
        if {![regexp {^(TAPCELL|FILLER|FILLCELL|DECAP)} $module]} {
            error "link_design $top: no netlist or Liberty cell for $module"
        }
    }
}

# Every instance in the list is a linked channel_tile, and no other
# instance of the tile exists
proc check_tiles {tiles} {
    foreach tile $tiles {
        set instance [get_cells -quiet $tile]
        if {$instance eq ""} {
            error "tile instance $tile is missing"
        }
        if {[get_property $instance ref_name] ne "channel_tile" ||
            ![get_property $instance is_hierarchical]} {
            error "$tile is not a linked channel_tile"
        }
    }
    set found {}
    foreach instance [get_cells -quiet -filter "ref_name == channel_tile" *] {
        lappend found [get_full_name $instance]
    }
    if {[lsort $found] ne [lsort $tiles]} {
        error "channel_tile instances [lsort $found], expected [lsort $tiles]"
    }
}

# Tile pins by interface; clk and scan_en are left out
set tile_interfaces {
    event    {event_valid* event_type* event_level*}
    readback {cfg_ack cfg_rdata*}
    request  {cfg_req cfg_we cfg_addr* cfg_wdata*}
    sample   {sample_data*}
    reset    {rst_n}
    scan     {scan_in* scan_out*}
}

proc tile_pins {tiles patterns} {
    set pins {}
    foreach tile $tiles {
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet $tile/$pattern]
        }
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# Each entry is {instance file}, with an empty instance for the top. The top's
# SPEF must come first: read after a tile's, it leaves every net that crosses
# a tile pin with the tile's part of the wire only.
proc read_parasitics {parasitics} {
    foreach entry $parasitics {
        lassign $entry instance file
        sta::redirect_string_begin
        if {$instance eq ""} {
            set failed [catch {read_spef $file} message]
        } else {
            set failed [catch {read_spef -path $instance $file} message]
        }
        set log [sta::redirect_string_end]
        puts -nonewline $log
        if {$failed || $message == 0} {
            error "read_spef $instance $file failed: $message"
        }
        set unmatched [regexp -all -line {not found} $log]
        if {$unmatched > 0} {
            error "$file: $unmatched names not found in the netlist under '$instance'"
        }
    }
}

# The SDC places its port budgets against the built tree, so it is read with
# the parasitics in. A set_load read after the SPEF is timed wrongly until the
# SPEF is read again, so every SPEF is read a second time.
proc read_constraints_with_parasitics {sdc parasitics} {
    if {[llength $parasitics] > 0} {
        read_parasitics $parasitics
        set ::clock_tree_built 1
    }

    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        error "$sdc: $message"
    }
    set unmatched [regexp -all -line {^Warning.* not found\.?$} $log]
    if {$unmatched > 0} {
        error "$sdc: $unmatched constraints match no object"
    }

    if {[llength $parasitics] > 0} {
        read_parasitics $parasitics
    }
}

# sta's report of drivers without parasitics, and the counts that matter:
# drivers without parasitics that have loads, and drivers with part of their
# net. A driver with no load (an unused input, a dummy load of the tree
# builder) has no net in the SPEF and is not counted.
proc check_annotation {file} {
    sta::redirect_file_begin $file
    report_parasitic_annotation -report_unannotated
    sta::redirect_file_end

    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set section ""
    set loaded  0
    set partly  0
    foreach line $lines {
        if {[regexp {^Found \d+ unannotated} $line]} {
            set section unannotated
        } elseif {[regexp {^Found \d+ partially} $line]} {
            set section partly
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            if {$section eq "partly"} {
                incr partly
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $name]
            }
            if {$pin eq "" || [llength [get_fanout -from $pin -flat -pin_levels 1 -trace_arcs all]] > 1} {
                puts "no parasitics on the loaded net of $name"
                incr loaded
            }
        }
    }
    return "annotation unannotated_loaded $loaded partly_annotated $partly"
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

proc to_ps {seconds} {
    return [format %.2f [sta::time_sta_ui $seconds]]
}
