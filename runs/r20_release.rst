..
   ============================================================================
   r20_release.rst: clean make signoff of release 1.1
   ============================================================================

r20: release 1.1
================

1. Run
------

A clean clone of commit ``d97202e`` beside the lock, with an empty build
folder, ran ``make signoff`` on 8 threads: release 1.0's layout, proved
equal to its DEF, then the ECO, the whole sign-off of
``signoff/mtf_refit_eco.toml`` and the own checks. The layout is that of
r18 and r19: the ECO's ``6_final.def`` has the same SHA-256.

2. Result
---------

::

   PASS  frozen       7 of 7 items passed, 382 s
   PASS  faults       4 of 4 items passed, 101 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mtf_refit_eco: 31 passed; not applicable: antenna, rebuilt, levels

``make signoff`` ended with exit 0 after 75 minutes. Every own check
passed, and each rejected its bad input:

::

   SCAN CHECK PASS: 24 chains, 12555 scan flops, 812 cycles shifted
   SLVT CHECK PASS
   CLOCK SKEW CHECK PASS at the slow corner
   84 passed, 0 failed
   LANE NETLIST CHECK PASS
   HANDOFF CHECK PASS

The ECO's figures from the frozen check:

=============================== ==========
Figure                          Value
=============================== ==========
cells_added                     204
cells_removed                   115
cells_resized                   0
cells_moved                     0
nets_rerouted                   523
=============================== ==========

3. Release 1.0 and release 1.1
------------------------------

The table compares the sign-off and own-check figures of release 1.0 (run
r15) with those of release 1.1.

=============================== ================ ================
Figure                          Release 1.0      Release 1.1
=============================== ================ ================
setup at SS                     +55.4 ps         +55.25 ps
hold at FF                      +11.6 ps         +12.79 ps
setup in the shift mode         +4,526 ps        +4,460 ps
synthesized cells               45,643           45,686
logic cells                     45,581           45,623
registers                       12,539           12,555
standard-cell area              9,715 um2        9,728.4 um2
routed utilization              64.2%            64.2%
wire length                     432,144 um       435,358 um
power                           66.7 mW          66.7 mW
IR drop at 40 um                2.31% (own run)  2.31%
clock skew (sign-off)           22.5 ps          28.6 ps
SLVT share, routed              7.6%             7.5%
scan flops                      12,539           12,555
=============================== ================ ================

The hold margin of +12.0 ps is met. Setup at SS is 0.15 ps short of
release 1.0's figure, and the shift mode 66 ps short, for the causes that
run r17 records.

4. Not checked here
-------------------

The SRAM macros' typical-only views, the sampled DRC, the 821 random compare
points and the six surviving mutants stand as in release 1.0.
