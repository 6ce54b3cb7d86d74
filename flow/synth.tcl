# ============================================================================
# synth.tcl -- Yosys synthesis of one level
# ============================================================================

yosys -import

source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl

set out      $::env(BUILD_DIR)
set reports  $out/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Cell libraries at SS, primary flavour
# ----------------------------------------------------------------------------

set primary     [lindex $flavours 0]
set tag         [kit_tag $primary]
set liberty     [kit_liberty $primary SS]

foreach file $liberty {
    read_liberty -lib -overwrite $file
}

set liberty_args {}
foreach file $liberty {
    lappend liberty_args -liberty $file
}

set dont_use_args {}
foreach pattern [concat $kit_dont_use $kit_synthesis_dont_use] {
    lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

set blackbox_args {}
foreach module $synthesis_blackboxes {
    lappend blackbox_args --blackboxed-module $module
}

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design \
    {*}$blackbox_args {*}[lsort [glob rtl/*.sv]]
setattr -unset init
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic synthesis with the hierarchy kept
# ----------------------------------------------------------------------------

# Arrays become registers first, one per element, as sign-off's reading of
# the RTL makes them; synthesis otherwise packed eight 4-bit hit counts into
# each 32-bit word and named them so (check rtl: 196 registers without a
# partner). State machines keep their RTL encoding, for the same reason.
yosys proc
opt_clean
memory_collect
memory_map
opt_clean

# Kogge-Stone carry chains; no full-adder cells, which are slow at SS
synth -top $design -noabc -nofsm -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Flops are named after the register they hold
splitnets
yosys rename -wire {t:$_*DFF*}
opt -purge

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------

# Every flop becomes a plain rising-edge flop with its reset and enable in
# logic, then DFFHQN with an inverter after QN
dfflegalize -cell {$_DFF_P_} 01
techmap -map flow/flop_map.v
opt

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$tag"
puts $constraints "set_load 3.9"
close $constraints

abc -script flow/abc.script {*}$liberty_args {*}$dont_use_args \
    -constr $out/abc.constr -D $abc_delay_target

setundef -zero
# Without the sort every run numbered the nets differently (the same cells
# and connections) and placement started from another netlist order: the
# tile's setup slack at SS moved by about 32 ps between builds of the same
# files. Two runs' designs, written out between the steps, were the same up to
# the first splitnets and held its new wires in another order after it, with
# the same names. Sorting the design's objects by name here, after mapping,
# gives one netlist for the same files. A sort after the first splitnets as
# well reordered the cells that ABC reads and gave the tile 1,449 more cells
# (5,300 um2 against 5,150).
splitnets
sort
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y

# ----------------------------------------------------------------------------
# Reports by unit, then the flat netlist
# ----------------------------------------------------------------------------

# Hardened blocks are instantiated without parameters in the netlist; slang
# leaves their defaults on the black box instances
foreach module $synthesis_blackboxes {
    set text [tee -q -s result.string dump t:$module]
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $text] {
        setparam -unset $name t:$module
    }
}

tee -q -o $reports/synth_hierarchy.txt stat {*}$liberty_args -top $design
tee -q -o $reports/synth_hierarchy.json stat -json {*}$liberty_args -top $design

# Cells and nets are numbered within their module, so that after flattening
# each one carries its instance path (u_above.cell_12) for placement queries
yosys rename -enumerate -pattern n_% w:*
yosys rename -enumerate -pattern cell_% c:*
flatten
opt_clean -purge
check -assert -mapped
tee -q -o $reports/synth_check.txt check
tee -q -o $reports/synth_stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
