# ============================================================================
# eco.tcl: timing repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage 5_route 1
set reports [file join $flow_dir reports]

# Parasitics of sign-off's own extraction, one file a corner, when given
if {[info exists ::env(ECO_SPEF_DIR)]} {
    foreach corner $::env(FLOW_CORNERS) {
        read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) $corner.spef]
    }
} else {
    extracted_parasitics 5_eco
}

# Edits, then routes only for the nets they touched
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
detailed_route -output_drc [file join $reports 5_eco.drc.rpt] -verbose 1

report_stage 5_eco
write_stage 5_eco
