.. ==========================================================================
.. specification.rst  --  mtf_refit block specification
.. ==========================================================================

=========================================
mtf_refit: displaced-muon track refit
=========================================

1. The design
=============

``mtf_refit`` refits displaced muon candidates for one 30-degree barrel wedge
of the muon trigger processor. It is built in ASAP7 and runs at 1.0 GHz, so a
40 MHz crossing lasts 25 cycles. Stubs of the four stations are buffered in 16
kit SRAM macros. A seed scheduler ranks the station 4 stubs of each crossing,
own and neighbor, and issues them as seeds to the refit lanes. Each lane walks a seed inward in
four steps of exactly 13 cycles: to station 3, station 2, station 1 and the
beam line. A step propagates the state with coefficients from a table,
selects the nearest stub of the target station, and updates the state with a
gain from a second table. The last step gives the impact parameter.

Finished tracks leave on the track stream. A pair unit keeps the seven tracks
of largest absolute impact parameter of each crossing and fits a transverse
vertex for each of their 21 pairs, which leave on the vertex stream. The
tables are loaded over an AXI4-Lite slave. The block is one level,
synthesized, placed and signed off flat.

The ports, word formats, registers and every ordering rule that a testbench
needs are given in the interface document (*mtf_refit interface*). This
document gives the function, the timing of each stream and the plan of the
implementation.

1.1 Parameters
--------------

The parameters of the top level are listed below.

=============== ======= ==================================================
Parameter       Value   Meaning
=============== ======= ==================================================
``LANES``       2       refit lanes (2 or 3), see sections 16 and 17
``SCAN_CHAINS`` 24      scan chains, see section 11
=============== ======= ==================================================

1.2 Conventions
---------------

Cycle *n* is the interval that starts at rising edge *n* of ``clk``. An input
that is driven in cycle *n* is sampled at edge *n* + 1. An output "in cycle
*n*" is driven by a register that was loaded at edge *n*.

Fixed-point values are two's complement unless marked unsigned. ``a >>> b``
is an arithmetic shift right, which rounds toward minus infinity. ``sat16(v)``
clamps *v* to the range -32768 to 32767. A product of two 16-bit values is
formed exactly (32 bits) before any shift. ``clamp(v, lo, hi)`` limits *v* to
the closed range.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has two clocks, both on their own ports and of a fixed phase.

============ ========== ==================================================
Clock        Period     Note
============ ========== ==================================================
``clk``      1.0 ns     core clock
``axi_clk``  2.0 ns     ``clk`` divided by two outside the block; its rising
                        edges coincide with every other ``clk`` rising edge
============ ========== ==================================================

Every path between the two clocks is timed. There is no synchronizer and no
clock multiplexer in the block. Integration must deliver the two clocks to the
block's pins within 20 ps of each other. The constraints add that skew to the
uncertainty of every path between the clocks (50 ps setup, 28 ps hold, against
30 ps and 8 ps within one clock).

2.2 Modes
---------

The two modes are listed below.

=========== ============================================================
Mode        Conditions
=========== ============================================================
``func``    both clocks at speed, ``scan_en`` = 0
``shift``   both clock ports driven by the tester at 100 MHz, ``scan_en`` = 1
=========== ============================================================

2.3 Resets
----------

Both resets are active low and synchronous. Every register of the block has
a synchronous reset or none, because the scan flip-flop has no asynchronous
one.

``rst_n`` is sampled by one register at the west edge, the core reset
register. The core logic is in reset in every cycle in which that register
holds 0. Let cycle *R* be the first cycle after a reset in which ``rst_n`` is
1 at the port. The core reset register then reads 1 from cycle *R* + 1, which
is the first cycle in which the core runs.

``axi_rst_n`` is sampled directly by the registers of the AXI4-Lite slave.

The behaviour of each reset, alone, is given in the table below.

=================== ===================================== =====================================
Item                ``rst_n`` low (core reset)            ``axi_rst_n`` low (AXI reset)
=================== ===================================== =====================================
minimum length      2 ``clk`` cycles                      2 ``axi_clk`` cycles
lanes, seeds,       emptied; counters cleared; phase      keep running
pair unit           counter cleared
stub and exchange   words in port cycles up to *R* are    keep running
inputs              dropped and not counted
table macros        content kept                          content kept
stub banks          every word-valid bit cleared, so no   unchanged
                    word written before the reset is read
AXI4-Lite slave     ready outputs low from the second     every channel idle, staging register
                    ``axi_clk`` edge that sees the core   cleared; an access held for the core
                    reset until that reset ends; an       is abandoned, and its late completion
                    access already accepted is issued     is discarded
                    again after the reset and completes
