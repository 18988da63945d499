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
``xchg_in`` bit *k*.

2. Clocks
=========

``clk`` (1.0 GHz) and ``axi_clk`` (500 MHz, ``clk`` divided by two with rising
edges on every other ``clk`` rising edge) must reach the block's pins within
20 ps of each other. The block's constraints add this 20 ps to the uncertainty
of every path between the two clocks, so the block's own sign-off covers it.
Both clocks enter at the west edge.

In the shift mode the tester drives both clock ports with the same 100 MHz
clock.

3. Resets
=========

``rst_n`` must be low for at least two ``clk`` cycles, and ``axi_rst_n`` for at
least two ``axi_clk`` cycles. Both are synchronous to their clocks, and either
can be applied alone. Their input budgets are 400 ps (``rst_n``, against
``clk``) and 900 ps (``axi_rst_n``, against ``axi_clk``).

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

The block's supply is fed only at the chip's power bumps over the block. The
bumps lie on a 20 um lattice, with VDD and VSS sites in a checkerboard, each
landing on the block's M9 straps of its net. The static IR drop limit of 3%
per rail applies from those bump sites down to the cells, so the chip's
package and bump drop comes on top of it and must be budgeted by the chip
team. The macros are counted at the specified 3 mW each.

Signals use M1 to M7. M8 and M9 carry the chip grid, and the block's own M8
and M9 straps lie on the chip grid's pitch.
