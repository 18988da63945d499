.. ==========================================================================
.. integration.rst  --  notes for the chip team integrating mtf_refit
.. ==========================================================================

============================
mtf_refit integration notes
============================

1. Placement in the chip
========================

The processor carries twelve ``mtf_refit`` blocks, one per 30-degree barrel
wedge. Each block exchanges stubs with the next wedge in the direction of
increasing phi through its east edge. The neighbor block is mirrored about its
vertical axis and faces the east edge across the central trigger bus, so that
each ``xchg_out`` pin lies one track from the matching ``xchg_in`` pin of the
neighbor. The pin order of the east edge is given in the pin-order file of the
hand-off (*xchg_pin_order*), which interleaves ``xchg_out`` bit *k* with
``xchg_in`` bit *k*. The neighbor's copy of the file reads in the same order
from south to north, because mirroring about the vertical axis keeps the
order of the pins along the edge.

The route between the two blocks crosses the central trigger bus and has a
budget of 650 ps each way. The block's constraints give every ``xchg_in``
port an input delay and every ``xchg_out`` port an output delay of 650 ps
against ``clk``, so 350 ps of each cycle lie inside the block on each side.
The chip times the route between the two blocks' pins against these
budgets, with the blocks' Liberty views.

2. Clocks
=========

``clk`` (1.0 GHz) and ``axi_clk`` (500 MHz, ``clk`` divided by two with rising
edges on every other ``clk`` rising edge) must reach the block's pins within
20 ps of each other. The block's constraints add this 20 ps to the uncertainty
of every path between the two clocks, so the block's own sign-off covers it.
Both clocks enter at the west edge. The chip balances its trees to the
block's mean insertion delay from each clock pin to the registers, which is
given below for release 1.2 (run r23), which equals release 1.1 (run r20).
Release 1.0 differs by at most 0.2 ps.

=========== ============= =============
Clock       SS            FF
=========== ============= =============
``clk``     276.8 ps      165.6 ps
``axi_clk`` 279.3 ps      163.3 ps
=========== ============= =============

In the shift mode the tester drives both clock ports with the same 100 MHz
clock.

3. Resets
=========

The two resets are synchronous to their clocks and can be asserted and
released in any order, alone or together. Each then behaves as the
specification describes for it alone. At power-up both must be asserted
while both clocks run, and the tables must be loaded over AXI4-Lite after
``axi_rst_n`` ends and before stubs are sent. The minimum lengths and the
input budgets are given below.

============= ======================== ====================================
Reset         Minimum length           Input budget
============= ======================== ====================================
``rst_n``     2 ``clk`` cycles         400 ps against ``clk``
``axi_rst_n`` 2 ``axi_clk`` cycles     900 ps against ``axi_clk``
============= ======================== ====================================

4. Streams
==========

``stub_xing`` must be asserted exactly every 25 cycles once the first crossing
after a reset has started. The strobe of the neighbor wedge must reach
``xchg_in_xing`` 0 to 8 cycles after the block's own ``stub_xing``. With the
two cycles of the neighbor's exchange registers, that bounds the skew between
the crossing strobes of adjacent wedges to -2 to +6 cycles. A neighbor
crossing outside that window is dropped and counted.

The track and vertex streams cannot be held off. The global sorter must take
one word of each in every cycle.

5. Tables
=========

The coefficient and gain tables are not initialized by a reset. Software loads
every word of the eight tables over AXI4-Lite, low half first, before it sends
stubs, and may update them during traffic (see *mtf_refit interface*, section
4).

6. Power
========

The block's supply is fed only at the chip's power bumps over the block, and
the chip must place them as follows. The bump sites lie on a 40 um lattice
whose first site is 10 um from the die's lower left corner in both
directions, with VDD and VSS sites in a checkerboard (VDD where the column
and row numbers have an even sum). Each bump lands on the block's M9 straps
of its own net, which run 2.4 um west (VDD) and east (VSS) of each lattice
column, over a footprint of at least 12 um. The strap pairs repeat every
10 um, so every lattice column and row carries one.

This lattice is a requirement on the chip, because the static drop figure
of the block's sign-off rests on it. The limit is 3% of the 0.63 V supply
per rail from the bump sites down to the cells, and the chip's package and
bump drop comes on top of it. The supply current is about 106 mA (66.7 mW
at 0.63 V, with the macros counted at the specified 3 mW each), shared by
the bumps of each rail. The table below gives the drop at the required
lattice, measured on release 1.2, and at a 20 um lattice for reference,
measured on release 1.0.

