..
   ============================================================================
   r33_routed_spread.rst: spread of the derivative's routed setup slack
   ============================================================================

r33: three-lane derivative, spread of the routed setup slack
============================================================

1. Run
------

Attempts 4 to 6 of run r30 share one placement (+15.8 ps) and routed to
+54.6, +25.8 and +39.5 ps. Attempts 4 and 5 were rebuilt from their commits
(``a6de3b8`` and ``0f54099``) with ``make three-lane-final`` and 8 threads,
and gave the same figures, and attempt 6 rebuilt to run r31's DEF. The
worst 40 paths of ``clk`` of each layout were reported at SS on the flow's
extraction, and the union of the worst endpoints of two layouts was timed
in both. Ten more layouts tried five changes to the flow, each on the
derivative alone, and the last one is kept (section 3). All figures are
the flow's, at SS.

2. What the paths show
----------------------

In every layout the worst routed paths are the lanes' multiplier stages:
stage 5 or stage 10 registers into the partial products, and the partial
products into the product registers. The same endpoint differs by up to 50
ps between attempts 4 and 6, and in the same direction over the worst 40.

================================================= ========= =========
Endpoint (attempt 6 worst)                        Attempt 4 Attempt 6
================================================= ========= =========
``gen_lane[2].u_lane.u_mult_ga.low_partial[15]``  +75.56    +39.48
``gen_lane[0].u_lane.u_mult_gk.low_partial[15]``  +77.30    +39.95
``gen_lane[1].u_lane.u_mult_gk.high_partial[23]`` +96.59    +45.17
``gen_lane[2].u_lane.u_mult_ak.product_high[23]`` +71.06    +41.12
================================================= ========= =========

The paths start and end in the same stage registers (bits 2 and 4 of
``stage10_residual_a`` on the first row), and their clock arrivals agree
within 1 ps (launch at 308.4 ps in attempt 4 and 307.4 ps in attempt 6).
Wire delays on them are 0.1 to 3.8 ps a stage in both. They differ in their cells: sizes,
threshold voltages, buffers, and hold buffers. In attempt 6 the first row
has an AO21 and an OA222 where attempt 4 has an inverter and an AO32, and a
full adder in LVT where attempt 4 has SLVT. No spare cell or tie net lies on
any of these paths.

The cells are set by the repairs after the clock tree and after routing.
After the tree, the setup repair starts from the same state in every
attempt (about -28 ps and 225 to 248 failing endpoints, most of them
scan-enable pins of the pair unit, since the layout times ``scan_en`` at
the core clock) and aims at a 10 ps margin. In attempt 6 it left the
lanes' endpoints at 13 to 17 ps, and in attempt 4 at 25 to 60 ps:

::

   attempt 4    final | 228 | 17487 | 920 | ... |  25.551 |   0.0 |  0 | gen_lane[2]...u_mult_kk.low_partial[15]
   attempt 6    final | 713 | 16151 | 995 | ... | -19.292 | -245.7 | 18 | u_pair_unit...u_divider...remainder[14]

The hold repair that follows then pads short paths that share a net with
the multipliers' inputs. In the layout of change 9 (section 3), on its worst
path, two hold buffers (49 ps) sit in front of a buffer that feeds both a
stage 6 register, a hold-critical copy of a stage 5 register under another
clock gate, and the multiplier's first gates:

::

   - gen_lane[0].u_lane._01404_ ( ...stage5[29]$_DFF_P_ QN ) ( rebuffer5469 A ) ( ..._06302_ B3 ) ( hold15658 A )
   - net15566 ( hold15659 Y ) ( ...u_mult_ak.low_partial[3]$_DFF_P_ SI ) ( rebuffer2636 A )
   - net2636 ( rebuffer2636 Y ) ( ...u_mult_ak._0713_ B3 ) ( ..._06302_ A1 ) ( ...stage6_k[11]$_DFF_P_ D ) ...

So the spread is the repairs' own: which multiplier paths end near the
repair margin, and how many hold buffers they carry, changes with any
change to the layout, here the spare groups (11 um step in attempt 4, 10
um in attempts 5 and 6, with and without the tie nets kept). No repair
after that aimed above 0 ps on extracted wires, so nothing evened it out.

3. Attempts to remove it
------------------------

Five changes aimed at the cause, each on the derivative's flow alone and
each tried with two spare lattices where it reached routing:

=== ===================================== ======== ====== ========= =============
No. Change                                Placed   Tree   Routed    Spread
=== ===================================== ======== ====== ========= =============
4   r30 attempt 4 (11 um step)            +15.8    +24.8  +54.6
5   r30 attempt 5 (10 um step, ties not   +15.8    +17.6  +25.8
    kept)
6   r30 attempt 6 (10 um step)            +15.8    +13.4  +39.5     28.8 over 4-6
7   ``scan_en`` not timed for setup in    -49.6    +13.2  +33.4
    the layout (sign-off times it in the
    shift mode)
8   setup margin of the repair after the  +15.8    +15.4  +56.3
    tree 30 ps, 10 um step
9   as 8, 11 um step                      +15.8    +26.7  +33.8     22.5 over 8-9
10  hold repairs keep 30 ps of setup      +15.8    +13.4  +25.7
    slack, 10 um step
11  as 10, 11 um step                     +15.8    +28.3  +38.1     12.4 over 10-11
12  hold repaired before setup after the  +15.8    +20.3  +26.9
    tree and the global route, 10 um step
13  as 12, 11 um step                     +15.8    +13.0  +35.2     8.3 over 12-13
14  last repair, on extracted wires, aims +15.8    +13.4  +50.1
    at 50 ps, 10 um step
15  as 14, 11 um step                     +15.8    +10.4  +50.1     0.0 over 14-15
=== ===================================== ======== ====== ========= =============

Change 7 removes the scan-enable paths from the repair after the tree (8
failing endpoints instead of 225), but the placer then moved the lanes
(-49.6 ps placed) and routing ended at +33.4 ps. Changes 8, 10 and 12 act
on the repairs before routing, whose figures are estimates, and the routed
figure kept moving with the spare lattice.

The last repair of the route stage, on extracted wires, had no margin, so
it changed nothing once every path met, and the routed slack was whatever
the earlier repairs had left. Change 14 gives it a margin of 50 ps. It
resized 34 cells on the attempt 6 layout and 116 on the 11 um one, with no
cell added and the cell area within 0.1 um2, and both layouts ended at
+50.1 ps, hold unchanged (+11.8 and +11.5 ps) and no routing violation.
The margin is a level setting (``route(final_setup_margin)`` in
``flow/levels/mtf_refit_3lane.tcl``), so the two-lane releases keep their
flow and their fingerprints.

4. Released margin
------------------

The derivative is released on the layout of change 14, built by the flow
with the margin, whose DEF the release 2.0 fingerprint holds. Its setup
slack is +50.1 ps by the flow and +56.22 ps by sign-off (run r34). The
lanes' multiplier stages still set it, and the margin now sets their floor
in place of the repairs' earlier choices.

5. Not checked here
-------------------

The spread was measured by the flow, not by sign-off. A margin above 50 ps
was not tried. The flow's figures of changes 4 to 15 are single runs with 8
threads.
