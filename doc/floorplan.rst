.. ==========================================================================
.. floorplan.rst  --  floorplan note of the routed mtf_refit
.. ==========================================================================

=========================
mtf_refit floorplan note
=========================

1. Outline
==========

The die is 199.098 x 142.560 um (28,383 um2) and the core 196.938 x 140.400
um, 1.08 um inside the die on every side. The starting utilization is 54.0%
of the core and the routed utilization 64.6%, or 64.2% without the spare
cells (run r23). Coordinates below are in um from the die's lower left
corner, and a macro's position is its lower left corner.

2. Macros
=========

The table banks form the north row and the stub banks the south row. N is
R0 and FN is MY in the DEF.

======================== ==================== ========= ========= ======
Instance                 Macro                x         y         Orient
======================== ==================== ========= ========= ======
``u_coef_bank_1.u_ram``  fakeram_256x64       1.088     99.456    MY
``u_coef_bank_2.u_ram``  fakeram_256x64       27.816    99.456    R0
``u_coef_bank_3.u_ram``  fakeram_256x64       52.256    99.456    MY
``u_coef_bank_4.u_ram``  fakeram_256x64       78.984    99.456    R0
``u_gain_bank_1.u_ram``  fakeram_256x64       103.424   99.456    MY
``u_gain_bank_2.u_ram``  fakeram_256x64       130.104   99.456    R0
``u_gain_bank_3.u_ram``  fakeram_256x64       154.544   99.456    MY
``u_gain_bank_4.u_ram``  fakeram_256x64       181.272   99.456    R0
``u_stub_own_1.u_ram``   fakeregfile_128x64   1.096     1.104     MY
``u_stub_nbr_1.u_ram``   fakeregfile_128x64   19.464    1.104     R0
``u_stub_own_2.u_ram``   fakeregfile_128x64   33.832    1.104     MY
``u_stub_nbr_2.u_ram``   fakeregfile_128x64   52.200    1.104     R0
``u_stub_own_3.u_ram``   fakeregfile_128x64   66.520    1.104     MY
``u_stub_nbr_3.u_ram``   fakeregfile_128x64   84.888    1.104     R0
``u_stub_own_4.u_ram``   fakeregfile_128x64   99.256    1.104     MY
``u_stub_nbr_4.u_ram``   fakeregfile_128x64   117.624   1.104     R0
======================== ==================== ========= ========= ======

Each facing pair has its pins on the inner edges across a 10 um channel,
which holds the bank-side registers. Every macro has a 2 um keep-out. The
pair unit sits in an exclusive region at the east end of the middle band,
from x = 142.9 um, and the south-east corner beside the stub row holds the
seed scheduler.

3. Pins
=======

The pins lie on their edges and layers as below.

============ ====== ===================================================
Edge         Layer  Pins
============ ====== ===================================================
south        M5     ``stub_*``
east         M4     ``xchg_in_*`` and ``xchg_out_*``, in the order of the
                    pin-order file, bit *k* of each next to the other
north        M5     ``trk_*``, ``vtx_*``
west         M4     ``s_axi_*``, ``clk``, ``axi_clk``, ``rst_n``,
                    ``axi_rst_n``, ``scan_*``
============ ====== ===================================================

4. Supply
=========

VDD and VSS reach the block on its M9 straps from bumps on a 40 um lattice
with VDD and VSS in a checkerboard (integration notes, section 6). M8 and M9
carry pairs of 2.0 um straps every 10 um, one pair under each column and
row of bump sites and three between them, and supply alone. M7 carries
0.544 um straps every 10 um, M6 and M5 finer straps, and M1 and M2 the cell
rails. Signals use M2 to M7.

5. Hand-off views
=================

``make handoff`` writes the views of the routed block into
``build/handoff``, and ``make handoff-check`` checks the abstract, the
constraints and the timing models against the routed database. The views are
listed below.

