# ============================================================================
# mtf_refit.toml: sign-off configuration of release 1.0
# ============================================================================

include = ["signoff/mtf_refit.limits.toml", "signoff/mtf_refit.common.toml", "signoff/mtf_refit.power.toml"]
design  = "design.json"

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/1_synth/mtf_refit.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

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

# Without the phase counter's reset, control outputs stay unknown after reset.
[[fault]]
patch   = "tests/faults/phase_without_reset.patch"
command = "make reset-check"
says    = "unknown control output"
