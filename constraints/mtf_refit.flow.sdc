# ============================================================================
# mtf_refit.flow.sdc: layout constraints covering both modes
# ============================================================================

# Functional timing with scan_en left free, so that the shift paths between
# flops also get hold repair. Sign-off holds scan_en in each mode instead.
set sdc_mode func
set clk_period 1000
set axi_clk_period 2000
source [file join [file dirname [info script]] mtf_refit.clocks.sdc]
source [file join [file dirname [info script]] mtf_refit.ports.sdc]