=============== ========================= ==============================================
View            File                      Content
=============== ========================= ==============================================
layout          ``mtf_refit.gds``         routed block with the cell layouts merged
netlist         ``mtf_refit.v``           routed netlist
abstract        ``mtf_refit.lef``         outline, pins and obstructions
timing model    ``mtf_refit_SS.lib``,     functional mode at SS and at FF, each
                ``mtf_refit_FF.lib``      written in a session of its own corner
parasitics      ``mtf_refit.spef``        extraction of the routed block
constraints     ``mtf_refit.sdc``         functional mode in one file
pin order       ``xchg_pin_order.txt``    east edge, south to north
=============== ========================= ==============================================

5.1 Abstract
------------

The outline of the abstract is the die. M1 to M7 each carry one obstruction
over the whole outline, so the chip routes nothing across the block on them.
The pins on M4 and M5 lie on the outline and are reached from outside it. M8
and M9 carry only the block's own straps, so the chip grid crosses the block
on its pitch. The check holds the outline to the die of the routed DEF, every
pin to the edge and layer of section 3, the east pins to the order and tracks
of the pin-order file, and requires the union of the obstructions on each of
M1 to M7 to contain the whole outline.

5.2 Constraints
---------------

The SDC holds the functional mode of the sign-off written out in full. Each
port budget refers to the clock pin of one register near the mean clock
arrival at both corners, as in *mtf_refit interface*, section 1. The driving
cell is named without its library, so the file reads at either corner. The
check reads it at SS and at FF on the netlist alone and fails on any warning
or error, and on any line that reads another file or names a path.

5.3 Timing models
-----------------

Each timing model is written by OpenROAD's ``write_timing_model`` from the
routed DEF and its parasitics, in a session of its own corner. The port
drivers of the constraints are left out, because the chip adds its own
driver delay at every pin. The model holds one value a check at each input,
so every input, the clock ports included, is given instead the transition
that the stated driver (``BUFx2_ASAP7_75t_L``) gives it on the routed net.
These transitions are measured in a session of their own, since a driving
cell, once set, overrides any input transition.

The model is written before any other timing query of its session. Written
after a timing update, every clock-to-output arc comes out later at SS than
the session's own port arrivals, whatever the derates. The
written arcs hold no derate, and the chip derates the clock-to-output arcs as
it derates any cell.

Setup and hold constraints are timing checks, which no delay derate reaches.
Each input's checks therefore get the share of the derates in that input's
own timing, measured after the model is written. The latest arrival that
meets setup and the earliest that meets hold are taken at the input for both
edges, once with the derates of the constraints and once with every derate at
1.0, and the difference is added to every setup and hold table of the pin.
The largest share is 57.1 ps at SS and 18.0 ps at FF (run r15). The
writer stops if a pin has a check without a measured share.

Each model is checked at its own corner against the flat block, which is the
routed netlist with its parasitics and the hand-off SDC, drivers included.
The model is timed as the one cell of a wrapper with the same ports and the
same SDC, without the reference pins, which lie inside the block. For an
input the figure compared is the latest arrival at the port that meets setup
and the earliest that meets hold, taken as the arrival plus or minus the
slack, so that the external delay drops out. For an output it is the latest
arrival at the port. Both edges of every port below are compared.

=================== ======================== =====================
Interface           Port                     Figures
=================== ======================== =====================
stub stream         ``stub_valid[0]``        setup, hold
exchange input      ``xchg_in_valid[0]``     setup, hold
exchange output     ``xchg_out_data[0]``     latest output
track stream        ``trk_valid``            latest output
vertex stream       ``vtx_valid``            latest output
AXI4-Lite input     ``s_axi_awvalid``        setup, hold
AXI4-Lite output    ``s_axi_rdata[0]``       latest output
core reset          ``rst_n``                setup, hold
AXI reset           ``axi_rst_n``            setup, hold
=================== ======================== =====================

The tolerance is 5 ps at both corners. An error of the model adds directly to
the chip's timing of a port, and 5 ps keeps it below the 8 ps hold
uncertainty of every port path and below 2% of the 350 ps that the exchange
port has inside the block.  The model also states its nominal voltage and
temperature, which must be those of the corner's cell libraries.