core-side table     dropped                               dropped
request
outputs             ``trk_valid``, ``vtx_valid``,         unchanged
                    ``xchg_out_valid`` and
                    ``xchg_out_xing`` low; ``trk_data``
                    and ``vtx_data`` zero;
                    ``xchg_out_data`` forwarded as in
                    section 3.2
=================== ===================================== =====================================

The minimum length of ``rst_n`` is two ``clk`` cycles, so that at least one
``axi_clk`` edge sees the core reset. The minimum length of ``axi_rst_n`` is
two ``axi_clk`` cycles. The core sees the AXI reset through one register of
the slave on ``axi_clk`` and one of its own, because the port's 900 ps budget
leaves only 100 ps to the next ``clk`` edge, and it then sees the reset for
four of its cycles.
A single cycle at the core reset register clears every pipeline of the core,
because every core register resets synchronously.

No port accepts a transfer while the logic behind it is in reset. The stub
and exchange streams cannot be refused, so their words are dropped during the
core reset.

2.4 Clock gates
---------------

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with the test
enable on ``scan_en``. Every gate opens while the reset of its domain is
asserted, so that every register behind it sees its synchronous reset.

3. Crossings
============

3.1 Crossing strobe and slot
----------------------------

``stub_xing`` is 1 in the first cycle of every crossing. The first strobe in a
port cycle *S* >= *R* + 1 opens the first crossing after a reset. From then on
``stub_xing`` must be 1 exactly every 25 cycles; an irregular strobe is
outside this specification.

Each accepted strobe opens a crossing and increments the crossing count *X*,
which is 0 for the first crossing after a reset. The crossing's slot is
*X* mod 16. A crossing covers its strobe cycle and the 24 cycles after it.

Everything that follows is timed from the port cycle *S* of a crossing's
strobe. The block's fixed latencies are collected below.

===================================================== ==========================
Event                                                 Cycle
===================================================== ==========================
own stub words of the crossing at the stub ports      *S* to *S* + 24
the same words on ``xchg_out``                        *S* + 2 to *S* + 26
neighbor strobe accepted for the crossing             *N* in *S* to *S* + 8
neighbor words of the crossing                        *N* to *N* + 24
seed entry opportunities of the crossing              *S* + 52 to *S* + 76
track of a seed that entered in cycle *E*             *E* + 53
vertex of pair *m* (0 to 20)                          *S* + 154 + *m*
===================================================== ==========================

3.2 Exchange output
-------------------

The exchange output forwards the block's own stub streams through one input
and one output register. ``xchg_out_data`` in cycle *c* + 2 equals
``stub_data`` in cycle *c* in every cycle, whatever the valid bits.
``xchg_out_valid`` and ``xchg_out_xing`` in cycle *c* + 2 equal ``stub_valid``
and ``stub_xing`` in cycle *c* for every *c* from the first accepted strobe on,
and are 0 before it.

4. Stub buffering
=================

4.1 Stub banks
--------------

Each station *n* has two stub banks, ``stub_own`` *n* and ``stub_nbr`` *n*, each
a ``fakeregfile_128x64`` behind the ``stub_bank`` wrapper. A bank word holds the
two stubs of one chamber in one crossing. The address is {slot[3:0],
chamber[2:0]}, and the chamber of a stub is phi[11:9].

The wrapper also holds a word-valid bit for each of the 128 words. The bit is
cleared by the core reset and by the opening of the word's slot, and set by a
write. A read of a word whose word-valid bit is 0 returns all zeros. A stub
is therefore never read from a crossing other than the one that wrote it, and
no power-up content is ever read as a stub.

Each half of a word holds one stored stub (*mtf_refit interface*, section 2.2). The
first stub of a chamber in a crossing writes the whole word, its stub in the
low half and zeros in the high half. The second writes the high half alone
through the write mask. A chamber that already has two stubs takes no more.

The opening of a slot, at the accepted strobe of its crossing, clears the
eight word-valid bits of that slot in all eight banks. A write in the same
cycle to that slot sets its bit.

Lanes read a slot in the macro cycles *S* + 55 to *S* + 105, and the slot is
opened again 16 crossings (400 cycles) later, so a read and a write of one word
never meet. If they did, the read would return the old content.

4.2 Own stubs
-------------

A valid own stub of station *n* in port cycle *c*, from the first accepted
strobe on, belongs to the crossing open in cycle *c*. It is written into
``stub_own`` *n* at its chamber, if the chamber has fewer than two stubs in
that crossing. Otherwise it is dropped and counted in OWN_DROP. Own stubs in
port cycles before the first accepted strobe are dropped and not counted.

4.3 Neighbor stubs
------------------

