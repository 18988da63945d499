..
   ============================================================================
   r45_ci.rst: CI with the derivative's coverage and mutants
   ============================================================================

r45: CI with the derivative's coverage and mutants
==================================================

1. Run
------

Commit ``3d230c7`` makes ``make three-lane-ci`` ask sign-off for lock,
design, bench, coverage and mutants on the derivative's sources, as ``make
b0-ci`` does on B0's. It changes no RTL, constraint, flow setting or
layout, so no layout was run and the figures of release 2.2 stay those of
run r43.

A clean clone of commit ``3d230c7``, with an empty build folder, ran
``.ci/run`` once in an environment holding only ``PATH`` and an empty
``HOME``, with nothing else running on the machine::

   env -i PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin HOME= \
       bash -c 'time .ci/run'

It passed with exit status 0 in 472 s (7 minutes 52 seconds), under the
20-minute aim. A clean clone of commit ``cae735e``, which adds only the
README's wording and this record, ran it the same way and passed in 444 s.
The clone has no locked limits beside it, so sign-off's lock
check read not applicable in both products' calls, as in every CI run.

2. Sign-off's checks in CI
--------------------------

Both products' calls gave ``SIGNOFF PARTIAL`` (not signed off) with
4 checks passed, which is what ``--only`` asks for:

======================== ========================= =========================
Check                    B0 (``b0_ci``)            derivative (``three_lane_ci``)
======================== ========================= =========================
design                   14 of 14 items, 5 s       14 of 14 items, 4 s
bench                    16 of 16 items, 38 s      16 of 16 items, 38 s
coverage, lines          99.174%, 840 of 847       99.172%, 838 of 845
coverage, branches       98.438%, 252 of 256       98.431%, 251 of 255
mutants, all             28 of 30 caught, 187 s    28 of 30 caught, 182 s
mutants, control         15 of 20 caught           15 of 20 caught
======================== ========================= =========================

The derivative's mutant survivors are those of B0's at the same lines:
``saturating_counter.sv`` line 22 and ``signed_divider.sv`` line 108 among
all mutants, and ``lookup_xbar.sv`` lines 312, 239 and 129,
``refit_lane.sv`` line 118 and ``stub_writer.sv`` line 65 among the
control mutants. They stay listed as open in the README.

The rest of CI passed as before: the model self-checks, the four-state
reset check and its bad input, the floorplan check's and power
breakdown's bad inputs, B0's case comparison with its bad input, its reset
and lane checks, and for each product the flow through global placement,
the equivalence check of the placed netlist with the RTL (whose passes
carry no evidence), early sign-off and the floorplan check.

3. Not run
----------

No layout, full sign-off, own check or hand-off view ran in this record.
