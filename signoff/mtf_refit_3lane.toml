# ============================================================================
# mtf_refit_3lane.toml: sign-off configuration of the three-lane derivative
# ============================================================================

include = ["signoff/mtf_refit_3lane.limits.toml", "signoff/mtf_refit.common.toml", "signoff/mtf_refit_3lane.power.toml"]

# RTL, testbench, model and cases of the derivative: release 1.3's with the
# patches in derivative/ applied, in a copy that make three-lane-src writes
design = "build/three_lane/src/design.json"

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------
[files]
synth = "build/three_lane/flow/1_synth/mtf_refit.v"
def   = "build/three_lane/flow/6_final.def"
gds   = "build/three_lane/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------