The shares come from the writer's session (the DEF, the block constraints and
the measured transitions) and the flat figures from the netlist with the
hand-off SDC and its drivers. The check therefore still sees an error of the
model's arcs, of its transitions and of the measured shares. It cannot see an
error common to both sessions, such as a wrong derate in the constraints or a
fault of the timer itself.

5.4 Limits of the timing models
-------------------------------

The chip times its driver into the lumped pin capacitance of the model,
while the flat block times it into the routed net. The east and west port
buffers are therefore placed beside their pins, which keeps every pin net on
those edges short. Before that, ``xchg_in_valid[0]`` had 84 um of wire
(15.3 fF) to its buffer, and its hold figure at SS was 5.5 ps early. In
release 1.0 every compared figure is within 1.8 ps at SS and 1.6 ps at FF
(run r15).

A share is one value a pin and edge, so a pin with checks against both
clocks takes the same share for each. Figures through the SRAM macros rest on
their typical-only model and are estimates. Each output has a single
clock-to-output table, taken from the late paths, so the chip's hold check
at a receiver must rest on the 0 ps minimum output budget of the interface,
not on the model. The scan shift mode has no model.

6. Routed figures
=================

The routed figures of release 1.3 are given below (run r27), with those of
release 1.1 (run r20) where they differ. Release 1.2 (run r23) had an
``axi_clk`` insertion delay 0.2 ps shorter and skews up to 0.3 ps smaller,
with the same clock wiring, since the new wires of release 1.3 add a
little coupling to the clock nets. Clock figures are the mean arrival
at the registers from the clock pin and the spread of the arrivals, midway
between early and late, at each corner.

============================= ================== ================== ===============
Figure                        SS                 FF                 Release 1.1
============================= ================== ================== ===============
routed utilization            64.6% (64.2%                          64.2%
                              without spares)
middle band density           55.6%                                 55.0%
``clk`` insertion delay       276.9 ps           165.6 ps
``clk`` skew, registers       29.3 ps            19.4 ps
``clk`` skew, with macros     36.9 ps            20.7 ps
``axi_clk`` insertion delay   279.5 ps           163.4 ps
``axi_clk`` skew              4.0 ps             2.9 ps
============================= ================== ================== ===============

The insertion delays are the sign-off's, and the skews the project's own
clock check, which reads the flow's extraction. The sign-off's own skew
figure is 28.6 ps at SS, as in releases 1.1 and 1.2 (22.5 ps in release
1.0). The
macros' clock pins hang on leaf buffers of the register tree, which reach
them up to 16 ps after the latest register. The middle band density
counts the spare cells in the band.

7. ECO of release 1.1
=====================

Release 1.1 adds the VERTICES counter by an ECO on the routed database of
release 1.0. No cell of release 1.0 moved, changed size or left the clock
tree. The ECO's cells are counted below (run r20).

=============================== ==========
Change                          Count
=============================== ==========
cells added                     204
cells removed                   115
cells resized or moved          0
nets routed again               523
=============================== ==========

The added cells are the counter's 16 flip-flops, 172 gates of the new read
cones of ``s_axi_rdata[15:0]``, one leaf buffer and 15 hold buffers. The
removed cells are the gates and buffers of the old read cones. The counter
sits by the AXI4-Lite slave, about (46, 95), where its read cones pull it.
Its flip-flops share a new leaf buffer, a copy of the nearest leaf buffer
of ``clk`` fed from the same net, which clocks them about 20 ps after the
mean of the other registers and raises the ``clk`` skew above. They are
stitched into the scan chain of ``u_lookup_xbar.return_step[4]``, which
grows from 540 to 556 flip-flops.

8. Spare cells
==============

Release 1.2 adds an array of spare cell groups to the routed layout of
release 1.1, so that a later logic fix can be made in the metal and via
layers alone. The spares are not part of the planned size, and every figure
of the project counts them apart from the logic cells.

8.1 Group
---------

