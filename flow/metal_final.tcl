# ============================================================================
# metal_final.tcl: checks and hand-off views of the metal-only change
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The change keeps release 1.2's cells, fill and taps, so nothing is filled
# again; the routed layout comes from the DEF of the routing stage.
read_libraries
read_def $::env(FINAL_INPUT)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
routing_layers
check_placement

# Checks
check_power_grid -net VDD
check_power_grid -net VSS
extracted_parasitics 6_final
report_stage 6_final

# Views
write_stage 6_final
write_verilog [file join $flow_dir 6_final.v]
write_verilog -include_pwr_gnd [file join $flow_dir 6_final.pg.v]
write_sdc [file join $flow_dir 6_final.sdc]
write_abstract_lef [file join $flow_dir 6_final.lef]

# Slack of the paths through the change's new nets, setup at the slow
# corner and hold at the fast one
set report [open [file join $flow_dir reports 9_metal.paths.rpt] w]
puts $report [format "%-26s %7s %9s %9s %9s %9s  %-44s %s" net "wire um" "arrival" "required" "setup SS" "hold FF" "worst setup start" "end"]
foreach name [split [string trim [read_file [file join $flow_dir reports 9_metal.new_nets.rpt]]] "\n"] {
    set late [lindex [find_timing_paths -through [get_nets $name] -path_delay max -corner slow] 0]
    set early [lindex [find_timing_paths -through [get_nets $name] -path_delay min -corner fast] 0]
    set wire [[ord::get_db_block] findNet $name]
    set length [expr {[$wire getWire] eq "NULL" ? 0.0 : [ord::dbu_to_microns [[$wire getWire] getLength]]}]
    # The revision bits' value nets are constant, so no path runs through them.
    if {$late eq "" || $early eq ""} {
        puts $report [format "%-26s %7.1f %9s %9s %9s %9s  %s" $name $length - - untimed untimed "constant"]
        continue
    }
    puts $report [format "%-26s %7.1f %9.1f %9.1f %9.1f %9.1f  %-44s %s" $name $length \
        [sta::time_sta_ui [$late arrival]] [sta::time_sta_ui [$late required]] \
        [sta::time_sta_ui [$late slack]] [sta::time_sta_ui [$early slack]] \
        [get_full_name [[$late startpoint] pin]] [get_full_name [[$late endpoint] pin]]]
}
close $report
puts [read_file [file join $flow_dir reports 9_metal.paths.rpt]]

# Existing nets that the change wired again
exec python3 scripts/rerouted_nets.py --before [file normalize [file rootname $::env(METAL_BASE)]].def \
    --after [file join $flow_dir 6_final.def] --new-pattern ".*" \
    --report [file join $flow_dir reports 9_metal.rerouted.rpt] >@ stdout
