# ============================================================================
# mtf_refit_b0_whole_run.toml: B0's power over the whole workload run
# ============================================================================

# B0's layout under the block's limits, which set no power window, for the
# average power of the whole workload run, half of it table preload with
# the lanes idle. Run with --only bench,power,ir; B0 is signed off by
# signoff/mtf_refit_b0.toml.
include = ["signoff/mtf_refit.limits.toml", "signoff/mtf_refit.common.toml", "signoff/mtf_refit.power.toml"]
design  = "build/b0/src/design.json"

[files]
synth = "build/b0/flow/1_synth/mtf_refit.v"
def   = "build/b0/flow/6_final.def"
gds   = "build/b0/flow/6_final.gds"

[power]
workload = "case=workload,cases=cases"
