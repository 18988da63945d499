..
   ============================================================================
   r28_release_bars.rst: release bars on release 1.3
   ============================================================================

r28: release bars
=================

1. Run
------

In the clean clone of run r27, after its ``make signoff``, the sign-off ran
again with the release bars, ``signoff run signoff/mtf_refit_metal.toml
--release``, on the same layout, with the figures of ``runs/signoff.csv``
compared. It took 14 minutes.

2. Result
---------

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  faults       5 of 5 items passed, 107 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mtf_refit_metal: 31 passed; not applicable: antenna, rebuilt, levels

Nothing is open: no pending row, and every check that applies passed. The
figures equal those of runs r26 and r27.
