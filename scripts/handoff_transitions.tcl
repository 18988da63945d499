# ============================================================================
# handoff_transitions.tcl: input transitions from the specified port drivers
# ============================================================================

# The timing model holds one value a check at each input, so it is written
# at the transition that the interface's driver gives each pin. A driving
# cell overrides any input transition once set, so the transitions are taken
# here, in a session of their own.
set corner $::env(VIEW_CORNER)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

if {$corner eq "SS"} {
    set libraries $::env(LIBS_SLOW)
} else {
    set libraries $::env(LIBS_FAST)
}
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
    read_liberty $lib
}

read_def $::env(VIEW_DEF)

set ::clock_tree_built 1
read_sdc constraints/mtf_refit.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# Transitions at the port, clock ports included
set channel [open $::env(VIEW_TRANSITIONS) w]
foreach port [all_inputs] {
    set name [get_full_name $port]
    foreach min_max {max min} {
        foreach edge {rise fall} {
            set slew [get_property $port slew_${min_max}_$edge]
            puts $channel [format "set_input_transition -%s -%s %.3f \[get_ports {%s}\]" $edge $min_max $slew $name]
        }
    }
}
close $channel
