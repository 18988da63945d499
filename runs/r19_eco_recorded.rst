..
   ============================================================================
   r19_eco_recorded.rst: clean make signoff of release 1.1 with its record
   ============================================================================

r19: clean run with the record
==============================

1. Run
------

A clean clone of commit ``5ab6df0`` beside the lock, with an empty build
folder, ran ``make signoff`` on 8 threads. The layout is that of r18: the
ECO's ``6_final.def`` has the same SHA-256.

2. Result
---------

The sign-off passed whole, with the record of ``runs/signoff.csv``
compared, and with the figures of r18 (setup +55.25 ps, hold +12.79 ps,
0 router and DRC violations, 9,728.4 um2 of cells):

::

   PASS  faults       4 of 4 items passed, 94 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mtf_refit_eco: 31 passed; not applicable: antenna, rebuilt, levels

The own checks after sign-off were stopped by hand during the scan check.
Run in r18's folder meanwhile, the lane check's bad case had failed:

::

   FAIL  the lane netlist check passed the netlist with the late gain bank 4

In the ECO's flow folder the RTL list is the copy's, whose paths the bad
case's rewrite did not match, so it synthesized the RTL without the fault.
The bad case now takes the design's own RTL list (commit ``d97202e``), and
run r20 repeats the clean run.
