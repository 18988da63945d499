# ============================================================================
# handoff_sdc.tcl: functional constraints of the routed block, one file
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# Both corners, as in the flow, so that each budget's reference register is
# the one nearest the mean clock arrival at either corner.
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}

read_def $::env(VIEW_DEF)

# Parasitics go in ahead of the constraints, which measure the clock
# arrivals while they are read.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(VIEW_SPEF)
}

set ::clock_tree_built 1
read_sdc constraints/mtf_refit.func.sdc
set_propagated_clock [all_clocks]

# Written form
# write_sdc names the library of each driving cell, which is the slow one
# with both corners loaded, so the name is dropped and the cell is found in
# whichever corner the reader loads.
set written $::env(VIEW_SDC).written
write_sdc -no_timestamp $written
set channel [open $written]
set text [read $channel]
close $channel
file delete $written

regsub -all -line {^set_driving_cell -library \S+} $text {set_driving_cell} text

set channel [open $::env(VIEW_SDC) w]
puts $channel "# mtf_refit functional mode, routed block"
puts -nonewline $channel $text
close $channel
