# ============================================================================
# mtf_refit_eco.toml: sign-off configuration of release 1.1, the ECO
# ============================================================================

include = ["signoff/mtf_refit.limits.toml", "signoff/mtf_refit.common.toml", "signoff/mtf_refit.power.toml"]

# RTL, testbench, model and cases of release 1.1: the design's own with the
# patches in eco/ applied, in a copy that make eco-src writes
design = "build/eco/src/design.json"

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------
[files]
synth = "build/eco/flow/1_synth/mtf_refit.v"
def   = "build/eco/flow/6_final.def"
gds   = "build/eco/flow/6_final.gds"

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Release 1.1 is an ECO on the routed database of release 1.0, which make
# builds from the RTL in rtl/ and proves equal to that release's.
[frozen]
start = "build/flow/5_route.def"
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
# Verification
# ----------------------------------------------------------------------------
# The faults of release 1.0 and the ECO's own, each planted in the copy

# One more register on the farthest bank's return path must fail the bench:
# the lookup assertion fires and the table read-back of that bank is late.
[[fault]]
patch = "build/eco/src/faults/farthest_bank_return_register.patch"
fails = "bench"

# A core reset that clears the staging register loses the low half of a
# table word written across it.
[[fault]]
patch = "build/eco/src/faults/staging_cleared_by_core_reset.patch"
fails = "bench"

# A vertex counter that never increments leaves VERTICES at 0.
[[fault]]
patch = "build/eco/src/faults/vertices_counter_stopped.patch"
fails = "bench"

# Without the phase counter's reset, control outputs stay unknown after reset.
[[fault]]
patch   = "build/eco/src/faults/phase_without_reset.patch"
command = "make eco-reset-check"
says    = "unknown control output"
