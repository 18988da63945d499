..
   ============================================================================
   r10_clean_rebuild.rst: make signoff from a clean checkout
   ============================================================================

r10: clean rebuild
==================

1. Run
------

A fresh clone of commit ``8c98ab2``, with an empty build folder, ran ``make
signoff``: synthesis, the layout flow to GDS, the whole sign-off, the own
scan, SLVT, clock and lookup checks, and the hand-off views. It took 20
minutes on 8 threads and ended with exit status 0.

2. Result
---------

The sign-off's closing lines:

::

   PASS  faults       2 of 2 items passed, 26 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mtf_refit: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Every recorded figure equals that of r09 (setup +44.1 ps, hold +12.0 ps,
45,643 synthesized cells, 66.0 mW), so the flow repeats its layout from the
committed files. The own checks printed:

::

   SCAN CHECK PASS: 24 chains, 12539 scan flops, 796 cycles shifted
   SLVT CHECK PASS
   CLOCK SKEW CHECK PASS at the slow corner
   CLOCK SKEW CHECK PASS at the fast corner
   PASS  every lookup stage and loop timed at the slow corner, no exception on them
   PASS  every lookup stage and loop timed at the fast corner, no exception on them

Each bad input of the own checks was rejected in the same run.

3. Not checked here
-------------------

The clone lies outside the project's folder, so the lock comparison had
nothing to compare and shows as not applicable. Run r09, made in the
project's folder, compared the lock and passed it.
