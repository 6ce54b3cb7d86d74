# ============================================================================
# sample_net_layers.tcl -- sample port to spine buffer delay
# ============================================================================

source scripts/sta_design.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_cell_liberty [session_input CORNER]
read_liberty [session_input TILE_LIBERTY]
read_netlists trigger_top [list [session_input NETLIST]]
read_parasitics [list [list "" [session_input SPEF]]]

# ----------------------------------------------------------------------------
# Sample ports
# ----------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set samples [get_ports adc*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $samples
set_input_delay 0 -clock clk $samples

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
    if {[string match adc* $name]} {
        puts "unannotated $name"
    }
}

# ----------------------------------------------------------------------------
# Arrivals at the spine buffers
# ----------------------------------------------------------------------------

# A pin arrival read before the first timing update crashes sta, so a report
# runs first
report_worst_slack -max -digits 2

proc pin_fields {pin properties} {
    set fields {}
    foreach property $properties {
        lappend fields [format %.3f [get_property $pin $property]]
    }
    return $fields
}

foreach port $samples {
    set name [get_full_name $port]
    foreach pin [get_fanout -from $port -flat -pin_levels 1 -trace_arcs all] {
        if {[get_full_name $pin] eq $name} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set input_fields [pin_fields $pin {arrival_max_rise arrival_max_fall slew_max_rise slew_max_fall}]
        set output_fields [pin_fields $output {arrival_max_rise arrival_max_fall}]
        set tile_pins {}
        foreach load [get_fanout -from $output -flat -pin_levels 1 -trace_arcs all] {
            if {[get_full_name $load] ne [get_full_name $output]} {
                lappend tile_pins $load
            }
        }
        if {[llength $tile_pins] != 1} {
            puts "buffer [get_full_name $output] drives [llength $tile_pins] pins"
            continue
        }
        set tile_pin [lindex $tile_pins 0]
        set tile_fields [pin_fields $tile_pin {arrival_max_rise arrival_max_fall}]
        puts "sample $name [get_full_name $pin] $input_fields $output_fields [get_full_name $tile_pin] $tile_fields"
    }
}
puts "end"
