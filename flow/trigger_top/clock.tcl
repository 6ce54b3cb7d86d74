# ============================================================================
# clock.tcl -- trigger_top clock trunk and register trees
# ============================================================================

set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

proc centre_x {box} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# A buffer centred on a point in database units, legalized later. Buffer
# names end in _buffer, since a Verilog netlist can't give a net and an
# instance the same name.
proc place_buffer {name master x y} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc drive {inst net} {
    [$inst findITerm Y] connect $net
}

proc feed {inst net} {
    [$inst findITerm A] connect $net
}

# ----------------------------------------------------------------------------
# Sinks of clk
# ----------------------------------------------------------------------------

set clock_net  [[$block findBTerm clk] getNet]
set tile_pins  [dict create]
set registers  {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $tile} {
        regexp {(\d+)$} [$inst getName] -> channel
        dict set tile_pins $channel $iterm
    } elseif {[$iterm getIoType] eq "INPUT"} {
        lappend registers $iterm
    }
}
if {[dict size $tile_pins] != 8} {
    utl::error FLW 321 "[dict size $tile_pins] tile clock pins on clk, 8 expected"
}

# ----------------------------------------------------------------------------
# Trunk along the spine
# ----------------------------------------------------------------------------

# The trunk is an H-tree in the spine's middle: a root at the centre, one
# buffer between each pair of columns and one at each column, which drives
# the facing clock pins of its upper and lower tile. Every tile pin is thus
# at the same trunk distance from the root.
set columns {}
for {set column 0} {$column < 4} {incr column} {
    lappend columns [centre_x [[dict get $tile_pins $column] getBBox]]
}
set upper_box [[[dict get $tile_pins 0] getInst] getBBox]
set lower_box [[[dict get $tile_pins 4] getInst] getBBox]
set spine_y   [expr {([$lower_box yMax] + [$upper_box yMin]) / 2}]
set root_x    [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]
set west_x    [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set east_x    [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]

set root [place_buffer clk_trunk_root $trunk_master $root_x $spine_y]
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
}
feed $root $clock_net

set trunk_net [odb::dbNet_create $block clk_trunk]
$trunk_net setSigType CLOCK
drive $root $trunk_net

foreach side {west east} x [list $west_x $east_x] first {0 2} {
    set branch [place_buffer clk_trunk_${side}_buffer $trunk_master $x $spine_y]
    feed $branch $trunk_net
    set branch_net [odb::dbNet_create $block clk_trunk_$side]
    $branch_net setSigType CLOCK
    drive $branch $branch_net
    foreach column [list $first [expr {$first + 1}]] {
        set tap [place_buffer clk_column${column}_buffer $trunk_master [lindex $columns $column] $spine_y]
        feed $tap $branch_net
        set tap_net [odb::dbNet_create $block clk_column$column]
        $tap_net setSigType CLOCK
        drive $tap $tap_net
        foreach channel [list $column [expr {$column + 4}]] {
            [dict get $tile_pins $channel] connect $tap_net
        }
    }
}

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The top's own registers hang on one net from the root, behind a delay
# chain that is sized below, and get a tree of their own. reg_clk gets its
# own small tree at the west end.
set register_root [place_buffer clk_regs_root $trunk_master $root_x $spine_y]
feed $register_root $trunk_net
set register_net [odb::dbNet_create $block clk_regs]
$register_net setSigType CLOCK
drive $register_root $register_net

# The registers are clustered here by place, each cluster behind a buffer of
# its own, and the tree is built to the cluster buffers. The tree builder's
# own clustering made leaf nets up to 200 um long in the 24 um spine, with
# 33 register clock pins over 60 ps of slew at TT (up to 122.7 ps). Sinks
# are taken west to east, and a cluster closes at 16 sinks or 24 um.
set cluster_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set cluster_sinks  16
set cluster_span   [expr {int(24.0 * $scale)}]

proc register_x {iterm} {
    return [lindex [[$iterm getInst] getLocation] 0]
}

proc close_cluster {members} {
    global block register_net cluster_master
    set xs 0
    set ys 0
    foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        incr xs $x
        incr ys $y
    }
    set count [llength $members]
    set name  clk_regs_cluster$::clusters
    set inst  [place_buffer ${name}_buffer $cluster_master [expr {$xs / $count}] [expr {$ys / $count}]]
    feed $inst $register_net
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    drive $inst $net
    foreach iterm $members {
        $iterm connect $net
    }
    incr ::clusters
}

set clusters 0
set members  {}
set first_x  0
foreach iterm [lsort -command {apply {{a b} {expr {[register_x $a] - [register_x $b]}}}} $registers] {
    set x [register_x $iterm]
    if {[llength $members] > 0 &&
        ([llength $members] >= $cluster_sinks || $x - $first_x > $cluster_span)} {
        close_cluster $members
        set members {}
    }
    if {[llength $members] == 0} {
        set first_x $x
    }
    lappend members $iterm
}
if {[llength $members] > 0} {
    close_cluster $members
}
utl::info FLW 324 "$clusters register clusters on clk"
add_stage_metric clock_register_clusters $clusters

set reg_clock_net [[$block findBTerm reg_clk] getNet]
clock_tree_synthesis \
    -clk_nets [list clk_regs [$reg_clock_net getName]] \
    -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list $clock_buffers

# ----------------------------------------------------------------------------
# Balance to the tile's insertion delay
# ----------------------------------------------------------------------------

# The tile's views fold its clock tree into their arcs, so the top's
# registers must see the clock as late as the tile's registers do: at the
# tile pins' arrival plus the tile's own insertion delay, from the routed
# tile's clock report. Delay buffers go between the trunk and the register
# root until the mean arrivals agree within half a buffer.
set file [open $tile_views/${tile}_SS_clock.txt]
set tile_insertion [string trim [read $file]]
close $file
if {![string is double -strict $tile_insertion]} {
    utl::error FLW 322 "no insertion delay in the tile's clock report"
}

set_propagated_clock [all_clocks]

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {![string match "u_tile*" [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

set tile_clock_pins {}
for {set channel 0} {$channel < 8} {incr channel} {
    lappend tile_clock_pins [get_pins u_tile$channel/clk]
}

set chain 0
set feed_net $trunk_net
while {1} {
    estimate_parasitics -placement
    set target  [expr {[mean_arrival $tile_clock_pins] + $tile_insertion}]
    set arrival [mean_arrival [register_clock_pins]]
    if {$chain == 0} {
        set step [expr {$target - $arrival}]
    }
    utl::info FLW 323 [format "register arrival %.1f ps, target %.1f ps, %d delay buffers" $arrival $target $chain]
    if {$target - $arrival < $step / 2.0 || $chain >= 40} {
        break
    }
    set delay [place_buffer clk_regs_delay${chain}_buffer $delay_master $root_x $spine_y]
    [$register_root findITerm A] disconnect
    feed $delay $feed_net
    set feed_net [odb::dbNet_create $block clk_regs_delay$chain]
    $feed_net setSigType CLOCK
    drive $delay $feed_net
    feed $register_root $feed_net
    set before $arrival
    estimate_parasitics -placement
    set step [expr {[mean_arrival [register_clock_pins]] - $before}]
    incr chain
}
add_stage_metric clock_delay_buffers $chain
add_stage_metric tile_insertion_ps   $tile_insertion
