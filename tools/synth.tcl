# ============================================================================
# synth.tcl: synthesis of mtf_refit at the slow corner
# ============================================================================

set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries: cells first, since the first sets the units, macros last
foreach lib [concat $::env(LIBS_SLOW) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)]

# Cells barred
# DFFHQx4 has no scan twin, and the other plain flops would need a mux
# before the scan swap, so only DFFHQN flops may be mapped.
set_dont_use $::env(DONT_USE)

# Registers
# Registers stay as the RTL names them, with the same polarity, so that the
# scan swap, the equivalence check and the sign-off RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Hierarchy
# Units keep their borders only for counting: logic is still optimised
# across them, and the netlist is written flat with unit prefixes.
set_keep_hierarchy -all -across

# Design
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
foreach {name value} $::env(RTL_PARAMETERS) {
    read_rtl -parameter $name=$value
}
set_reset_inputs {rst_n axi_rst_n}
link_design
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Revision cells
# Each revision bit has a tie-high and a tie-low cell, and only one of them
# drives the bit, so that a metal-only change can step the revision. Both
# cells are kept, and so is the bit's net, which keeps its name and is not
# folded into the read data. A design without the wrapper matches nothing.
set revision_cells [get_cells -quiet */u_revision/*]
if {[llength $revision_cells] > 0} {
    set_dont_touch $revision_cells
    set_dont_touch [get_nets -of_objects [get_pins */u_revision/revision*]]
}

# Build
# Aimed at 90% of the period: at the full period the lanes' multiplier
# stages missed by about 100 ps after placement.
set_layout_estimate -figures {aim 0.9}
set power_weight [expr {[info exists ::env(SYNTH_POWER)] ? $::env(SYNTH_POWER) : 0}]
if {$power_weight > 0 && [info exists ::env(SYNTH_ACTIVITY)] && $::env(SYNTH_ACTIVITY) ne ""} {
    read_activity -scope $::env(SYNTH_ACTIVITY_SCOPE) $::env(SYNTH_ACTIVITY)
}
if {$power_weight > 0} {
    synthesize -stages $out/stages -power $power_weight
} else {
    synthesize -stages $out/stages
}

# Results
write_netlist -flat -paths $out/mtf_refit.v
write_netlist $out/mtf_refit.hier.v
report_cell_usage > $out/cell_usage.rpt
report_cell_usage -flat > $out/cell_usage_flat.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
