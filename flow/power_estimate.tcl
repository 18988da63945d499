# ============================================================================
# power_estimate.tcl: a stage's power on a sign-off run's activity
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(ESTIMATE_STAGE)
read_libraries
read_def [file join $flow_dir $stage.def]
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_constraints
set_propagated_clock [all_clocks]

# Parasitics: extracted after routing, else estimated from the placement
set spef [file join $flow_dir $stage.spef]
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Activity of the sign-off run, on every pin whose name it knows; the rest
# is propagated from the annotated pins.
namespace eval ::so {}
source $::env(ESTIMATE_ACTIVITY)

set table [open $::env(ESTIMATE_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
        {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
