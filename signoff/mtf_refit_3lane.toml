# ============================================================================
# mtf_refit_3lane.toml: sign-off configuration of the three-lane derivative
# ============================================================================

include = ["signoff/mtf_refit_3lane.limits.toml", "signoff/mtf_refit.common.toml", "signoff/mtf_refit_3lane.power.toml"]

# RTL, testbench, model and cases of the derivative: release 1.3's with the
# patches in derivative/ and the mends applied, in a copy that make
# three-lane-src writes
design = "build/three_lane/src/design.json"

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------
[files]
synth = "build/three_lane/flow/1_synth/mtf_refit.v"
def   = "build/three_lane/flow/6_final.def"
gds   = "build/three_lane/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Drop-in replacement
# ----------------------------------------------------------------------------
# Release 2.2 takes release 2.0's slot in the processor, so its ports, pin
# shapes, pin order and outline are those of release 2.0's final layout.
[frozen]
start = "build/release_2_0/flow/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------------
# The faults of release 1.3, the derivative's own and those that undo the
# mends, each planted in the copy. Sign-off copies built files of over 1 MB
# only when a fault needs them, so every bench fault lists the case files,
# and the tables, dense and overflow runs find theirs. The reset check reads no case.

# One more register on the farthest bank's return path must fail the bench:
# the lookup assertion fires and the table read-back of that bank is late.
[[fault]]
patch = "build/three_lane/src/faults/farthest_bank_return_register.patch"
fails = "bench:run/case=workload,cases=cases"
needs = ["build/three_lane/src/tests/cases/*/*.hex"]

# A core reset that clears the staging register loses the low half of a
# table word written across it.
[[fault]]
patch = "build/three_lane/src/faults/staging_cleared_by_core_reset.patch"
fails = "bench:run/case=reset_core,cases=cases"
needs = ["build/three_lane/src/tests/cases/*/*.hex"]

# A vertex counter that never increments leaves VERTICES at 0.
[[fault]]
patch = "build/three_lane/src/faults/vertices_counter_stopped.patch"
fails = "bench:run/case=workload,cases=cases"
needs = ["build/three_lane/src/tests/cases/*/*.hex"]

# OWN_DROP's clear left unconnected keeps the counter through a clear write.
[[fault]]
patch = "build/three_lane/src/faults/drop_clear_unconnected.patch"
fails = "bench:run/case=reset_both,cases=cases"
needs = ["build/three_lane/src/tests/cases/*/*.hex"]

# A table access that does not wait for lane 2's slot takes a bank in a
# cycle in which lane 2 reads it, so that lane reads the accessed word and
# its track is wrong. The live table run reads and writes every bank while
# the lanes run at full rate, with no reset.
[[fault]]
patch = "build/three_lane/src/faults/table_access_in_lane_slot.patch"
fails = "bench:run/case=table_live,cases=cases"
needs = ["build/three_lane/src/tests/cases/*/*.hex"]

# A table access answered one axi_clk cycle late misses the response time
# of the specification, with no other change at the ports.
[[fault]]
patch = "build/three_lane/src/faults/response_one_cycle_late.patch"
fails = "bench:run/case=tables,cases=cases"
needs = ["build/three_lane/src/tests/cases/*/*.hex"]

# Lane 1 skipping every other entry opportunity leaves opportunities empty
# while seeds of their crossing wait.
[[fault]]
patch = "build/three_lane/src/faults/entry_opportunity_skipped.patch"
fails = "bench:run/case=workload,cases=cases"
needs = ["build/three_lane/src/tests/cases/*/*.hex"]

# The table write enables without the AXI reset gate write the cleared
# word as zero when the reset is seen after the core issued the high half.
[[fault]]
patch = "build/three_lane/src/faults/table_write_after_axi_reset.patch"
fails = "bench:run/case=reset_axi,cases=cases"
needs = ["build/three_lane/src/tests/cases/*/*.hex"]

# A refused neighbor strobe that leaves the open crossing open stores the
# words after it, and a stub of quality 15 takes rank 0.
[[fault]]
patch = "build/three_lane/src/faults/refused_strobe_keeps_crossing.patch"
fails = "bench:run/case=neighbor,cases=cases"
needs = ["build/three_lane/src/tests/cases/*/*.hex"]

# Without the phase counter's reset, control outputs stay unknown after reset.
[[fault]]
patch   = "build/three_lane/src/faults/phase_without_reset.patch"
command = "make three-lane-reset-check"
says    = "unknown control output"