The exchange input carries the neighbor wedge's own stub streams and its
crossing strobe. A neighbor strobe in port cycle *N* is accepted when the
latest accepted own strobe *S* satisfies 0 <= *N* - *S* <= 8 and no neighbor
strobe has been accepted yet for that own crossing. The accepted neighbor
crossing is filed under the own crossing's slot, and stays open for the port
cycles *N* to *N* + 24, or until the next neighbor strobe, accepted or not,
whichever comes first.

A valid neighbor word of station *n* in an open neighbor crossing is written
into ``stub_nbr`` *n* as an own stub is written into ``stub_own`` *n*. Every
valid neighbor word that is received while the core runs and is not written
(outside an open neighbor crossing, or a third stub of a chamber) is dropped
and counted in NBR_DROP. A neighbor strobe that is not accepted opens nothing,
so the words of its port cycle and those that follow it are dropped and
counted.

The neighbor's strobe reaches the block two cycles after the neighbor's own
strobe, through the neighbor's exchange registers, so the window of 0 to 8
cycles allows a skew between wedges of -2 to +6 cycles.

A neighbor crossing that is missing, late or cut short leaves the neighbor
words of its slot invalid or partial, and they read as empty. The own
crossing's seeds are issued at their fixed cycles whatever the neighbor does.

5. Seeds
========

5.1 Ranking
-----------

The seeds of a crossing are the stored stubs of ``stub_own`` 4 and
``stub_nbr`` 4 in the crossing's slot, at most 32. An own seed's index is
*i* = 2 * chamber + half (0 to 15), and a neighbor seed's *i* = 16 + 2 *
chamber + half (16 to 31). Seeds are ranked by quality, highest first, and
among equal quality by lower index, so an own seed goes before a neighbor
seed of the same quality. A seed's rank (0 to 31) is its place in that
order.

5.2 Issue window
----------------

Lane *L* has an entry opportunity in cycle *E* when (*p*\(*E*) + *o*\(*L*)) mod 4
= 0, where *p* is the phase of section 7 and *o*\(*L*) the lane's offset. The
seeds of a crossing are issued in rank order, one to each entry opportunity
of any lane in the cycles *S* + 52 to *S* + 76, earliest first. With two lanes
there are 12 or 13 opportunities in the window, and with three 18 or 19
(section 17.2). Seeds that are left at the end
of the window are dropped and counted in SEED_DROP.

A seed enters a lane as the state below, in the lane's state register in
cycle *E*.

=========== =====================================================
Field       Value
=========== =====================================================
x           phi, zero-extended to 16 bits, plus 4096 for a neighbor seed
a           bend, sign-extended to 16 bits
k           bend, sign-extended to 16 bits, then shifted left by 4
hits        {h1, h2, h3} = 0
quality     the seed's quality
rank        the seed's rank
slot        the crossing's slot
=========== =====================================================

The seed window of a crossing opens 52 cycles after its strobe. That covers
the own stubs (last port cycle *S* + 24), the neighbor window (last word at
*S* + 32, written by *S* + 35) and the reading and ranking of both station 4
banks. It never waits for the neighbor.

6. Refit lanes
==============

6.1 The step loop
-----------------

A lane is a loop of 13 register stages. A candidate passes once round the
loop in each step, so every step takes exactly 13 cycles, and each candidate
makes four passes. Step *s* (1 to 3) goes from station 5 - *s* to station
4 - *s*; step 4 goes from station 1 to the beam line.

The stage plan is fixed.

======== ===================================================================
Edges    Work
======== ===================================================================
0        state register: x, a, k, hits, quality, rank, slot, valid
0 to 1   curvature bin, table and stub addresses, lane request register
1 to 5   lookup, 4 cycles (section 7)
5 to 8   propagation with the coefficient word
8 to 10  residuals of the four stubs, window, nearest
10 to 13 update with the gain word, saturation, new hit pattern
13       state register again
======== ===================================================================

A lane holds up to 13 candidates, one in each stage. The step of the
candidate in the state register in cycle *t* is ((*p*\(*t*) + *o*\(*L*)) mod 4) + 1.
Because 13 mod 4 = 1, a candidate that comes back after 13 cycles finds the
next step's phase. A candidate that has finished step 4 leaves the loop as a
track, and its place in the state register is taken by a new seed or stays
empty.

6.2 Addresses
-------------

The addresses are formed from the state register.

* Curvature bin: cb = {~k[15], k[14:8]}, 8 bits.
* Coefficient bank address: cb.
* Gain bank address: {h3, h2, h1, cb[7:3]}, where h\ *n* is 1 if a stub of
  station *n* was used by an earlier step of this candidate.
