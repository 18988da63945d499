# ============================================================================
# mtf_refit.func.sdc: functional mode constraints
# ============================================================================

set sdc_mode func
set clk_period 1000
set axi_clk_period 2000
source [file join [file dirname [info script]] mtf_refit.clocks.sdc]

# Mode
# scan_en is held low in functional mode; scan shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mtf_refit.ports.sdc]
