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

Releases 1.0 to 2.1 differ in one case. A table high-half write that an
AXI reset abandons after the core has issued it writes its word as zero,
and the lanes read zero from that word until software writes it again.
From release 2.2 the word keeps its old value or takes the written word
(*mtf_refit interface*, section 4.4).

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

In releases 1.0 to 2.1 a refused neighbor strobe does not end an open
neighbor crossing. The words of its port cycle and those after it are then
written into the open crossing's slot, where the seed ranking can use
them, and NBR_DROP does not count them. From release 2.2 every neighbor
strobe, accepted or not, ends the open crossing, and those words are
dropped and counted.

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

These figures are averages over the whole workload run, half of whose
cycles preload the tables with the lanes idle. With the lanes at full
rate, as the specification takes the block, release 1.3 draws 81.20 mW,
about 129 mA or 12.9 mA a bump, and its worst static drop at the 40 um
lattice is 2.50% (15.7 mV) on VSS, under the limit of 3% (run r36). The
chip's bumps and package must carry that full-rate current. The worst drop
at both lattices lies on VSS at the south-west stub banks.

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
via layers alone. Release 1.3 is such a change. It keeps every cell, fill
and tap in its place and every base layer as released, changes the signal
wiring on M1 to M7 and the vias V1 to V6, and leaves V7, M8, V8 and M9,
which carry the chip grid, as they are. A change is made on the final
database of the release, by scripted stages in the block's flow
(``flow/metal_patch.tcl``, ``flow/metal_route.tcl`` and
``flow/metal_final.tcl``), in the steps below.

1. The fix is written as an RTL patch in ``eco/``, and the RTL of the new
   release is synthesized on a copy of the sources as the reference of the
   equivalence check. A cone resynthesis, as in release 1.1, gives gates of
   every type and cannot be mapped onto spares, so the change itself is
   written at gate level from the spare types alone (NAND2, NOR2, INV, BUF,
   AOI21, OAI21, XOR2 and the scan flop), as in
   ``eco/drop_clear_gates.txt``.
2. The written change names existing nets by their function over registers
   and ports, never by instance name. The change's script simulates the
   final netlist and takes the shallowest net of each function, and the
   pins that carry a function within a unit's cells, such as the core reset
   inside one counter.
3. Each gate is mapped to a spare of its type, found by query on the cell
   names (``spare_<group>_<cell>_<n>``). Every gate first gets an ideal
   point at the centre of its inputs' drivers and its loads, or of its
   loads alone where it replaces a stage beside a register, or of its
   inputs alone where a new long wire would load an existing net. The
   gates then take the free spare nearest their point, in the order
   written, so the gates on paths with the least slack come first. An
   AOI21 with B on its tie net, or an OAI21 with A2 on it, serves as a
   NAND2, and an AOI21 with A1 and A2 joined as a NOR2, where the groups
   near the change run out of these. Gates that share a value input on a
   tie net take one group, since a tie net may load spares of its own
   group alone. A used spare's inputs leave the tie net, and its open
   output is connected.
4. A load farther than one stage from its driver gets a chain of spare
   buffers. One stage is 56.2 um of wire on M2 to M4 for an x1 driver,
   which the wire model of the floorplan note (section 8.2) gives 60 ps.
5. A spare flop is best avoided: a clear or enable decoded from existing
   registers meets the crossing's budget of one ``clk`` period. If one is
   used, its clock pin goes on a leaf net of its own clock driven by a tree
   buffer, never a clock gate's output, which passes edges only while the
   gate is open; it is stitched in the metal into a chain of the same clock
   that stays within the chain length, and its clock pin is listed under
   ``except`` in the configuration by name with its reason. Release 1.3
   uses no spare flop.
6. Every net whose pins changed loses its wires and is routed again, with
   every other net's wires held. The router moves neighbours and clock
   wires on a routed block whatever their wire type, so the routing stage
   works on a copy read from the DEF, in which every other net's wires
   become fixed special wires, and the changed nets' routes are then taken
   back into the patched DEF. The fill of the release stays in place, and
   nothing is filled again.
