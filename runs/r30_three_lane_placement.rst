..
   ============================================================================
   r30_three_lane_placement.rst: the derivative's floorplan, placed and routed
   ============================================================================

r30: three-lane derivative, placement and routing
=================================================

1. Run
------

The derivative's layout was built by ``make three-lane-final`` with the
level settings of ``flow/levels/mtf_refit_3lane.tcl``. The first two
attempts below ran on release 1.3's sources with ``LANES`` set to 3 by
parameter, before the derivative's own sources existed; the others ran on
the derivative's sources (commit ``d97aabe`` and later). Timing is the
flow's at SS, with scan flops, clock gates, 5% on-chip variation and the
specification's uncertainty, on placement estimates (placed) and on
extracted wires (routed). Placed hold is repaired after the clock tree and
is not compared. The return distance is the Manhattan distance from each
bank's return register to each lane's return register, measured by
``scripts/lane_returns.py`` on the placed DEF.

2. Lane strips
--------------

The plan puts the lanes side by side in the middle band and expects the
far-bank returns and the three 256-bit return buses across the band to
limit timing. With the placer left free, the lanes formed rough strips of
their own, in the order 1, 0, 2 from west to east in attempt 1 and 0, 2, 1
in attempt 3, with two of them overlapping by about 30 um, and the worst
placed paths were inside the lanes, from the stage 5 and stage 10
registers into the multiplier stages.

Every bank feeds all three lanes, so every order of the strips gives the
same return wiring in total, and the farthest bank (gain bank 4, at the
east end of the table row) is farthest from the westmost strip in any
order. The lanes therefore stand in index order, lane 0 in the west. The
placement stage first places each lane in an exclusive strip a third of
the band wide, west of the pair unit, then removes the strips and goes on
from there, so that the crossbar and the port units settle between the
lanes.

=== ============================ ============ ============ =================
No. Attempt                      Placed WNS   Routed WNS   Return distance,
                                 (ps)         (ps)         mean / max (um)
=== ============================ ============ ============ =================
1   free, release 1.3 at three   -2.3         +37.1        58 / 156
    lanes
2   strips, release 1.3 at       +28.5        +30.7        64 / 173
    three lanes
3   free, derivative's sources   -36.8        +28.3        58 / 141
4   strips, derivative's sources +15.8        +54.6        62 / 175
5   as 4, spare lattice step     +15.8        +25.8        62 / 175
    of 10 um
6   as 5, spare tie nets kept    +15.8        +39.5        62 / 175
    from later repair
=== ============================ ============ ============ =================

The strips cost about 4 um of mean return distance and put the westmost
lane 175 um from gain bank 4, but they keep each lane's multiplier stages
together. With the strips the worst placed paths are the exchange output
registers to their pins (+15.8 ps) and the vertex fit's divider (+18.0
ps), and none of the ten worst paths of ``clk`` lies in a lane (the tenth
is at +30.9 ps), so the lanes' own paths gained at least 67 ps at
placement. The routed
figures move by up to 30 ps from run to run with changes far from the
paths (attempt 5 moved only spare cells), and the worst routed paths are
again the lanes' multiplier stages in every attempt. The lookup paths, the
far-bank returns included, keep far more slack than the lanes' own stages
(lookup slack table of the derivative, run r31), so the plan's expected
limits do not bind at this size.

The lane strips of attempt 6, as placed (x from the die's west edge, 10th
to 90th percentile of the lane's cells):

======== ================ ================== ==========================
Lane     Cells            x (um)             Return registers at (um)
======== ================ ================== ==========================
0        10,034           4.9 to 42.0        38.1, 69.0
1        10,085           50.2 to 92.7       63.8, 68.1
2        10,114           99.4 to 140.1      101.1, 69.3
======== ================ ================== ==========================

3. Congestion and routing
-------------------------

The first global route of attempt 6 left five gcell edges one track over
their adjusted capacity, each with free tracks on its layer, and the route
after repair one such edge, so no overflow remained, and detailed routing
ended with no violation. The first routed layout of the
derivative's sources then failed sign-off's routing check with three
markers that the router had not counted:

::

   fail rules/Lef58SpacingEndOfLine/M4: 1 ... inst:u_stub_nbr_2.u_ram and net7347 at 52.292 27.564 um
   fail rules/Metal_Spacing/M4: 2 ... VDD and net7347 at 52.266 27.588 um, ...

The net ties a write-mask pin of the second neighbour stub bank high. The
router reached the pin from the M5 track just inside the macro, and the
M4 landing of that via lay beside the macro's supply pin. The floorplan
already sets each macro's pin column midway between two M5 tracks, which
leaves the track just outside the macro free for such a via. On the
derivative the route stage now keeps M5 off a strip from 0.03 to 0.5 um
inside each macro's pin edge (``macros(pin_edge_keepout)``), so every via
onto a macro pin comes from that outer track. The router's own check
(``check_drc``) then found no marker on the routed layout, and sign-off's
routing check passed (run r31). The two-lane releases keep their routes,
since their layouts are frozen.

4. Spare cells
--------------

In attempt 5 the clock tree stage's repair gave every tied pin of the
spare groups a tie cell of its own (1,620 tie cells added), which the
spare check failed on the routed layout, since no group then held the
planned cells. Groups placed before the clock tree now have their cells
and tie nets marked as not to be touched, and the repairs leave them
(attempt 6).

The spare groups of the derivative are placed by the placement stage,
after legalization, with the release 1.2 group, reach and lattice rules.
On the 11 um lattice step of release 1.2, the 87 groups made 1.0% of the
routed cell area, since the cells grew by 23% and the core by 10%. A step
of 10 um gives 108 groups (76 on the lattice, 30 at dense centres, 2 for
cells beyond reach), 1,296 cells and 143.3 um2, 1.2% of the logic cell
area.

5. Not checked here
-------------------

The placed figures are the flow's estimates. Sign-off's figures for the
final layout are in run r31.
