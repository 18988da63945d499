.. ==========================================================================
.. interface.rst  --  mtf_refit ports, words, registers and ordering
.. ==========================================================================

=====================
mtf_refit interface
=====================

1. Ports
========

Every port is synchronous to the clock in its row. Budgets are external
delays, counted from the mean clock arrival at the block's registers. Inputs
are driven by a BUFx2_ASAP7_75t_L and outputs carry 10 fF.

The ports are listed below.

========================== ===== ========= ======= ====================== ================
Port                       Dir   Width     Edge    Clock                  Budget
========================== ===== ========= ======= ====================== ================
``clk``                    in    1         west    (core clock)
``axi_clk``                in    1         west    (AXI clock)
``rst_n``                  in    1         west    clk                    400 ps in
``axi_rst_n``              in    1         west    axi_clk                900 ps in
``stub_valid``             in    4         south   clk                    450 ps in
``stub_data``              in    128       south   clk                    450 ps in
``stub_xing``              in    1         south   clk                    450 ps in
``xchg_in_valid``          in    4         east    clk                    650 ps in
``xchg_in_data``           in    128       east    clk                    650 ps in
``xchg_in_xing``           in    1         east    clk                    650 ps in
``xchg_out_valid``         out   4         east    clk                    650 ps out
``xchg_out_data``          out   128       east    clk                    650 ps out
``xchg_out_xing``          out   1         east    clk                    650 ps out
``trk_valid``              out   1         north   clk                    400 ps out
``trk_data``               out   64        north   clk                    400 ps out
``vtx_valid``              out   1         north   clk                    400 ps out
``vtx_data``               out   48        north   clk                    400 ps out
``s_axi_aw*``, ``w*``,     both  16-bit    west    axi_clk                900 ps in and out
``b*``, ``ar*``, ``r*``          address,
                                 32-bit
                                 data
``scan_en``                in    1         west    clk                    50% in shift
``scan_in``                in    24        west    clk                    50% of the period
``scan_out``               out   24        west    clk                    50% of the period
========================== ===== ========= ======= ====================== ================

The scan ports have half the shift period in the shift mode. They are timed
against ``clk`` alone, because the tester then drives both clock ports from
one clock in step. In the functional mode ``scan_en`` is held at 0, and
``scan_in`` and ``scan_out`` keep half the ``clk`` period, although the
chains do not shift then.

Station *n* (1 to 4) uses bits 32\ *n* - 1 to 32\ *n* - 32 of each 128-bit bus
and bit *n* - 1 of each valid bus. The AXI4-Lite slave has no protection
inputs. Its channels are ``s_axi_awaddr``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``,
``s_axi_wready``, ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata``,
``s_axi_rresp``, ``s_axi_rvalid`` and ``s_axi_rready``.

2. Word formats
===============

2.1 Stub word
-------------

A stub on a stub stream or the exchange port is one 32-bit word.

=========== ======= ========= =============================================
Bits        Field   Kind      Meaning
=========== ======= ========= =============================================
[11:0]      phi     unsigned  azimuth in the wedge, 4096 units over 30 degrees
[21:12]     bend    signed    local bending angle, in position units
[25:22]     quality unsigned  stub quality, 15 best
[31:26]     (none)            ignored
=========== ======= ========= =============================================

The chamber of a stub is phi[11:9].

2.2 Stored stub and bank word
-----------------------------

A stub bank word holds two stored stubs, the first of its chamber and crossing
in bits [31:0] and the second in bits [63:32]. A stored stub is the stub word
with bits [31:26] replaced.

=========== ======== ==========================================
Bits        Field    Value
=========== ======== ==========================================
[25:0]      stub     bits [25:0] of the stub word
[30:26]     (zero)   0
[31]        present  1
=========== ======== ==========================================

An empty half, and every half of a word whose word-valid bit is 0, reads as
zero.

2.3 Table words
---------------

Each table word is 64 bits of four signed 16-bit fields, except W.

