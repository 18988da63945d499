..
   ============================================================================
   r42_release_1_3_signoff.rst: release 1.3 signed off at the clean run's commit
   ============================================================================

r42: release 1.3's sign-off at commit c643ce7
=============================================

1. Run
------

``make signoff`` proves release 1.3's layout equal to its fingerprint but
does not sign it off again; its whole sign-off and own checks are ``make
signoff-1.3``. This run made them in run r41's clean clone of commit
``c643ce7``, on the build folder that run r41 had left, with a new empty
home folder and an environment holding only ``PATH`` and ``HOME``::

   env -i PATH="$PATH" HOME=<empty folder> bash -c 'cd <clone> && make signoff-1.3'

It started at 11:36 UTC and ended at 12:57 UTC with exit status 0, after
4,862 s. It recorded nothing, so sign-off compared its figures with
``runs/signoff.csv``.

2. Sign-off
-----------

::

   9_2_metal_route.def: OK
   6_final.def: OK
   SIGNOFF PASS mtf_refit_metal: 31 passed; not applicable: antenna, rebuilt, levels

The figures equal those of release 1.3's earlier sign-off (run r35):

=============================== ========================================
Figure                          Release 1.3
=============================== ========================================
setup at SS, ``func`` (ps)      +53.80
hold at FF (ps)                 +12.85
setup at SS, ``shift`` (ps)     +4,448
power at SS, whole run (mW)     66.73, of it 48.02 the macros
static drop, worst rail         2.31%
die (um)                        199.098 x 142.560 (28,383 um2)
cell area (um2)                 9,839
wire length (um)                436,724
synthesized / logic cells       45,710 / 45,633
refits per 1,000 cycles         500
frozen parts                    ports, base layers, pins, pin order,
                                outline, clock tree, V7 to M9: 0 changes
mutants caught, all / control   28 of 30, 15 of 20
RTL comparison                  817 of 39,721 compare points on random
                                cycles
table high-half writes          2,147 in 6 to 8 cycles (``tables``)
table reads                     4,370 in 8 to 10 cycles (``tables``)
entry opportunities             913 in 73 crossings, 750 taken, 163
                                empty, none while a seed waited
                                (``workload``); 60 crossings with 13 to
                                22 seeds
=============================== ========================================

3. Own checks and hand-off views
--------------------------------

Every own check passed, each with its bad input failing in the same run:
the scan shift through 24 chains (12,555 flops, 812 cycles; chain 5
broken fails), the SLVT share (14.30% placed, 7.51% routed), the clock
skew at both corners, the spare check (83 groups, 996 cells of which 33
used, 110.1 um2,
every logic cell within 28.0 um, median 10.0 um), the routed floorplan
check (85 passed, 0 failed), the lookup slack table with its bad inputs,
the RTL lane check with its bad inputs, and the lane check on the routed
netlist (899 seeds and tracks, 12,586 bank reads; the late gain bank 4
fails). The hand-off views passed their checks (``HANDOFF CHECK PASS``,
the Liberty views within 5 ps of flat timing at 28 port checks a corner),
and the bad views failed. The picture was equal to the committed one. The
lookup slack table of ``doc/`` differed from the committed one only in the
times and dates of its inputs, and is committed with this record.
