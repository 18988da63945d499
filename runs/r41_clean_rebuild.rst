..
   ============================================================================
   r41_clean_rebuild.rst: release 2.1 rebuilt and signed off from a checkout
   ============================================================================

r41: clean rebuild of release 2.1
=================================

1. Run
------

A clean clone of commit ``c643ce7``, beside the locked limits, with an
empty build folder (a link to a fresh folder outside the checkout) and an
empty home folder, ran ``make signoff`` once, in an environment holding
only ``PATH`` and ``HOME``::

   env -i PATH="$PATH" HOME=<empty folder> bash -c 'cd <clone> && make signoff'

It started at 08:11 UTC, 2 minutes into its session, and ended at 11:35
UTC with exit status 0, after 12,205 s (3 hours 23 minutes). Every part of
``make signoff`` ran: releases 1.0 to 2.1 built and proved equal to their
fingerprints; ``make signoff-b0``, B0's whole sign-off, own checks and
hand-off views; and ``make signoff-3lane``, the derivative's whole
sign-off, own checks and hand-off views. The run recorded nothing, so
sign-off compared its figures with ``runs/signoff.csv``, which holds run
r39's figures for B0 and run r34's for the derivative.

Commit ``c643ce7`` builds the same layouts as commit ``60782ab``, whose
clean rebuild (run r40) was ended by a full disk and then by the machine's
stop; between the two, only the gating proof's targets (which ``make
signoff`` does not run) and the tool macros that they use, the records,
the documents and the committed picture and lookup slack table of run r39
changed.
``.ci/run`` passed on a clean clone of commit ``c643ce7`` with an empty
home folder, in 1,496 s (24.9 minutes), while this run shared the machine.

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
   SIGNOFF PASS mtf_refit_3lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Both configurations passed the record check (17 of 17 items for B0, 16 of
16 for the derivative), so their figures lie within the record's
tolerances. The final DEFs have the SHA-256 of runs r39 (B0,
``6b045c8a...``) and r34 (the derivative, ``88fbe817...``), and the
figures equal those runs':

=============================== =============== ===============
Figure                          B0              Release 2.0
=============================== =============== ===============
sign-off                        PASS, 31 items  PASS, 30 items
goals                           4 of 4          2 of 2
setup at SS, ``func`` (ps)      +38.091         +56.221
hold at FF (ps)                 +8.296          +11.315
setup at SS, ``shift`` (ps)     +4,481          +4,515
power at SS (mW)                75.332          70.508
of it macros (mW)               48.103          48.038
logic power at SS (mW)          27.229          n/a
static drop, VSS / VDD          2.39% / 1.76%   2.31% (worst)
die (um)                        199.098 x       209.034 x
                                142.560         150.120
cell area (um2)                 9,063           11,965
wire length (um)                412,062         517,608
synthesized / logic cells       48,235 / 48,091 56,041 / 55,930
refits per 1,000 cycles         500             750
faults caught                   7 of 7          8 of 8
mutants caught, all / control   28 of 30, 15    28 of 30, 15
                                of 20           of 20
=============================== =============== ===============

The testbench's response and entry lines, from each sign-off's bench runs
``tables`` and ``workload``:

=============================== ======================== ========================
Line                            B0                       Release 2.0
=============================== ======================== ========================
table high-half writes          2,147 in 6 to 8 cycles   2,143 in 6 to 10 cycles
table reads                     4,370 in 8 to 10 cycles  4,370 in 8 to 12 cycles
entry opportunities, 73         913, 750 taken, 163      1,369, 1,125 taken, 244
crossings                       empty, none while a seed empty, none while a seed
                                waited                   waited
seeds per crossing (60)         13 to 22                 19 to 26
=============================== ======================== ========================

B0's power is in its locked window with the lanes at full rate (2,200 to
3,550 ns); the derivative's is over its whole run, as its configuration
sets it. The sign-off's RTL comparison proved 11,733 of B0's 12,555
registers' next states and left 822 of 39,721 compare points to random
cycles (1,078 of 47,173 on the derivative), all in the lanes' multiplier
partial products. DRC ran on 60 of B0's 300 windows and on 68 of the
derivative's 336.

3. Own checks and hand-off views
--------------------------------

B0's own checks all passed, each with its bad input failing in the same
run:

* the case comparison with release 1.3's (11 folders, 14 STATUS reads
  stepped from revision 1 to 2; a changed stimulus word fails) and the
  abstract comparison (a clock pin moved by one track fails);
* the scan shift through 24 chains (12,555 flops, 797 cycles; chain 5
  broken fails);
* the SLVT share (2.30% placed, 1.08% routed);
* the clock skew at both corners;
* the spare check (96 groups, 1,152 cells, 127.4 um2, every logic cell
  within 25.2 um, median 9.3 um);
* the routed floorplan check (85 passed, 0 failed; the copy with chains 9
  and 10 swapped at their ends fails), and the floorplan check's known bad
  DEF;
* the lookup slack table for every lane, bank and corner, with its bad
  inputs;
* the lane check on the RTL, with its late gain bank 4 and its wrong lane
  count and STATUS field, and on the routed netlist (899 seeds and tracks,
  12,586 bank reads, every lookup 4 cycles and every step 13; the late gain
  bank 4 fails);
* the picture, equal byte for byte to the one committed with run r39.

B0's hand-off views were built and checked: ``HANDOFF CHECK PASS`` (SDC,
LEF with 12 rules, the Liberty views within 5 ps of flat timing at 28
port checks a corner), and ``PASS  the hand-off checks reject the slow view
as the fast one, the bad SDC and both bad LEFs``. Each Liberty view is
written in a session with its own corner alone.

The derivative's own checks all passed, each with its bad input failing in
the same run: the scan shift through 24 chains (15,039 flops, 905 cycles),
the SLVT share (15.31% placed, 5.97% routed), the clock skew at both
corners, the spare check (108 groups, 1,296 cells, 143.3 um2, every logic cell
within 25.7 um, median 9.2 um), the routed floorplan check (85 passed, 0 failed) and the known
bad DEF, the lookup slack table with its bad inputs, the RTL lane check
with its bad inputs, and the lane check on the routed netlist (1,199 seeds
and tracks, 16,786 bank reads; the late gain bank 4 fails). Its hand-off
views passed the same checks as B0's, with the same bad inputs failing.

The run rewrote the two lookup slack tables of ``doc/``; they differ from
the committed ones only in the times and dates of their inputs, and are
committed with this record as the clean run's.

4. Not checked here
-------------------

``make signoff`` does not run the stub banks' gating proof or its bad
references (README, section 5), nor ``signoff run --release``, which ran
on the same layout in run r39. The macros' views are typical only and
their power is the specified 3 mW each, so every figure that involves them
is an estimate.
