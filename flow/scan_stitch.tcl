# ============================================================================
# scan_stitch.tcl: scan chains stitched by location or clock leaf
# ============================================================================

# Chains are cut per clock domain and snake through bands of the die, so
# each starts and ends near the west edge, where its ports are. SDFH has
# QN only, so every stage inverts the shifted data. Sourced again after the
# clock tree with scan_order set to by_leaf, it stitches the chains anew.

set block [ord::get_db_block]

# Clock domain of a register clock pin: the clock port behind clock gates
proc clock_domain {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc bterm_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Scan flops by domain
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match $spare(prefix)* [$inst getName]]} continue
    set domain [clock_domain [$inst findITerm CLK]]
    if {$domain eq ""} {
        error "scan flop [$inst getName] has no clock port behind its clock pin"
    }
    dict lappend flops $domain $inst
}

set chain_ports 0
while {[$block findBTerm "scan_in\[$chain_ports\]"] ne "NULL"} {
    incr chain_ports
}
set total 0
dict for {domain members} $flops {
    incr total [llength $members]
}

# Chains per domain: in proportion to its flops, at least enough for the
# chain limit, and the rest to the largest domain.
set chains [dict create]
set given 0
dict for {domain members} $flops {
    set count [llength $members]
    set share [expr {max(int(ceil(double($count) / $scan(max_chain))), int($chain_ports * $count / $total))}]
    dict set chains $domain $share
    incr given $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing [dict map {domain members} $flops {llength $members}]] 0]
dict set chains $largest [expr {[dict get $chains $largest] + $chain_ports - $given}]
if {[dict get $chains $largest] < 1} {
    error "$chain_ports scan ports are too few for $total flops"
}

# Order within a domain: bands by height; each band goes east on its lower
# half and back west on its upper half.
proc snake_items {placed count} {
    set placed [lsort -real -index 2 $placed]
    set size [expr {int(ceil(double([llength $placed]) / $count))}]
    set ordered {}
    for {set band 0} {$band < $count} {incr band} {
        set part [lrange $placed [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
        set half [expr {[llength $part] / 2}]
        set east [lsort -real -index 1 [lrange $part 0 [expr {$half - 1}]]]
        set west [lsort -real -decreasing -index 1 [lrange $part $half end]]
        lappend ordered [lmap item [concat $east $west] {lindex $item 0}]
    }
    return $ordered
}

proc snake {members count} {
    set placed {}
    foreach inst $members {
        lassign [location $inst] x y
        lappend placed [list $inst $x $y]
    }
    snake_items $placed $count
}

# Order by clock leaf, after the tree: a shift path between flops on one
# leaf net sees no skew, so it needs no hold buffer. Each clock gate's
# leaves stay together, and from wherever the chain stands it goes on to
# the nearest gate, the nearest of its leaves and the nearest of that
# leaf's flops, so that the shift wires, which switch with the data, stay
# short.
proc clock_gate_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
            return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
        }
        set input [lindex [lmap iterm [$driver getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return [$driver getName]
        }
        set net [$input getNet]
    }
    return [$net getName]
}

proc centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [location $inst] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# Index of the item, given as {payload x y}, nearest to a point
proc nearest {items x y} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
        set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}

proc by_leaf {members count} {
    set leaves [dict create]
    foreach inst $members {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set gates [dict create]
    dict for {leaf insts} $leaves {
        dict lappend gates [clock_gate_of [[[lindex $insts 0] findITerm CLK] getNet]] $insts
    }

    set flops {}
    set x 0.0
    set y 0.0
    set blocks [lmap {gate groups} $gates {list $groups {*}[centre [concat {*}$groups]]}]
    while {[llength $blocks]} {
        set pick [nearest $blocks $x $y]
        set groups [lmap insts [lindex $blocks $pick 0] {list $insts {*}[centre $insts]}]
        set blocks [lreplace $blocks $pick $pick]
        while {[llength $groups]} {
            set pick [nearest $groups $x $y]
            set left [lmap inst [lindex $groups $pick 0] {list $inst {*}[location $inst]}]
            set groups [lreplace $groups $pick $pick]
            while {[llength $left]} {
                set pick [nearest $left $x $y]
                lassign [lindex $left $pick] inst x y
                lappend flops $inst
                set left [lreplace $left $pick $pick]
            }
        }
    }

    set size [expr {int(ceil(double([llength $flops]) / $count))}]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        lappend chains [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    }
    return $chains
}

# Stitch
if {![info exists scan_order]} {
    set scan_order snake
}
set port 0
set lengths {}
dict for {domain members} $flops {
    foreach chain [$scan_order $members [dict get $chains $domain]] {
        set previous [bterm_net "scan_in\[$port\]"]
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # The scan output was tied low in the netlist, through a buffer.
        set out [[$block findBTerm "scan_out\[$port\]"] getNet]
        set driver ""
        foreach iterm [$out getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            [$driver findITerm A] connect $previous
        } else {
            [$block findBTerm "scan_out\[$port\]"] disconnect
            [$block findBTerm "scan_out\[$port\]"] connect $previous
        }
        lappend lengths "$domain:[llength $chain]"
        incr port
    }
}

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getITerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }
}

# Buffers left without loads by a second stitch
set removed 0
for {set round 0} {$scan_order ne "snake" && $round < 8} {incr round} {
    set dangling {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL" || [$out getSigType] eq "CLOCK"} continue
        if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
            lappend dangling $inst
        }
    }
    if {![llength $dangling]} break
    foreach inst $dangling {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr removed
    }
}

puts "Scan chains: $port chains over $total flops by $scan_order, $removed buffers removed: $lengths"
