# ============================================================================
# spare.tcl: spare cell groups in the routed database of release 1.1
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage [file normalize [file rootname $::env(SPARE_BASE)]] 1
set block [ord::get_db_block]
set reports [file join $flow_dir reports]
file mkdir $reports

set spare_routed 1
source [file join [file dirname [info script]] spare_groups.tcl]

write_stage 8_1_spare_place

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
global_route -end_incremental
detailed_route -output_drc [file join $reports 8_spare.drc.rpt] -verbose 1
extracted_parasitics 8_2_spare_route
report_stage 8_2_spare_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_groups [file join $reports 8_spare.groups.rpt]

set changes [open [file join $reports 8_spare.changes.rpt] w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        puts $changes "added    $name [[$inst getMaster] getName]"
        continue
    }
    lassign [dict get $base_cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        puts $changes "resized  $name $master [[$inst getMaster] getName]"
    }
    if {$location ne [$inst getLocation]} {
        puts $changes "moved    $name"
    }
}
close $changes

write_stage 8_2_spare_route

# Existing nets that the router wired again, each with the nearest spare
exec python3 scripts/rerouted_nets.py --before [file rootname $::env(SPARE_BASE)].def \
    --after [file join $flow_dir 8_2_spare_route.def] --new-pattern "$spare(prefix).*" --cells "$spare(prefix).*" \
    --report [file join $reports 8_spare.rerouted.rpt] >@ stdout