Each group holds the cells below, all LVT. The types and drives are those
that the lanes, the crossbar, the seed scheduler, the AXI4-Lite slave and
the pair unit use most in the routed netlist of release 1.1 (run r20),
in either threshold flavour.

============= ===== =========================================================
Cell          Count Reason
============= ===== =========================================================
``TIELOx1``   1     ties every input of the group low
``NAND2x1``   2     563 of the 580 two-input NAND gates of the units are x1
``NOR2x1``    2     1,480 of the 1,486 two-input NOR gates are x1
``INVx1``     1     the commonest cell of the units after the flops (8,223)
``INVx2``     1     the next inverter drive, to restore polarity on a longer
                    added wire
``BUFx2``     1     the buffer that timing and hold repair use most
``AOI21x1``   1     the only AOI21 drive in the units
``OAI21x1``   1     the only OAI21 drive in the units
``XOR2x2``    1     the commonest XOR or XNOR of the units (365), for counters
                    and compares
``SDFHx1``    1     10,442 of the 10,516 flops of the units
============= ===== =========================================================

A fix of a register's enable or of a compare term needs a pair of two-input
gates and an inverter, so the group has two NAND and two NOR gates. The
group occupies 4.914 um of a row and 1.327 um2. Its tie cell drives 23
inputs (the flop's clock, data, scan input and scan enable among them) on a
net that stays inside the group, and every other output is left open.

The flop's clock pin is tied low with the rest, so the spares draw no clock
power and the clock tree is unchanged. Sign-off's timing finds no register
without a clock and no unconstrained endpoint, because a register whose
clock pin is constant has no timing check, so no spare hangs on a leaf of
the tree. The frozen check still counts the 83 spare flops as registers
added to the logic and to the clock tree, and the configuration's one
exception, ``spare_*``, admits them and names no other cell. No timing
exception names a spare. The spare flops join no scan chain, since their
scan input and scan enable are tied and their output is open.

8.2 Reach
---------

A fix adds a wire from a logic cell to a spare gate and one back. Both legs
are driven by x1 gates, whose output resistance at SS is about 5.1 kOhm
(``NAND2x1``, rising). On M2 to M4 at their mean resistance (34.3 Ohm/um)
and capacitance (0.176 fF/um), a leg of length *d* adds 0.894 *d* +
0.00302 *d*\ :sup:`2` ps. The plan allows 60 ps for both legs, which gives a
reach of 30.4 um from any logic cell to every cell of a group.

The reach is set by the pin channels of the table banks, which are filled
by bank-side registers, clock buffers and hold buffers. No run of free
sites long enough for the spare flop lies in the upper 20 um of the west
channel, and few lie in the others. The farthest cells are 28.0 um from a
whole group, in the channel between the first two gain banks, and 27.3 um
at the top of the west channel (run r23).

A fix at the farthest cell adds about 55 ps of wire for both legs of 28 um,
and a spare gate of about 25 ps on top, so it fails timing on any path with
less than about 80 ps of setup slack at SS. The cells of that channel are
the return registers of the second gain bank's lookup, with their hold and
scan buffers, and the paths through them keep 540 ps or more at SS (flow
extraction, run r26), so the spares there can serve any fix of these
paths. The paths with least slack are the lanes' stage paths in the middle
band, at +55 ps, where the groups stand a median 10 um away. A fix that adds
a gate to such a path meets timing only with a group within about 15 um,
and a lane cell in the upper half of the band beyond that distance cannot
take one without its path losing the margin.

8.3 Lattice
-----------

The groups stand on a square grid of 22 um, twice the lattice step of
11 um, which puts every point of the core within 22 um of a node. A fix is
most likely in the lanes, the crossbar, the seed scheduler, the AXI4-Lite
slave, the pair unit and at the port registers of each edge. Where the
11 um square round the centre of a grid square holds more cells of these
units and port registers than the mean square, the centre takes a group
too, which halves the distance there. Each cell of a group takes the free
run of sites nearest its node, the flop first, with every existing cell
locked. A node with no room for its whole group within 8 um is dropped, as
is a node more than half a step from any row, so no group stands in a
macro halo. The floorplan keeps no routing channel free beyond the halos,
since the pin channels hold the bank-side registers, so groups may stand
in a pin channel where its free runs allow. Cells that are still beyond the reach then get a group of
their own, placed as near them as the free sites allow. Such a group
spreads further than the others: the one at the top of the west channel
spans 5.3 x 21.9 um, its gates beside the cells and its flop at the
highest free run, while every other group fits in 4.4 x 7.1 um (run
r23).

The array of release 1.2 is given below (run r23).

============================= ============================================
Figure                        Value
============================= ============================================
groups on the 22 um grid      53
groups at dense centres       26
groups for cells beyond reach 4
spare cells                   996 in 83 groups
spare area                    110.1 um2, 1.13% of the logic cell area
tie cell fanout               23
distance to a whole group     median 10.0 um, worst 28.0 um
============================= ============================================

8.4 ECO
-------

The spare stage works on release 1.1's routed database before its fill,
which make rebuilds and proves equal to release 1.1's DEF. It changes no
existing cell, and routes only the new tie nets. The router moved 63
existing nets, each within 0.8 um of a new spare, where the spare's pins or
its tie wiring took a track or a via landing. The changes are counted below
(run r23).

=============================== ==========
Change                          Count
=============================== ==========
cells added                     996
cells removed                   0
cells resized or moved          0
nets routed again               146
=============================== ==========

The nets routed again are the 83 tie nets and the 63 moved nets, three of
them leaf nets of the ``clk`` tree. Sign-off's slacks in both modes, the
clock insertion delays and the skews are those of release 1.1.

8.5 Release 1.3
---------------

Release 1.3 clears the drop counters by a register write and gives the
revision in STATUS[11:8] (specification, section 10), with spare gates of
release 1.2's final layout alone. Every cell, fill and tap stays in its
place, and V7 to M9 stay as released. The change is written at gate level
in ``eco/drop_clear_gates.txt``. The state, the write flag and address bit
2 are decoded beside their registers at the west edge, the register space
and address bits 3 and 4 beside theirs further north, and the two halves
meet in one NOR2 for each counter, which gives its clear high. Each counter gets a
local reset from a NOR2 of the core reset's complement and its clear, and
an inverter for its few pins of the other polarity. The counter's reset
pins and its clock gate's enable term move from the core reset's nets to
the local reset. The write response takes the clears into its SLVERR bit.
Each revision bit takes the place of the inverter or buffers that drove its
read-data pin, as a NAND2 (an XOR2 for bit 8) on a spare beside the
register, and its value comes from a NAND2 of the STATUS select with a
value input. The value input on the gate's tie-low net reads 0 and on the
group's inverter of that net reads 1, so a later change sets a bit by
moving one wire.

The drop counters do not sit where their units do. Placement pulled each
counter's flops beside the AXI4-Lite slave's read multiplexer, so they lie
in the middle band at about (55, 85) to (61, 88), and the clears run 65 to
70 um from the decode, not across the die. A load more than one stage from
its driver gets a spare buffer. One stage is 56.2 um, the wire that the
model of section 8.2 gives 60 ps with an x1 driver, and no load of this
change needed one. The clear paths are timed as ordinary paths from
``axi_clk`` to ``clk`` in one ``clk`` period less the crossing's 50 ps
uncertainty and the capture's setup. Their worst paths at SS are below,
from the flow's extraction (run r26).

============ ============ ========== ========== ===========
Counter      clear route  arrival    required   setup slack
============ ============ ========== ========== ===========
SEED_DROP    83 um        1,037.1 ps 1,182.9 ps +145.7 ps
OWN_DROP     116 um       1,036.4 ps 1,140.8 ps +104.5 ps
NBR_DROP     99 um        963.1 ps   1,146.8 ps +183.8 ps
============ ============ ========== ========== ===========

The route is the wire of the clear and of the local reset, and the times
count from the ``axi_clk`` edge with both trees' insertion. The write
response and the revision bits stay inside ``axi_clk`` and keep 448 ps and
more of setup slack at SS and 20 ps and more of hold slack at FF. The
revision gates sit on the read-data paths from ``axi_rst_n``, which set
the shift mode's worst setup, and cost it 12 ps (README, section 1).

The routing stage holds every other net's wires as fixed special wires in a
copy read from the DEF, so the router moves no neighbour and no clock net.
The clock insertion delays moved by at most 0.24 ps and the sign-off's skew
by 0.06 ps, from the coupling of the new wires. The changes are counted
below (run r27).

=============================== ==========
Change                          Count
=============================== ==========
cells added                     0
cells removed                   0
cells resized or moved          0
spare cells used                33
new nets                        33
existing nets routed again      35
of them with the same pins      0
=============================== ==========

The 35 existing nets routed again are those whose pins changed: the tie
nets of the used spares' groups, the nets that the new gates tap, the data
nets of ``s_axi_bresp[1]`` and ``s_axi_rdata[11:8]`` and the core reset's
nets that lost the counters' pins. Six cells no longer serve: the three
inverters and two hold buffers that the revision gates replace, and one
buffered copy of the core reset whose loads all moved to the local resets.

9. Three-lane derivative
========================

The derivative ``mtf_refit_3lane`` is built by the same flow with the level
settings of ``flow/levels/mtf_refit_3lane.tcl``. Its rows, regions, pins
and supply follow the rules of sections 1 to 4 on its own outline, and only
the items below differ.

9.1 Outline and macros
----------------------

Release 2.0's floorplan stage sized the core from the derivative's
synthesis as it does for the block. Its 8,662.7 um2 of standard cells and
7,865.1 um2 of macros at 54% gave 30,607 um2, and the 1.4 to 1 die with its
1.08 um margin is 209.034 x 150.120 um (31,380 um2), with a core of
206.874 x 147.960 um (run r29).

Release 2.2 keeps that outline and its pins, so that it takes release
2.0's slot. Its floorplan stage reads the die and every signal pin from the
committed pin file ``derivative/release_2_0_pins.def``, the header, die
area and pins of release 2.0's final DEF, and the placement stage leaves
the pins where they are. ``make three-lane-pins`` writes the file, and
``make signoff`` proves it equal to a new extraction. Sign-off's frozen
check holds ports, pin shapes, pin order and outline to release 2.0's
final DEF. Release 2.2's cells (8,648.5 um2) with the macros fill 53.9% of
the core at the start (run r43). The macros stand as below in both
releases.

======================== ==================== ========= ========= ======
Instance                 Macro                x         y         Orient
======================== ==================== ========= ========= ======
``u_coef_bank_1.u_ram``  fakeram_256x64       1.088     107.040   MY
``u_coef_bank_2.u_ram``  fakeram_256x64       27.816    107.040   R0
``u_coef_bank_3.u_ram``  fakeram_256x64       55.568    107.040   MY
``u_coef_bank_4.u_ram``  fakeram_256x64       82.296    107.040   R0
``u_gain_bank_1.u_ram``  fakeram_256x64       110.048   107.040   MY
``u_gain_bank_2.u_ram``  fakeram_256x64       136.728   107.040   R0
``u_gain_bank_3.u_ram``  fakeram_256x64       164.480   107.040   MY
``u_gain_bank_4.u_ram``  fakeram_256x64       191.208   107.040   R0
``u_stub_own_1.u_ram``   fakeregfile_128x64   1.096     1.104     MY
``u_stub_nbr_1.u_ram``   fakeregfile_128x64   19.464    1.104     R0
``u_stub_own_2.u_ram``   fakeregfile_128x64   33.832    1.104     MY
``u_stub_nbr_2.u_ram``   fakeregfile_128x64   52.200    1.104     R0
``u_stub_own_3.u_ram``   fakeregfile_128x64   66.520    1.104     MY
``u_stub_nbr_3.u_ram``   fakeregfile_128x64   84.888    1.104     R0
``u_stub_own_4.u_ram``   fakeregfile_128x64   99.256    1.104     MY
``u_stub_nbr_4.u_ram``   fakeregfile_128x64   117.624   1.104     R0
======================== ==================== ========= ========= ======

The table row spreads its four pairs over the wider die, 11.02 um apart,
and the stub row keeps its pairs 6 um apart from the west edge, so the
stub banks stand where they stand on the block. The pair unit's exclusive
region runs from x = 150.0 um to the core's east edge, between the macro
rows' keep-outs (y = 36.7 to 105.0 um).

9.2 Lanes
---------

The three lanes stand in strips of the middle band west of the pair unit,
lane 0 in the west, each 49.6 um wide. Every bank feeds all three lanes,
so the order of the strips does not change the return wiring, and index
order was kept. The placement stage places each lane in an exclusive strip
first, then removes the strips and places again from there, so the
crossbar's multiplexers and the port units settle between the lanes while
each lane keeps its strip (run r30). The lanes' return registers stand at
x = 38, 64 and 101 um, at the band's middle height, and the farthest
return, from gain bank 4 to lane 0, spans 175 um.

The lanes' multiplier stages hold the design's least setup slack. The
route stage's last repair, on extracted wires, aims at 50 ps of setup slack
on the derivative, since without a margin of its own the routed slack of
these stages moved by 29 ps from one layout of the same placement to the
next (run r33). Release 2.2's layout meets setup by 63.9 ps at SS and hold
by 10.7 ps at FF, with 513,753 um of wire (run r43).

9.3 Pins and supply
-------------------

The pins keep their edges and layers. The exchange pins keep the order of
the pin-order file and its spacing, centred on the taller east edge, so
they span y = 56.028 to 94.092 um, against 52.284 to 90.348 um on the
block. A neighbour must therefore be of the same product (integration
notes, section 9).

The grid keeps the block's straps and pitches. The bump lattice starts
10 um from the die's lower left corner as on the block, and the
derivative's die holds the same 5 x 4 sites, 10 a rail. Their feed points
are written from the derivative's grid by ``make three-lane-bumps``.

On the derivative the route stage keeps M5 off a strip from 0.03 to 0.5 um
inside each macro's pin edge, so that a via onto a macro pin comes from the
M5 track just outside the macro. The first route of the derivative landed
a via from the inner track onto a stub bank's write-mask pin, which broke
the spacing to the macro's supply pin (run r30).

9.4 Spare cells
---------------

The spare groups are those of section 8.1, placed by the placement stage
after legalization, so every later stage keeps them in place. The cells
grew by 23% and the core by 10% against the block, so the lattice step is
10 um (section 8.3 has 11 um), which keeps the spares at 1.2% of the cell
area. Release 2.2's layout holds 107 groups (76 on the lattice, 30 at dense
centres and 1 for cells beyond reach), 1,284 cells and 142.0 um2. The
reach is 30.4 um, as on the block, and every logic cell lies within
28.3 um of a whole group, with a median of 9.3 um (run r43).

