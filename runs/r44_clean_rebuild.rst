..
   ============================================================================
   r44_clean_rebuild.rst: release 2.2 rebuilt and signed off from a checkout
   ============================================================================

r44: clean rebuild of release 2.2
=================================

1. Run
------

A clean clone of commit ``7c7bc20``, beside the locked limits, with an
empty build folder (a link to a fresh folder outside the checkout) and an
empty home folder, ran ``make signoff`` once, in an environment holding
only ``PATH`` and ``HOME``::

   env -i PATH="$PATH" HOME=<empty folder> bash -c 'cd <clone> && make signoff'

It started at 23:19 UTC, 2 hours into its session, and ended at 01:02
UTC with exit status 0, after 6,178 (1 hour 43 minutes) s. Every part of ``make
signoff`` ran: releases 1.0 to 2.2 built and proved equal to their
fingerprints, releases 2.0 and 2.1 in their own folders; the pin file
checks of both products; ``make signoff-b0``, B0's whole sign-off, own
checks and hand-off views; and ``make signoff-3lane``, the derivative's.
The run recorded nothing, so sign-off compared its figures with
``runs/signoff.csv``, which holds run r43's. Commit ``7c7bc20`` builds the
layouts of run r43, and the commits after it change documents and run
records only.

2. Fingerprints and sign-off
----------------------------

Every fingerprint matched::

   5_route.def: OK          (release 1.0)
   7_2_eco_route.def: OK    (release 1.1)
   8_2_spare_route.def: OK  (release 1.2)
   9_2_metal_route.def: OK  (release 1.3)
   5_route.def: OK          (releases 2.0, 2.1 and 2.2, B0 and derivative)
   6_final.def: OK          (each)
   SIGNOFF PASS mtf_refit_b0: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS mtf_refit_3lane: 31 passed; not applicable: antenna, rebuilt, levels

Both configurations passed the record check, so their figures lie within
the record's tolerances, and each sign-off counts the frozen check, which
held ports, pin shapes, pin order and outline to release 1.3's final DEF
for B0 and to release 2.0's for the derivative. The final DEFs have the
SHA-256 of run r43 (B0 ``4d13618f...``, the derivative ``39e62294...``),
and the figures equal run r43's:

=============================== =============== ===============
Figure                          B0              Derivative
=============================== =============== ===============
setup at SS, ``func`` (ps)      +40.429         +63.891
hold at FF (ps)                 +6.907          +10.657
power at SS (mW)                75.663          70.051
logic power at SS (mW)          27.55           n/a
die area (um2)                  28,383          31,380
cell area (um2)                 9,093           11,803
wire length (um)                419,701         513,753
synthesized cells               48,083          55,928
refits per 1,000 cycles         500             750
=============================== =============== ===============

3. Own checks and hand-off views
--------------------------------

Every own check of both products passed, each with its bad input failing
in the same run: the pin file checks, B0's case and abstract comparisons,
the scan shift, SLVT share, clock skew, spare, routed floorplan and lookup
slack checks, the lane checks on the RTL and on the routed netlist, and
both products' hand-off views (``HANDOFF CHECK PASS`` twice). The pictures
that the run wrote equal the committed ones byte for byte, and the lookup
slack tables differ from the committed ones only in their time stamps.

4. Not checked here
-------------------

The run did not use ``--release``; B0's release bars passed on the same
layout in run r43. The macros' views are typical only and their power is
the specified 3 mW each, so every figure that involves them is an
estimate.