=============== ============== ================= ================== ==========
Lattice         Bumps a rail   Current a bump    Worst drop         Run
=============== ============== ================= ================== ==========
40 um           10             10.6 mA mean      2.31% (14.6 mV)    r23
20 um           35             3.0 mA mean       0.94% (6.0 mV)     r15
=============== ============== ================= ================== ==========

The chip's bumps and package must carry the 10.6 mA mean of each bump at
the 40 um lattice. The worst drop at both lattices lies on VSS at the
south-west stub banks.

The block routes its signals on M2 to M7, and its abstract obstructs M1 to
M7 over the whole outline. M8 and M9 carry the supply alone, as 2.0 um straps
in pairs every 10 um.

7. Hand-off views
=================

``make handoff`` builds the views below from the routed database that
sign-off passed, into ``build/handoff``. The views of release 1.2 were made
by run r23, from commit ``e72b4b4``, those of release 1.1 by run r20, from
commit ``d97202e``, and those of release 1.0 by run r15, from commit
``a4cf3f4``.

Release 1.1 adds only the VERTICES register (*mtf_refit interface*, section
3.2), by an ECO that keeps the pins, the outline, the placement and the
clock tree of release 1.0. Release 1.2 adds only spare cells, whose inputs
are tied and whose outputs are open, and keeps the function, logic,
placement and clock tree of release 1.1. Each release's LEF has release
1.0's outline, pins and supply straps, and differs only in the obstruction
shapes of the wiring inside. The netlist of release 1.2 holds the spare
cells. Its sign-off slacks equal release 1.1's, and its Liberty views
replace the earlier ones.

==================== ================================================================
View                 Content
==================== ================================================================
GDS                  the routed block with the kit's cells merged; the two SRAM
                     macros are abstracts without layout
netlist              the routed netlist, with scan flops and the clock trees
LEF                  outline, pins on their edges and layers, the whole outline
                     obstructed on M1 to M7, the M8 and M9 supply straps as drawn
Liberty, SS and FF   timing model of the block at each corner, one corner written
                     in a session of its own
SPEF                 the parasitics that the Liberty views and the flat timing read
SDC                  the functional mode's constraints, self-contained
pin-order file       the order of the exchange pins on the east edge
==================== ================================================================

The Liberty and LEF views are checked against the routed database by
``make handoff-check`` (floorplan note, section 5).

8. Metal-only changes
=====================

From release 1.2 the block carries 83 groups of spare cells (floorplan note,
section 8), so that a logic fix after tape-out can be made in the metal and
via layers alone. Such a change keeps every cell, fill and tap in its place
and every base layer as released. It may change the signal wiring on M1 to
M7 and the vias V1 to V6. V7, M8, V8 and M9, which carry the chip grid, stay
as they are. A change is made on the final database of the release, by a
scripted ECO stage in the block's flow, in the steps below.

1. The fix is written as an RTL patch in ``eco/`` and synthesized on a copy,
   as for release 1.1, to find the gates that it adds to each changed
   register's cone.
2. Each new gate is mapped to a spare of the same function. A group is
   found by query on the cell names, which follow the pattern
   ``spare_<group>_<cell>_<n>`` (``spare_017_nand2_2``, say), taking the
   group nearest the cone's cells. Its tie cell is ``spare_<group>_tie``
   and its tie net ``spare_<group>_tie_low``. Every logic cell lies within
   30.4 um of a whole group.
3. Each spare input that the fix uses is disconnected from its tie net and
   connected to its functional net, and the spare's output, which is open,
   is connected to its loads. A spare flop's clock pin goes to the nearest
   leaf net of the clock tree, and its scan input and scan enable stay tied
   (a spare flop joins no chain). Inputs that the fix leaves unused stay
   tied.
4. The wiring of every net whose pins changed is destroyed and routed
   again incrementally, on M1 to M7, with every cell locked. The fill of
   the release stays in place.
5. The change has its own sign-off configuration with the same limits and
   a ``[frozen]`` table whose ``start`` is the final DEF of the release and
   whose ``keep`` holds ``ports``, ``base_layers``, ``pins``, ``pin_order``,
   ``outline`` and ``clock_tree``, with ``layers = ["V7", "M8", "V8",
   "M9"]``. The
   ``base_layers`` item fails on any cell that was added, removed, resized
   or moved, fill included, so the used spares are not listed under
   ``except``. A used spare flop's clock pin is a change of the clock tree,
   and is listed under ``except`` by name with its reason.

The used spares must then meet the block's timing at both corners. A wire
of 30.4 um on M2 to M4, driven by an x1 gate, adds about 30 ps at SS, and
a fix that goes out to a group and back adds twice that.
