# ============================================================================
# bump_sources.tcl: supply feed points at the bump sites
# ============================================================================

# Run by openroad on a DEF with the power grid (BUMP_DEF); prints the
# [power] sources of the sign-off configuration. Each bump feeds the M9
# strap of its own net at three points across its footprint.

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow settings.tcl]

# Another lattice pitch, for the drop at a coarser bump array
if {[info exists ::env(BUMP_PITCH)]} {
    set bump(pitch) $::env(BUMP_PITCH)
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(BUMP_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]

# M9 straps of a net that cover a point
proc on_strap {net x y} {
    set px [ord::microns_to_dbu $x]
    set py [ord::microns_to_dbu $y]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            if {[$box xMin] <= $px && $px <= [$box xMax] && [$box yMin] <= $py && $py <= [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

set points [dict create VDD {} VSS {}]
set half [expr {$bump(pad) / 3}]
for {set i 0} {$bump(origin) + $i * $bump(pitch) < $width} {incr i} {
    for {set j 0} {$bump(origin) + $j * $bump(pitch) < $height} {incr j} {
        set x [expr {$bump(origin) + $i * $bump(pitch)}]
        set y [expr {$bump(origin) + $j * $bump(pitch)}]
        if {($i + $j) % 2 == 0} {
            set name VDD
            set strap_x [expr {$x - $bump(strap_offset)}]
        } else {
            set name VSS
            set strap_x [expr {$x + $bump(strap_offset)}]
        }
        set net [$block findNet $name]
        foreach dy [list [expr {-$half}] 0 $half] {
            if {[on_strap $net $strap_x [expr {$y + $dy}]]} {
                dict lappend points $name [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $dy}]]
            }
        }
    }
}

foreach name {VDD VSS} {
    puts "sources.$name = \["
    foreach point [dict get $points $name] {
        puts "    $point,"
    }
    puts "\]"
}