7. The change has its own sign-off configuration with the same limits and
   a ``[frozen]`` table whose ``start`` is the final DEF of the release and
   whose ``keep`` holds ``ports``, ``base_layers``, ``pins``, ``pin_order``,
   ``outline`` and ``clock_tree``, with ``layers = ["V7", "M8", "V8",
   "M9"]``, the layers whose wires, vias and fill must stay as they are.
   ``base_layers`` fails on any cell that was added, removed, resized or
   moved, fill included, so the used spares are not listed under
   ``except``.

The used spares must meet the block's timing at both corners. A wire of
30.4 um on M2 to M4, driven by an x1 gate, adds about 30 ps at SS, and a fix
that goes out to a group and back adds twice that. A hold miss on a new path
is mended with a spare buffer or a longer route, never with a new cell.

Release 1.3 used 33 of the 996 spare cells, in 8 of the 83 groups (run
r27): 9 NAND2x1, 12 NOR2x1, 4 INVx1, 2 INVx2, 1 XOR2x2, 4 AOI21x1 and 1
OAI21x1, the AOI21 and OAI21 gates standing in for NAND2 and NOR2 gates
with their third input left on the tie net. No buffer was needed as a
repeater. 963 spare cells are left, among them all 83 spare flops and all
83 buffers, and 75 groups are whole.

9. Three-lane derivative
========================

The derivative ``mtf_refit_3lane`` has the block's ports, clocks, resets,
modes, pin edges and pin order, and refits three candidates every four
cycles (750 refits per 1000 cycles) for wedges whose occupancy needs them.
Release 2.0 was its first layout, and release 2.2 is a new layout of its
sources with the two mends of sections 3 and 4, which takes release 2.0's
slot. The items below are those that differ from the block, with the
figures of release 2.2 (run r43). Its hand-off views, the same set as in
section 7, are built by ``make handoff-3lane`` into
``build/three_lane/handoff`` from its sign-off run, and checked as the
block's.

9.1 Outline and pins
--------------------

The outline is larger, and the pins keep their edges, layers and order.
Release 2.2 has release 2.0's outline and pins, and sign-off's frozen check
holds its ports, pin shapes, pin order and outline to release 2.0's final
layout.

=========================== ============================ ============================
Item                        Block                        Derivative
=========================== ============================ ============================
die                         199.098 x 142.560 um         209.034 x 150.120 um
core                        196.938 x 140.400 um         206.874 x 147.960 um
exchange pins, east edge    y = 52.284 to 90.348 um      y = 56.028 to 94.092 um
=========================== ============================ ============================

The exchange pins keep the spacing of the pin-order file, centred on the
taller east edge, so they lie 3.744 um higher than the block's. A processor
therefore uses twelve blocks of one product and never mixes them, so that
each ``xchg_out`` pin still lies one track from its neighbour's ``xchg_in``
pin.

9.2 Power
---------

The supply follows section 6 on the derivative's own die: the same 40 um
bump lattice from the die's lower left corner, with 10 bumps a rail, whose
feed points ``make three-lane-bumps`` writes from the derivative's grid.
Power at SS on the whole workload run is 70.05 mW, of which 48.05 mW are
the 16 macros at the specified 3 mW each, and the worst static drop is
2.30% (14.5 mV) at that lattice. With the lanes at full rate the
derivative draws 89.35 mW, about 142 mA or 14.2 mA a bump, and its worst
drop is 2.57% (16.2 mV) on VSS, under the limit of 3%. The macro figures
are estimates (section 6).

9.3 STATUS and revision
-----------------------

Software tells the products apart by STATUS (*mtf_refit interface*,
section 3.2).

============= ================= =================
STATUS bits   Block             Derivative
============= ================= =================
[7:4] LANES   2                 3
[11:8]        1 (B0: 2)         1
============= ================= =================

