..
   ============================================================================
   r29_three_lane_synthesis.rst: first synthesis and outline of the derivative
   ============================================================================

r29: three-lane derivative, first synthesis and outline
=======================================================

1. Run
------

The derivative's sources were written by ``make three-lane-src`` (release
1.3's sources with the patches in ``derivative/``) and synthesized at the
slow corner by ``make three-lane-synth``, with the flow and sources of
commit ``d8ca357``. The two-lane counts beside them are those of release
1.3's synthesis, which ``make metal-synth`` runs on release 1.3's sources.
Both come from ``unit_counts.rpt`` in the flow folder's ``1_synth``.

2. Cells per unit
-----------------

The table gives the cells of each unit; a macro counts as one cell.

======================= ================= ================= ========================
Unit                    Two lanes (1.3)   Three lanes       Flops, clock gates, SLVT
                                                            (three lanes)
======================= ================= ================= ========================
``gen_lane[0].u_lane``  10,115            10,048            2,433, 18, 1,652
``gen_lane[1].u_lane``  10,059            10,094            2,433, 18, 1,546
``gen_lane[2].u_lane``  n/a               10,132            2,433, 18, 1,653
``u_seed_sched``        9,078             9,086             2,277, 12, 639
``u_pair_unit``         6,326             6,313             2,146, 9, 375
``u_lookup_xbar``       2,141             2,273             1,152, 15, 6
``u_stub_ingest``       1,208             1,191             525, 6, 134
``u_xchg_rx``           838               852               343, 5, 31
stub banks (8)          4,602             4,599             1,032, 0, 11
``u_axi_regs``          423               446               126, 3, 1
``u_track_merge``       239               302               122, 2, 82
table banks (8)         66                64                0, 0, 0
top level               631               657               17, 0, 167
total                   45,726            56,057            15,039, 106, 6,297
======================= ================= ================= ========================

The third lane adds 10,132 cells, and the crossbar 132 for its third set
of return multiplexers and lane request registers (50 more flops). The
derivative's 56,057 cells lie 0.1% over the 56,000 planned, and well inside
the 1.5 times that the size check allows. The slave gains 23 cells, eight
of them the revision bits' tie cells, and the track merge 63 for its
third input. SLVT is 11.2% of the cells at synthesis, against 8.4% at two
lanes, because the third lane's multipliers take the same share as the
other two.

3. Outline
----------

The floorplan stage sizes the core from the synthesized netlist as it does
for the two-lane block: standard cells (8,662.7 um2) and macros (7,865.1
um2) over the core at 54% give 30,607 um2. A 1.4 to 1 die with a 1.08 um
margin on every side then has a core height of 147.96 um, rounded up to a
whole row pair (0.54 um), and a core width of 206.874 um, rounded up to a
whole site (0.054 um). The pins are placed on the M4 and M5 tracks.

=================== ================== ==================
Figure              Two lanes (1.3)    Three lanes
=================== ================== ==================
die (um)            199.098 x 142.560  209.034 x 150.120
die area (um2)      28,384             31,380
core (um)           196.938 x 140.400  206.874 x 147.960
utilization         54.0%              54.0%
=================== ================== ==================

The die is 5.0% wider and 5.3% taller than the two-lane block's, near the
209 x 150 um that the plan estimated. The table bank row spans the wider
die with 11.02 um between pairs (two lanes: 7.71 um), and the stub row keeps
its pairs 6 um apart from the west edge, so the stub banks stand where
they stand on the two-lane block.
