..
   ============================================================================
   r17_eco_vertices.rst: the VERTICES counter by ECO on release 1.0
   ============================================================================

r17: VERTICES counter by ECO
============================

1. Change
---------

Release 1.1 adds the read-only register VERTICES at 0x001C, a wrapping
16-bit count of the ``vtx_valid`` cycles, cleared by the core reset. The RTL
change is the counter in ``rtl/mtf_refit.sv`` and its entry in the read
multiplexer of ``rtl/axi_regs.sv``, nothing else. It is the one RTL change
since the freeze at ``ef9b95a``, made because the register was asked for
after hand-off.

The frozen design's sources stay in the tree, so the flow in
``build/flow`` builds release 1.0's layout again. Its ``5_route.def`` and
``6_final.def`` have the SHA-256 of release 1.0's (build of ``a4cf3f4``,
run r15), and the whole flow took 2 minutes 14 seconds on 8 threads. The
change is ``eco/vertices_counter.patch``, with the model, testbench and bad
case in ``eco/vertices_tests.patch``. ``make eco-src`` applies both to a
copy, and the patched model writes the copy's cases. ``flow/eco.tcl`` works
on release 1.0's routed database in ``build/eco/flow``, and
``signoff/mtf_refit_eco.toml`` judges the result.

2. Patch
--------

``scripts/eco_cones.py`` compares the new netlist with the database. The
counter's 16 flops are new, and the 16 flops ``u_axi_regs.s_axi_rdata[15:0]``
change, as their data cones now reach the counter. No other register, block
input or output reaches a new register. The cones of these 32 data inputs
hold 196 gates, of which 24 already drive the same signals in the database
and are kept. The other 172 are added, and the 115 cells of the old cones
that then drive nothing are removed.

::

   new registers         16
   changed registers     16
   data inputs rewired   16
   gates in the cones    196
   gates kept in place   24
   gates added           172

3. Hold
-------

Release 1.0 was 0.4 ps below the +12.0 ps asked for at FF. The first round
of hold repair, at a 15 ps margin, inserted 1,627 buffers, and one at 13 ps
inserted 1,482, because the repair also pads ends that meet the margin
narrowly. Only ends below the margin are repaired now, which took 21
buffers at 12.6 ps. That left +11.95 ps at sign-off on one layout below, so
the margin is 13 ps.

4. Setup
--------

Release 1.0's worst path, ``gen_lane[0].u_lane.stage5[21]`` to
``u_mult_xk.low_partial[15]``, had +55.4 ps at SS. Every layout of the ECO
took a fraction of a picosecond from it. Sign-off's slack check was run on
each (``signoff run --only slack``).

=========================================== ========== =========
Layout                                      Setup (ps) Hold (ps)
=========================================== ========== =========
flops on existing leaves, by leaf centre    +55.09     +12.36
flops on existing leaves, by nearest sink   +55.27     +11.95
flops moved beside the nearest clk flop     +54.51     +12.24
flops on a copy of the nearest leaf buffer  +55.25     +12.79
=========================================== ========== =========

The new flops sit by the AXI4-Lite slave, where their read cones pull them,
and the nearest flops of ``clk`` are 25 to 40 um away. Hung on existing
leaves, the stubs crossed the lanes. Moved beside ``clk`` flops, the counter
sat in lane 0 and its wires crossed the lane's clock nets. In each case the
launch clock of the worst path arrives later. In the last layout the leaf
net ``clknet_leaf_4_clk`` carries 0.36 fF more than in release 1.0
(37.86 against 37.51 fF), and the launch arrives 0.3 ps later:

::

   A:  13   37.5062    0.0485    0.0319    0.1758 ^ clkbuf_leaf_4_clk/Y
   B:  13   37.8620    0.0490    0.0320    0.1760 ^ clkbuf_leaf_4_clk/Y

Two more attempts gave nothing. A setup repair that could only resize base
cells in place, at a 48 ps margin on the flow's extraction, changed no
cell. Keeping the hold buffers off the lanes' nets (15 buffers, against 21)
gave the same figures to 0.001 ps. The extraction of the leaf net shows why:
its own wire is unchanged, and its ground capacitance rises by 0.2 fF
(14.67 to 14.87 fF), which is the small coupling to new wires that the
extraction lumps to ground. The copied read cones take every counter bit
and ``tbl_rdata`` from their units across the middle band, so over 100
existing nets gain a load by the slave, and several run past that leaf.

A match of the new cones' signals against the old cones' by simulation,
each match proved over all input values, kept 26 signals in place against
24, and was not taken further.

The last layout is kept: it meets hold with margin and its clock change is
one leaf buffer. Its setup is 0.15 ps short of the +55.4 ps asked for.

5. Shift mode
-------------

The shift mode's setup fell from +4,526 ps to +4,460 ps. Its worst path runs
from ``axi_rst_n`` through the new read cone to ``s_axi_rdata[15]``, where
two of the ECO's hold buffers sit on the data input:

::

   5.6877 ^ eco_cell_81/Y (OAI21x1_ASAP7_75t_L)
   5.7205 ^ hold21574/Y (BUFx2_ASAP7_75t_L)
   5.7463 ^ hold21575/Y (BUFx4_ASAP7_75t_L)
   4.4600   slack (MET)

Holding the read-data inputs from hold repair as well moved those buffers
to the counter's side (23 buffers) and gave +4,474 ps, with setup +55.25 ps
and hold +12.85 ps. The new cone itself is slower than the old one on this
path, so the change was not kept.

6. Logic
--------

On the third layout, sign-off's ``equiv`` (final netlist against the new
RTL's netlist), ``frozen``, ``size`` and ``structure`` passed. The patch is
the same on every layout. The bench of the copy passed 16 of 16 runs.

7. Not checked here
-------------------

These runs checked only slack, frozen, equivalence, size and structure. The
whole sign-off of the final layout is in runs r18 to r20.
