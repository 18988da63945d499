# ============================================================================
# mtf_refit.toml: sign-off configuration of the block
# ============================================================================

include = "signoff/mtf_refit.limits.toml"
design = "design.json"

# axi_clk is clk divided by two outside, rising with every other clk edge.
related_clocks = [["clk", "axi_clk"]]

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/1_synth/mtf_refit.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mtf_refit.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mtf_refit.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the specification beyond the locked ones
# ----------------------------------------------------------------------------
[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name     = "axi_rst_n"
modes    = ["func"]
input_ns = [0.0, 0.90]

[[timing.port]]
name       = ["scan_en", "scan_in*", "scan_out*"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# In func the chains are idle, and their ports keep half the clk period.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Run-time Liberty copies without power tables (scripts/strip_macro_power.py),
# so that each macro counts at the specified 3 mW alone.
[[macro]]
name  = "fakeram_256x64"
lib   = { slow = "build/flow/macros/fakeram_256x64.lib", typical = "build/flow/macros/fakeram_256x64.lib", fast = "build/flow/macros/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
lib   = { slow = "build/flow/macros/fakeregfile_128x64.lib", typical = "build/flow/macros/fakeregfile_128x64.lib", fast = "build/flow/macros/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Logic inserted by the layout
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after the first placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Release 1.1 is an ECO on the routed database of release 1.0, which
# make base-route builds again and proves equal to it.
[frozen]
start = "build/base/flow/5_route.def"
keep  = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "the VERTICES counter's flops join the clk tree on a new leaf buffer, a copy of the nearest one fed from the same net, and the cells removed are gates and buffers of the old read-data cones of s_axi_rdata[15:0], which the new cones replace"
# Cells that the ECO adds to the tree or removes: written by scripts/frozen_except.py
except = [
    "eco_clock_leaf_clk",
    "vertices_count[0]$_SDFFE_PP0P_",
    "vertices_count[10]$_SDFFE_PP0P_",
    "vertices_count[11]$_SDFFE_PP0P_",
    "vertices_count[12]$_SDFFE_PP0P_",
    "vertices_count[13]$_SDFFE_PP0P_",
    "vertices_count[14]$_SDFFE_PP0P_",
    "vertices_count[15]$_SDFFE_PP0P_",
    "vertices_count[1]$_SDFFE_PP0P_",
    "vertices_count[2]$_SDFFE_PP0P_",
    "vertices_count[3]$_SDFFE_PP0P_",
    "vertices_count[4]$_SDFFE_PP0P_",
    "vertices_count[5]$_SDFFE_PP0P_",
    "vertices_count[6]$_SDFFE_PP0P_",
    "vertices_count[7]$_SDFFE_PP0P_",
    "vertices_count[8]$_SDFFE_PP0P_",
    "vertices_count[9]$_SDFFE_PP0P_",
    "hold20006",
    "hold20008",
    "hold20009",
    "hold20211",
    "hold20214",
    "hold20215",
    "hold20216",
    "hold20218",
    "hold20220",
    "hold20221",
    "hold20222",
    "hold20224",
    "hold20225",
    "hold20228",
    "hold20231",
    "hold9010",
    "hold9011",
    "hold9049",
    "hold9063",
    "hold9067",
    "hold9093",
    "hold9105",
    "hold9109",
    "hold9123",
    "hold9127",
    "hold9137",
    "hold9149",
    "hold9153",
    "hold9177",
    "hold9192",
    "hold9204",
    "hold9217",
    "rebuffer1571",
    "rebuffer2214",
    "rebuffer2215",
    "rebuffer917",
    "u_axi_regs._0333_",
    "u_axi_regs._0334_",
    "u_axi_regs._0335_",
    "u_axi_regs._0336_",
    "u_axi_regs._0338_",
    "u_axi_regs._0339_",
    "u_axi_regs._0341_",
    "u_axi_regs._0342_",
    "u_axi_regs._0343_",
    "u_axi_regs._0346_",
    "u_axi_regs._0347_",
    "u_axi_regs._0348_",
    "u_axi_regs._0349_",
    "u_axi_regs._0350_",
    "u_axi_regs._0351_",
    "u_axi_regs._0353_",
    "u_axi_regs._0354_",
    "u_axi_regs._0355_",
    "u_axi_regs._0356_",
    "u_axi_regs._0357_",
    "u_axi_regs._0358_",
    "u_axi_regs._0359_",
    "u_axi_regs._0360_",
    "u_axi_regs._0361_",
    "u_axi_regs._0362_",
    "u_axi_regs._0363_",
    "u_axi_regs._0364_",
    "u_axi_regs._0365_",
    "u_axi_regs._0366_",
    "u_axi_regs._0367_",
    "u_axi_regs._0368_",
    "u_axi_regs._0369_",
    "u_axi_regs._0370_",
    "u_axi_regs._0372_",
    "u_axi_regs._0373_",
    "u_axi_regs._0374_",
    "u_axi_regs._0375_",
    "u_axi_regs._0376_",
    "u_axi_regs._0377_",
    "u_axi_regs._0378_",
    "u_axi_regs._0379_",
    "u_axi_regs._0380_",
    "u_axi_regs._0381_",
    "u_axi_regs._0382_",
    "u_axi_regs._0383_",
    "u_axi_regs._0384_",
    "u_axi_regs._0385_",
    "u_axi_regs._0386_",
    "u_axi_regs._0387_",
    "u_axi_regs._0388_",
    "u_axi_regs._0389_",
    "u_axi_regs._0390_",
    "u_axi_regs._0391_",
    "u_axi_regs._0392_",
    "u_axi_regs._0393_",
    "u_axi_regs._0394_",
    "u_axi_regs._0395_",
    "u_axi_regs._0396_",
    "u_axi_regs._0397_",
    "u_axi_regs._0398_",
    "u_axi_regs._0399_",
    "u_axi_regs._0400_",
    "u_axi_regs._0401_",
    "u_axi_regs._0402_",
    "u_axi_regs._0403_",
    "u_axi_regs._0404_",
    "u_axi_regs._0405_",
    "u_axi_regs._0406_",
    "u_axi_regs._0407_",
    "u_axi_regs._0408_",
    "u_axi_regs._0409_",
    "u_axi_regs._0410_",
    "u_axi_regs._0411_",
    "u_axi_regs._0412_",
    "u_axi_regs._0413_",
    "u_axi_regs._0414_",
    "u_axi_regs._0415_",
    "u_axi_regs._0416_",
    "u_axi_regs._0417_",
]
# End of the ECO's cells

# ----------------------------------------------------------------------------
# Logic structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
    "xchg_in_data[26]", "xchg_in_data[27]", "xchg_in_data[28]", "xchg_in_data[29]", "xchg_in_data[30]", "xchg_in_data[31]",
    "xchg_in_data[58]", "xchg_in_data[59]", "xchg_in_data[60]", "xchg_in_data[61]", "xchg_in_data[62]", "xchg_in_data[63]",
    "xchg_in_data[90]", "xchg_in_data[91]", "xchg_in_data[92]", "xchg_in_data[93]", "xchg_in_data[94]", "xchg_in_data[95]",
    "xchg_in_data[122]", "xchg_in_data[123]", "xchg_in_data[124]", "xchg_in_data[125]", "xchg_in_data[126]", "xchg_in_data[127]",
    "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]",
]
reason = "a stub word's bits 31:26 are ignored, and so are bits 1:0 of the AXI4-Lite byte addresses (mtf_refit interface, sections 2.1 and 3.1)"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Feed points at the chip's bump sites over the block: a 40 um lattice with
# VDD and VSS in a checkerboard, three points across each bump's footprint on
# the M9 strap of its net. Written by scripts/bump_sources.tcl with
# BUMP_PITCH=40 on the routed DEF.
[power]
sources.VDD = [
    ["M9", 7.600, 6.000],
    ["M9", 7.600, 10.000],
    ["M9", 7.600, 14.000],
    ["M9", 7.600, 86.000],
    ["M9", 7.600, 90.000],
    ["M9", 7.600, 94.000],
    ["M9", 47.600, 46.000],
    ["M9", 47.600, 50.000],
    ["M9", 47.600, 54.000],
    ["M9", 47.600, 126.000],
    ["M9", 47.600, 130.000],
    ["M9", 47.600, 134.000],
    ["M9", 87.600, 6.000],
    ["M9", 87.600, 10.000],
    ["M9", 87.600, 14.000],
    ["M9", 87.600, 86.000],
    ["M9", 87.600, 90.000],
    ["M9", 87.600, 94.000],
    ["M9", 127.600, 46.000],
    ["M9", 127.600, 50.000],
    ["M9", 127.600, 54.000],
    ["M9", 127.600, 126.000],
    ["M9", 127.600, 130.000],
    ["M9", 127.600, 134.000],
    ["M9", 167.600, 6.000],
    ["M9", 167.600, 10.000],
    ["M9", 167.600, 14.000],
    ["M9", 167.600, 86.000],
    ["M9", 167.600, 90.000],
    ["M9", 167.600, 94.000],
]
sources.VSS = [
    ["M9", 12.400, 46.000],
    ["M9", 12.400, 50.000],
    ["M9", 12.400, 54.000],
    ["M9", 12.400, 126.000],
    ["M9", 12.400, 130.000],
    ["M9", 12.400, 134.000],
    ["M9", 52.400, 6.000],
    ["M9", 52.400, 10.000],
    ["M9", 52.400, 14.000],
    ["M9", 52.400, 86.000],
    ["M9", 52.400, 90.000],
    ["M9", 52.400, 94.000],
    ["M9", 92.400, 46.000],
    ["M9", 92.400, 50.000],
    ["M9", 92.400, 54.000],
    ["M9", 92.400, 126.000],
    ["M9", 92.400, 130.000],
    ["M9", 92.400, 134.000],
    ["M9", 132.400, 6.000],
    ["M9", 132.400, 10.000],
    ["M9", 132.400, 14.000],
    ["M9", 132.400, 86.000],
    ["M9", 132.400, 90.000],
    ["M9", 132.400, 94.000],
    ["M9", 172.400, 46.000],
    ["M9", 172.400, 50.000],
    ["M9", 172.400, 54.000],
    ["M9", 172.400, 126.000],
    ["M9", 172.400, 130.000],
    ["M9", 172.400, 134.000],
]

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------

# One more register on the farthest bank's return path must fail the bench:
# the lookup assertion fires and the table read-back of that bank is late.
[[fault]]
patch = "tests/faults/farthest_bank_return_register.patch"
fails = "bench"

# A core reset that clears the staging register loses the low half of a
# table word written across it.
[[fault]]
patch = "tests/faults/staging_cleared_by_core_reset.patch"
fails = "bench"

# A vertex counter that never increments leaves VERTICES at 0.
[[fault]]
patch = "tests/faults/vertices_counter_stopped.patch"
fails = "bench"

# Without the phase counter's reset, control outputs stay unknown after reset.
[[fault]]
patch   = "tests/faults/phase_without_reset.patch"
command = "make reset-check"
says    = "unknown control output"