The revision bits of STATUS[11:8] are each driven by one of a tie-high
and a tie-low cell (``u_axi_regs.u_revision.gen_bit[k].u_high`` and
``u_low``). The flow keeps both cells and the bit's net as synthesized,
so a metal-only change can step the revision by moving the bit's net from
one cell's output to the other's, with no spare cell.

10. Revision B0
===============

Revision B0 (``mtf_refit_b0``) is built by the same flow with the level
settings of ``flow/levels/mtf_refit_b0.tcl`` and its own layout
constraints (``constraints/mtf_refit_b0.flow.sdc``). It replaces release
1.3 in the same slot, so its outline and pins are release 1.3's, and the
rules of sections 1 to 4 give the same macro rows, regions, grid and bump
lattice on that outline.

10.1 Outline and pins
---------------------

The floorplan stage reads the die and every signal pin's shape, layer and
status from the committed pin file ``b0/release_1_3_pins.def``, in place of
sizing the core from the synthesized cells, and the placement stage leaves
the pins where they are. The file holds the header, die area and pins of
release 1.3's final DEF. ``make b0-pins`` writes it, and ``make signoff``
proves it equal to a new extraction, so B0's flow, in CI as well, needs no
build of release 1.3. Release 2.1 is rebuilt, as released, from release
1.3's final DEF itself.

