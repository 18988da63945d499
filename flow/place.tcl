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
