# ============================================================================
# mtf_refit_b0.toml: sign-off configuration of block revision B0
# ============================================================================

include = ["signoff/mtf_refit_b0.limits.toml", "signoff/mtf_refit.common.toml", "signoff/mtf_refit.power.toml"]

# RTL, testbench, model and cases of revision B0: release 1.3's with the
# revision patches and the mends applied, in a copy that make b0-src writes
design = "$src/design.json"

# The copy of the sources and the flow folder. Release 1.3's power in the
# same window is measured with -D src=build/metal/src -D flow=build/metal/flow.
[vars]
src  = "build/b0/src"
flow = "build/b0/flow"

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------
[files]
synth = "$flow/1_synth/mtf_refit.v"
def   = "$flow/6_final.def"
gds   = "$flow/6_final.gds"

# ----------------------------------------------------------------------------
# Drop-in replacement
# ----------------------------------------------------------------------------
# B0 takes release 1.3's slot in the processor, so its ports, pin shapes,
# pin order and outline are those of release 1.3's final layout.
[frozen]
start = "build/metal/flow/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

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
patch = "$src/faults/farthest_bank_return_register.patch"
fails = "bench:run/case=workload,cases=cases"
needs = ["$src/tests/cases/*/*.hex"]

# A core reset that clears the staging register loses the low half of a
# table word written across it.
[[fault]]
patch = "$src/faults/staging_cleared_by_core_reset.patch"
fails = "bench:run/case=reset_core,cases=cases"
needs = ["$src/tests/cases/*/*.hex"]

# A vertex counter that never increments leaves VERTICES at 0.
[[fault]]
patch = "$src/faults/vertices_counter_stopped.patch"
fails = "bench:run/case=workload,cases=cases"
needs = ["$src/tests/cases/*/*.hex"]

# OWN_DROP's clear left unconnected keeps the counter through a clear write.
[[fault]]
patch = "$src/faults/drop_clear_unconnected.patch"
fails = "bench:run/case=reset_both,cases=cases"
needs = ["$src/tests/cases/*/*.hex"]

# A table access answered one axi_clk cycle late misses the response time
# of the specification, with no other change at the ports.
[[fault]]
patch = "$src/faults/response_one_cycle_late.patch"
fails = "bench:run/case=tables,cases=cases"
needs = ["$src/tests/cases/*/*.hex"]

# Lane 1 skipping every other entry opportunity leaves opportunities empty
# while seeds of their crossing wait.
[[fault]]
patch = "$src/faults/entry_opportunity_skipped.patch"
fails = "bench:run/case=workload,cases=cases"
needs = ["$src/tests/cases/*/*.hex"]

# The table write enables without the AXI reset gate write the cleared
# word as zero when the reset is seen after the core issued the high half.
[[fault]]
patch = "$src/faults/table_write_after_axi_reset.patch"
fails = "bench:run/case=reset_axi,cases=cases"
needs = ["$src/tests/cases/*/*.hex"]

# A refused neighbor strobe that leaves the open crossing open stores the
# words after it, and a stub of quality 15 takes rank 0.
[[fault]]
patch = "$src/faults/refused_strobe_keeps_crossing.patch"
fails = "bench:run/case=neighbor,cases=cases"
needs = ["$src/tests/cases/*/*.hex"]

# Without the phase counter's reset, control outputs stay unknown after reset.
[[fault]]
patch   = "$src/faults/phase_without_reset.patch"
command = "make b0-reset-check"
says    = "unknown control output"