* Predicted position: xp = x + a (17 bits). The predicted chamber number is
  c = xp >>> 9. The own stub address is {slot, clamp(c, 0, 7)}, and the
  neighbor stub address {slot, clamp(c - 8, 0, 7)}.

The neighbor wedge lies at higher phi, so its positions are own positions
plus 4096. A candidate that is predicted beyond the east border reads own
chamber 7 and the neighbor chamber that it is predicted in. Any other
candidate reads neighbor chamber 0. A track whose true hit lies in another
chamber than the predicted one loses that hit, because each bank returns one
word in a step. The prediction is exact for a candidate whose propagation
coefficients cxa and cxk are zero.

6.3 Propagation
---------------

The coefficient word C holds cxa = C[15:0], cxk = C[31:16], cak = C[47:32] and
ckk = C[63:48]. From the state (x, a, k):

* x1 = sat16(x + a + ((cxa * a) >>> 8) + ((cxk * k) >>> 8))
* a1 = sat16(a + ((cak * k) >>> 8))
* k1 = sat16(k + ((ckk * k) >>> 8))

6.4 Stub selection
------------------

The four stub candidates j = 0 to 3 are the low and high halves of the own
word and the low and high halves of the neighbor word. In step 4 there are
none. A candidate is present if bit 31 of its half is 1. For a present stub:

* sx = phi for own stubs and phi + 4096 for neighbor stubs.
* rx = sx - x1 and ra = sext(bend) - a1, exactly (18 bits).
* The stub is in the window if abs(rx) <= W, where W = G[63:48] unsigned.

Of the stubs in the window, the one with the smallest abs(rx) is selected, and
among equal abs(rx) the one with the lowest j.

6.5 Update
----------

The gain word G holds gx = G[15:0], gk = G[47:32], ga = G[31:16] and W =
G[63:48]. If a stub was selected, with rxs = sat16(rx) and ras = sat16(ra):

* x2 = sat16(x1 + ((gx * rxs) >>> 8))
* a2 = sat16(a1 + ((ga * ras) >>> 8))
* k2 = sat16(k1 + ((gk * rxs) >>> 8))
* h\ *n* of the target station is set.

If none was selected, (x2, a2, k2) = (x1, a1, k1) and the hit bit stays 0.

Step 4 has no stubs. Its gain word gives the beam-line correction, which
depends on the hit pattern and the curvature bin through the gain address.
The update above is applied with rxs = ras = k1, so x2 = sat16(x1 + ((gx *
k1) >>> 8)), a2 = sat16(a1 + ((ga * k1) >>> 8)) and k2 = sat16(k1 + ((gk *
k1) >>> 8)). W is not used in step 4, and no hit bit changes.

6.6 Tracks
----------

After step 4 the state gives the track: d0 = x2, phi0 = a2 and k = k2. A seed
that entered in cycle *E* leaves as a track on ``trk_valid`` and ``trk_data``
in cycle *E* + 53. Lanes have distinct phases, so at most one track leaves in
a cycle. ``trk_data`` is zero in every cycle in which ``trk_valid`` is 0.

7. Lookup and the rotating slot
===============================

7.1 Phase
---------

A two-bit phase counter is cleared by the core reset and increments in every
cycle. Its value in cycle *n* is *p*\(*n*) = (*n* - *R* - 1) mod 4.

The lane offsets are listed below.

====== ============ ============
LANES  o(0), o(1)   o(2)
====== ============ ============
2      0, 2         (none)
3      0, 1         2
====== ============ ============

Lanes with distinct offsets always serve distinct steps, and hence read
distinct banks, so lookups never collide and the crossbar needs no
arbitration.

7.2 Lookup stages
-----------------

A lookup reads the four banks of one step at once: coefficient bank *s*, gain
bank *s*, ``stub_own`` 4 - *s* and ``stub_nbr`` 4 - *s*. Step 4 reads only its
two table banks. Station 4 banks are read by the seed scheduler alone.

A lookup has four register stages and returns 256 bits.

====== =========================================================================
Edge   Register
====== =========================================================================
1      lane request register
2      bank-side request register, next to the bank, from the lane that owns
       the step in this cycle
3      macro inputs (address, enables)
4      bank-side return register: macro output, masked by the word-valid bit
5      lane return register, through the crossbar multiplexer
====== =========================================================================

No stage may be added to hide a wire. The crossbar selects are functions of
the phase alone.

7.3 Table access for the AXI4-Lite slave
----------------------------------------

