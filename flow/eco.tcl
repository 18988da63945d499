# ============================================================================
# eco.tcl: functional ECO on the routed database of the base
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage [file normalize [file rootname $::env(ECO_BASE)]] 1
set block [ord::get_db_block]
set reports [file join $flow_dir reports]
set eco_dir [file join $flow_dir eco]
file mkdir $reports $eco_dir

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        return ""
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Patch from the new netlist
# ----------------------------------------------------------------------------
# The database is written out as a table, and the patch script finds the
# registers that the new netlist changes and their fan-in cones.
set dump [open [file join $eco_dir base.tsv] w]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set terms [lmap mterm [$master getMTerms] {
            string cat [$mterm getName] : [$mterm getIoType]
        }]
        puts $dump [join [concat MASTER [$master getName] [$master getType] $terms] \t]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        puts $dump [join [list PORT [$bterm getName] [$bterm getIoType] [$net getName]] \t]
    }
}
foreach inst [$block getInsts] {
    set terms {}
    foreach iterm [$inst getITerms] {
        set net [signal_net $iterm]
        if {$net ne ""} {
            lappend terms "[[$iterm getMTerm] getName]=[$net getName]"
        }
    }
    puts $dump [join [concat INST [list [$inst getName]] [[$inst getMaster] getName] $terms] \t]
}
close $dump

exec python3 scripts/eco_cones.py --base [file join $eco_dir base.tsv] \
    --netlist $::env(NETLIST) --twins $scan(flop_twin) \
    --patch [file join $eco_dir patch.tcl] --report [file join $reports 7_eco.cones.rpt] >@ stdout
source [file join $eco_dir patch.tcl]

# Base cells as they stand, and the cells that already drive nothing
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

proc dead {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP|DECAP|FILL)} [$master getName]]} {
        return 0
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [signal_net $iterm]
        if {$net ne "" && [load_count $net] > 0} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}

set dead_before {}
foreach inst [$block getInsts] {
    if {[dead $inst]} {
        lappend dead_before [$inst getName]
    }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
global_route -start_incremental

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "ECO: no net $name"
    }
    return $net
}

set touched [dict create]
foreach name $eco_nets {
    odb::dbNet_create $block $name
}

set added {}
foreach cell $eco_cells {
    lassign $cell name master terms
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $terms {
        [$inst findITerm $pin] connect [find_net $net]
        dict set touched $net 1
    }
    lappend added $inst
}

set scan_enable ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set scan_enable [[$inst findITerm SE] getNet]
        break
    }
}

set flops {}
foreach flop $eco_flops {
    lassign $flop name master terms clock
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    foreach {pin net} $terms {
        [$inst findITerm $pin] connect [find_net $net]
        dict set touched $net 1
    }
    [$inst findITerm SE] connect $scan_enable
    lappend flops [list $inst $clock]
    lappend added $inst
}

foreach item $eco_rewire {
    lassign $item name net
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no register $name"
    }
    set data [$inst findITerm D]
    dict set touched [[$data getNet] getName] 1
    $data disconnect
    $data connect [find_net $net]
    dict set touched $net 1
}

# Gates left without loads go, and the nets that they alone drove
set removed {}
while {1} {
    set round {}
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $dead_before && [dead $inst]} {
            lappend round $inst
        }
    }
    if {![llength $round]} break
    foreach inst $round {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [signal_net $iterm]
            if {$net ne ""} {
                lappend nets $net
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                dict unset touched [$net getName]
                odb::dbNet_destroy $net
            } else {
                dict set touched [$net getName] 1
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------
# Sinks of the tree's leaf nets, by clock
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set leaf_sinks {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $added $inst] >= 0} continue
    set net [[$inst findITerm CLK] getNet]
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend leaf_sinks [list [$net getName] $x $y]
}

