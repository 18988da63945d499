..
   ============================================================================
   r40_clean_rebuild.rst: release 2.1 rebuilt from a checkout, not completed
   ============================================================================

r40: clean rebuild of release 2.1, not completed
================================================

1. Run
------

A clean clone of commit ``60782ab``, beside the locked limits, with an
empty build folder (a link to a fresh folder outside the checkout) and an
empty home folder, ran ``make signoff`` once, in an environment holding
only ``PATH`` and ``HOME``::

   env -i PATH="$PATH" HOME=<empty folder> bash -c 'cd <clone> && make signoff'

It started at 05:37 UTC, 1 hour 47 minutes into its session. Releases 1.0
to 2.1 were built and proved equal to their fingerprints, then ``make
signoff-b0`` ran whole: B0's sign-off, own checks and hand-off views. In
``make signoff-3lane`` the derivative's sign-off then failed at 07:39 UTC,
after 2 hours 2 minutes, on its planted faults alone: the machine's disk
was full, so none of the eight copies of the project could be written
(``No space left on device``), while the other 29 checks had passed. The
disk held the build folders of earlier runs; they were deleted, leaving 53
GB free, and ``make signoff-3lane`` ran again at 07:42 UTC in the same
clone, with a new empty home folder. The machine was shut down while it
ran, which ended it, and the machine that replaced it held none of the
build folder. So this run did not complete: the derivative's sign-off, own
checks and hand-off views have no result from it. Run r41 repeated the
whole clean rebuild, of a later commit whose build inputs are the same.
The parts reported below are those that ended before the stop. The run
recorded nothing, so sign-off compared its figures with
``runs/signoff.csv``, which holds run r39's figures for B0. ``.ci/run``
passed on a clean clone of commit ``86c7a02`` in an empty environment, in
20.1 minutes while this run shared the machine.

2. Fingerprints and sign-off
----------------------------

Every fingerprint matched:

::

   5_route.def: OK          (release 1.0)
   7_2_eco_route.def: OK    (release 1.1)
   8_2_spare_route.def: OK  (release 1.2)
   9_2_metal_route.def: OK  (release 1.3)
   5_route.def: OK          (release 2.0)
   5_route.def: OK          (release 2.1)
   6_final.def: OK          (each)
   SIGNOFF PASS mtf_refit_b0: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL mtf_refit_3lane: faults (No space left on device); 29 other checks passed

B0's sign-off passed the record check (17 of 17 items), so its figures lie
within the record's tolerances; the derivative's failed run passed it too
(16 of 16). B0's final DEF has run
r39's SHA-256 (``6b045c8a...``), and its figures equal run r39's: logic
power 27.229 mW (75.332 mW with the macros), setup +38.091 ps at SS, hold
+8.296 ps at FF, cell area 9,063 um2, 48,235 synthesized cells, 500 refits
per 1,000 cycles. Its planted faults were caught, 7 of 7, and its mutant
draws 28 of 30 and 15 of 20.

3. Own checks and hand-off views
--------------------------------

B0's own checks all passed, each with its bad input failing in the same
run:

* the case comparison with release 1.3's (11 folders, 14 STATUS reads
  stepped from revision 1 to 2) and the abstract comparison (outline,
  682 pins, covered layers);
* the scan shift through 24 chains (12,555 flops, 797 cycles);
* the SLVT share (2.30% placed, 1.08% routed);
* the clock skew at both corners;
* the spare check (96 groups, every logic cell within 25.2 um);
* the routed floorplan check (85 rules, all 24 chains traced to their own
  ports; the copy with two chain ends swapped fails on those two), and the
  floorplan check's known bad DEF;
* the lookup slack table for every lane, bank and corner;
* the lane check on the RTL, with its late gain bank 4 and its wrong lane
  count and STATUS field, and on the routed netlist (899 seeds and tracks,
  every lookup 4 cycles and every step 13);
* the picture, equal byte for byte to the one committed with run r39.

B0's hand-off views were built and checked: ``HANDOFF CHECK PASS``, the
Liberty views within 5 ps of flat timing at 28 port checks a corner, and
``PASS  the hand-off checks reject the slow view as the fast one, the bad
SDC and both bad LEFs``.

The derivative's own checks and hand-off views did not run: ``make
signoff-3lane`` stopped at its failed sign-off, and its second run was
ended by the machine's stop.

4. Not checked here
-------------------

``make signoff`` does not run the stub banks' gating proof or its bad
references (README, section 5). The macros' views are typical only and
their power is the specified 3 mW each, so every figure that involves them
is an estimate.