In every four cycles each table bank has 4 - LANES slots that no lane owns.
Table reads and writes for the AXI4-Lite slave use only those slots. The
table macros have no write mask, so the slave stages the low half of a word
and writes the whole word with its high half (*mtf_refit interface*, section 3.3).
A lane read of a word in a macro cycle before the write returns the old word;
one after it returns the new word. They cannot meet in one macro cycle.

8. Pair unit
============

8.1 Seven best
--------------

The pair unit collects the tracks of each crossing, which leave in the cycles
*S* + 105 to *S* + 129. It keeps the seven of largest abs(d0) (17 bits), and among
equal abs(d0) the earlier track ranks higher. Positions 0 to 6 hold them in rank
order; with fewer than seven tracks the last positions are empty.

8.2 Pairs
---------

The 21 pairs (i, j), i < j, are numbered *m* = 0 to 20 in the order (0, 1),
(0, 2), ..., (0, 6), (1, 2), ..., (5, 6). Pair *m* is fitted if both positions
hold a track, and its vertex leaves in cycle *S* + 154 + *m*. A pair with an
empty position gives no vertex. ``vtx_data`` is zero in every cycle in which
``vtx_valid`` is 0. The next crossing's tracks are collected while a crossing
is fitted.

8.3 Vertex fit
--------------

A track is a straight line in the transverse plane near the beam, y(r) = d0 +
phi0 * r. For a pair (i, j):

* num = (d0_j - d0_i) * 256 (25 bits), den = phi0_i - phi0_j (17 bits).
* If den = 0, the tracks are parallel: r = 0 and the parallel flag is 1.
* Otherwise r = sat16(num / den), with the quotient truncated toward zero.
* y = sat16(d0_i + ((phi0_i * r) >>> 8)).

9. AXI4-Lite slave
==================

The slave runs on ``axi_clk`` and serves one access at a time. It holds each
access that needs the core (a table read or a table high-half write) until
the core acknowledges it, through a four-phase request and acknowledge pair
between the clocks. The request stays high through a core reset, so the core
serves it again after the reset and the access completes. The core drops a
request that it has not finished while either reset is low. After an AXI
reset the slave waits for the core's acknowledge to fall before it issues a
new request, so a late completion never answers a later access.

The register map, the responses and the ordering of accesses are given in
*mtf_refit interface*, sections 3 and 4.

10. Status counters
===================

Each counter is 16 bits, cleared by the core reset. From release 1.3, a
write to SEED_DROP, OWN_DROP or NBR_DROP also clears that counter while
traffic runs, with no core reset (*mtf_refit interface*, sections 3.2 and
4.5). The clear is decoded on ``axi_clk`` from the slave's state and address
registers, and is high for the one ``axi_clk`` cycle in which the write
executes. Since ``axi_clk`` is ``clk`` divided by two, the crossing is
synchronous and timed in one ``clk`` period; each counter's clock gate opens
for the clear as for its reset, and the two ``clk`` cycles of the clear count
no increment. STATUS[11:8] gives the layout revision, which is 1 in
release 1.3 and in the derivative, and 2 in revision B0 (sections 17.4 and
18).

============== ====================================================== ==========
Counter        Counts                                                 Kind
============== ====================================================== ==========
SEED_DROP      seeds left at the end of their window                  saturating
OWN_DROP       own stubs beyond two in a chamber and crossing         saturating
NBR_DROP       neighbor words received and not written                saturating
CROSSINGS      accepted own strobes                                   wrapping
TRACKS         tracks on the track stream                             wrapping
VERTICES       vertex words on the vertex stream (``vtx_valid`` = 1)  wrapping
============== ====================================================== ==========

11. Scan
========

Every flip-flop is a scan flip-flop after the swap. The chains are stitched by
location after a first placement, at most about 700 flip-flops a chain and
one clock domain to a chain. ``scan_out`` is tied low in the RTL and driven by
the chains after stitching. The shift mode runs both clocks at 100 MHz.

12. Verification requirements
=============================

Assertions in the RTL check that every step takes exactly 13 cycles, from the
state register round to the state register, and that every lookup returns in
exactly 4 cycles, from the lane request register to the lane return register.
A lane-level testbench measures both for every lane and every bank, and prints
them. A fault that adds one register to the return path of the farthest bank
must make the block testbench fail.

13. Floorplan
=============

13.1 Size
---------

The outline is a rectangle 1.4 wide to 1 high, sized so that the standard
cells of the synthesized netlist and the macros fill 54% of the core. With
the netlist of the frozen RTL (7,064 um2 of cells, as the floorplan stage of
run r14 reports it) and the 16 macros (8 x 702.2 +
8 x 280.9 = 7,865 um2), the core needs 14,929 / 0.54 = 27,646 um2, which is
196.9 x 140.4 um on the row and site grid. A margin of 1.08 um (four rows)
on each side gives a die of 199.1 x 142.6 um, 28,383 um2. The flow derives
these sizes from the netlist in each run.

