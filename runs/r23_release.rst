..
   ============================================================================
   r23_release.rst: clean make signoff of release 1.2
   ============================================================================

r23: release 1.2
================

1. Run
------

A clean clone of commit ``e72b4b4`` beside the lock, with an empty build
folder and an empty home folder, ran ``make signoff SIGNOFF_FLAGS=--record``
on 8 threads: release 1.0's layout and release 1.1's ECO, each proved equal
to its release's DEF, then the spare stage, the whole sign-off of
``signoff/mtf_refit_spare.toml`` with the figures recorded into
``runs/signoff.csv``, and the own checks. The final DEF has the same
SHA-256 as that of r22.

2. Result
---------

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 241 s
   PASS  faults       4 of 4 items passed, 53 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mtf_refit_spare: 30 passed; not applicable: antenna, rebuilt, levels, record

``make signoff`` ended with exit 0 after 51 minutes. Every own check
passed, and each rejected its bad input:

::

   5_route.def: OK
   6_final.def: OK
   7_2_eco_route.def: OK
   6_final.def: OK
   SPARE CHECK PASS
   83 spare flops (spare_*) left out of the chains, since their clock, scan input and scan enable are tied low and their outputs are open
   SCAN CHECK PASS: 24 chains, 12555 scan flops, 812 cycles shifted
   SLVT CHECK PASS
   CLOCK SKEW CHECK PASS at the slow corner
   85 passed, 0 failed
   LANE NETLIST CHECK PASS
   HANDOFF CHECK PASS

The spare check's figures:

::

   PASS  every logic cell lies within 30.4 um of a whole group (worst 28.0 um, median 10.0 um, 0 beyond)
   spares: 83 groups, 996 cells, 110.1 um2, tie fanout 23

The frozen check's figures:

=============================== ==========
Figure                          Value
=============================== ==========
cells_added                     996
cells_removed                   0
cells_resized                   0
cells_moved                     0
nets_rerouted                   146
=============================== ==========

3. Rerouted nets
----------------

Of the 146 nets routed again, 83 are the new tie nets. The other 63 are
listed below, from ``reports/8_spare.rerouted.rpt``, each with the spare
cell nearest to the wiring that it gained. Every one lies within 0.8 um of
a spare, where the spare's pins or its tie wiring took a track or a via
landing of the old route. ``u_seed_sched._05153_`` gained no wiring: the
router took out a jog of its M2 and M3 route 0.2 um from
``spare_019_aoi21_1`` and ``spare_019_nand2_1``. Three are leaf nets of the
``clk`` tree. The tree's cells, places and sinks are unchanged, and so are
the insertion delays and skews.

