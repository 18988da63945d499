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
