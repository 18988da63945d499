..
   ============================================================================
   r27_release.rst: clean make signoff of release 1.3
   ============================================================================

r27: release 1.3
================

1. Run
------

A clean clone of commit ``7b41ede`` beside the lock, with an empty build
folder and an empty home folder, ran ``make signoff SIGNOFF_FLAGS=--record``
on 8 threads: release 1.0's layout, release 1.1's ECO and release 1.2's
spare stage, each proved equal to its release's DEF, then release 1.3's
metal-only change, the whole sign-off of ``signoff/mtf_refit_metal.toml``
with the figures recorded into ``runs/signoff.csv``, and the own checks.
The final DEF has the same SHA-256 as that of run r26, and the recorded
rows equal r26's.

2. Result
---------

::

   8_2_spare_route.def: OK
   6_final.def: OK
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       10 of 10 items passed, 246 s
   PASS  faults       5 of 5 items passed, 121 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mtf_refit_metal: 30 passed; not applicable: antenna, rebuilt, levels, record

``make signoff`` ended with exit 0 after 57 minutes. Every own check
passed, and each rejected its bad input:

::

   SCAN CHECK PASS: 24 chains, 12555 scan flops, 812 cycles shifted
   SLVT CHECK PASS
   CLOCK SKEW CHECK PASS at the slow corner
   CLOCK SKEW CHECK PASS at the fast corner
   SPARE CHECK PASS
   PASS  the spare check rejects the layout with broken spares
   85 passed, 0 failed
   LANE NETLIST CHECK PASS
   HANDOFF CHECK PASS

The spare check's figures:

::

   spares: 83 groups, 996 cells, 110.1 um2, tie fanout 23
   spares used: 33 cells, 2.9 um2 (4 AOI21x1, 4 INVx1, 2 INVx2, 9 NAND2x1, 12 NOR2x1, 1 OAI21x1, 1 XOR2x2); unused: 963 cells; groups with no used cell: 75

The lookup slack table ``doc/lookup_slack.rst`` and the picture were taken
from this run; the table differs from r26's in its time stamps only.

3. Against release 1.2
----------------------

=============================== ============ ============
Figure                          Release 1.2  Release 1.3
=============================== ============ ============
setup at SS, ``clk``            +55.25 ps    +53.80 ps
hold at FF                      +12.79 ps    +12.85 ps
shift mode setup at SS          +4,460 ps    +4,448 ps
power at SS                     66.73 mW     66.73 mW
cells added, removed, resized   996, 0, 0    0, 0, 0
nets routed again               146          68
spare cells unused              996          963
=============================== ============ ============

The shift mode's setup misses release 1.2's figure by 10 ps beyond the
2 ps allowed; run r26 gives the cause and the attempts.
