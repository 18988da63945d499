# ============================================================================
# mtf_refit.clocks.sdc: clocks, uncertainty and derates
# ============================================================================

# Clocks
# axi_clk is clk divided by two outside the block, so both are created on
# their ports with rising edges together and every path between them is timed.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_clk_period \
    -waveform [list 0 [expr {$axi_clk_period / 2.0}]] [get_ports axi_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock pins may arrive up to 20 ps apart, as section 2 of the
# integration notes allows, so paths between the clocks carry that skew on
# top of the 30 and 8 ps.
set_clock_uncertainty -setup 50 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 50 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 28 -from [get_clocks axi_clk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they get twice the derate.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only