13.2 Regions
------------

The regions follow the data flow from the south edge (stubs) through the
stub banks and lanes to the table banks and the north edge (tracks).

============================= ===================================================
Region                        Contents
============================= ===================================================
north row                     the eight table banks in four facing pairs,
                              coefficient banks in the west half and gain banks
                              in the east half, each pair facing across a 10 um
                              pin channel that holds its bank-side registers
south row                     the eight stub banks in four facing pairs, one
                              pair per station, station 4 at the east end
middle band                   lanes, crossbar multiplexers, seed scheduler;
                              placed density held at 70% or less
east end of the middle band   the pair unit, in an exclusive region from 72% of
                              the core width
east edge                     exchange input and output registers
north edge                    track and vertex output registers
west edge                     AXI4-Lite slave, clock and reset entry, scan ports
============================= ===================================================

Macros stand in R0 or MY only, because their pins and supply stripes lie on
M4 along one vertical edge. Each macro has a 2 um keep-out.

13.3 Pins
---------

Stub pins lie on the south edge, the exchange pins on the east edge, track
and vertex pins on the north edge, and the AXI4-Lite, clock, reset and scan
pins on the west edge. The east edge follows the pin-order file, which
interleaves ``xchg_out`` bit *k* with ``xchg_in`` bit *k*. Horizontal pins use
M4 and vertical pins M5.

14. Clock structure
===================

``clk`` and ``axi_clk`` enter at the west edge. Each gets its own tree of
LVT buffers (BUFx4 to BUFx12f), with a skew bound of 25 ps and wires
estimated on M5. The macros' clock pins are taken off the tree while it is
built and hung on leaf buffers of the register tree next to each macro, so
that a macro is clocked with the registers around it. The ``axi_clk`` tree
reaches its 125 registers much earlier than the ``clk`` tree reaches its
12,400, so a chain of delay buffers at the ``axi_clk`` root brings the two
mean arrivals within a few picoseconds. Run r05 measured 262 ps for ``clk``
and 268 ps for ``axi_clk``.

15. Power grid
==============

The grid runs M1 and M2 rails, M5 straps (0.12 um, 2.16 um pitch) that cross
every macro's M4 supply stripes, M6 straps (0.288 um, 4.32 um pitch), M7
straps (0.544 um, 10 um pitch), and M8 and M9 straps of 2.0 um in pairs
every 10 um. The supply is fed only at the chip's bumps over the block, on
a 40 um lattice with VDD and VSS sites in a checkerboard, each bump feeding
its M9 strap over a 12 um footprint. The block draws about
2.4 W/mm2 (16 macros at the specified 3 mW each and about 19 mW of logic),
so the static drop must be measured at these feed points and not at every
strap.

16. RTL freeze and outline
==========================

The RTL is frozen at commit ``ef9b95a``, with ``LANES`` = 2. The first
synthesis (run r01) counted 45,637 cells at two lanes and 55,772 at three, so
two lanes come nearer the planned 50,000. A later change of the RTL needs a reason from
a report, a review or a failing test.

The frozen netlist's standard cells (7,064 um2) and the macros (7,865 um2)
fill 54.0% of a core of 196.938 x 140.400 um. The die is 199.098 x 142.560
um, 28,383 um2, a ratio of 1.397 to 1.

Release 2.2 changes the RTL of both products to mend two data faults that
releases 1.0 to 2.1 carry (design review record, section 3, findings R22-1
and R22-2). The write enables of the table macros are gated with the
slave's registered AXI reset, so a table high-half write that an AXI reset
abandons leaves its word at the old value or at the written word
(*mtf_refit interface*, section 4.4). Every neighbor strobe, accepted or
not, ends the open neighbor crossing, so the words of a refused strobe's
port cycle and those after it are dropped and counted in NBR_DROP (section
4.3).

17. Three-lane derivative
=========================

``mtf_refit_3lane`` is the block with three refit lanes, for wedges whose
occupancy needs more refits per crossing. Its RTL is release 1.3's with
``LANES`` = 3 as the default of the top level, which keeps the name
``mtf_refit``, its ports, clocks, modes and resets, and every latency of
section 3.1. A step still takes exactly 13 cycles and a lookup exactly 4.
The derivative has a layout of its own. Release 2.0 was its first layout,
and release 2.2 is a new layout of its sources with the two mends of
section 16, on release 2.0's outline and pins, so that it takes release
2.0's slot in the processor.

17.1 Figures
------------