The die is 199.098 x 142.560 um with a core of 196.938 x 140.400 um. B0's
cells (7,303.8 um2) with the macros (7,865.1 um2) fill 54.9% of the core
at the start (run r43). Sign-off's frozen check holds ports, pin shapes,
pin order and outline to release 1.3's final DEF, and B0's hand-off LEF is
compared with release 1.3's.

10.2 Placement
--------------

The placement aims at a density of 0.78 in place of the block's 0.62. The
cells then sit closer, the clock tree needed 1,005 buffers in place of
1,359, and the nets that switch with the data are shorter, for about 0.9
mW of B0's saving (run r37). Release 2.2's layout meets setup by 40.4 ps
at SS, with 419,701 um of wire (run r43).

10.3 Spare cells
----------------

The spare groups of section 8.1 are placed by the placement stage after
legalization, on a 10 um lattice as on the derivative. The hold and repair
cells of the port nets come later, beside the pins, where the placed
cells may leave no logic: on run r38's layout, 36 hold cells of the north
edge's output ports (x = 173 to 179 um, y = 139 to 141 um) lay up to
38.3 um from a whole group, beyond the reach of 30.4 um. B0 therefore also
covers the row point nearest each of its 680 signal pins
(``spare(port_points)``), as it covers a logic cell. Release 2.2's layout
holds 90 groups (62 on the lattice, 25 where the likely units are dense
and 3 cover groups), 1,080 cells and 119.4 um2, 1.3% of the cell area.
Every logic cell lies within 25.3 um of a whole group, with a median of
9.5 um (run r43).

