# ============================================================================
# spare_groups.tcl: spare cell groups placed among the placed cells
# ============================================================================

# Sourced by a stage with the database read, $block set and $spare_routed
# set to 1 when the database is routed.

set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

proc group_box {insts} {
    set xs [lmap inst $insts {lindex [centre $inst] 0}]
    set ys [lmap inst $insts {lindex [centre $inst] 1}]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc logic_cell {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
        && ![string match $::spare(prefix)* [$inst getName]]}]
}

# ----------------------------------------------------------------------------
# Rows and free sites
# ----------------------------------------------------------------------------
# Row segments by height, cut at the pair unit's region, whose group keeps
# other cells out; the halos already cut the rows round every macro.
set region_box ""
foreach region [$block getRegions] {
    if {[$region getName] eq "pair_unit"} {
        set region_box [lindex [$region getBoundaries] 0]
    }
}

set levels [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set cuts [list [$box xMin] [$box xMax]]
    if {$region_box ne "" && $y >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]} {
        foreach edge [list [$region_box xMin] [$region_box xMax]] {
            if {$edge > [$box xMin] && $edge < [$box xMax]} {
                lappend cuts $edge
            }
        }
    }
    set cuts [lsort -integer $cuts]
    for {set k 0} {$k < [llength $cuts] - 1} {incr k} {
        dict lappend levels $y [list [lindex $cuts $k] [lindex $cuts $k+1] [lindex [$row getOrigin] 0] [$row getOrient] [$box yMax]]
    }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set occupied [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
dict for {y spans} $occupied {
    dict set occupied $y [lsort -integer -index 0 $spans]
}

# Nearest free run of WIDTH to a point, as {x y orient}, no farther than
# WINDOW from it
proc free_site {tx ty width window} {
    set best ""
    set best_cost inf
    dict for {y segments} $::levels {
        set dy [expr {abs(($y + [lindex $segments 0 4]) / 2 - $ty)}]
        if {$dy > $window || $dy >= $best_cost} continue
        set spans [expr {[dict exists $::occupied $y] ? [dict get $::occupied $y] : {}}]
        foreach segment $segments {
            lassign $segment x0 x1 origin orient
            set gap_start $x0
            foreach span [concat $spans [list [list $x1 $x1]]] {
                lassign $span start end
                if {$end <= $x0} continue
                set gap_end [expr {min($start, $x1)}]
                if {$gap_end - $gap_start >= $width} {
                    set low [expr {$origin + (($gap_start - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
                    set high [expr {$origin + (($gap_end - $width - $origin) / $::site_width) * $::site_width}]
                    set want [expr {$tx - $width / 2}]
                    set x [expr {$origin + int(round(double($want - $origin) / $::site_width)) * $::site_width}]
                    set x [expr {max($low, min($high, $x))}]
                    set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
                    if {$low <= $high && $cost < $best_cost && $cost <= $window} {
                        set best [list $x $y $orient]
                        set best_cost $cost
                    }
                }
                set gap_start [expr {max($gap_start, $end)}]
                if {$gap_start >= $x1} break
            }
        }
    }
    return $best
}

proc take_site {x y width} {
    set spans [expr {[dict exists $::occupied $y] ? [dict get $::occupied $y] : {}}]
    lappend spans [list $x [expr {$x + $width}]]
    dict set ::occupied $y [lsort -integer -index 0 $spans]
}

# Nearest point of the rows to a point, or "" beyond LIMIT
proc in_rows {x y limit} {
    set best ""
    set best_distance inf
    dict for {row_y segments} $::levels {
        foreach segment $segments {
            lassign $segment x0 x1 origin orient y1
            set px [expr {max($x0, min($x1, $x))}]
            set py [expr {max($row_y, min($y1, $y))}]
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best [list $px $py]
                set best_distance $distance
            }
        }
    }
    return [expr {$best_distance <= $limit ? $best : ""}]
}

# ----------------------------------------------------------------------------
# Where a fix is likely
# ----------------------------------------------------------------------------
# Logic cells by lattice square, and how many of them belong to the units
# named in the plan or are port registers
set step [dbu $spare(step)]
set core [$block getCoreArea]
set origin_x [expr {[$core xMin] + $step / 2}]
set origin_y [expr {[$core yMin] + $step / 2}]

proc square_of {x y} {
    return [list [expr {int(floor(double($x - $::origin_x + $::step / 2) / $::step))}] \
                 [expr {int(floor(double($y - $::origin_y + $::step / 2) / $::step))}]]
}

# Port registers: flops reached from an input port, or reaching an output
# port, through buffers and inverters alone
proc through_buffers {master} {
    return [regexp {^(BUF|INV)} [$master getName]]
}

set port_registers [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set frontier [list $net]
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {[$bterm getIoType] eq "INPUT"} {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
                        dict set port_registers [$inst getName] [$bterm getName]
                    } elseif {[through_buffers [$inst getMaster]] && [$iterm isInputSignal]} {
                        lappend next [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]
                    }
                }
            } else {
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    if {[string match SDFH* [[$inst getMaster] getName]]} {
                        dict set port_registers [$inst getName] [$bterm getName]
                    } elseif {[through_buffers [$inst getMaster]]} {
                        lappend next [[$inst findITerm A] getNet]
                    }
                }
            }
        }
        set frontier [lsearch -all -inline -not -exact $next NULL]
    }
}
puts "Spares: [dict size $port_registers] port registers"

