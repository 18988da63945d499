# ============================================================================
# spare_check.tcl: spare groups against the plan
# ============================================================================

# Run by openroad on a routed DEF (SPARE_DEF); prints one line for each rule
# and exits 1 if any fails.
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

set failures 0
proc verdict {ok text {examples {}}} {
    if {$ok} {
        puts "PASS  $text"
    } else {
        incr ::failures
        puts "FAIL  $text[expr {[llength $examples] ? ", such as [join [lrange $examples 0 4] {, }]" : ""}]"
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set groups [dict create]
set logic {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp "^$spare(prefix)(\[0-9\]+)_" $name -> number]} {
        dict lappend groups $number $inst
    } elseif {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend logic $inst
    }
}
puts "[dict size $groups] spare groups, [llength $logic] logic cells"
verdict [expr {[dict size $groups] > 0}] "the layout holds spare groups"

# A whole group holds every cell of the plan, LVT, and nothing else.
set wanted [lsort [lmap cell $spare(cells) {string cat $cell $spare(flavour)}]]
set broken {}
dict for {number insts} $groups {
    set masters [lsort [lmap inst $insts {[$inst getMaster] getName}]]
    if {$masters ne $wanted} {
        lappend broken $spare(prefix)$number
    }
}
verdict [expr {![llength $broken]}] "every group holds exactly the planned cells: [join $spare(cells) { }]" $broken

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# The distance to a whole group is taken to the farthest corner of the box
# round its cells' centres, which is never less than to its farthest cell.
set reach [ord::microns_to_dbu $spare(reach)]
set boxes {}
dict for {number insts} $groups {
    if {[lsearch -exact $broken $spare(prefix)$number] >= 0} continue
    set xs [lmap inst $insts {lindex [centre $inst] 0}]
    set ys [lmap inst $insts {lindex [centre $inst] 1}]
    lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

set far {}
set worst 0
set distances {}
foreach inst $logic {
    lassign [centre $inst] x y
    set best inf
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set distance [expr {max(abs($x - $x0), abs($x - $x1)) + max(abs($y - $y0), abs($y - $y1))}]
        if {$distance < $best} {
            set best $distance
        }
    }
    lappend distances $best
    if {$best > $reach} {
        lappend far [format "%s at %.1f um" [$inst getName] [microns $best]]
    }
    set worst [expr {max($worst, $best)}]
}
set distances [lsort -real $distances]
set median [lindex $distances [expr {[llength $distances] / 2}]]
verdict [expr {![llength $far] && [llength $boxes]}] [format \
    "every logic cell lies within %.1f um of a whole group (worst %.1f um, median %.1f um, %d beyond)" \
    $spare(reach) [microns $worst] [microns $median] [llength $far]] $far

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# Every input is on a net driven by the group's own tie cell, which loads
# nothing but spares of that group, and every other output is open.
set tie_master [lindex $spare(cells) 0]$spare(flavour)
set untied {}
set driven {}
set shared {}
set clocked {}
set fanouts {}
dict for {number insts} $groups {
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set pin "[$inst getName]/[$mterm getName]"
            if {[$iterm isInputSignal]} {
                set driver ""
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} {
                            set driver [$other getInst]
                        }
                    }
                }
                if {$driver eq "" || [[$driver getMaster] getName] ne $tie_master || $driver ni $insts} {
                    lappend untied $pin
                }
                if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                    lappend clocked $pin
                }
            } elseif {[[$inst getMaster] getName] eq $tie_master} {
                if {$net eq "NULL"} {
                    lappend untied $pin
                    continue
                }
                lappend fanouts [expr {[llength [$net getITerms]] - 1}]
                if {[llength [$net getBTerms]]} {
                    lappend shared $pin
                }
                foreach other [$net getITerms] {
                    if {[$other getInst] ni $insts} {
                        lappend shared "$pin to [[$other getInst] getName]/[[$other getMTerm] getName]"
                    }
                }
            } elseif {$net ne "NULL"} {
                lappend driven $pin
            }
        }
    }
}
verdict [expr {![llength $untied]}] "every spare input is on its group's tie net" $untied
verdict [expr {![llength $shared]}] "every tie net loads spares of its own group alone" $shared
verdict [expr {![llength $driven]}] "every spare output but the tie cells' is open" $driven

# The flops' clock, scan input and scan enable are tied, and their outputs
# open, so no spare is on a clock net or in a scan chain.
set flops {}
dict for {number insts} $groups {
    foreach inst $insts {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
}
foreach inst $flops {
    foreach pin {CLK SI SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || ![string match "$spare(prefix)*" [$net getName]]} {
            lappend clocked "[$inst getName]/$pin"
        }
    }
}
verdict [expr {![llength $clocked]}] "no spare is on a clock net or in a scan chain ([llength $flops] spare flops)" $clocked

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# No spare in a macro's halo
set halo [ord::microns_to_dbu $macros(halo)]
set in_halo {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict for {number insts} $groups {
        foreach spare_inst $insts {
            set cell [$spare_inst getBBox]
            if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
                && [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
                lappend in_halo "[$spare_inst getName] by [$inst getName]"
            }
        }
    }
}
verdict [expr {![llength $in_halo]}] "no spare lies in a macro halo of $macros(halo) um" $in_halo

set area 0.0
set count 0
dict for {number insts} $groups {
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr count
    }
}
puts [format "spares: %d groups, %d cells, %.1f um2, tie fanout %s" [dict size $groups] $count $area \
    [expr {[llength $fanouts] ? [tcl::mathfunc::max {*}$fanouts] : "none"}]]
puts "SPARE CHECK [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
