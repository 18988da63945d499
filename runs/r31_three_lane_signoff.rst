..
   ============================================================================
   r31_three_lane_signoff.rst: the derivative's first whole sign-off
   ============================================================================

r31: three-lane derivative, whole sign-off
==========================================

1. Run
------

``make signoff-3lane SIGNOFF_FLAGS=--record`` ran in the project folder at
commit ``081a589``: the derivative's flow to GDS with 8 threads, the whole
sign-off of ``signoff/mtf_refit_3lane.toml`` with the locked limits
compared, and the own checks on its layout. The run wrote the
derivative's rows of ``runs/signoff.csv``. Its own checks stopped at the
spare check's bad input, which was mended (section 3), and the remaining
own checks then ran on the same layout at commit ``56454b8``.

2. Sign-off
-----------

Every check passed, with the lock compared:

::

   PASS  slack        36 of 36 items passed, 186 s
   PASS  routing      6 of 6 items passed, 515 s
   PASS  drc          3 of 3 items passed, 597 s
   PASS  mutants      2 of 2 items passed, 629 s
   PASS  ir           2 of 2 items passed, 648 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       6 of 6 items passed, 117 s
   figures: bench_refits_per_kcycle=750 bench_cycles=4004 synth_cells=56041 die_area_um2=31380
     core_area_um2=30609 cell_area_um2=11965 wire_length_um=5.1761e+05 power_mw=70.504 period_ns=1
     setup_slack_ns=0.046568 hold_slack_ns=0.011315 timed_endpoints=63772 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS mtf_refit_3lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The table compares the derivative's figures with release 1.3's (run r27).

=============================== =============== ===============
Figure                          Two lanes (1.3) Three lanes
=============================== =============== ===============
setup at SS, ``func`` (ps)      +53.80          +46.57
hold at FF (ps)                 +12.85          +11.32
setup at SS, ``shift`` (ps)     +4,448          +4,515
clock skew (ps)                 28.6            29.0
clock insertion at SS (ps)      280             310
power (mW)                      66.73           70.50
of it macros (mW)               48.0            48.0
static drop, worst rail         2.31%           2.31%
cell area (um2)                 9,839           11,965
logic cells                     45,633          55,930
timed endpoints                 53,808          63,772
wire length (um)                436,724         517,614
refits per kcycle               500             750
=============================== =============== ===============

The worst setup path is again a lane's multiplier stage. The RTL
comparison leaves 1,078 of 47,173 compare points to 20,000 random cycles,
all in the lanes' multiplier partial products. DRC ran on 68 of the die's
336 windows. The mutants that survived the draw are the drop counter's
step term (a clock gate holds it) and one divider bit, both explained in
the derivative's bench notes.

An earlier whole run on the layout of r30's attempt 5 also gave ``SIGNOFF
PASS`` (setup +32.99 ps, hold +8.40 ps), but its spare groups held 15
extra tie cells each, which the spare check failed, so the flow was mended
and this run made again.

3. Own checks
-------------

===================================== ===================================================
Check                                 Result
===================================== ===================================================
scan shift, every chain               24 chains, 15,039 flops, 905 cycles; bad copy with
                                      chain 5 broken fails
SLVT share                            15.31% placed, 5.93% routed; bad copy fails
clock skew at port registers          pass at SS and FF; a 1 ps limit fails
spare check                           108 groups, 1,296 cells, worst reach 25.7 um,
                                      median 9.2 um; bad copy fails on every rule
floorplan check, routed               85 passed, 0 failed
lookup slack table                    ``doc/lookup_slack_3lane.rst``, lanes 0 to 2, SS and
                                      FF; bad inputs fail
lane check on the RTL                 13 and 4 cycles for every lane and bank; the late
                                      gain bank 4 fails on that bank alone
lane check on the routed netlist      13 and 4 cycles for every lane and bank; the late
                                      gain bank 4 fails on that bank alone
hand-off views                        built and checked; bad inputs fail
===================================== ===================================================

The lookup slack table, from sign-off's extraction, shows the plan's
expected limits with room to spare. At SS the worst lookup setup slack is
186.6 ps, at the macro stage of stub own bank 3, which every lane shares.
The far-bank returns keep over 500 ps: gain bank 4 to lane 0, the longest
return (175 um), has 512.1 ps in the crossbar stage and 410.6 ps in the
request stage, and the worst request stage is 219.5 ps (gain bank 3 to
lane 0). The worst lookup hold slack is 60.8 ps at SS and 14.9 ps at FF
(macro stage of coefficient bank 4). The lanes' own stages keep 46.6 to
49.9 ps, so they set the clock.

The spare check's bad input removed the group nearest the north-west
corner. On the derivative's 10 um lattice its neighbours still reached
every logic cell, so the bad copy did not fail the reach rule. The bad
input now removes every group within twice the reach of the logic cell
nearest that corner, so that cell lies beyond the reach of every group
left, on both products.