set cells_in [dict create]
set likely_in [dict create]
foreach inst [$block getInsts] {
    if {![logic_cell $inst]} continue
    set square [square_of {*}[centre $inst]]
    dict incr cells_in $square
    set name [$inst getName]
    set likely [dict exists $port_registers $name]
    foreach pattern $spare(likely) {
        if {[string match $pattern $name]} {
            set likely 1
            break
        }
    }
    if {$likely} {
        dict incr likely_in $square
    }
}

# ----------------------------------------------------------------------------
# Lattice
# ----------------------------------------------------------------------------
# A square grid of twice the step puts every point within two steps of a
# node. Where the square round a centre of that grid holds more cells of
# the likely units, port registers included, than the mean square, the
# centre takes a node too, which halves the distance there. A node off the
# rows moves to the nearest row within half a step, or is dropped.
set likely_total 0
dict for {square count} $likely_in {
    incr likely_total $count
}
set likely_mean [expr {double($likely_total) / max(1, [dict size $cells_in])}]

set nodes {}
set columns [expr {int(ceil(double([$core dx]) / $step))}]
set lines [expr {int(ceil(double([$core dy]) / $step))}]
for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set square [list $i $j]
        set cells [expr {[dict exists $cells_in $square] ? [dict get $cells_in $square] : 0}]
        set likely [expr {[dict exists $likely_in $square] ? [dict get $likely_in $square] : 0}]
        if {($i + $j) % 2 != 0} {
            continue
        } elseif {$i % 2 == 0} {
            set kind lattice
        } elseif {$likely > $likely_mean} {
            set kind dense
        } else {
            continue
        }
        set point [in_rows [expr {$origin_x + $i * $step}] [expr {$origin_y + $j * $step}] [expr {$step / 2}]]
        if {$point ne ""} {
            lappend nodes [concat $point $kind]
        }
    }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Each cell of a group takes the free run nearest to its node, the widest
# first, so that the flop sits at the node and the gates round it.
set tie_master [lindex $spare(cells) 0]
set members [lmap cell $spare(cells) {
    list $cell [[[ord::get_db] findMaster $cell$spare(flavour)] getWidth]
}]
set members [lmap member [lsort -integer -decreasing -index 1 $members] {lindex $member 0}]

# A lattice node without room for the whole group within 8 um is given up.
# A group for cells beyond reach may spread further, so that its small
# gates stay beside them while its flop takes the nearest run long enough.
set groups {}
proc place_group {x y kind {windows {2000 4000 8000}}} {
    set number [format %03d [llength $::groups]]
    set block [ord::get_db_block]
    set counts [dict create]
    set sites {}
    set saved $::occupied
    foreach cell $::members {
        set master [[ord::get_db] findMaster $cell$::spare(flavour)]
        set width [$master getWidth]
        set site ""
        foreach window $windows {
            set site [free_site $x $y $width $window]
            if {$site ne ""} break
        }
        if {$site eq ""} {
            set ::occupied $saved
            puts [format "Spares: no room for a group at (%.2f, %.2f)" [microns $x] [microns $y]]
            return ""
        }
        take_site [lindex $site 0] [lindex $site 1] $width
        lappend sites [list $cell $master $site]
    }
    set insts {}
    foreach item $sites {
        lassign $item cell master site
        lassign $site sx sy orient
        set kind_name [string tolower [regsub {x[0-9p]+$} $cell {}]]
        dict incr counts $kind_name
        set name "$::spare(prefix)${number}_${kind_name}_[dict get $counts $kind_name]"
        if {$cell eq $::tie_master} {
            set name "$::spare(prefix)${number}_tie"
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $sx $sy
        $inst setPlacementStatus PLACED
        lappend insts $inst
    }
    lappend ::groups [list $number $kind $insts]
    return [lindex $::groups end]
}

foreach node $nodes {
    place_group {*}$node
}

# Logic cells beyond the reach of every whole group, measured to the
# farthest corner of the box round the group's cell centres
set reach [dbu $spare(reach)]

proc farthest {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
}

# The hold and repair stages put the port nets' buffers beside the pins,
# after the groups are placed, where the placed cells may leave no logic.
# With port points set, the row point nearest each signal pin is covered as
# a logic cell would be.
set port_points {}
if {$spare(port_points)} {
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set bpin [lindex [$bterm getBPins] 0]
        if {$bpin eq ""} continue
        set box [lindex [$bpin getBoxes] 0]
        set point [in_rows [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [dbu 100]]
        if {$point ne ""} {
            lappend port_points [concat $bterm $point]
        }
    }
    puts "Spares: [llength $port_points] port points"
}

# Boxes are binned by the reach, so that a cell looks only at its own bin.
proc uncovered {} {
    set bins [dict create]
    foreach group $::groups {
        set box [group_box [lindex $group 2]]
        lassign $box x0 y0 x1 y1
        for {set i [expr {($x0 - $::reach) / $::reach}]} {$i <= ($x1 + $::reach) / $::reach} {incr i} {
            for {set j [expr {($y0 - $::reach) / $::reach}]} {$j <= ($y1 + $::reach) / $::reach} {incr j} {
                dict lappend bins [list $i $j] $box
            }
        }
    }
    set missed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![logic_cell $inst]} continue
        lassign [centre $inst] x y
        set covered 0
        set bin [list [expr {$x / $::reach}] [expr {$y / $::reach}]]
        set boxes [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : {}}]
        foreach box $boxes {
            if {[farthest $x $y $box] <= $::reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend missed [list $inst $x $y]
        }
    }
    foreach point $::port_points {
        lassign $point bterm x y
        set covered 0
        set bin [list [expr {$x / $::reach}] [expr {$y / $::reach}]]
        set boxes [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : {}}]
        foreach box $boxes {
            if {[farthest $x $y $box] <= $::reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend missed [list $bterm $x $y]
        }
    }
    return $missed
}

