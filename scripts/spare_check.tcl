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
# A broken group is named with the cells that it has beyond the plan (+) or
# lacks (-).
set wanted [lsort [lmap cell $spare(cells) {string cat $cell $spare(flavour)}]]
set broken {}
set broken_text {}
dict for {number insts} $groups {
    set masters [lsort [lmap inst $insts {[$inst getMaster] getName}]]
    if {$masters eq $wanted} continue
    set counts [dict create]
    foreach master $masters {
        dict incr counts $master
    }
    foreach master $wanted {
        dict incr counts $master -1
    }
    set differences {}
    dict for {master count} $counts {
        if {$count != 0} {
            lappend differences "[format %+d $count] [regsub {_ASAP7.*} $master {}]"
        }
    }
    lappend broken $spare(prefix)$number
    lappend broken_text "$spare(prefix)$number ([join $differences { }])"
}
verdict [expr {![llength $broken]}] "every group holds exactly the planned cells: [join $spare(cells) { }]" $broken_text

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
foreach inst [expr {[llength $boxes] ? $logic : {}}] {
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
if {![llength $boxes]} {
    verdict 0 "every logic cell lies within $spare(reach) um of a whole group, but no group is whole"
} else {
    verdict [expr {![llength $far]}] [format \
        "every logic cell lies within %.1f um of a whole group (worst %.1f um, median %.1f um, %d beyond)" \
        $spare(reach) [microns $worst] [microns $median] [llength $far]] $far
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# A spare whose output drives a net is used. An unused spare has every input
# on the net of its group's own tie cell. A used spare has every input on
# that tie net or on a net that a logic cell or another used spare drives,
# and is its net's only driver. A tie net loads spares of its own group
# alone, used or not.
set tie_master [lindex $spare(cells) 0]$spare(flavour)

proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    if {[llength [$net getBTerms]]} {
        return port
    }
    return ""
}

set used {}
dict for {number insts} $groups {
    foreach inst $insts {
        if {[[$inst getMaster] getName] eq $tie_master} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend used $inst
            }
        }
    }
}

set untied {}
set unfed {}
set shared {}
set driven {}
set clocked {}
set fanouts {}
dict for {number insts} $groups {
    foreach inst $insts {
        set in_use [expr {$inst in $used}]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set pin "[$inst getName]/[$mterm getName]"
            if {[$iterm isInputSignal]} {
                set driver [driver_of $net]
                set own_tie [expr {$driver ne "" && $driver ne "port" && [[$driver getMaster] getName] eq $tie_master && $driver in $insts}]
                if {!$in_use && !$own_tie} {
                    lappend untied $pin
                } elseif {$in_use && !$own_tie} {
                    if {$driver eq "" || ($driver ne "port" && [[$driver getMaster] getName] eq $tie_master)} {
                        lappend unfed $pin
                    } elseif {$driver ne "port" && [string match "$spare(prefix)*" [$driver getName]] && $driver ni $used} {
                        lappend unfed $pin
                    }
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
                set drivers [llength [$net getBTerms]]
                set loads 0
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        incr drivers
                    } else {
                        incr loads
                    }
                }
                if {$drivers != 1 || $loads == 0} {
                    lappend driven "$pin on [$net getName] ($drivers drivers, $loads loads)"
                }
            }
        }
    }
}
verdict [expr {![llength $untied]}] "every input of an unused spare is on its group's tie net" $untied
verdict [expr {![llength $unfed]}] "every input of a used spare is on its group's tie net or a driven logic net" $unfed
verdict [expr {![llength $shared]}] "every tie net loads spares of its own group alone" $shared
verdict [expr {![llength $driven]}] "every used spare output is its net's only driver and has a load" $driven

# The flops' clock, scan input and scan enable are tied by a tie cell of
# their own group, and their outputs open, so no spare is on a clock net or
# in a scan chain.
set flops {}
dict for {number insts} $groups {
    foreach inst $insts {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops [list $inst $insts]
        }
    }
}
foreach item $flops {
    lassign $item inst insts
    if {$inst in $used} {
        lappend clocked "[$inst getName] is used"
        continue
    }
    foreach pin {CLK SI SE} {
        set driver [driver_of [[$inst findITerm $pin] getNet]]
        if {$driver eq "" || $driver eq "port" || [[$driver getMaster] getName] ne $tie_master || $driver ni $insts} {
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
set used_area 0.0
set kinds [dict create]
foreach inst $used {
    set master [$inst getMaster]
    set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict incr kinds [regsub {_ASAP7.*} [$master getName] {}]
}
set untouched 0
dict for {number insts} $groups {
    if {![llength [lmap inst $insts {expr {$inst in $used ? 1 : [continue]}}]]} {
        incr untouched
    }
}
puts [format "spares used: %d cells, %.1f um2 (%s); unused: %d cells; groups with no used cell: %d" \
    [llength $used] $used_area [join [lmap {kind number} [lsort -stride 2 $kinds] {string cat "$number $kind"}] ", "] \
    [expr {$count - [llength $used]}] $untouched]
puts "SPARE CHECK [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
