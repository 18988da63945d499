# ============================================================================
# cts.tcl: clock trees, port budgets on the tree, timing repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 3_place
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, clocked well before
# the flops around them. Their clock pins are taken off before the tree is
# built and hung on the leaf net of the nearest flop of the same clock after.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {clk wclk rclk}} {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend macro_clocks [list $iterm $net]
                $iterm disconnect
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
    -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter) \
    -max_skew $cts(max_skew)

# Each macro clock pin gets a leaf buffer of its own, a copy of the one that
# clocks the nearest flop sharing its old clock net, fed from the same net
# one level up. Hung on the flops' leaf net itself, the macro's pin load and
# the wire to it slowed that leaf's edge to 180 ps.
proc leaf_nets {} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[string match $::spare(prefix)* [$inst getName]]} continue
        set clock [[$inst findITerm CLK] getNet]
        lassign [$inst getLocation] x y
        lappend leaves [list $clock $x $y]
    }
    return $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The net behind the tree's buffers, where the pins sat before the tree.
proc root_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

set leaves [leaf_nets]
set index 0
foreach pair $macro_clocks {
    lassign $pair iterm old_net
    lassign [$iterm getAvgXY] found mx my
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf net x y
        if {[root_of $net] ne $old_net} continue
        set distance [expr {abs($x - $mx) + abs($y - $my)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set leaf_buffer [expr {$best eq "" ? "" : [driver_of $best]}]
    if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
        $iterm connect [expr {$best eq "" ? $old_net : $best}]
        continue
    }
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $mx $my
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
if {$scan(order_by_leaf)} {
    set scan_order by_leaf
    source [file join [file dirname [info script]] scan_stitch.tcl]
}

# ----------------------------------------------------------------------------
# Budgets on the tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, which the
# constraints can only find once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trees of the two clocks in step
# ----------------------------------------------------------------------------
# The axi_clk tree is far smaller than the clk tree, so it reaches its
# registers earlier. A chain of buffers at its root brings its mean arrival
# to that of clk, or else every path between the clocks pays the difference.
# The buffers stand 3 um apart, and their nets are named apart from them,
# since an extraction file that gives a net and a cell one name is misread.
proc delay_clock_root {port count} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set root [$bterm getNet]
    set loads [$root getITerms]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2 + [ord::microns_to_dbu 2.0]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set previous $root
    set first [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${port}_delay_*]]
    for {set index $first} {$index < $first + $count} {incr index} {
        set buffer [odb::dbInst_create $block $master ${port}_delay_$index]
        set net [odb::dbNet_create $block ${port}_delayed_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {$x + $index * [ord::microns_to_dbu 3.0]}] $y
        $buffer setPlacementStatus PLACED
        set previous $net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $previous
    }
}

# A buffer adds about 22 ps; the chain grows until the arrivals are within
# 10 ps, by the delay that each round shows.
set step 22.0
set buffers 0
for {set round 0} {$round < 3} {incr round} {
    set lag [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
    set count [expr {int(round($lag / $step))}]
    if {abs($lag) < 10.0 || $count < 1} break
    delay_clock_root axi_clk $count
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set step [expr {max(5.0, ($lag - [mean_clock_arrival clk slow] + [mean_clock_arrival axi_clk slow]) / $count)}]
    incr buffers $count
    puts [format "Clock arrival: round %d, %d buffers of %.1f ps" $round $count $step]
}
puts [format "Clock arrival: clk %.1f ps, axi_clk %.1f ps after %d delay buffers" \
    [mean_clock_arrival clk slow] [mean_clock_arrival axi_clk slow] $buffers]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_clock_nets
repair_timing -setup -setup_margin $cts(setup_margin)
repair_hold $cts(hold_margin)
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
report_clock_skew > [file join $flow_dir reports 4_cts.skew.rpt]

write_stage 4_cts
