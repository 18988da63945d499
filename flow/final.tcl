# ============================================================================
# final.tcl: fill, checks and the hand-off views
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_stage $::env(FINAL_FROM) 1
set reports [file join $flow_dir reports]

# Fill
# Decap cells go in first, then plain fillers close the rows.
# Each threshold flavour has its own fillers, since the implant must match.
set fillers {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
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
