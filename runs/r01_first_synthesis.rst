..
   ============================================================================
   r01_first_synthesis.rst: first synthesis, cell counts and lane count
   ============================================================================

r01: first synthesis
====================

1. Run
------

The complete RTL was synthesized at the slow corner (LVT and SLVT, macros as
Liberty cells) with ``make synth``, once with ``LANES`` at 2 and once at 3
(``RTL_PARAMETERS="LANES 3"``). The counts below are from the RTL of the
later run; the first complete RTL gave 39,192 cells at two lanes, before the
seed scheduler grew from 3,258 to 9,100 cells.

2. Cells per unit
-----------------

The table gives the cells of each unit with two lanes; the macros count as
one cell each.

======================= ======== ======== ============ ======
Unit                    Cells    Flops    Clock gates  SLVT
======================= ======== ======== ============ ======
``gen_lane[0].u_lane``  10,086   2,433    18           1,227
``gen_lane[1].u_lane``  10,069   2,433    18           1,254
``u_seed_sched``        9,100    2,276    12           601
``u_pair_unit``         6,346    2,146    9            391
``u_lookup_xbar``       2,128    1,102    15           21
``u_stub_ingest``       1,208    525      6            139
``u_xchg_rx``           847      343      5            7
stub banks (8)          4,607    1,032    0            11
``u_axi_regs``          400      125      3            0
``u_track_merge``       240      122      2            0
table banks and top     606      1        0            255
total                   45,637   12,538   88           3,906
======================= ======== ======== ============ ======

With three lanes the total is 55,772 cells (15,022 flops). Two lanes come
nearer the planned 50,000 cells, by 4,363 against 5,772. The standard-cell
area is 6,907 um2 at two lanes and 8,451 um2 at three.

3. Synthesis aim
----------------

With the default aim, the lanes' 16-bit multiplier stages missed the clock
by up to 102 ps after placement, although synthesis had estimated them met.
Synthesis now aims at 90% of the period (``set_layout_estimate -figures
{aim 0.9}``), which gave the lane paths +15 to +45 ps of slack after
placement, for 2% more cell area. That comparison was made at three lanes with the AXI
slave still a stand-in, which lies on none of these paths.

========================= ============ ============
Figure                    aim 1.0      aim 0.9
========================= ============ ============
worst lane path (ps)      -102         +15 to +45
cells                     48,492       49,356
SLVT share                11%          14%
========================= ============ ============

4. Findings for the RTL
-----------------------

Reads past the end of seven-entry arrays in ``vertex_fit`` and
``pair_unit`` gave x in simulation, which synthesis fills with any value
(warning SV-276). The RTL has padded those arrays since.
