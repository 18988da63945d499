# ============================================================================
# place.tcl: global placement, scan stitching and placement repair
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 2_3_scan_swap

# Port buffers
buffer_ports -inputs -outputs

# Global placement
global_placement -timing_driven -density $place(density) -pad_left 1 -pad_right 1

# Scan chains, then pins again beside the cells that they serve
source [file join [file dirname [info script]] scan_stitch.tcl]
place_pins -hor_layers $pins(horizontal_layer) -ver_layers $pins(vertical_layer) \
    -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

# Port buffers of the east and west edges beside their pins
# The placer pulls a port buffer toward its loads, which left up to 84 um of
# wire between an exchange pin and its buffer. A Liberty view models such a
# pin net as one capacitance, and misreads its delay, so each buffer moves
# to its pin and the legaliser finds it the nearest free site.
set block [ord::get_db_block]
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
check_placement
check_supplies

# Timing at the slow corner
estimate_parasitics -placement
report_stage 3_place

write_stage 3_place
write_verilog [file join $flow_dir 3_place.v]
