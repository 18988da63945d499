# ============================================================================
# mtf_refit_metal.toml: sign-off configuration of release 1.3
# ============================================================================

include = ["signoff/mtf_refit.limits.toml", "signoff/mtf_refit.common.toml", "signoff/mtf_refit.power.toml"]

# RTL, testbench, model and cases of release 1.3: the design's own with the
# patches in eco/ applied, in a copy that make metal-src writes
design = "build/metal/src/design.json"

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------
[files]
synth = "build/metal/flow/1_synth/mtf_refit.v"
def   = "build/metal/flow/6_final.def"
gds   = "build/metal/flow/6_final.gds"

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Release 1.3 connects spare gates of release 1.2's final layout in the
# metal and via layers alone. Every cell, fill and tap stays in its place,
# and the chip grid's layers are kept as released.
[frozen]
start  = "build/spare/flow/6_final.def"
keep   = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------
# The faults of the earlier releases and the change's own, each planted in
# the copy. Sign-off copies built files of over 1 MB only when a fault needs
# them, so every bench fault lists the case files, and the tables, dense and
# overflow runs find theirs. The reset check reads no case.

# One more register on the farthest bank's return path must fail the bench:
# the lookup assertion fires and the table read-back of that bank is late.
[[fault]]
patch = "build/metal/src/faults/farthest_bank_return_register.patch"
fails = "bench:run/case=workload,cases=cases"
needs = ["build/metal/src/tests/cases/*/*.hex"]

# A core reset that clears the staging register loses the low half of a
# table word written across it.
[[fault]]
patch = "build/metal/src/faults/staging_cleared_by_core_reset.patch"
fails = "bench:run/case=reset_core,cases=cases"
needs = ["build/metal/src/tests/cases/*/*.hex"]

# A vertex counter that never increments leaves VERTICES at 0.
[[fault]]
patch = "build/metal/src/faults/vertices_counter_stopped.patch"
fails = "bench:run/case=workload,cases=cases"
needs = ["build/metal/src/tests/cases/*/*.hex"]

# OWN_DROP's clear left unconnected keeps the counter through a clear write.
[[fault]]
patch = "build/metal/src/faults/drop_clear_unconnected.patch"
fails = "bench:run/case=reset_both,cases=cases"
needs = ["build/metal/src/tests/cases/*/*.hex"]

# A table access answered one axi_clk cycle late misses the response time
# of the specification, with no other change at the ports.
[[fault]]
patch = "build/metal/src/faults/response_one_cycle_late.patch"
fails = "bench:run/case=tables,cases=cases"
needs = ["build/metal/src/tests/cases/*/*.hex"]

# Lane 1 skipping every other entry opportunity leaves opportunities empty
# while seeds of their crossing wait.
[[fault]]
patch = "build/metal/src/faults/entry_opportunity_skipped.patch"
fails = "bench:run/case=workload,cases=cases"
needs = ["build/metal/src/tests/cases/*/*.hex"]

# Without the phase counter's reset, control outputs stay unknown after reset.
[[fault]]
patch   = "build/metal/src/faults/phase_without_reset.patch"
command = "make metal-reset-check"
says    = "unknown control output"
