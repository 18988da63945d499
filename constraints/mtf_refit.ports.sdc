# ============================================================================
# mtf_refit.ports.sdc: port drivers, loads and budgets
# ============================================================================

# Drivers and loads
# A timing view for the chip leaves the driver out, because the view's arcs
# would otherwise carry it twice once the chip's own driver is added.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets
# External delays in ps, counted from the mean clock arrival at the
# registers. In shift mode every port gets half the tester period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

proc budget {functional} {
    if {$::sdc_mode eq "shift"} {
        return [expr {$::clk_period / 2.0}]
    }
    return $functional
}

proc inputs_within {reference delay ports} {
    set_input_delay {*}$reference -max $delay $ports
    set_input_delay {*}$reference -min 0 $ports
}

proc outputs_within {reference delay ports} {
    set_output_delay {*}$reference -max $delay $ports
    set_output_delay {*}$reference -min 0 $ports
}

# Stub streams
inputs_within $core [budget 450] [get_ports {stub_valid* stub_data* stub_xing}]

# Exchange port
inputs_within $core [budget 650] [get_ports {xchg_in_valid* xchg_in_data* xchg_in_xing}]
outputs_within $core [budget 650] [get_ports {xchg_out_valid* xchg_out_data* xchg_out_xing}]

# Track and vertex streams
outputs_within $core [budget 400] [get_ports {trk_valid trk_data* vtx_valid vtx_data*}]

# AXI4-Lite slave
inputs_within $axi [budget 900] [get_ports -filter "direction == input" s_axi_*]
outputs_within $axi [budget 900] [get_ports -filter "direction == output" s_axi_*]

# Resets
inputs_within $core [budget 400] [get_ports rst_n]
inputs_within $axi [budget 900] [get_ports axi_rst_n]

# Scan
# Both clock ports carry the one tester clock in shift, so every chain's
# ports are given against clk.
inputs_within $core [budget [expr {$clk_period / 2.0}]] [get_ports {scan_en scan_in*}]
outputs_within $core [budget [expr {$clk_period / 2.0}]] [get_ports scan_out*]
