# ============================================================================
# cell_classes.tcl -- every instance of a saved database, by what added it
# ============================================================================
#
# Writes one line per instance: name, cell and class. The class follows
# the name that each OpenROAD step gives the cells it adds:
#
#   synthesised     names from the netlist (module path or Yosys $ names)
#   hold buffer     hold*            repair_timing -hold
#   clock tree      clkbuf* clkload* delaybuf*   clock_tree_synthesis
#   port buffer     input* output*   buffer_ports; *_input_buffer*, the
#                                    placement stage's own port buffers
#   repair buffer   wire* load_slew* rebuffer* split* max_* place* gain*
#                   fanout* clone*   repair_design and repair_timing
#   tap and edge    TAP* PHY_EDGE*   tapcell
#   fill            FILLER* DECAP*   filler_placement
#   other           anything else
#
# scripts/hold_report.py compares the cells of instances that are in the
# floorplan's netlist to count resizes and threshold swaps.
#
#   DB   saved database
#   OUT  TSV to write

read_db $::env(DB)
set file [open $::env(OUT) w]
puts $file "instance\tcell\tclass"
set rules {
    {^hold}                                         {hold buffer}
    {^(clkbuf|clkload|delaybuf)}                    {clock tree}
    {^(input|output)[0-9]+$}                        {port buffer}
    {_input_buffer[0-9]*$}                          {port buffer}
    {^(wire|load_slew|rebuffer|split|max_|place|gain|fanout|clone)[0-9_]} {repair buffer}
    {^(TAP|PHY_EDGE)}                               {tap and edge}
    {^(FILLER|DECAP|FILL)}                          {fill}
}
foreach inst [[ord::get_db_block] getInsts] {
    set name  [$inst getName]
    set class other
    if {[string first . $name] >= 0 || [string first \$ $name] >= 0} {
        set class synthesised
    } else {
        foreach {pattern label} $rules {
            if {[regexp $pattern $name]} {
                set class $label
                break
            }
        }
        if {$class eq "other" && [string match cell_* $name]} {
            set class synthesised
        }
    }
    puts $file "$name\t[[$inst getMaster] getName]\t$class"
}
close $file
puts "CELL_CLASSES [llength [[ord::get_db_block] getInsts]] instances in $::env(DB)"