# Cells that the lattice leaves beyond reach, most often in the macro pin
# channels, get a group of their own, one at a time, at the first of them.
for {set round 0} {1} {incr round} {
    set missed [uncovered]
    if {![llength $missed]} break
    set added ""
    foreach cell $missed {
        lassign $cell inst x y
        set added [place_group $x $y cover {2000 4000 8000 16000 24000}]
        if {$added ne ""} break
    }
    if {$round >= 40 || $added eq ""} {
        error "Spares: [llength $missed] logic cells beyond reach, such as [[lindex $missed 0 0] getName]"
    }
    puts "Spares: [llength $missed] logic cells beyond reach, a group added at [$inst getName]"
}

# ----------------------------------------------------------------------------
# Ties and placement
# ----------------------------------------------------------------------------
# Every input of a group, the flop's clock, scan input and scan enable
# included, is tied low by the group's tie cell, and every output is left
# open. The spare flops take no clock and join no chain.
set region_group ""
foreach group [$block getGroups] {
    if {[$group getName] eq "pair_unit"} {
        set region_group $group
    }
}

if {$spare_routed} {
    global_route -start_incremental
}
set tie_nets {}
foreach group $groups {
    lassign $group number kind insts
    set net [odb::dbNet_create $block "$spare(prefix)${number}_tie_low"]
    lappend tie_nets $net
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal] || ([$iterm isOutputSignal] && [[$inst getMaster] getName] eq "$tie_master$spare(flavour)")} {
                $iterm connect $net
            }
        }
        lassign [centre $inst] x y
        if {$region_group ne "" && $x > [$region_box xMin] && $x < [$region_box xMax] && $y > [$region_box yMin] && $y < [$region_box yMax]} {
            $region_group addInst $inst
        }
    }
}
global_connect

# Groups placed before the clock tree and routing are kept from the later
# repairs, which would give each tied pin a tie cell of its own.
if {!$spare_routed} {
    foreach group $groups {
        foreach inst [lindex $group 2] {
            $inst setDoNotTouch 1
        }
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
}

# The legalizer runs with every other cell locked, to confirm the sites.
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set chosen [dict create]
foreach group $groups {
    foreach inst [lindex $group 2] {
        dict set chosen [$inst getName] [$inst getLocation]
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement
set shifted 0
foreach group $groups {
    foreach inst [lindex $group 2] {
        if {[dict get $chosen [$inst getName]] ne [$inst getLocation]} {
            incr shifted
        }
    }
}
puts "Spares: [llength $groups] groups, $shifted cells moved by the legalizer"

# Groups by name, kind, centre, size, tie fanout and area
proc report_groups {path} {
    global groups spare block
    set report [open $path w]
    puts $report [format "%-10s %-8s %9s %9s %9s %9s %7s %7s" group kind x y width height fanout area]
    set total_area 0.0
    set total_cells 0
    foreach group $groups {
        lassign $group number kind insts
        lassign [group_box $insts] x0 y0 x1 y1
        set area 0.0
        foreach inst $insts {
            set master [$inst getMaster]
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
        set fanout [expr {[llength [[$block findNet "$spare(prefix)${number}_tie_low"] getITerms]] - 1}]
        puts $report [format "%-10s %-8s %9.3f %9.3f %9.3f %9.3f %7d %7.3f" $spare(prefix)$number $kind \
            [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]] [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]] $fanout $area]
        set total_area [expr {$total_area + $area}]
        incr total_cells [llength $insts]
    }
    set kinds [dict create]
    foreach group $groups {
        dict incr kinds [lindex $group 1]
    }
    puts $report [format "%d groups (%s), %d cells, %.1f um2" [llength $groups] \
        [join [lmap {kind count} $kinds {string cat "$count $kind"}] ", "] $total_cells $total_area]
    close $report
    puts [read_file $path]
}
