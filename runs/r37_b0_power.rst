..
   ============================================================================
   r37_b0_power.rst: revision B0's logic power, attempt by attempt
   ============================================================================

r37: revision B0's power
========================

1. Method
---------

Each attempt is a whole layout of B0 from its sources, judged by sign-off's
bench, slack and power checks on its final netlist in the locked window
(``--only bench,power,slack`` with ``-D flow=`` the attempt's folder).
Ideas that touch only the clock tree were judged first at the tree stage
with ``make power-estimate``, which times the stage at SS and annotates the
activity of an earlier sign-off run on every pin whose name it knows. That
estimate is exact for the clock nets and the flops, whose names do not
change, but overstates cells whose names are new (repair and hold
buffers), so only sign-off's figure decides. The goal is at most 28.1 mW of
logic power (release 1.3: 33.15 mW, run r36).

2. Attempts
-----------

The attempts build on each other unless the table says otherwise.
Power is the logic figure in mW, slack is sign-off's worst setup at SS and
hold at FF in ps, and the kinds are those of ``scripts/power_breakdown.py``.

======= ================================================ ======= ====== ===== ====== ====== ============ ============ ======
Run     Change                                           Logic   Setup  Hold  Flops  Comb.  Tree         Hold cells   Repair
======= ================================================ ======= ====== ===== ====== ====== ============ ============ ======
r1.3    release 1.3 (run r36)                            33.15   53.8   12.9  14.09  6.88   1,390 6.84   13,919 2.78  1.70
A1      chains by clock leaf after the tree, hold with   30.12   49.3   6.6   14.39  6.82   1,149 6.18   5,191 0.51   1.36
        delay cells to 5 and 4 ps, ``scan_en`` at the
        shift budget
A2      clock gates on the stub banks' word-valid bits,  28.96   35.2   7.9   13.43  6.81   1,157 5.96   4,663 0.49   1.41
        chains to the nearest flop, leaf and gate
A3      hold margins of 2 ps, power recovered above      28.95   45.4   7.9   13.43  6.82   1,157 5.96   4,251 0.47   1.41
        30 ps of setup after routing
--      A3 with clock nets at twice the spacing          28.92   41.6   8.0   13.44  6.83   1,157 5.90   4,451 0.47   1.42
A4      A3 with synthesis weighing 1% of power as 2%     28.48   47.2   5.8   13.26  6.50   1,222 5.98   5,385 0.54   1.24
        of area
--      A4 at a weight of 5                              28.89   82.7   5.0   13.26  6.65   1,255 6.26   4,628 0.50   1.27
--      A4 at a weight of 10                             29.57   69.7   5.6   13.29  6.61   1,785 7.19   5,558 0.54   1.13
A5      A4 with a skew bound of 60 ps and the macros'    28.12   41.4   4.9   13.28  6.45   1,128 5.77   5,022 0.49   1.18
        pin-edge keep-out
A6      A5 with the weight on the workload's activity    28.19   35.6   7.6   13.31  6.48   1,213 5.95   4,906 0.51   1.04
--      A6 with hold margins of 1 ps and recovery above  28.36   50.1   6.3   13.31  6.55   1,213 5.95   4,538 0.49   1.16
        25 ps
A7      A6 placed at a density of 0.78                   27.23   37.7   6.5   13.31  6.35   1,027 5.22   4,466 0.47   0.96
======= ================================================ ======= ====== ===== ====== ====== ============ ============ ======

A1 gave the largest step. Release 1.3's chains joined neighbours on
different leaves, and its 13,919 hold buffers, more than its flops, were
chains of BUFx2 on shift and data paths. Stitched by leaf, the chains left
105 hold cells on shift paths (174 in the released layout), and the delay
cells and smaller margins cut the rest to 5,191 cells and 0.51 mW. The shift wires now load
the flops' outputs directly, which raised the flops' switching power by
0.3 mW (QN nets 12.6 to 15.4 pF); taking each next flop as the nearest one
in A2 cut the shift wire from 36.0 to 31.5 mm (28.4 mm in the released
layout).

A2's clock gates saved 0.82 mW in the stub banks (1.31 to 0.47 mW) and a
little of the tree. B0's placed netlist is proved equal to its sources
without the gates (``make b0-gating-equivalence``, eqcheck's verdict
EQUIVALENT). A3's recovery changed few cells: the slack that it may spend
lies on paths whose cells are already small. Wider spacing on clock nets
cut their extracted wire by 6% and the power by 0.03 mW, which did not pay
for the routing resources, so it was dropped.

A4 to A6 weighed power in synthesis. A weight of 2 mapped the logic for
0.3 mW less and gated 147 more bits; weights of 5 and 10 gave larger
netlists with more power. The tree moved by up to 1.2 mW from one layout
to the next (1,128 to 1,785 buffers), so single steps of A4 to A6 lie
within that spread.

A7 met the goal. At the block's placement density of 0.62 the cells spread
over the band, and the tree and the nets that switch with the data paid for
the distance. At 0.78 the tree needed 1,027 buffers for 5.22 mW, the logic
0.13 mW less and the repair buffers 0.08 mW less, for 27.23 mW in all, and
the layout routed with no marker. Rebuilt with the test enable of
synthesis's clock gates connected to ``scan_en`` (run r38), it gave 27.33
mW and is released. A density of 0.70 was judged at the route
stage first and drew 0.3 mW more than 0.78 by the estimate.

3. Clock tree settings judged at the tree stage
-----------------------------------------------

Each was built from A3's placement and estimated at the tree stage on A2's
activity (tree buffers and their mW; A3's own: 1,157 and 6.32).

================================================== ============= ============
Tree settings                                      Buffers       Tree (mW)
================================================== ============= ============
clusters of 32 sinks within 50 um                  1,089         6.65 (A1)
BUFx4 and BUFx8 only                               1,575         6.88 (A1)
BUFx4 and BUFx8, clusters of 16 within 30 um       1,502         6.55 (A1)
clusters of 24 within 20 um                        1,617         7.28
clusters of 16 within 25 um                        1,814         7.45
clusters of 30 within 30 um                        1,309         6.67
skew bound 60 ps                                   1,112         6.05
================================================== ============= ============

Smaller clusters need more leaf buffers, and BUFx6f, the leaves' cell,
delivers the most drive per unit of internal power in the library, so the
block's clusters and buffers stayed and only the skew bound changed.

4. Scan enable
--------------

``scripts/port_tree.py`` on the final netlists, with each run's power
table:

=================== ================ ============================ =========
Layout              Cells            Kind                         mW
=================== ================ ============================ =========
release 1.3         1,034            nearly all SLVT, up to       0.185
                                     BUFx16f and INVx13
B0 (A7)             593              all LVT, INVx1 to INVx4 and  0.011
                                     BUFx2 to BUFx4 most
=================== ================ ============================ =========

Both reach every scan flop's SE pin and every clock gate's test enable
(12,550 and 12,675 pins). The port does not switch in func, so the power
is leakage, and hold at FF still holds with the shift paths repaired
(A7: +6.5 ps).

5. Not checked here
-------------------

The attempts ran only the bench, slack and power checks; the released
layout's whole sign-off is run r38. The macros' power is the specified
3 mW each.
