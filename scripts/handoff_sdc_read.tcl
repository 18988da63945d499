# ============================================================================
# handoff_sdc_read.tcl: hand-off SDC read on the netlist alone
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIBS_$::env(SDC_CORNER)) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(TOP)

# Everything the reader reports between the two markers is held against
# the SDC.
puts "SDC READ BEGIN"
read_sdc $::env(SDC_FILE)
puts "SDC READ END clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
