# ============================================================================
# place.tcl: global placement, scan stitching and placement repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 2_3_scan_swap

# Port buffers
buffer_ports -inputs -outputs

# Global placement
# Where the level gives a lane order, the lanes first take strips of the
# middle band west of the pair unit, in that order from west to east, with
# every other cell kept out of them. The strips are then taken away and the
# placement goes on from there, so that each lane keeps its place while the
# crossbar and the port units settle between them.
set block [ord::get_db_block]
if {[llength $place(lane_order)]} {
    foreach region [$block getRegions] {
        if {[$region getName] eq "pair_unit"} {
            set band_box [lindex [$region getBoundaries] 0]
        }
    }
    set core [$block getCoreArea]
    set strip_width [expr {([$band_box xMin] - [$core xMin]) / [llength $place(lane_order)]}]
    set strips {}
    set position 0
    foreach lane $place(lane_order) {
        set region [odb::dbRegion_create $block lane_$lane]
        $region setRegionType EXCLUSIVE
        set x0 [expr {[$core xMin] + $position * $strip_width}]
        odb::dbBox_create $region $x0 [$band_box yMin] [expr {$x0 + $strip_width}] [$band_box yMax]
        set group [odb::dbGroup_create $region lane_$lane]
        foreach inst [$block getInsts] {
            if {[string match "gen_lane\\\[$lane\\\].*" [string map {\\ {}} [$inst getName]]]} {
                $group addInst $inst
            }
        }
        puts "Lane $lane: [llength [$group getInsts]] cells in strip [incr position]"
        lappend strips $group $region
    }
    global_placement -timing_driven -density $place(density) -pad_left 1 -pad_right 1
    foreach {group region} $strips {
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
    global_placement -incremental -timing_driven -density $place(density) -pad_left 1 -pad_right 1
} else {
    global_placement -timing_driven -density $place(density) -pad_left 1 -pad_right 1
}

# Scan chains, then pins again beside the cells that they serve, unless a
# drop-in layout keeps the pins of the layout that it replaces
source [file join [file dirname [info script]] scan_stitch.tcl]
if {![info exists ::env(OUTLINE_DEF)] || $::env(OUTLINE_DEF) eq ""} {
    place_pins -hor_layers $pins(horizontal_layer) -ver_layers $pins(vertical_layer) \
        -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks
}

# Port buffers of the east and west edges beside their pins
# The placer pulls a port buffer toward its loads, which left up to 84 um of
# wire between an exchange pin and its buffer. A Liberty view models such a
# pin net as one capacitance, and misreads its delay, so each buffer moves
# to its pin and the legaliser finds it the nearest free site.
set core [$block getCoreArea]
set side_patterns [concat $pins(east) $pins(west)]
foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $side_patterns {
        if {[string match $pattern [$bterm getName]]} {
            set matched 1
        }
    }
    set net [$bterm getNet]
    if {!$matched || $net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
}

# Repair and legalisation
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# Spare groups
# A level that has them from its first layout places them here, among the
# legalized cells, so that every later stage keeps them in their places.
if {$spare(at_placement)} {
    set spare_routed 0
    source [file join [file dirname [info script]] spare_groups.tcl]
    file mkdir [file join $flow_dir reports]
    report_groups [file join $flow_dir reports 3_place.spare_groups.rpt]
}

check_placement
check_supplies

# Timing at the slow corner
estimate_parasitics -placement
report_stage 3_place

write_stage 3_place
write_verilog [file join $flow_dir 3_place.v]
