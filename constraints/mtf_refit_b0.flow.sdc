# ============================================================================
# mtf_refit_b0.flow.sdc: layout constraints of revision B0
# ============================================================================

source [file join [file dirname [info script]] mtf_refit.flow.sdc]

# Scan enable
# scan_en changes only with the tester clock: the chip holds it low in func,
# and shift runs at 10 ns with half the period as the port's budget. The
# layout gives it that budget, 5 ns, over ten core clock periods, in place
# of half a core clock period, which no mode asks of it and which sized its
# tree of over 12,000 loads. The shift and capture paths between flops stay
# timed, with scan_en free, so that both keep their hold repair.
set shift_period 10000
inputs_within $core [expr {$shift_period / 2.0}] [get_ports scan_en]
foreach {clock period} [list clk $clk_period axi_clk $axi_clk_period] {
    set cycles [expr {int($shift_period / $period)}]
    set_multicycle_path -setup -end $cycles -from [get_ports scan_en] -to [get_clocks $clock]
    set_multicycle_path -hold -end [expr {$cycles - 1}] -from [get_ports scan_en] -to [get_clocks $clock]
}
