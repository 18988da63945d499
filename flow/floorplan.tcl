# ============================================================================
# floorplan.tcl: outline, macro rows, pins and taps
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_constraints

# Revision cells
# Each revision bit's tie-high and tie-low cells and the bit's net stay as
# synthesis left them, the unused cell too, so that a metal-only change can
# move the bit from one cell to the other. Repair would otherwise give the
# bit's loads tie cells of their own.
set revision_cells [get_cells -quiet $revision(cells)]
if {[llength $revision_cells]} {
    set_dont_touch $revision_cells
    set_dont_touch [get_nets $revision(nets)]
    puts "Revision: [llength $revision_cells] cells kept"
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds the synthesized cells and the macros at the starting
# utilization, and the die keeps the 1.4 to 1 aspect with the core margin.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_needed [expr {($cell_area + $macro_area) / $floorplan(utilization)}]

set margin $floorplan(core_margin)
set aspect $floorplan(aspect)
set die_height [expr {(2 * $margin * ($aspect + 1) + sqrt(pow(2 * $margin * ($aspect + 1), 2) \
    - 4 * $aspect * (4 * $margin * $margin - $core_needed))) / (2 * $aspect)}]

set row_pair [expr {2 * $floorplan(row_height)}]
set core_height [expr {ceil(($die_height - 2 * $margin) / $row_pair) * $row_pair}]
set core_width [expr {ceil($core_needed / $core_height / $floorplan(site_width)) * $floorplan(site_width)}]

# A drop-in layout keeps the die of the layout that it replaces.
proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

set outline_def [expr {[info exists ::env(OUTLINE_DEF)] ? $::env(OUTLINE_DEF) : ""}]
if {$outline_def ne ""} {
    set outline_text [read_text $outline_def]
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $outline_text -> def_units] ||
        ![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $outline_text -> die_x die_y]} {
        error "no units or die area in $outline_def"
    }
    set core_width [expr {double($die_x) / $def_units - 2 * $margin}]
    set core_height [expr {double($die_y) / $def_units - 2 * $margin}]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site $floorplan(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]
routing_layers

puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um" \
    $die_width $die_height $core_width $core_height]
puts [format "Outline: cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------
# Each facing pair puts the left macro mirrored (pins east) and the right one
# upright (pins west), so the pins of both face one channel.
proc macros_named {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 4} {
        error "expected 4 $master instances matching $pattern, found [llength $found]: $found"
    }
    lsort -dictionary $found
}

# Places pairs of macros left to right from x0 at y. With a width the gaps
# between pairs spread over it; without, they are the settings' pair gap.
proc place_pairs {pairs x0 y {width ""}} {
    set block [ord::get_db_block]
    set first [$block findInst [lindex $pairs 0 0]]
    set macro_width [ord::dbu_to_microns [[$first getMaster] getWidth]]
    set pair_width [expr {2 * $macro_width + $::macros(pin_channel)}]
    set count [llength $pairs]
    if {$width eq ""} {
        set gap $::macros(pair_gap)
    } else {
        # one M5 track of slack for the last macro's move off the tracks
        set gap [expr {($width - 0.048 - $count * $pair_width) / ($count - 1)}]
    }
    if {$gap < 2 * $::macros(halo)} {
        error "macro pairs do not fit in $width um"
    }
    set x $x0
    foreach pair $pairs {
        lassign $pair left right
        place_macro -macro_name $left -orientation MY -location [list [clear_of_tracks $x $macro_width MY] $y]
        set right_x [expr {$x + $macro_width + $::macros(pin_channel)}]
        place_macro -macro_name $right -orientation R0 -location [list [clear_of_tracks $right_x $macro_width R0] $y]
        set x [expr {$x + $pair_width + $gap}]
    }
}

# The pins lie on M4 along one vertical edge, 24 nm wide. Where an M5 track
# runs over a pin, the router drops a via straight into it and breaks the
# spacing to its neighbours, so each macro moves (by under 48 nm) until its
# pin column lies midway between two M5 tracks.
proc clear_of_tracks {x width orientation} {
    set block [ord::get_db_block]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
    lassign [$grid getGridPatternX 0] origin count step
    set origin [ord::dbu_to_microns $origin]
    set step [ord::dbu_to_microns $step]
    set pin_centre [expr {$orientation eq "R0" ? 0.012 : $width - 0.012}]
    set phase [expr {fmod($x + $pin_centre - $origin, $step)}]
    set shift [expr {$step / 2 - $phase}]
    if {$shift < 0} {
        set shift [expr {$shift + $step}]
    }
    expr {round(($x + $shift) * 1000) / 1000.0}
}

# Rounds to a multiple of the step.
proc snap {value step} {
    expr {round($value / $step) * $step}
}

