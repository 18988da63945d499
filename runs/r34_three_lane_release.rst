..
   ============================================================================
   r34_three_lane_release.rst: the derivative's release sign-off
   ============================================================================

r34: three-lane derivative, release sign-off
============================================

1. Run
------

``make signoff-3lane SIGNOFF_FLAGS=--record`` ran in the project folder at
commit ``a5f00da``: ``make release-2.0`` (the derivative's flow to GDS with
8 threads, proved equal to the new fingerprint), the whole sign-off of
``signoff/mtf_refit_3lane.toml`` with the locked limits compared, the own
checks on its layout and ``make handoff-3lane``. The run wrote the
derivative's rows of ``runs/signoff.csv``. ``signoff run
signoff/mtf_refit_3lane.toml --release`` then ran on the same layout. The
layout is run r33's change 14: the route stage's last repair aims at 50 ps
of setup slack.

2. Sign-off
-----------

Every check passed, with the lock compared, the outline goal among it:

::

   PASS  slack        36 of 36 items passed, 448 s
   PASS  routing      6 of 6 items passed, 1045 s
   PASS  drc          3 of 3 items passed, 1320 s
   PASS  mutants      2 of 2 items passed, 1356 s
   PASS  ir           2 of 2 items passed, 1463 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       8 of 8 items passed, 281 s
   figures: bench_refits_per_kcycle=750 bench_cycles=4004 synth_cells=56041 die_area_um2=31380
     core_area_um2=30609 cell_area_um2=11965 wire_length_um=5.1761e+05 power_mw=70.508 period_ns=1
     setup_slack_ns=0.056221 hold_slack_ns=0.011315 timed_endpoints=63772 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS mtf_refit_3lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   goals die_area_um2 | 31380 (at most 31381)

``signoff run signoff/mtf_refit_3lane.toml --release`` on the same layout
passed every bar, with the record compared to the rows that the first run
wrote:

::

   PASS  mutants      2 of 2 items passed, 1292 s
   PASS  faults       8 of 8 items passed, 291 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mtf_refit_3lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The table compares the release with the first pass (run r31).

=============================== =============== ===============
Figure                          First pass r31  Release r34
=============================== =============== ===============
setup at SS, ``func`` (ps)      +46.57          +56.22
hold at FF (ps)                 +11.32          +11.32
setup at SS, ``shift`` (ps)     +4,515          +4,515
clock skew (ps)                 29.0            29.0
power at SS (mW)                70.50           70.51
of it macros (mW)               48.0            48.0
static drop, worst rail         2.31%           2.31%
cell area (um2)                 11,965          11,965
wire length (um)                517,614         517,608
=============================== =============== ===============

The worst setup path is now a lane's window compare, from
``gen_lane[0].u_lane.stage8[50]`` to ``stage9_in_window[3]``. The RTL
comparison leaves 1,078 of 47,173 compare points to 20,000 random cycles,
all in the lanes' multiplier partial products, and DRC ran on 68 of the
die's 336 windows. The faults check caught all eight planted faults, the
two new ones among them:

::

   faults response_one_cycle_late | caught by bench:run/case=tables,cases=cases: BENCH FAIL: 0 mismatches and 8649 other errors
   faults entry_opportunity_skipped | caught by bench:run/case=workload,cases=cases: BENCH FAIL: 1717 mismatches and 187 other errors
   faults table_access_in_lane_slot | caught by bench:run/case=table_live,cases=cases: BENCH FAIL: 13 mismatches and 48 other errors

3. Testbench figures
--------------------

All twelve bench runs passed. The testbench's new lines, from the sign-off's
own runs, are listed below.

=========================== =========================================================
Run                         Response times and entry opportunities
=========================== =========================================================
``tables``                  2,143 high-half writes in 6 to 10 cycles: 1,049 with no
                            wait in 6, 27 and 26 waiting 1 and 2 cycles in 8, 1,041
                            waiting 3 in 10; 4,370 reads in 8 to 12 (8, 10, 10 and
                            12 for waits of 0 to 3); 40 transfers with a core reset
                            set apart
``workload``                87 high-half writes in 6 to 10 cycles; 73 crossings,
                            1,369 opportunities, 1,125 taken, 244 empty, none while
                            a seed waited; 60 crossings with 19 to 26 seeds
``table_live``              95 crossings, 1,781 opportunities, 1,408 taken, none
                            empty while a seed waited
``overflow``                5,431 crossings, 101,831 opportunities, 98,594 taken,
                            none empty while a seed waited
=========================== =========================================================

Every other register, low-half and unmapped access was answered in 2
cycles. The empty opportunities of the workload belong to its 13 counted
crossings without seeds.

4. Own checks
-------------

The own checks ran on the same layout after the run, at commit
``e4bf000``: the first pass at them stopped at the lookup slack table,
since the derivative's sub-make took the two-lane count exported by its
parent. The Makefile now takes the count from the level's settings in
every sub-make unless the command line gives it, and ``make
three-lane-checks handoff-3lane`` ran them all.

===================================== ===================================================
Check                                 Result
===================================== ===================================================
scan shift, every chain               24 chains, 15,039 flops, 905 cycles; bad copy with
                                      chain 5 broken fails
SLVT share                            15.31% placed, 5.97% routed; bad copy fails
clock skew at port registers          pass at SS and FF (registers 28.7 and 16.1 ps of
                                      skew); a 1 ps limit fails
spare check                           108 groups, 1,296 cells, worst reach 25.7 um,
                                      median 9.2 um; bad copy fails on every rule
floorplan check, routed               85 passed, 0 failed (middle band 57.2%)
lookup slack table                    ``doc/lookup_slack_3lane.rst``, lanes 0 to 2, SS and
                                      FF; bad inputs fail
lane check on the RTL                 3 lane instances, STATUS[7:4] = 3; 13 and 4 cycles
                                      for every lane and bank; the late gain bank 4, a
                                      lane count of 4 and a STATUS field of 2 fail
lane check on the routed netlist      13 and 4 cycles for every lane and bank; the late
                                      gain bank 4 fails on that bank alone
hand-off views                        built by make handoff-3lane and checked (HANDOFF
                                      CHECK PASS); bad inputs fail
===================================== ===================================================

The lookup paths keep far more slack than the lanes' own stages. At SS the
worst lookup setup slack is 186.6 ps, at the macro stage of stub own bank
3, and the worst lookup hold slack is 60.8 ps at SS and 14.9 ps at FF.
Gain bank 4 to lane 0, the longest return, keeps 512.1 ps in the crossbar
stage. The lanes' own
stages keep 56.2 ps, the design's worst, so they set the clock.

5. Not checked here
-------------------

The macros' typical-only views make every figure that crosses a macro an
estimate, and DRC sampled a fifth of the windows. The clean rebuild of both
products is run r35.