STATUS[11:8] of the derivative reads 1 in releases 2.0 and 2.2 alike.
Release 2.2 reads the same revision as the layout that it replaces, so
software cannot tell the two releases apart by STATUS.

Each revision bit of the derivative is driven by one of a tie-high and a
tie-low cell that both stay in the layout (floorplan note, section 9.4). A
metal-only change steps the revision by moving each bit's net from the
output of one cell to the other's, in the signal layers beside the cells,
with no spare cell and no change to the base layers. The derivative's spare groups
serve a logic fix as the block's do (section 8).

9.4 Timing views
----------------

The chip balances its trees to the derivative's own insertion delays,
which its Liberty views carry. The mean arrivals at the registers, from the
project's clock skew check on release 2.2's layout (run r43), are given
below.

=========== ============= =============
Clock       SS            FF
=========== ============= =============
``clk``     279.8 ps      166.8 ps
``axi_clk`` 305.1 ps      178.4 ps
=========== ============= =============

10. Revision B0
===============

Revision B0 replaces release 1.3 in the same slot. Release 2.1 was its
first layout, and release 2.2 is a new layout of its sources with the two
mends of sections 3 and 4. Its outline, pins, pin order, layers, supply
straps and bump lattice are release 1.3's. Sign-off's frozen check holds
ports, pin shapes, pin order and outline to release 1.3's final layout,
and its hand-off LEF has the same size, pins and covered layers (``make
b0-lef``). Its function is release 1.3's with the two mends, and it is one
all-layer layout with spare groups of its own (floorplan note, section
10). The chip team changes the views and nothing else. What differs is
listed below, with the figures of release 2.2 (run r43).

10.1 Power
----------

The block draws less at full rate, with the lanes busy, which is where the
supply and the drop are judged.

=============================== ================= =================
Power at SS                     Release 1.3       B0, release 2.2
=============================== ================= =================
full rate, logic                33.15 mW (r36)    27.55 mW (r43)
full rate, with the macros      81.20 mW (r36)    75.66 mW (r43)
whole workload run, logic       18.71 mW (r35)    14.88 mW (r43)
static drop at full rate, VSS   2.50% (r36)       2.39% (r43)
static drop at full rate, VDD   1.83% (r36)       1.76% (r43)
=============================== ================= =================

Twelve blocks in a processor draw about 66 mW less at full rate. The
supply current at full rate is about 120 mA, 12 mA a bump of each rail. The
macros' share is their specified 3 mW each, so all totals are estimates.

10.2 STATUS
-----------

STATUS[11:8] reads 2 (*mtf_refit interface*, section 3.2) in releases 2.1
and 2.2 alike. Release 2.2 reads the same revision as the layout that it
replaces, so software cannot tell the two releases apart by STATUS. The
bits are built as on the derivative, each from one of a tie-high and a
tie-low cell that both stay in the layout, so that a metal-only change of
B0 can step the revision again.

10.3 Timing views
-----------------

B0's clock trees are shorter than release 1.3's, so the chip must balance
its trees to B0's insertion delays, which its Liberty views carry. The mean
arrivals at the registers are given below, B0's from the project's clock
skew check on release 2.2's layout (run r43) and release 1.3's as in
section 2.

=========== ============= ============= ============= =============
Clock       Release 1.3   Release 1.3   B0, SS        B0, FF
            SS            FF
=========== ============= ============= ============= =============
``clk``     276.8 ps      165.6 ps      243.6 ps      146.7 ps
``axi_clk`` 279.3 ps      163.3 ps      269.7 ps      158.0 ps
=========== ============= ============= ============= =============

The clock and port budgets of sections 1 to 5 are unchanged, and
``make handoff-b0`` builds the views (GDS, netlist, LEF, Liberty at SS and
FF, SPEF, SDC and the pin-order file) under ``build/b0/handoff``.