set roots [dict create]
set leaf_centres {}
foreach sink $leaf_sinks {
    lassign $sink name x y
    if {![dict exists $roots $name]} {
        dict set roots $name [clock_root [find_net $name]]
    }
    set root [dict get $roots $name]
    if {$root ne ""} {
        lappend leaf_centres [list $name $root $x $y]
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# New cells start at the centre of the pins that they connect to, the new
# ones among these found by a few rounds of averaging.
proc pin_centre {inst skip} {
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [signal_net $iterm]
        if {$net eq "" || [llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [lsearch -exact $skip $other_inst] >= 0} continue
            lassign [$other_inst getLocation] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set xs [expr {$xs + [$box xCenter]}]
            set ys [expr {$ys + [$box yCenter]}]
            incr count
        }
    }
    if {$count == 0} {
        return ""
    }
    return [list [expr {int($xs / $count)}] [expr {int($ys / $count)}]]
}

foreach inst $added {
    set centre [pin_centre $inst $added]
    if {$centre eq ""} {
        set core [$block getCoreArea]
        set centre [list [$core xCenter] [$core yCenter]]
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
        set centre [pin_centre $inst {}]
        if {$centre ne ""} {
            $inst setLocation {*}$centre
        }
    }
}

# Cells of the base are locked, so that only new cells take free sites.
proc legalize {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

global_connect
legalize

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# The new flops of a clock share one new leaf buffer, a copy of the leaf
# buffer nearest to them, fed from the net above that one and placed at
# their centre. Hung on existing leaves, their 30 um stubs crossed lane 0's
# clock nets and cost the worst lane path 0.3 ps of setup.
set clock_buffers {}
foreach clock [lsort -unique [lmap flop $flops {lindex $flop 1}]] {
    set members [lmap flop $flops {expr {[lindex $flop 1] eq $clock ? [lindex $flop 0] : [continue]}}]
    set xs 0
    set ys 0
    foreach inst $members {
        lassign [$inst getLocation] x y
        incr xs $x
        incr ys $y
    }
    set cx [expr {$xs / [llength $members]}]
    set cy [expr {$ys / [llength $members]}]
    set best ""
    set best_distance inf
    foreach leaf $leaf_centres {
        lassign $leaf name root lx ly
        if {$root ne $clock} continue
        set distance [expr {abs($cx - $lx) + abs($cy - $ly)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "ECO: no leaf of $clock near its new flops"
    }
    set leaf_buffer [driver_of [find_net $best]]
    set feed [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] eco_clock_leaf_$clock]
    set net [odb::dbNet_create $block eco_clock_leaf_net_$clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    foreach inst $members {
        [$inst findITerm CLK] connect $net
    }
    dict set touched [$feed getName] 1
    dict set touched [$net getName] 1
    lappend added $buffer
    lappend clock_buffers $buffer
    puts [format "ECO clock: %d flops of %s on a copy of %s fed from %s" \
        [llength $members] $clock [$leaf_buffer getName] [$feed getName]]
}
global_connect
legalize

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The new flops go into the chain of the nearest flop of their clock, in
# order of distance, between that flop and the next one.
if {[llength $flops]} {
    set xs 0
    set ys 0
    foreach flop $flops {
        lassign [[lindex $flop 0] getLocation] x y
        incr xs $x
        incr ys $y
    }
    set cx [expr {$xs / [llength $flops]}]
    set cy [expr {$ys / [llength $flops]}]
    set clock [lindex $flops 0 1]
    set anchor ""
    set best_distance inf
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $added $inst] >= 0} continue
        if {[clock_root [[$inst findITerm CLK] getNet]] ne $clock} continue
        set successors [lmap iterm [[[$inst findITerm QN] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {set iterm} else continue
        }]
        if {[llength $successors] != 1} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
            set anchor $inst
            set successor [lindex $successors 0]
            set best_distance $distance
        }
    }
    if {$anchor eq ""} {
        error "ECO: no chain of $clock to stitch into"
    }
    set order {}
    set pending [lmap flop $flops {lindex $flop 0}]
    lassign [$anchor getLocation] px py
    while {[llength $pending]} {
        set nearest ""
        set nearest_distance inf
        foreach inst $pending {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance < $nearest_distance} {
                set nearest $inst
                set nearest_distance $distance
            }
        }
        lappend order $nearest
        set pending [lsearch -all -inline -not -exact $pending $nearest]
        lassign [$nearest getLocation] px py
    }
    set previous [[$anchor findITerm QN] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] disconnect
        [$inst findITerm SE] connect [[$anchor findITerm SE] getNet]
        dict set touched [$previous getName] 1
        set previous [[$inst findITerm QN] getNet]
    }
    $successor disconnect
    $successor connect $previous
    dict set touched [$previous getName] 1
    puts "ECO scan: [llength $order] flops after [$anchor getName], before [[$successor getInst] getName]"
}

# ----------------------------------------------------------------------------
# Route and repair
# ----------------------------------------------------------------------------
global_connect
write_stage 7_1_eco_patch
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc [file join $reports 7_eco.drc.rpt] -verbose 1
extracted_parasitics 7_2_eco_route

# Repairs may add buffers and size new cells; base cells keep their size
# and place. Hold is aimed 1 ps past the specified +12 ps at the fast
# corner, for the difference between this extraction and sign-off's.
set hold_margin 13
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -skip_cell_moves -skip_buffer_removal

# Hold buffers go only on nets into the AXI4-Lite slave, whose staging to
# access-data paths held release 1.0's worst hold, and into new cells, so
# that the ECO leaves the lanes' wiring alone.
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set open 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name [[$iterm getInst] getName]
        if {[string match u_axi_regs.* $name] || ![dict exists $base_cells $name]} {
            set open 1
            break
        }
    }
    if {!$open} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
foreach net $held_nets {
    $net setDoNotTouch 0
}
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc [file join $reports 7_eco.drc.rpt] -verbose 1
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}

extracted_parasitics 7_2_eco_route
report_stage 7_2_eco_route

# ----------------------------------------------------------------------------
# Changes against the base
# ----------------------------------------------------------------------------
set changes [open [file join $reports 7_eco.changes.rpt] w]
set now [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set now $name 1
    if {![dict exists $base_cells $name]} {
        puts $changes "added    $name [[$inst getMaster] getName]"
        continue
    }
    lassign [dict get $base_cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        puts $changes "resized  $name $master [[$inst getMaster] getName]"
    }
    if {$location ne [$inst getLocation]} {
        puts $changes "moved    $name"
    }
}
foreach name $removed {
    puts $changes "removed  $name [lindex [dict get $base_cells $name] 0]"
}
close $changes

write_stage 7_2_eco_route