The figures that depend on the lane count are compared below. Response
times count ``clk`` cycles from the ``axi_clk`` edge that accepts the
access, with no core reset in between. The testbench holds every table
access of every case to them, at both lane counts (run r43).

=============================================== ============== ===============
Item                                            Two lanes      Three lanes
=============================================== ============== ===============
lane offsets o(L)                               0, 2           0, 1, 2
phases *p* with an entry opportunity            0, 2           0, 2, 3
entry opportunities in a seed window            12 or 13       18 or 19
refits per 1000 cycles, every opportunity taken 500            750
tracks of one crossing, at most                 13             19
idle slots of each table bank in four cycles    2              1
wait of a table access for an idle slot         0 or 1 cycle   0 to 3 cycles
response to a table high-half write             6 or 8 cycles  6 to 10 cycles
response to a table read                        8 or 10 cycles 8 to 12 cycles
STATUS[7:4]                                     2              3
STATUS[11:8]                                    1 (B0: 2)      1
=============================================== ============== ===============

17.2 Seeds and tracks
---------------------

No lane has an entry opportunity in a cycle with *p* = 1. A seed window of 25
cycles holds each phase six times and one more cycle of the phase of its
first cycle, so it has 19 opportunities, or 18 when *p*\(*S* + 52) = 1. A
crossing holds up to 32 seeds, so one with 19 seeds or more takes every
opportunity, and SEED_DROP counts the rest (section 5.2). When every
opportunity is taken, the lanes accept three seeds in every four cycles,
which is 750 refits per 1000 cycles. Tracks still leave in distinct cycles,
so the pair unit receives at most 19 tracks of a crossing, one a cycle.

17.3 Table access
-----------------

The request register of lane *L* holds a lookup of step *s* in the cycles *t*
with *p*\(*t*) = (*s* - *o*\(*L*)) mod 4. At three lanes the banks of step
*s* (bank numbers *s* - 1 and *s* + 3) are therefore free for the slave only
in the cycles with *p*\(*t*) = (*s* + 1) mod 4, one in four.

Let edge *A* be the ``axi_clk`` edge that accepts a table read or a table
high-half write, and count ``clk`` edges from it. The slave raises its
request to the core at *A* + 2, and the core samples it at *A* + 3. The
access is issued in the first cycle from *A* + 3 on in which its bank is
free, *w* cycles later, and the bank-side request register takes it at the
end of that cycle. The macro writes or reads the word at edge *A* + 5 +
*w*. The core acknowledges a write at that edge and a read two edges later,
and the slave raises its response at the next ``axi_clk`` edge.

At three lanes *w* is at most 3, so the macro takes a write, or is read, by
edge *A* + 8. That is well inside the 24-cycle bound of *mtf_refit
interface*, section 4.1, which the derivative keeps. For a wait *w* of 0,
1, 2 and 3 cycles the testbench measured the write response as 6, 8, 8 and
10 cycles and the read response as 8, 10, 10 and 12 (run r34).

17.4 STATUS
-----------

STATUS[11:8] gives the derivative's own layout revision, which counts apart
from the two-lane block's (*mtf_refit interface*, section 3.2). Each
revision bit is built from a cell whose value one metal connection sets, so
that a metal-only change of a later layout can step it. STATUS[11:8] reads
1 in releases 2.0 and 2.2 alike, since release 2.2 was not stepped, so
software cannot tell the two releases apart by STATUS.

17.5 Verification
-----------------

The derivative's testbench is the two-lane block's, and runs the cases
that the reference model writes at three lanes, which carry the lane count
for the testbench's response ranges. Its workload gives every crossing at
least 19 stored station 4 seeds, so that every entry opportunity is taken,
and it must measure 750 refits per 1000 cycles. At both lane counts the
testbench counts each crossing's entry opportunities and fails one left
empty while a seed of its crossing waited.

18. Revision B0
===============

Revision B0 (``mtf_refit_b0``) is the two-lane block's next all-layer
layout. Release 2.1 was its first layout, and release 2.2 is a new layout
of its sources with the two mends of section 16. It has release 1.3's
ports, clocks, modes and latencies, and release 1.3's function with those
mends, on release 1.3's outline with its pins, pin order, layers, power
grid and bump lattice, so that a processor takes either revision in the
same slot. A step still takes exactly 13 cycles and a lookup exactly 4.
STATUS[11:8] reads 2 in releases 2.1 and 2.2, since release 2.2 was not
stepped, so software cannot tell the two releases apart by STATUS.
Its aim is less logic power with the lanes at full rate: at most 28.1 mW at
SS, 15% below release 1.3's 33.15 mW, with at least 20 ps of setup slack.
Twelve blocks sit in each processor, so the saving counts twelve times.

