# ============================================================================
# mtf_refit_spare.toml: sign-off configuration of release 1.2, the spares
# ============================================================================

include = ["signoff/mtf_refit.limits.toml", "signoff/mtf_refit.common.toml", "signoff/mtf_refit.power.toml"]

# RTL, testbench, model and cases of release 1.1, which the spares leave as
# they are: the design's own with the patches in eco/ applied, in a copy
# that make eco-src writes
design = "build/eco/src/design.json"

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------
[files]
synth = "build/eco/flow/1_synth/mtf_refit.v"
def   = "build/spare/flow/6_final.def"
gds   = "build/spare/flow/6_final.gds"

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Release 1.2 places spare cell groups in the routed database of release
# 1.1 before its fill, which make rebuilds and proves equal to that
# release's.
[frozen]
start  = "build/eco/flow/7_2_eco_route.def"
keep   = ["ports", "logic", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "the spare groups and their tie cells are added for later metal-only fixes; each input is tied low by the group's tie cell and each output is open, so none of them drives or loads a functional net"
except = ["spare_*"]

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
