..
   ============================================================================
   r26_metal_change.rst: drop counter clears on release 1.2's spares
   ============================================================================

r26: metal-only change
======================

1. Run
------

Release 1.3 was developed in ``build/metal/flow`` on the final database of
release 1.2, which ``make release-1.2`` rebuilt and proved equal to
``eco/release_1_2.sha256``; releases 1.0 and 1.1 matched their fingerprints
on the way. The sources of release 1.3 are release 1.1's with
``eco/drop_clear.patch`` and ``eco/drop_clear_tests.patch`` applied, and
their synthesis is the reference of the equivalence check. Each attempt
mapped ``eco/drop_clear_gates.txt`` onto spares, routed the changed nets
with every other wire held, and was judged by the flow's timing at both
corners and by sign-off's ``slack`` and ``equiv`` checks. The last attempt
was judged by a whole sign-off run in the project folder, recorded into
``runs/signoff.csv``, and by every own check.

2. Attempts
-----------

Slacks are at SS. The clear paths are the flow's, on its own extraction;
the other figures are sign-off's.

=== ================================== =========== ========== ===========
No. Change                             Worst clear Setup, clk Shift setup
=== ================================== =========== ========== ===========
1   clears decoded in series, revision -28.6 ps    n/a        n/a
    bits as an XOR2 at each read-data
    pin, spares nearest the centre of
    each gate's inputs
2   decode with the register space     +60.0 ps    +54.44 ps  +4,398 ps
    last, INVx2 local resets, one
    repeater chain a far load
3   revision bits in place of the last +60.0 ps    +55.32 ps  +4,427 ps
    read-data stage, on the spares
    left over
4   spares by ideal points of inputs   +104.5 ps   +53.80 ps  +4,448 ps
    and loads, AOI21 and OAI21 as
    NAND2 and NOR2, clears high from
    two decode halves, NOR2 local
    resets, revision gates first and
    beside their registers
=== ================================== =========== ========== ===========

Attempt 1 missed the clear budget: the decode ran through five spare gates
in a row, one of them fed by the register space through four hold
buffers, and the local resets of the first groups left their INVx1 driving
fifteen pins. Attempt 2 put the register space last, gave each local
reset an INVx2 and met the budget, but the XOR2 at each revision bit's
read-data pin cost the path from ``axi_rst_n`` to ``s_axi_rdata[11]``
62 ps in the shift mode. Attempt 3 put each revision bit in place of the
inverter or hold buffer that drove its pin, which needs no stage of its
own, but the spares nearest the registers had gone to the decode, so the
bits stood up to 40 um away. Attempt 4 took the revision gates first,
next to their registers, and placed every other gate at the centre of its
inputs and loads; the decode then split into a western half by the state
and address bit 2 and a northern half by address bits 3 and 4, so that no
long wire loads an existing net. The spares near the slave ran out of
NAND2 and NOR2 gates, so AOI21 and OAI21 gates stand in for them with their
third input left tied. The shift mode's setup stays 12 ps short of release
1.2's, set by the NAND2 of bit 11, 6 um from its register, in place of an
inverter beside it.

3. Timing of the change
-----------------------

The paths through the new nets, from ``reports/9_metal.paths.rpt`` (flow
extraction), with the wire of each net:

::

   net                 wire um   arrival  required  setup SS   hold FF
   seed_clear             65.9     871.1    2221.1    1350.1     153.1
   seed_reset_n           16.7    1037.1    1182.9     145.7      67.5
   own_clear              67.6     875.8    2221.1    1345.3     132.6
   own_reset_n            48.7    1036.4    1140.8     104.5      81.9
   nbr_clear              69.3     804.2    2231.2    1426.9      80.6
   nbr_reset_n            29.2     963.1    1146.8     183.8      74.9
   response               27.6    1736.8    2185.5     448.6      71.2
   revision_8              8.1    1664.5    2191.6     527.1      25.5
   revision_11             6.0    1670.4    2180.2     509.9      20.0

The clears' own lines show their worst path through the write response,
in ``axi_clk``; the local resets' lines show the crossing into ``clk``.
No load lies beyond a stage of 56.2 um, so no buffer was used.

4. Sign-off and own checks
--------------------------

The whole sign-off run of ``signoff/mtf_refit_metal.toml`` in the project
folder, ``make signoff SIGNOFF_FLAGS=--record``, gave:

::

   PASS  equiv        6 of 6 items passed, 200 s
   PASS  frozen       10 of 10 items passed, 236 s
   PASS  faults       5 of 5 items passed, 112 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mtf_refit_metal: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check kept ports, base layers, pins, pin order, outline, the
clock tree and V7, M8, V8 and M9, with cells_added, cells_removed,
cells_resized and cells_moved at 0 and nets_rerouted at 68: the 33 new nets
and the 35 existing nets whose pins changed. ``reports/9_metal.rerouted.rpt``
finds no net routed again with the same pins. No clock net was routed
again; the sign-off's clock arrivals moved by at most 0.24 ps and its skew
by 0.06 ps.

The spare check counted 33 used and 963 unused spares and failed as it must
on its bad input, which now also has a used spare on another group's tie
net. The scan, SLVT, clock skew, floorplan, lookup slack, lane netlist and
hand-off checks passed with their bad inputs.

5. Before and after
-------------------

=============================== ============ ============
Figure                          Release 1.2  Release 1.3
=============================== ============ ============
setup at SS, ``clk``            +55.25 ps    +53.80 ps
hold at FF                      +12.79 ps    +12.85 ps
shift mode setup at SS          +4,460 ps    +4,448 ps
power at SS                     66.73 mW     66.73 mW
static drop, worst rail         2.31%        2.31%
``clk`` insertion, SS           276.84 ps    276.90 ps
``axi_clk`` insertion, SS       279.30 ps    279.54 ps
clock skew (sign-off)           28.56 ps     28.62 ps
wire length                     435,980 um   436,724 um
synthesized cells               45,686       45,710
logic cells (sign-off)          45,623       45,633
spare cells unused              996          963
=============================== ============ ============

The clear path figures are the flow's, since sign-off reports only each
mode's worst path; the clear paths are not the worst of either mode.