=============== ========== ========== ========== ====================
Bank            [15:0]     [31:16]    [47:32]    [63:48]
=============== ========== ========== ========== ====================
coefficient     cxa        cxk        cak        ckk
gain            gx         ga         gk         W (unsigned window)
=============== ========== ========== ========== ====================

The coefficient bank of step *s* is addressed by the curvature bin. The gain
bank of step *s* is addressed by {h3, h2, h1, cb[7:3]}.

2.4 Track word
--------------

``trk_data`` carries one track word in each cycle with ``trk_valid`` = 1.

=========== ============= ==================================================
Bits        Field         Meaning
=========== ============= ==================================================
[15:0]      d0            impact parameter, signed, position units
[31:16]     k             curvature, signed
[47:32]     phi0          direction at the beam line, signed
[48]        h1            a station 1 stub was used
[49]        h2            a station 2 stub was used
[50]        h3            a station 3 stub was used
[55:51]     rank          the seed's rank in its crossing (0 to 31)
[59:56]     slot          the crossing's slot
[63:60]     quality       the seed's quality
=========== ============= ==================================================

2.5 Vertex word
---------------

``vtx_data`` carries one vertex word in each cycle with ``vtx_valid`` = 1.

=========== ============= ==================================================
Bits        Field         Meaning
=========== ============= ==================================================
[15:0]      r             radius of the vertex, signed, 1/256 position unit
                          per unit of phi0 (the fit's own scale)
[31:16]     y             transverse position of the vertex, signed
[34:32]     i             first position of the pair (0 to 5)
[37:35]     j             second position of the pair (1 to 6)
[41:38]     slot          the crossing's slot
[42]        parallel      the two directions are equal; r is then 0 and y is d0_i
[47:43]     quality       sum of the two tracks' qualities
=========== ============= ==================================================

3. Registers
============

3.1 Address map
---------------

Addresses are byte addresses. Bits [1:0] are ignored. Every access is 32 bits.

=================== =============================================================
Address             Content
=================== =============================================================
0x0000 to 0x001F    registers (section 3.2)
0x8000 to 0xBFFF    tables: bank b = addr[13:11], word w = addr[10:3],
                    half = addr[2] (0 low, 1 high)
other               no register: SLVERR, reads return 0
=================== =============================================================

The table banks are numbered below.

====== =====================
b      Bank
====== =====================
0 to 3 coefficient, steps 1 to 4
4 to 7 gain, steps 1 to 4
====== =====================

3.2 Registers
-------------

A write to SEED_DROP, OWN_DROP or NBR_DROP clears that counter and is
answered OKAY; the written data and byte strobes are ignored (from release
1.3). Every other register is read-only: a write to ID, STATUS, CROSSINGS,
TRACKS or VERTICES is answered SLVERR and changes nothing.

======== ============ ======================================================
Address  Name         Content
======== ============ ======================================================
0x0000   ID           0x4D544631
0x0004   STATUS       [0] running: a crossing has been accepted since the
                      core reset; [7:4] LANES; [11:8] revision; other bits 0
0x0008   SEED_DROP    [15:0] counter; other bits 0; a write clears it
0x000C   OWN_DROP     [15:0] counter; other bits 0; a write clears it
0x0010   NBR_DROP     [15:0] counter; other bits 0; a write clears it
0x0014   CROSSINGS    [15:0] counter; other bits 0
0x0018   TRACKS       [15:0] counter; other bits 0
0x001C   VERTICES     [15:0] counter; other bits 0
======== ============ ======================================================

A counter read returns its value in some core cycle between the acceptance
of the read address and the read response. A counter includes an event from a
fixed cycle, 0 to 3 cycles after the event's port cycle (the cycle of the stub
word, strobe, track or vertex at its port), and SEED_DROP includes the seeds
that a crossing drops from cycle *S* + 76.

