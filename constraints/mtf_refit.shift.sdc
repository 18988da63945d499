# ============================================================================
# mtf_refit.shift.sdc: scan shift mode constraints
# ============================================================================

# The tester drives both clock ports at 100 MHz in step.
set sdc_mode shift
set clk_period 10000
set axi_clk_period 10000
source [file join [file dirname [info script]] mtf_refit.clocks.sdc]

# Mode
# scan_en is held high while the chains shift; capture is timed in func.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] mtf_refit.ports.sdc]
