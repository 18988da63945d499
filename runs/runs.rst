..
   ============================================================================
   runs.rst: table of the layout runs of mtf_refit
   ============================================================================

Layout runs
===========

1. Runs
-------

Each run below was made with the flow of this repository, from the RTL as it
stood at the time and with ``LANES`` at 2 (r01 also synthesized three
lanes). Timing is at SS (0.63 V, 100 C) from the flow's own estimate or
extraction, but for r06 to r28, whose figures are sign-off's. From r17 on
the runs are of release 1.1, an ECO on the layout of release 1.0, from r22
on of release 1.2 (r25 rebuilt release 1.1), whose spare cells are left out
of the area column, and from r26 on of release 1.3, a metal-only change on
release 1.2's spares, whose used spares (2.9 um2) are also left out.
From r29 on the runs are of the three-lane derivative, with ``LANES`` at
3, whose spare cells are left out of the area column too; the timing of
r31, r32, r34 and r35 is sign-off's, and r32 and r35 also rebuilt release
1.3 (+53.80 ps). From r33 on the derivative's route stage ends with a repair that aims
at 50 ps of setup slack. r36 measured the power of releases 1.3 and 2.0
with the lanes at full rate, and from r37 on the runs are of revision B0,
a new layout of release 1.3's function on its outline, whose figures are
sign-off's (r37 gives its attempt A7, the layout before the fix of
r38), with the spare cells in the area column; r39 laid B0 out again
with spare groups beside the pins and a 5 ps hold margin after routing,
r40 rebuilt every release from a clean checkout and signed B0 off, but
ended before the derivative's sign-off had passed (a full disk, then the
machine's stop), and r41 repeated the clean rebuild whole; the figures of
r40 and r41 are B0's. r42 signed release 1.3 off again in run r41's
clone. r43 laid out B0 and the derivative again with the data mends of
release 2.2, with a row for each product, and r44 rebuilt every release
from a clean checkout and signed release 2.2 off; its row gives B0's
figures. r45 ran CI only, once the derivative's coverage and mutants had
joined it, and has no row.
The SRAM macros' typical-only views are derated by 10%, so every figure
that crosses a macro is an estimate.
WNS and TNS are for setup on ``clk``, hold is the worst hold slack over both
corners, and area is the standard-cell area without the macros (7,865 um2).

============================== ============== ========== ========== =========== ========== ======= ===========
Run                            Stage reached  WNS (ps)   TNS (ps)   Hold (ps)   Overflow   DRC     Area (um2)
============================== ============== ========== ========== =========== ========== ======= ===========
``r01_first_synthesis``        synthesis      n/a        n/a        n/a         n/a        n/a     6,907
``r02_equivalence``            placement                                        n/a        n/a
``r03_macro_pin_access``       detailed route -159                                         845
``r04_routed_timing``          GDS            -41.9      -41.9      -42.6                  0
``r05_pair_unit_region``       GDS            +34.4      0          +11.7       0          0
``r06_signoff_timing``         GDS            +44.1      0          +12.0
``r07_signoff_layout``         GDS            n/a        n/a        n/a                    0       9,669
``r08_signoff_logic``          GDS            n/a        n/a        n/a         n/a        n/a     n/a
``r09_signoff_whole``          sign-off       +44.1      0          +12.0       0          0       9,669
``r10_clean_rebuild``          sign-off       +44.1      0          +12.0       0          0       9,669
``r11_lock_and_lattice``       sign-off       +44.1      0          +12.0       0          0       9,669
``r12_strap_pairs``            sign-off       +56.5      0          +12.1       0          0       9,667
``r13_port_buffers``           sign-off       +55.4      0          +11.6       0          0       9,715
``r14_clean_rebuild``          sign-off       +55.4      0          +11.6       0          0       9,715
``r15_release``                sign-off       +55.4      0          +11.6       0          0       9,715
``r16_release_bars``           sign-off       +55.4      0          +11.6       0          0       9,715
``r17_eco_vertices``           sign-off items +55.25     0          +12.79
``r18_eco_clean_run``          sign-off       +55.25     0          +12.79      0          0       9,728
``r19_eco_recorded``           sign-off       +55.25     0          +12.79      0          0       9,728
``r20_release``                sign-off       +55.25     0          +12.79      0          0       9,728
``r21_release_bars``           sign-off       +55.25     0          +12.79      0          0       9,728
``r22_spare_cells``            sign-off       +55.25     0          +12.79      0          0       9,728
``r23_release``                sign-off       +55.25     0          +12.79      0          0       9,728
``r24_release_bars``           sign-off       +55.25     0          +12.79      0          0       9,728
``r25_release_1_1_kept``       sign-off       +55.25     0          +12.79      0          0       9,728
``r26_metal_change``           sign-off       +53.80     0          +12.85      0          0       9,728
``r27_release``                sign-off       +53.80     0          +12.85      0          0       9,728
``r28_release_bars``           sign-off       +53.80     0          +12.85      0          0       9,728
``r29_three_lane_synthesis``   synthesis      n/a        n/a        n/a         n/a        n/a     8,663
``r30_three_lane_placement``   GDS            +39.5      0          +11.8       0          0       11,801
``r31_three_lane_signoff``     sign-off       +46.57     0          +11.32      0          0       11,822
``r32_clean_rebuild``          sign-off       +46.57     0          +11.32      0          0       11,822
``r33_routed_spread``          GDS            +50.1      0          +11.8       0          0       11,801
``r34_three_lane_release``     sign-off       +56.22     0          +11.32      0          0       11,822
``r35_clean_rebuild``          sign-off       +56.22     0          +11.32      0          0       11,822
``r36_full_rate_power``        sign-off items n/a        n/a        n/a         n/a        n/a     n/a
``r37_b0_power``               sign-off items +37.7      0          +6.5        0          0       9,024
``r38_b0_release``             sign-off       +60.56     0          +7.17       0          0       9,076
``r39_b0_relayout``            sign-off       +38.09     0          +8.30       0          0       9,063
``r40_clean_rebuild``          sign-off       +38.09     0          +8.30       0          0       9,063
``r41_clean_rebuild``          sign-off       +38.09     0          +8.30       0          0       9,063
``r42_release_1_3_signoff``    sign-off       +53.80     0          +12.85      0          0       9,728
``r43_release_2_2``, B0        sign-off       +40.43     0          +6.91       0          0       9,093
``r43_release_2_2``, 3 lanes   sign-off       +63.89     0          +10.66      0          0       11,661
``r44_clean_rebuild``          sign-off       +40.43     0          +6.91       0          0       9,093
============================== ============== ========== ========== =========== ========== ======= ===========

The one setup and hold miss left in ``r04_routed_timing`` was the path from
``axi_rst_n`` into ``u_lookup_xbar.axi_reset_sample``, which the RTL has
since changed.

A blank cell is a figure that no run record, report or commit holds, so it
is left out rather than estimated. This leaves out the timing and area of
r02, the TNS, hold, overflow and area of r03, the overflow and area of r04
and r05, the router figures and area of r06, and the overflow of r07.
