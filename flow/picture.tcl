# ============================================================================
# picture.tcl: layout picture from a stage's DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# Cells, macros and the clock nets; the grid and the signal wires would
# cover them at this size.
set width $::env(PICTURE_WIDTH)
set clock_nets [expr {[info exists ::env(PICTURE_GROUPS)] ? "false" : "true"}]
save_image -width $width \
    -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
                [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option [list Nets/Clock $clock_nets] \
    $::env(PICTURE_PNG)

# Groups of cells whose names share a prefix (PICTURE_GROUPS, a regular
# expression with one capture) are drawn as boxes over the picture, with
# the clock nets left out so that the boxes show.
if {$clock_nets} {
    return
}
set boxes [dict create]
foreach inst [$block getInsts] {
    if {![regexp $::env(PICTURE_GROUPS) [$inst getName] -> group]} continue
    set box [$inst getBBox]
    if {[dict exists $boxes $group]} {
        lassign [dict get $boxes $group] x0 y0 x1 y1
        dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set scale [expr {double($width) / [$die dx]}]
set draw {}
dict for {group box} $boxes {
    lassign $box x0 y0 x1 y1
    set left [expr {int(($x0 - [$die xMin]) * $scale) - 2}]
    set right [expr {int(($x1 - [$die xMin]) * $scale) + 2}]
    set top [expr {int(([$die yMax] - $y1) * $scale) - 2}]
    set bottom [expr {int(([$die yMax] - $y0) * $scale) + 2}]
    lappend draw "rectangle $left,$top $right,$bottom"
}
exec convert $::env(PICTURE_PNG) -fill none -stroke magenta -strokewidth 2 -draw [join $draw " "] $::env(PICTURE_PNG)
puts "picture: [dict size $boxes] groups drawn"

# Nets of a change (PICTURE_NETS, a file of names) as lines from each
# driver to its loads, and the spare cells that drive them as dots
proc pixel {x y} {
    global die scale
    return "[expr {int(($x - [$die xMin]) * $scale)}],[expr {int(([$die yMax] - $y) * $scale)}]"
}

if {[info exists ::env(PICTURE_NETS)]} {
    set lines {}
    set dots {}
    set count 0
    foreach name [split [string trim [read [open $::env(PICTURE_NETS)]]] "\n"] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "picture: no net $name"
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            if {[$iterm isOutputSignal]} {
                set driver [list $x $y]
            } else {
                lappend loads [list $x $y]
            }
        }
        foreach load $loads {
            lappend lines "line [pixel {*}$driver] [pixel {*}$load]"
        }
        lassign [split [pixel {*}$driver] ,] px py
        lappend dots "circle $px,$py [expr {$px + 3}],$py"
        incr count
    }
    exec convert $::env(PICTURE_PNG) -fill none -stroke yellow -strokewidth 1 -draw [join $lines " "] \
        -fill red -stroke red -draw [join $dots " "] $::env(PICTURE_PNG)
    puts "picture: $count nets of the change drawn"
}
