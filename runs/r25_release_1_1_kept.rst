..
   ============================================================================
   r25_release_1_1_kept.rst: release 1.1 rebuilt and signed off again
   ============================================================================

r25: release 1.1 kept
=====================

1. Run
------

In the project folder, at commit ``7f5a8e8``, ``make signoff-1.1`` rebuilt
release 1.0 and release 1.1, proved both equal to their fingerprints, ran
the whole sign-off of ``signoff/mtf_refit_eco.toml`` and the own checks of
release 1.1, with the check scripts as changed for release 1.2. It took
45 minutes and ended with exit 0.

2. Result
---------

::

   5_route.def: OK
   6_final.def: OK
   7_2_eco_route.def: OK
   6_final.def: OK
   PASS  the exception check rejects a changes report with one more removed cell
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 185 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mtf_refit_eco: 31 passed; not applicable: antenna, rebuilt, levels
   SCAN CHECK PASS: 24 chains, 12555 scan flops, 812 cycles shifted
   SLVT CHECK PASS
   CLOCK SKEW CHECK PASS at the slow corner
   LANE NETLIST CHECK PASS
   HANDOFF CHECK PASS

Every own check rejected its bad input. The record check compared release
1.1's figures with the rows of run r19, and every one held. The run
rewrote ``doc/lookup_slack.rst`` for release 1.1, which was set back to
release 1.2's table of run r23.

3. Not checked here
-------------------

The spare check does not apply to release 1.1, which has no spares.