The revision in STATUS[11:8] is the block's layout revision: 0 in releases
1.0 to 1.2, 1 in release 1.3 and 2 in revision B0, which has release 1.3's
function with the two mends of section 4.4 and of the *mtf_refit
specification*, section 4.3. Software may read it to tell whether the drop
counters can be cleared by a write, which holds from revision 1 on. B0's
first layout (release 2.1), without the mends, also reads 2, so the
revision does not tell whether a block has them.

The three-lane derivative (*mtf_refit specification*, section 17) has the
same register map and the same function as B0. The STATUS fields that
differ are listed below.

=========== ======= ==================================================
Bits        Value   Meaning
=========== ======= ==================================================
[7:4]       3       LANES
[11:8]      1       the derivative's layout revision, from which the
                    drop counters are cleared by a write; releases 2.0
                    and 2.2 both read 1
=========== ======= ==================================================

3.3 Table access
----------------

A table access must have every byte strobe set. A table write with any
``s_axi_wstrb`` bit 0 is answered SLVERR and changes nothing.

============================ ================================================
Access                       Effect
============================ ================================================
write, low half              the staging register takes the data; OKAY
write, high half             the word {data, staging register} is written to
                             word w of bank b; OKAY once it is written
read, low or high half       word w of bank b is read; its half is returned
============================ ================================================

The staging register is not tied to an address. A high-half write always
writes the staging register's present content as the low half: the last low
half written since the AXI reset, or zero if there was none. A low-half write
alone never changes a table. Software loads a word with its low half first
and its high half second.

4. Ordering
===========

4.1 Two AXI4-Lite accesses
--------------------------

The slave serves one access at a time, in the order of acceptance. It accepts
a write when both ``s_axi_awvalid`` and ``s_axi_wvalid`` are 1, asserting
``s_axi_awready`` and ``s_axi_wready`` together. A register access, a
low-half write and every access answered SLVERR are answered at the
``axi_clk`` edge after the one that accepts it (*A* + 1). A table write takes
effect in the macros within 24 ``clk`` cycles after the ``axi_clk`` edge that
accepts it, and a table read samples the macro within the same bound. The
bound holds at three lanes, where an access waits up to three cycles for a
free slot of its bank and reaches the macro within 8 cycles (*mtf_refit
specification*, section 17.3). The slave chooses its next access at an
``axi_clk`` edge at which it is idle: the write if ``s_axi_awvalid`` and
``s_axi_wvalid`` are both 1, else the read if ``s_axi_arvalid`` is 1. It
raises that access's ready outputs at that edge and takes the handshake at
the next, and the other access waits until the response has been accepted.
A read that follows a write to the same table word returns the written
value. A read that follows a write to a drop counter returns 0 plus the
increments since the clear (section 4.5), not the written data.

4.2 AXI4-Lite and lanes on one table word
-----------------------------------------

A table access uses a bank cycle that no lane owns, so it never meets a lane
read in one macro cycle. A lane read in a macro cycle before a table write
returns the old word, and one after it returns the new word. A candidate
reads each table word once a step, so one step never sees half of a write.

4.3 Stub write and read of one slot
-----------------------------------

A slot is written during its crossing and the following 8 cycles (the
neighbor window), and read by lanes and the seed scheduler only from its
crossing's strobe + 25 on. The slot is opened again 400 cycles after its
strobe. A read and a write of one word never meet in normal operation. If
they met in one cycle, the read would return the word's earlier content.

4.4 Access during and after a reset
-----------------------------------

The outcomes are listed below.

==================================================== ========================================================
Case                                                 Outcome
==================================================== ========================================================
table read or write accepted, then ``rst_n`` low      the access waits, is issued again after the core reset,
before it completes                                   and completes with its normal response
access presented while ``rst_n`` is low               not accepted from the second ``axi_clk`` edge that
                                                      sees the core reset; accepted once it ends