set core_x0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y0 $margin
set core_y1 [expr {$die_height - $margin}]
set m4_pitch 0.048

# North row: coefficient banks west, gain banks east
set coef [macros_named $macros(table_master) *coef*]
set gain [macros_named $macros(table_master) *gain*]
set table_height [ord::dbu_to_microns [[[$block findInst [lindex $coef 0]] getMaster] getHeight]]
set north_y [expr {floor(($core_y1 - $table_height) / $m4_pitch) * $m4_pitch}]
place_pairs [list \
    [lrange $coef 0 1] [lrange $coef 2 3] \
    [lrange $gain 0 1] [lrange $gain 2 3]] $core_x0 $north_y [expr {$core_x1 - $core_x0}]

# South row: one own and neighbour pair per station, packed from the west
# edge with station 4 at the east end, next to the seed scheduler, which
# takes the south-east corner beyond it.
set own [macros_named $macros(stub_master) *own*]
set neighbour [macros_named $macros(stub_master) *nbr*]
set south_y [expr {ceil($core_y0 / $m4_pitch) * $m4_pitch}]
set stations {}
foreach own_bank $own neighbour_bank $neighbour {
    lappend stations [list $own_bank $neighbour_bank]
}
place_pairs $stations $core_x0 $south_y

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Pair unit at the east end of the middle band, between the macro rows
# with their halos, so that the lanes keep the rest of the band.
set share $band(pair_unit_west)
set stub_height [ord::dbu_to_microns [[[$block findInst [lindex $own 0]] getMaster] getHeight]]
set region [odb::dbRegion_create $block pair_unit]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region \
    [ord::microns_to_dbu [expr {$core_x0 + $share * ($core_x1 - $core_x0)}]] \
    [ord::microns_to_dbu [expr {$south_y + $stub_height + $macros(halo)}]] \
    [ord::microns_to_dbu $core_x1] [ord::microns_to_dbu [expr {$north_y - $macros(halo)}]]
set group [odb::dbGroup_create $region pair_unit]
set members 0
foreach inst [$block getInsts] {
    if {[string match $band(pair_unit) [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
puts "Pair unit: $members cells in the east end of the middle band"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Exchange pins follow the pin-order file: xchg_out bit k sits one track from
# xchg_in bit k, so the mirrored neighbour's pin is one track away.
set order [open $pins(order_file)]
set exchange {}
while {[gets $order line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line name track
    lappend exchange $name $track
}
close $order

set span [expr {[lindex $exchange end] * $m4_pitch}]
set exchange_y0 [snap [expr {($core_y0 + $core_y1 - $span) / 2}] $m4_pitch]
foreach {name track} $exchange {
    place_pin -pin_name $name -layer $pins(horizontal_layer) -force_to_die_boundary \
        -location [list $die_width [expr {$exchange_y0 + $track * $m4_pitch + 0.012}]] \
        -pin_size {0.240 0.024}
}

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

set_io_pin_constraint -region bottom:* -pin_names [ports_matching $pins(south)]
set_io_pin_constraint -region top:* -pin_names [ports_matching $pins(north)]
set_io_pin_constraint -region left:* -pin_names [ports_matching $pins(west)]
place_pins -hor_layers $pins(horizontal_layer) -ver_layers $pins(vertical_layer) \
    -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

# Pins of a drop-in layout
# Every signal pin takes the shape, layer and status that it has in the
# layout replaced, and the placement stage leaves the pins where they are.
if {$outline_def ne ""} {
    set pins_text [string range $outline_text [string first "\nPINS " $outline_text] [string first "\nEND PINS" $outline_text]]
    set copied 0
    foreach entry [split $pins_text ";"] {
        if {![regexp {^\s*- (\S+) \+ NET} $entry -> name] || [string match "*+ SPECIAL*" $entry]} continue
        if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1] ||
            ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N$} [string trim $entry] -> status x y]} {
            error "pin $name of $outline_def has no single upright shape"
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "pin $name of $outline_def is not a port of the design"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        set scale [expr {double([$block getDefUnits]) / $def_units}]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
            [expr {round(($x + $x0) * $scale)}] [expr {round(($y + $y0) * $scale)}] \
            [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}]
        $bpin setPlacementStatus [string map {FIXED FIRM} $status]
        incr copied
    }
    set ports [llength [lsearch -all -regexp -not [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
    if {$copied != $ports} {
        error "$copied pins copied from $outline_def for $ports ports"
    }
    puts "Pins: $copied copied from $outline_def"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# The halo cuts the rows round every macro, which keeps cells out of it.
tapcell -distance $place(tap_distance) \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macros(halo) -halo_width_y $macros(halo)

write_stage 2_1_floorplan
