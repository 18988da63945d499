# ============================================================================
# handoff_lef_check.tcl: hand-off LEF against the routed die and pin plan
# ============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow settings.tcl]

foreach variable {TOP TECH_LEF LEF_VIEW LEF_DEF LEF_COVERED} {
    if {![info exists ::env($variable)]} {
        error "$variable is not set"
    }
}
foreach path [list $::env(LEF_VIEW) $::env(LEF_DEF)] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}

set passed 0
set failed 0
proc rule {ok text} {
    if {$ok} {
        puts "PASS  $text"
        incr ::passed
    } else {
        puts "FAIL  $text"
        incr ::failed
    }
}

read_lef $::env(TECH_LEF)
read_lef $::env(LEF_VIEW)
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(TOP)]
if {$master eq "NULL"} {
    error "$::env(LEF_VIEW) has no macro $::env(TOP)"
}

proc examples {items} {
    expr {[llength $items] ? " ([join [lrange $items 0 3] {; }])" : ""}
}

proc um {value} {
    format %.3f [expr {double($value) / $::units}]
}

# ----------------------------------------------------------------------------
# Die and ports of the routed design
# ----------------------------------------------------------------------------
# Only the head of the DEF is read, up to the end of its pins.
set die {}
set def_ports {}
set def_units 1000
set channel [open $::env(LEF_DEF)]
while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [lmap value [list $x0 $y0 $x1 $y1] { expr {$value * $units / $def_units} }]
    }
    if {[regexp {^\s+- (\S+) \+ NET (.*)$} $line -> name rest] && ![regexp {\+ USE (POWER|GROUND)} $rest]} {
        lappend def_ports $name
    }
    if {[string match "END PINS*" $line]} break
}
close $channel
if {[llength $die] != 4} {
    error "$::env(LEF_DEF) has no DIEAREA"
}
lassign $die die_x0 die_y0 die_x1 die_y1

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set width [$master getWidth]
set height [$master getHeight]
rule [expr {$width == $die_x1 - $die_x0 && $height == $die_y1 - $die_y0 && $die_x0 == 0 && $die_y0 == 0}] \
    "SIZE [um $width] x [um $height] equals the die [um [expr {$die_x1 - $die_x0}]] x [um [expr {$die_y1 - $die_y0}]] at the origin"

# ----------------------------------------------------------------------------
# Pins: edge and layer
# ----------------------------------------------------------------------------
proc edge_of {box} {
    lassign $box x0 y0 x1 y1
    if {$x0 == 0} { return west }
    if {$x1 == $::width} { return east }
    if {$y0 == 0} { return south }
    if {$y1 == $::height} { return north }
    return inside
}

proc planned_edge {name} {
    foreach side {south east north west} {
        foreach pattern $::pins($side) {
            if {[string match $pattern $name]} {
                return $side
            }
        }
    }
    return ""
}

set layer_of(east) $pins(horizontal_layer)
set layer_of(west) $pins(horizontal_layer)
set layer_of(north) $pins(vertical_layer)
set layer_of(south) $pins(vertical_layer)

set lef_ports {}
set misplaced {}
set wrong_layer {}
set east {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    lappend lef_ports $name
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
        }
    }
    set planned [planned_edge $name]
    set edges [lsort -unique [lmap box $boxes { edge_of $box }]]
    set pin_layers [lsort -unique [lmap box $boxes { lindex $box 4 }]]
    if {$planned eq "" || $edges ne [list $planned]} {
        lappend misplaced "$name on [expr {[llength $edges] ? [join $edges /] : "no shape"}],\
            planned [expr {$planned eq "" ? "nowhere" : $planned}]"
        continue
    }
    if {$pin_layers ne [list $layer_of($planned)]} {
        lappend wrong_layer "$name on [join $pin_layers /], planned $layer_of($planned)"
    }
    if {$planned eq "east"} {
        lassign [lindex $boxes 0] x0 y0 x1 y1
        lappend east [list $name [expr {($y0 + $y1) / 2}]]
    }
}

set missing [lmap name $def_ports { expr {$name in $lef_ports ? [continue] : $name} }]
set extra [lmap name $lef_ports { expr {$name in $def_ports ? [continue] : $name} }]
rule [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
    "[llength $lef_ports] signal pins as in the DEF: [llength $missing] missing[examples $missing],\
    [llength $extra] extra[examples $extra]"
rule [expr {[llength $misplaced] == 0}] \
    "every pin on its planned edge: [llength $misplaced] misplaced[examples $misplaced]"
rule [expr {[llength $wrong_layer] == 0}] \
    "every pin on its edge's layer ($pins(horizontal_layer) east and west, $pins(vertical_layer) north and south):\
    [llength $wrong_layer] wrong[examples $wrong_layer]"

# ----------------------------------------------------------------------------
# East edge against the pin-order file
# ----------------------------------------------------------------------------
set planned_order {}
set channel [open [file join $root $pins(order_file)]]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lappend planned_order [lindex $line 0] [lindex $line 1]
}
close $channel

set pitch [[$tech findLayer $pins(horizontal_layer)] getPitch]
set east [lsort -integer -index 1 $east]
set first [expr {[llength $east] ? [lindex $east 0 1] : 0}]
set out_of_order {}
foreach {name track} $planned_order item $east {
    lassign $item actual y
    if {$name eq "" || $actual eq ""} {
        lappend out_of_order "[expr {$name eq "" ? "extra $actual" : "no pin for $name"}]"
        continue
    }
    set offset [expr {double($y - $first) / $pitch}]
    if {$name ne $actual || abs($offset - $track) > 0.01} {
        lappend out_of_order "$name planned at track $track, found $actual at track [format %.2f $offset]"
    }
}
rule [expr {[llength $out_of_order] == 0 && [llength $east] > 0}] \
    "[llength $east] east pins in the order of $pins(order_file): [llength $out_of_order] out of order[examples $out_of_order]"

# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# A layer is covered when the union of its OBS rectangles contains the
# whole outline. The sweep returns the first uncovered point, or nothing.
proc first_gap {boxes} {
    set xs [list 0 $::width]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 > 0 && $x0 < $::width} { lappend xs $x0 }
        if {$x1 > 0 && $x1 < $::width} { lappend xs $x1 }
    }
    set xs [lsort -integer -unique $xs]
    set boxes [lsort -integer -index 0 $boxes]
    set active {}
    set next 0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        while {$next < [llength $boxes] && [lindex $boxes $next 0] <= $left} {
            lappend active [lindex $boxes $next]
            incr next
        }
        set active [lmap box $active { expr {[lindex $box 2] >= $right ? $box : [continue]} }]
        set reach 0
        foreach box [lsort -integer -index 1 $active] {
            lassign $box x0 y0 x1 y1
            if {$y0 > $reach} break
            set reach [expr {max($reach, $y1)}]
        }
        if {$reach < $::height} {
            return "x [um $left] to [um $right], y [um $reach]"
        }
    }
    return ""
}

set obstructions [dict create]
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer $::env(LEF_COVERED) {
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set gap [first_gap $boxes]
    rule [expr {$gap eq ""}] "$layer obstructed over the whole outline by [llength $boxes] OBS rectangles[examples \
        [expr {$gap eq "" ? {} : [list "first gap at $gap"]}]]"
}

puts "$passed passed, $failed failed"
if {$failed} {
    puts "LEF CHECK FAIL: $failed of [expr {$passed + $failed}] rules"
    exit 1
}
puts "LEF CHECK PASS: $passed rules"