``axi_rst_n`` low during an access                    the access is abandoned with no response; a core
                                                      request in flight is dropped by the core; a table
                                                      write leaves its word at the old value or at the
                                                      written word (the high half written with the staging
                                                      register's low half), never at another value, so the
                                                      order is free and software writes the word again
access in the first ``axi_clk`` cycle after           accepted and served normally
``axi_rst_n`` ends
access in the first cycle after ``rst_n`` ends        accepted and served normally
stub or exchange words while ``rst_n`` is low         dropped, not counted
stub words in the first cycle after ``rst_n`` ends    accepted as in every later cycle (they belong to
                                                      no crossing until the first strobe)
both resets together                                  each behaves as alone
==================================================== ========================================================

A clear write to a drop counter around a reset is given in section 4.5.

Tables keep their content through both resets. Their content at power-up is
undefined, and software loads every word that the lanes can read before it
sends stubs.

4.5 Clear of a drop counter
---------------------------

Let edge *A* be the ``axi_clk`` edge that accepts a write to SEED_DROP,
OWN_DROP or NBR_DROP (``s_axi_awvalid``, ``s_axi_wvalid``,
``s_axi_awready`` and ``s_axi_wready`` all 1). The slave executes the write
in the ``axi_clk`` cycle that follows *A* and raises ``s_axi_bvalid`` at the
next edge, *A* + 1. The clear is decoded from the slave's own state and
address registers and is high for that one ``axi_clk`` cycle, which holds two
``clk`` edges, the second being the one that coincides with *A* + 1. The
counter takes 0 at both edges, so that it holds 0 from edge *A* + 1 on, plus
the increments counted at later ``clk`` edges. The outcomes are below.

========================================= ============================================================
Case                                      Outcome
========================================= ============================================================
clear alone                               the counter reads 0 from edge *A* + 1
clear and an increment at one ``clk``     the clear wins: the counter takes 0 and that increment is
edge                                      lost; this holds at both ``clk`` edges of the clear
clear at saturation (0xFFFF)              the counter takes 0 and counts again from there
increment at the first ``clk`` edge after counted: the counter reads the increment's step
*A* + 1
the other two counters                    unchanged: each clear reaches only its own counter
read of the cleared counter               a read accepted after the write's response returns 0 plus
                                          the increments counted from the ``clk`` edge after *A* + 1
                                          on; a read can be accepted no earlier than that, since the
                                          slave serves one access at a time
written data and byte strobes             ignored; any ``s_axi_wstrb`` clears the counter
write to ID, STATUS, CROSSINGS, TRACKS,   SLVERR; no counter changes
VERTICES
========================================= ============================================================

The crossing from ``axi_clk`` to ``clk`` is synchronous: ``axi_clk`` is
``clk`` divided by two, rising with every other ``clk`` edge, so the clear is
timed as an ordinary path of one ``clk`` period (1.0 ns) less the
crossing's uncertainty and the capture setup, and needs no synchroniser. It
gains a clear that takes effect at a known edge, with no latency beyond the
write's own response, and loses the increments of the two ``clk`` cycles that
the clear spans, which are not counted.

The clear and the two resets meet as below. Edges are ``axi_clk`` edges.

============================================== ============================================================
Case                                           Outcome
============================================== ============================================================
``rst_n`` low in the cycles round a clear      both the reset and the clear take the counter to 0, and it
write accepted at *A*                          stays 0 until the reset ends; the write executes and is
                                               answered OKAY
clear write presented while ``rst_n`` is low   not accepted from the second edge that sees the core reset;
                                               accepted once it ends, and then clears as alone
clear write in the first cycle after ``rst_n`` accepted and executed as alone; the counter, already 0
ends                                           after the reset, stays 0 plus the increments since
``axi_rst_n`` first seen low at edge *A*       the write is abandoned with no response, and nothing is
or before                                      cleared
``axi_rst_n`` first seen low at *A* + 1 or     the counter is cleared, since the clear was high in the
later                                          cycle before; the write has no response if that edge is
                                               *A* + 1, and its response is abandoned after that
clear write in the first cycle after           accepted and executed as alone
``axi_rst_n`` ends
============================================== ============================================================

