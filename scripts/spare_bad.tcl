# ============================================================================
# spare_bad.tcl: a routed DEF with broken spares, for the spare check
# ============================================================================

# Run by openroad on SPARE_DEF; writes SPARE_BAD_DEF with the groups round
# the logic cell nearest the core's north-west corner removed, one spare
# output driving a flop's data pin, one spare input taken off its tie net,
# one spare flop on a clock net, one tie net loading a logic cell and one
# used spare with an input on another group's tie net.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]

set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> number]} {
        dict lappend groups $number $inst
    }
}

# Groups round the logic cell nearest the north-west corner
# Every group with a cell within twice the reach of that logic cell is
# removed, so that the cell lies beyond the reach of every group left,
# however dense the lattice.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set limit [ord::microns_to_dbu [expr {2 * $spare(reach)}]]
set target ""
set best inf
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
        || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$core xMin]) + abs([$core yMax] - $y)}]
    if {$distance < $best} {
        set best $distance
        set target $inst
    }
}
lassign [$target getLocation] target_x target_y
set removed {}
dict for {number insts} $groups {
    foreach inst $insts {
        lassign [$inst getLocation] x y
        if {abs($x - $target_x) + abs($y - $target_y) <= $limit} {
            lappend removed $number
            break
        }
    }
}
foreach number $removed {
    foreach inst [dict get $groups $number] {
        odb::dbInst_destroy $inst
    }
    dict unset groups $number
}
puts "removed groups [join [lmap number $removed {string cat spare_$number}] {, }] round [$target getName]"

# The other faults go into groups without a used spare, so that each one
# breaks its own rule whatever change the layout already carries.
proc in_use {insts} {
    foreach inst $insts {
        if {[string match TIELO* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return 1
            }
        }
    }
    return 0
}
set unused {}
foreach number [lsort [dict keys $groups]] {
    if {![in_use [dict get $groups $number]]} {
        lappend unused $number
    }
}
if {[llength $unused] < 6} {
    error "only [llength $unused] groups without a used spare, and the faults need six"
}

# Three more faults in three other groups
lassign $unused first second third
set gate [lsearch -inline -glob [lmap inst [dict get $groups $first] {$inst getName}] *_nand2_1]
set flop ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set flop $inst
        break
    }
}
[[$block findInst $gate] findITerm Y] connect [[$flop findITerm D] getNet]
puts "spare output $gate/Y drives the net of [$flop getName]/D"

set gate [lsearch -inline -glob [lmap inst [dict get $groups $second] {$inst getName}] *_nor2_1]
[[$block findInst $gate] findITerm A] disconnect
puts "spare input $gate/A left open"

set spare_flop [lsearch -inline -glob [lmap inst [dict get $groups $third] {$inst getName}] *_sdfh_1]
[[$block findInst $spare_flop] findITerm CLK] connect [[$flop findITerm CLK] getNet]
puts "spare flop $spare_flop clocked by [[[$flop findITerm CLK] getNet] getName]"

set fourth [lindex $unused 3]
set tie [$block findNet spare_${fourth}_tie_low]
set load [[lindex [$block getInsts] 0] getName]
foreach inst [$block getInsts] {
    if {[string match INVx* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set load $inst
        break
    }
}
[$load findITerm A] connect $tie
puts "tie net [$tie getName] loads [$load getName]/A"

# A used spare whose input is on another group's tie net
lassign [lrange $unused 4 5] fifth sixth
set gate [$block findInst spare_${fifth}_nor2_2]
set used_net [odb::dbNet_create $block spare_bad_used]
[$gate findITerm Y] connect $used_net
foreach inst [$block getInsts] {
    if {[string match INVx* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] && $inst ne $load} {
        [$inst findITerm A] connect $used_net
        break
    }
}
[$gate findITerm A] connect [$block findNet spare_${sixth}_tie_low]
puts "used spare [$gate getName] has its input A on spare_${sixth}_tie_low"

write_def $::env(SPARE_BAD_DEF)
