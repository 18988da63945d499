# ============================================================================
# timing_model.tcl: Liberty view of the routed block, one corner
# ============================================================================

# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output delays.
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

set ::timing_view 1
set ::clock_tree_built 1
read_sdc constraints/mtf_refit.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name mtf_refit_$corner $::env(VIEW_LIB)