18.1 Power at full rate
-----------------------

Power is sign-off's figure on the final netlist with extracted parasitics,
at SS, on the workload run from 2,200 to 3,550 ns. In that window every
stage of both lanes holds a candidate. The logic figure is the total less
the macros, which draw about 48.1 mW. The whole workload run is no measure
of operation, since its first 2,069 cycles preload the tables with the
lanes idle.

Release 1.3's power in the window, by kind of cell (run r36), sets the
plan below. The clock pins of the flip-flops and the data that they hold
are the design's own, and the lanes are gated by valid already. The cells
that the layout inserted, hold, repair and tree buffers, draw 11.3 mW, and
the savings are sought there and in the registers that are clocked while
their data stand still.

=================== ========= ========= ========= ==========================================
Kind                Release   Plan      B0 (mW)   Cause of the saving
                    1.3 (mW)  (mW)
=================== ========= ========= ========= ==========================================
flip-flops          14.09     13.3      13.25     word-valid bits of the stub banks gated
combinational       6.88      6.6       6.33      mapping weighed for power, denser placement
clock tree          6.84      6.0       5.40      no clock behind the gated bits, denser
                                                  placement, skew bound of 60 ps
hold buffers        2.78      0.5       0.58      chains by clock leaf, delay cells, margins
repair buffers      1.70      1.3       1.04      mapping, denser placement
port buffers        0.50      0.5       0.48
clock gates         0.35      0.5       0.46      32 gates for the stub banks, 17 from
                                                  synthesis
total               33.15     28.1      27.55
=================== ========= ========= ========= ==========================================

B0's figures are from the sign-off of release 2.2's layout (run r43), and
run r37 records each attempt on the way to the plan.

The same budget by unit is given below. The top level holds the cells
that the layout inserts (tree, hold, repair and port buffers), so most of
the saving falls there.

=================== ========= ========= =========
Unit                Release   Plan      B0 (mW)
                    1.3 (mW)  (mW)
=================== ========= ========= =========
lanes               12.77     12.6      12.46
pair unit           3.02      3.0       2.98
lookup crossbar     1.43      1.4       1.33
stub banks          1.31      0.5       0.48
stub ingest         0.95      0.95      0.97
exchange receiver   0.55      0.55      0.56
seed scheduler      0.67      0.65      0.64
other units         0.04      0.04      0.03
top level           12.40     8.5       8.10
=================== ========= ========= =========

18.2 Stub banks
---------------

Each stub bank keeps a word-valid bit for each of its 128 words. The bits
change only on a write to their word, a clear of their slot or a core
reset, which at full rate come in about one cycle in ten for a quarter of
the bank, yet release 1.3 clocks all 1,024 of them in every cycle. In B0
each quarter of a bank's bits (32 words, four slots) has a clock gate
whose enable is the core reset, a write into the quarter or a clear of one
of its slots. The gate's test enable is ``scan_en``, as for every other
gate. The bits must take the same values in every cycle as without the
gates. The equivalence check of B0's placed netlist against B0's sources
without the gates (``make b0-gating-equivalence``) passes, but it also
passes references with faults in the stub banks, so it is no proof of this
(run r39).

18.3 Scan chains and hold
-------------------------

Release 1.3 stitched its chains by location, so chain neighbours often sat
on different leaves of the clock tree, and the skew between them needed
hold buffers on the shift path. These switch with every functional toggle
of the flop before them. B0 stitches its chains again after the tree: from
wherever a chain stands it goes on to the nearest clock gate's branch, the
nearest leaf of that branch and the nearest flop on that leaf. A shift
path between flops of one leaf sees no skew and needs no buffer. Hold is
repaired with the library's delay cells, which give a buffer's delay for
less input capacitance, to a margin of 2 ps after the clock tree and 5 ps
after routing, so that hold still meets at the fast corner on sign-off's
extraction (+6.91 ps in run r43).

18.4 Scan enable
----------------

``scan_en`` changes only while the tester clock runs at 10 ns: the chip
holds it low in func, and sign-off holds it by case analysis in both
modes. B0's layout constraints give it half the tester period, 5 ns, as a
multicycle of ten core clock periods from the port, in place of half a
core clock period. Its tree is then built for fanout and slew only.

18.5 Synthesis and placement
----------------------------

B0's synthesis weighs 1% of power as 2% of area, on the activity of the
workload run's ports, which the four-state simulator dumps from B0's own
bench. The weight maps the logic for less switching and gates 147 more
register bits behind 17 clock gates, and larger weights gave more power
(run r37). The placement aims at a density of 0.78 in place of the block's
0.62, which shortens the clock tree's wires and the nets that switch with
the data.
