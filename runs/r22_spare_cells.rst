..
   ============================================================================
   r22_spare_cells.rst: spare cell groups in release 1.1's routed layout
   ============================================================================

r22: spare cells
================

1. Run
------

The spare stage (``flow/spare.tcl``) was developed on the routed database
of release 1.1 before its fill, rebuilt by ``make eco`` from commit
``98d8836``, whose flow and sources are those of release 1.1's commit
``d97202e``. Release 1.0's DEF matched its fingerprint before and after the
comment on the bump lattice in the grid settings was corrected. The
fingerprint of release 1.1, ``eco/release_1_1.sha256``, was written from
this rebuild by ``make release-hashes``; run r23 rebuilt the same DEF from
an empty build folder. Each
attempt placed the groups, and the stage stopped when a logic cell stayed
beyond the reach. The last attempt was routed, filled and judged by a whole
sign-off run in the project folder and by every own check.

2. Attempts
-----------

The reach is the distance from a logic cell to the farthest cell of the
nearest whole group. It follows from the wire delay that the plan lets a
fix add (floorplan note, section 8.2).

=== ========= ============================================ ================================
No. Reach     Lattice                                      Result
=== ========= ============================================ ================================
1   13.8 um   checkerboard of 11 um, other colour where    146 groups, 2,193 logic cells
    (30 ps,   a square is half likely units                beyond reach; no room for a
    one leg)                                               group in the macro pin channels
2   25.6 um   square grid of 22 um, centres where the      79 groups, 196 cells beyond
    (50 ps)   likely units are denser than the mean        reach, all at the top of the
                                                           west table bank channel
3   30.4 um   as 2, and groups for the cells beyond reach  83 groups (53 grid, 26 dense,
    (60 ps)   may spread up to 24 um round them            4 for cells beyond reach),
                                                           worst distance 28.0 um
=== ========= ============================================ ================================

The first attempt measured the budget on one leg of worst-layer RC and
placed a group's cells anywhere along a row, so some groups spread over
60 um. Limiting each cell to 8 um of its node showed the real limit: the
macro pin channels are packed with bank-side registers, clock buffers and
hold buffers, and no free run long enough for the spare flop (1.35 um)
lies in the upper 20 um of the west channel of the table banks. With
groups at the free runs nearest them, the farthest cells lie 28.0 um from a
whole group in the channel between the first two gain banks and 27.3 um at
the top of the west channel. A reach much below 28 um would need cells
moved, which the ECO must not do. The plan was changed to take both legs of a fix on the mean RC of M2
to M4, with a budget of 60 ps, and a coarser grid with dense centres,
which also brought the spare area into the planned 1 to 2%.

3. Routing
----------

The router wired the 83 tie nets and moved 63 existing nets, among them
three leaf nets of the ``clk`` tree. ``scripts/rerouted_nets.py`` compares
the wiring of every net with release 1.1's and names the spare cell nearest
to each changed wire: every one lies within 0.8 um of a spare, where the
new cell's pins or its tie wiring took a track or a via landing of the old
route. The figures of the frozen check agree:

::

   PASS  frozen       8 of 8 items passed, 139 s
         note: logic: frozen.except allows 83 changes
         note: clock_tree: frozen.except allows 83 changes

cells_added is 996, cells_removed, cells_resized and cells_moved are 0, and
nets_rerouted is 146 (the 83 tie nets and the 63 moved nets).

4. Sign-off and own checks
--------------------------

The whole sign-off run of ``signoff/mtf_refit_spare.toml`` in the project
folder passed every check but ``record``, which found no row of the new
configuration in ``runs/signoff.csv``, as expected before the recorded run:

::

   SIGNOFF FAIL mtf_refit_spare (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

Two own checks then failed on the spares and were corrected. The clock skew
check counts drivers without parasitics and allows 1% of the nets; the 913
open spare outputs raised the count from 149 to 1,062, over its bound of
698. The floorplan check counted the 83 spare flops as scan flops on no
chain. Both now leave spares out, and the floorplan check fails if a spare
flop is on a chain. The spare check passed, and failed as it must on the
copy with one group removed, a spare output driving a flop, an open spare
input, a clocked spare flop and a tie net loading a logic cell.

5. Release 1.1 and release 1.2
------------------------------

The table compares the sign-off figures of release 1.1 (run r20) with those
of this run.

=============================== ================ ================
Figure                          Release 1.1      Release 1.2
=============================== ================ ================
setup at SS                     +55.25 ps        +55.25 ps
hold at FF                      +12.79 ps        +12.79 ps
setup in the shift mode         +4,460 ps        +4,460 ps
cell area                       9,728.4 um2      9,838.5 um2, of it
                                                 110.1 um2 spares
routed utilization              64.2%            64.6%
wire length                     435,358 um       435,980 um
power                           66.72 mW         66.73 mW
IR drop at 40 um                2.31%            2.31%
clock skew (sign-off)           28.6 ps          28.6 ps
=============================== ================ ================

6. Not checked here
-------------------

The spare gates were not used in a trial fix, so the reach rests on the
wire model of the floorplan note and not on a routed fix.