::

   rerouted _0132_  nearest spare_054_buf_1 0.25 um
   rerouted _0161_  nearest spare_054_sdfh_1 0.10 um
   rerouted _0243_  nearest spare_081_sdfh_1 0.25 um
   rerouted _0992_  nearest spare_029_sdfh_1 0.20 um
   rerouted _1483_  nearest spare_027_nand2_1 0.25 um
   rerouted _2318_  nearest spare_066_tie 0.07 um
   rerouted clknet_leaf_0_gen_lane_0__u_lane__02071_  nearest spare_020_oai21_1 0.56 um
   rerouted clknet_leaf_105_clk  nearest spare_025_xor2_1 0.31 um
   rerouted clknet_leaf_71_clk  nearest spare_011_sdfh_1 0.14 um
   rerouted eco_net_40_Y  nearest spare_063_tie 0.40 um
   rerouted gen_lane\[0\].u_lane._02275_  nearest spare_063_sdfh_1 0.20 um
   rerouted gen_lane\[0\].u_lane._03169_  nearest spare_034_sdfh_1 0.38 um
   rerouted gen_lane\[0\].u_lane._03903_  nearest spare_062_nand2_1 0.25 um
   rerouted gen_lane\[0\].u_lane.u_mult_gx._0140_  nearest spare_045_xor2_1 0.23 um
   rerouted gen_lane\[0\].u_lane.u_mult_gx._0522_  nearest spare_045_sdfh_1 0.25 um
   rerouted gen_lane\[1\].u_lane._00987_  nearest spare_057_sdfh_1 0.20 um
   rerouted gen_lane\[1\].u_lane._02845_  nearest spare_046_inv_1 0.16 um
   rerouted gen_lane\[1\].u_lane._02989_  nearest spare_046_buf_1 0.20 um
   rerouted gen_lane\[1\].u_lane._03675_  nearest spare_028_nor2_1 0.25 um
   rerouted gen_lane\[1\].u_lane.u_mult_ak._0683_  nearest spare_056_nor2_2 0.45 um
   rerouted gen_lane\[1\].u_lane.u_mult_kk._0512_  nearest spare_065_aoi21_1 0.33 um
   rerouted net1179  nearest spare_066_sdfh_1 0.20 um
   rerouted net13318  nearest spare_048_sdfh_1 0.38 um
   rerouted net1588  nearest spare_007_sdfh_1 0.25 um
   rerouted net16142  nearest spare_033_inv_1 0.11 um
   rerouted net1688  nearest spare_018_sdfh_1 0.09 um
   rerouted net1723  nearest spare_009_inv_1 0.21 um
   rerouted net1810  nearest spare_006_oai21_1 0.20 um
   rerouted net1934  nearest spare_064_xor2_1 0.22 um
   rerouted net1948  nearest spare_066_xor2_1 0.27 um
   rerouted net19768  nearest spare_062_nor2_1 0.11 um
   rerouted net2155  nearest spare_017_sdfh_1 0.21 um
   rerouted net2263  nearest spare_068_nor2_2 0.27 um
   rerouted net2327  nearest spare_030_inv_2 0.53 um
   rerouted net2895  nearest spare_026_sdfh_1 0.31 um
   rerouted net3073  nearest spare_020_inv_2 0.10 um
   rerouted net3432  nearest spare_060_xor2_1 0.14 um
   rerouted net3665  nearest spare_065_nand2_2 0.58 um
   rerouted net4309  nearest spare_075_sdfh_1 0.05 um
   rerouted net4337  nearest spare_061_sdfh_1 0.27 um
   rerouted net5160  nearest spare_037_nand2_1 0.34 um
   rerouted net5272  nearest spare_056_nor2_2 0.40 um
   rerouted u_lookup_xbar._0172_  nearest spare_066_nand2_1 0.20 um
   rerouted u_lookup_xbar._0306_  nearest spare_064_inv_2 0.25 um
   rerouted u_lookup_xbar._0429_  nearest spare_076_nand2_2 0.13 um
   rerouted u_lookup_xbar._0635_  nearest spare_000_sdfh_1 0.25 um
   rerouted u_lookup_xbar._0636_  nearest spare_000_sdfh_1 0.25 um
   rerouted u_pair_unit._0242_  nearest spare_058_sdfh_1 0.22 um
   rerouted u_pair_unit._0246_  nearest spare_058_sdfh_1 0.20 um
   rerouted u_pair_unit._0352_  nearest spare_068_aoi21_1 0.07 um
   rerouted u_pair_unit.u_seven_best._0199_  nearest spare_040_sdfh_1 0.29 um
   rerouted u_pair_unit.u_seven_best._0329_  nearest spare_068_nor2_2 0.43 um
   rerouted u_pair_unit.u_vertex_fit._1319_  nearest spare_032_inv_1 0.22 um
   rerouted u_pair_unit.u_vertex_fit._1542_  nearest spare_060_xor2_1 0.18 um
   rerouted u_seed_sched._01183_  nearest spare_022_tie 0.04 um
   rerouted u_seed_sched._02284_  nearest spare_018_nand2_2 0.79 um
   rerouted u_seed_sched._03420_  nearest spare_016_nor2_2 0.56 um
   rerouted u_seed_sched._05018_  nearest spare_019_tie 0.13 um
   rerouted u_seed_sched._05153_
   rerouted u_seed_sched._05390_  nearest spare_019_nand2_1 0.16 um
   rerouted u_seed_sched._06657_  nearest spare_008_sdfh_1 0.42 um
   rerouted u_stub_ingest._0204_  nearest spare_016_sdfh_1 0.34 um
   rerouted u_stub_nbr_2._0101_  nearest spare_027_sdfh_1 0.04 um

4. Release 1.1 and release 1.2
------------------------------

The table compares the sign-off and own-check figures of release 1.1 (run
r20) with those of release 1.2.

=============================== ================ ================
Figure                          Release 1.1      Release 1.2
=============================== ================ ================
setup at SS                     +55.25 ps        +55.25 ps
hold at FF                      +12.79 ps        +12.79 ps
setup in the shift mode         +4,460 ps        +4,460 ps
synthesized cells               45,686           45,686
logic cells                     45,623           45,623
spare cells                     none             996 (83 groups)
standard-cell area              9,728.4 um2      9,728.4 um2 and
                                                 110.1 um2 spares
routed utilization              64.2%            64.6% (64.2%
                                                 without spares)
wire length                     435,358 um       435,980 um
power                           66.72 mW         66.73 mW
IR drop at 40 um                2.31%            2.31%
clock skew (sign-off)           28.6 ps          28.6 ps
SLVT share, routed              7.5%             7.5%
scan flops                      12,555           12,555
=============================== ================ ================

Every timing figure of release 1.1 is kept to the picosecond, within the
1 ps asked for. The spares add 0.01 mW of leakage and 622 um of wire.

5. Not checked here
-------------------

The SRAM macros' typical-only views, the sampled DRC, the 821 random compare
points and the six surviving mutants stand as in release 1.1. No spare was
used in a trial fix.