10.4 Scan chains
----------------

The chains are stitched by location after the first placement, as on the
block, and stitched again after the clock tree by clock gate and leaf net:
from wherever a chain stands it goes on to the nearest gate's branch, the
nearest leaf of that branch and the nearest flop on that leaf. Each chain
keeps its ports at the west edge. Buffers that the first stitch left
without loads are removed.

Synthesis adds clock gates of its own where it weighs power (specification,
section 18.5), and ties their test enable low. The scan swap connects it
to ``scan_en``, as for the gates of the RTL, so that every flop behind them
shifts. Before that, 6 of B0's 24 chains failed the project's scan shift
check (run r38).

10.5 Clock tree, hold and repair
--------------------------------

The tree keeps the block's clusters and buffers (section 14 of the
specification), since runs with smaller and larger clusters and other
buffer sets drew more tree power on B0's placement, and its skew bound is
60 ps in place of 25, which spared tree buffers for a few hold cells (run
r37). Hold is
repaired with the delay cells HB1xp67 to HB4xp67, which are barred from
every other use, to a margin of 2 ps at the tree stage and 5 ps at the
route stage. The last repair after routing aims at 30 ps of setup slack,
and gives what lies above it to power; since that recovery sizes cells on
setup slack alone, hold is repaired once more after it. At a 2 ps margin
after routing, sign-off read a path from the register slave's write data
(``axi_clk``) into a gain bank's write data (``clk``) at -0.1 ps at FF,
2.3 ps below the flow's own figure, and the 5 ps margin cost about 0.07 mW
in the flow's estimate (run r39). Release 2.2's layout meets hold by
6.9 ps at FF (run r43).

``scan_en`` is timed at the tester's budget, 5 ns over ten core clock
periods, and not at half a core clock period. The port changes only while
the tester clock runs at 10 ns, and sign-off holds it by case analysis in
both modes.

As on the derivative, M5 stays off a 0.5 um strip inside each macro's pin
edge (section 9.3): a via onto a stub bank's pin from there shorted to the
macro's supply pin on one of B0's layouts.
