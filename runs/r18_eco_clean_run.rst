..
   ============================================================================
   r18_eco_clean_run.rst: first clean make signoff of release 1.1
   ============================================================================

r18: first clean run of release 1.1
===================================

1. Run
------

A clean clone of commit ``bfdfcb8`` beside the lock, with an empty build
folder, ran ``make signoff`` on 8 threads. Release 1.0's layout was built
and both DEF files matched release 1.0's fingerprints, then the ECO, its
final stage and the exception checks ran, and the whole sign-off of
``signoff/mtf_refit_eco.toml`` followed. The run took 23 minutes to the
end of sign-off.

2. Result
---------

Every check passed but one:

::

   PASS  frozen       7 of 7 items passed, 345 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mtf_refit_eco: run once with --record, and commit it
   SIGNOFF FAIL mtf_refit_eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

Its figures: setup +55.25 ps at SS and hold +12.79 ps at FF, so no path
fails and TNS is 0, 0 router violations and 0 DRC violations in the sampled
windows, and 9,728.4 um2 of standard cells.

::

   figures: ... cell_area_um2=9728.4 wire_length_um=4.3536e+05 power_mw=66.72 period_ns=1 setup_slack_ns=0.055252 hold_slack_ns=0.012787

The new configuration had no figures in ``runs/signoff.csv``. A whole run
with ``--record`` in the project folder, on a layout whose DEF has the same
SHA-256 as this run's, gave ``SIGNOFF PASS`` and wrote them (commit
``5ab6df0``).

The own checks that ``make signoff`` runs after sign-off did not run. Run
in this run's folder afterwards, the scan, SLVT and clock skew checks passed
with their bad inputs, and the floorplan check of the routed layout failed:

::

   FAIL  power feed points on their own straps: 0 of 0 off

The check read the feed points from the configuration of release 1.0,
which no longer holds them since they moved to the shared settings. It now
reads ``signoff/mtf_refit.common.toml`` (commit ``5ab6df0``).
