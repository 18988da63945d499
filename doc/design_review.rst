.. ==========================================================================
.. design_review.rst  --  review findings against the plan and their fixes
.. ==========================================================================

=====================
Design review record
=====================

1. Findings
===========

A review of the plan worked concrete cases through it. Each finding below names its failing case, the fix that
the specification now carries, and the test or run that covers it. The bench
cases are named by their ``+case`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The neighbor wedge is held in reset for several crossings, or its
       strobe lags by more than about 22 cycles. A seed window that waits for
       the neighbor stalls own refits, and a timeout reads stale neighbor
       words.
     - serious
     - The seed window opens 52 cycles after the own strobe and never waits.
       A neighbor strobe is accepted only 0 to 8 cycles after the own strobe,
       and neighbor words outside an accepted crossing are dropped and
       counted. Missing neighbor data reads as empty.
     - ``neighbor`` (idle neighbor, stop and restart, strobe at 0, 8 and 9
       cycles)
   * - DR-2
     - Eight chambers of one station each get a stub late in a crossing. One
       write of each chamber word per crossing spills into the next crossing.
     - serious
     - Each stub is written on arrival into its half word through the write
       mask. Stale words are hidden by word-valid bits (finding DR-10), not
       by clearing ahead.
     - ``dense`` (16 stubs, eight in the last eight cycles, full next
       crossing, ring wrap over 16 crossings)
   * - DR-3
     - Software writes a table word as two 32-bit writes. The table macro has
       no write mask, so each half overwrites the other.
     - minor
     - The low half is staged and the whole word is written with the high
       half. *mtf_refit interface*, section 3.3, states the order, a lone high-half
       write, WSTRB and the ordering against lane reads.
     - ``tables``, ``table_live``
   * - DR-4
     - A table read is accepted, then ``rst_n`` falls while it waits in the
       core, and RVALID never rises. Ready cannot fall in the first
       ``axi_clk`` edge within the 900 ps budget. A late completion after an
       AXI reset answers a later access.
     - serious
     - The slave keeps each core-bound access until acknowledged and issues
       it again after a core reset. Ready falls from the second edge that
       sees the core reset. The core drops a pending request while either
       reset is low, and the slave waits for the acknowledge to fall after
       its own reset. ``rst_n`` lasts at least two ``clk`` cycles.
     - ``reset_core``, ``reset_axi``, ``reset_both`` (each offset of a table
       read and write, and an access in the first cycle after each reset)
   * - DR-5
     - A register behind a clock gate whose enable is low through reset keeps
       its power-up value, because the scan flip-flop has no reset.
     - minor
     - Every clock gate opens while its domain's reset is asserted.
     - gate-level simulation from random starts (sign-off gatesim), the
       four-state reset check
   * - DR-6
     - The slot phase counter has no reset, so it stays unknown in four-state
       simulation and track timing differs between random starts.
     - minor
     - The phase counter is cleared by the core reset, *p*\(*n*) = (*n* - *R*
       - 1) mod 4.
     - every bench case (cycle-exact tracks), the four-state reset check
   * - DR-7
     - The kit's macro Liberty charges clock energy and sign-off adds the
       specified 3 mW on top, counting each macro twice.
     - serious
     - Sign-off reads a run-time copy of each macro Liberty without power
       tables, made by a project script, with the specified 3 mW per macro.
     - sign-off power and IR runs
   * - DR-8
     - At about 2.5 W/mm2, a grid fed at every strap hides the chip grid's
       drop, and one fed a point per bump at 50 um was estimated from
       earlier runs on the kit at about 4.5%.
     - serious
     - Feed points only at the bump sites that the integration notes
       require. One uniform grid over the core, with M5, M6 and M7 straps
       and two pairs of 2.0 um M8 and M9 straps a lattice pitch (DR-19).
     - IR runs on the routed database at the 20 um and 40 um lattices
   * - DR-9
     - The north row leaves a corner too small for the pair unit, and the
       middle band was estimated to fill to 53% to 64% after scan and
       repair growth.
     - minor
     - Pair unit at the east end of the middle band. The placed density of
       the middle band is held as well as the core's.
     - floorplan check in CI, placement run records
   * - DR-10
     - Clearing a slot's words ahead in cycles without a write fails for the
       neighbor banks. A neighbor crossing that lags by eight cycles overlaps
       two own crossings, so 24 of 25 cycles of one own crossing can carry
       neighbor writes, and the eight clears do not fit.
     - serious
     - Each stub bank has a word-valid bit per word, cleared by the core
       reset and by the opening of the word's slot, and set by a write. A
       word whose bit is 0 reads as zero. No clearing ahead is needed.
     - ``dense``, ``neighbor``
   * - DR-11
     - After a core reset, slots still hold words from before the reset or
       power-up content. A lane reads two old stubs of a chamber that the new
       crossing never wrote, and old station 4 words become seeds.
     - serious
     - The word-valid bits are cleared by the core reset, so no word written
       before it is read. Stubs before the first strobe after the reset are
       dropped.
     - ``reset_core`` (stubs before each reset never reappear), gate-level
       simulation from random starts
   * - DR-12
     - The stub bank address is formed before propagation. A candidate that
       crosses a chamber border between stations reads the wrong chamber and
       loses its hit.
     - minor
     - The specification predicts the chamber from x + a, ready by edge 1,
       and reads the neighbor chamber beyond the east border. A hit in
       another chamber than the predicted one is lost, as specified, because
       each bank returns one word a step.
     - ``overflow`` (border tracks), reference model
   * - DR-13
     - The ``clk`` and ``axi_clk`` pins may arrive skewed at the block. Only
       the 8 ps hold uncertainty covers it, so a path between the clocks that
       passes at the block fails on the chip.
     - serious
     - The integration notes allow 20 ps between the two clock pins, and the
       constraints add it to the uncertainty of every path between the
       clocks (50 ps setup, 28 ps hold).
     - sign-off timing of the paths between the clocks
   * - DR-14
     - The neighbor alone is reset after its strobe for a crossing was
       accepted, and its next strobe never comes. Its later stubs would be
       filed in the old slot.
     - serious
     - An accepted neighbor crossing closes 25 cycles after its strobe, and
       words are dropped until the next accepted strobe. After a reset no
       stubs are forwarded before the block's own first strobe.
     - ``neighbor`` (missing neighbor strobe)
   * - DR-15
     - The plan reads the station 4 banks only for seeds of the own wedge,
       so ``stub_nbr`` 4 is written in every crossing and never read, and a
       macro serves no function.
     - minor
     - The seed scheduler ranks the stubs of both station 4 banks, up to 32
       seeds, own seeds first among equal qualities. Both banks are read
       after the neighbor's last write, so the seed window moves to 52
       cycles after the strobe.
     - ``overflow`` (32 seeds, equal qualities), ``neighbor`` (a neighbor
       seed written in the last cycle of its window)
   * - DR-16
     - Step 4 reads its gain bank, but with no stubs the gain word reaches no
       output, so gain bank 4 serves no function and a fault in it is seen
       only by the table read-back.
     - minor
     - The step 4 gain word gives the beam-line correction of position,
       direction and curvature, scaled by the curvature.
     - every case with tracks

2. Findings on the landed design
================================

The landed design and its records were read again against the
specification and the review above. The findings and their closure are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - A core reset comes after the low half of a table word is written, or
       while its high half is held for the core. The macro could take the
       high half with a zero or stale low half, and the lanes would read a
       word that mixes two loads.
     - serious
     - None needed in the RTL. Only the AXI reset clears the staging
       register, the access is held through the core reset and issued
       again, and every table write carries all 64 bits.
     - ``tables`` (a core reset in every cycle from acceptance to response
       in four banks, and one between the halves, with both halves read
       back) and the fault that clears the staging register on a core reset
   * - DR-18
     - The record of DR-8 described M7 to M9 straps widened over the macro
       rows, while the grid that was built is uniform.
     - minor
     - DR-8 now states the grid as built.
     - this table
   * - DR-19
     - The drop of 1.49% rested on bumps on a 20 um lattice. At a 40 um
       lattice the same layout dropped 3.69% on VSS at the south-west stub
       bank, above the 3% limit, because M8 and M9 spread the current
       through one 1.6 um strap pair a pitch.
     - serious
     - Two pairs of 2.0 um M8 and M9 straps a lattice pitch. M8 and M9
       carry no signals, so routing is unchanged. From release 1.1 the
       sign-off feed points stand on the 40 um lattice, and the
       integration notes state that lattice as the requirement on the
       chip, with the current per bump.
     - the own 40 um run of runs r11, r12, r14 and r15, and sign-off's IR
       check at 40 um from run r20
   * - DR-20
     - The lookup slack table of commit ``a24a99a`` gave lane 0 a setup
       slack of +38.0 ps at SS on the layout of run r09, whose worst path
       sign-off put at +44.1 ps, so the table's timing session differed
       from sign-off's.
     - minor
     - The table read the router's extraction, which has 10% more net
       capacitance than sign-off's (70.8 against 64.2 pF on the release
       layout, run r14). It now reads sign-off's database
       and its extraction at each corner, and its worst figures equal
       sign-off's.
     - ``make lookup-slack`` (runs r14 and r15)
   * - DR-21
     - A run record asked for a make target that names a tool rather than
       the step.
     - minor
     - The record names ``make equivalence``, whose commands come from the
       make include of the tools.
     - this repository's documents
   * - DR-22
     - Sign-off fed the grid at a 20 um bump lattice, so the chip was asked
       for the more demanding lattice, while the 40 um lattice already met
       the 3% limit.
     - minor
     - Sign-off's feed points stand on the 40 um lattice, and the
       integration notes ask the chip for it, with 10.6 mA a bump.
     - sign-off's IR check (run r20)
   * - DR-23
     - The interface table gave the scan ports the clocks ``clk`` and
       ``axi_clk``, while the constraints time them against ``clk``
       alone.
     - minor
     - The table gives ``clk``, the tester clock on both clock pins.
     - this repository's documents
   * - DR-24
     - The runs table quoted figures for r02 to r07 that their records did
       not hold.
     - minor
     - The records hold each figure that the table quotes, and figures no
       record backs are left out of the table.
     - this repository's documents
   * - DR-25
     - The grid settings still said that the chip's bumps stand on a 20 um
       lattice, while sign-off and the integration notes require the 40 um
       lattice.
     - minor
     - The comment says that the straps were laid out for a 20 um lattice
       and that the chip must supply the 40 um one. Release 1.0's DEF
       still equals its fingerprint.
     - ``make release-1.0`` (run r22)
   * - DR-26
     - With spare cells in the layout, no document said how a chip team or
       block owner makes a metal-only change.
     - minor
     - The integration notes, section 8, give the layers that may change,
       how a spare is found and connected, how its tie is cut and the
       ``[frozen]`` table that checks the change.
     - this repository's documents
   * - DR-27
     - A clear write and an increment meet at one ``clk`` edge of the
       clear's two, and software cannot tell which increments were lost.
     - minor
     - The clear wins at both edges, and the increments of those two
       cycles are not counted (interface, section 4.5).
     - bench, run ``overflow``, clears at every phase of SEED_DROP's
       increment and three of OWN_DROP's and NBR_DROP's; sign-off's
       equivalence of the final netlist with the RTL (run r26)
   * - DR-28
     - A clear write accepted round a core or an AXI reset had no defined
       outcome.
     - minor
     - The interface, section 4.5, gives the outcome for a reset before,
       at and after the accepting edge, and for a write in the first
       cycle after each reset.
     - bench, run ``reset_both`` (two seeds), which must hit every class
       of reset edge
   * - DR-29
     - Software could not tell whether a block clears its drop counters.
     - minor
     - STATUS[11:8] gives the revision, 1 from release 1.3, each bit from
       a spare gate whose value input one wire sets.
     - bench, every run's STATUS read (0x121); the own spare check admits
       the value inputs on their own group's tie nets (run r26)
   * - DR-30
     - Release 1.2's review found the metal-only procedure never run.
     - minor
     - Release 1.3 ran it. The integration notes, section 8, now give the
       written gate change, the function anchors, the repeaters, the rules
       for a spare flop, the held wires, the kept fill, the ``layers``
       list and the spares left.
     - runs r26 and r27
   * - DR-31
     - Release 1.2's spare stage routed 63 existing nets again, three of
       them ``clk`` leaf nets.
     - minor
     - The routing stage of release 1.3 holds every other net's wires as
       fixed special wires in a scratch copy, and takes back only the
       changed nets' routes. No clock net moved and no net with unchanged
       pins was routed again.
     - ``9_metal.rerouted.rpt`` and sign-off's ``[frozen]`` clock_tree
       (run r26)
   * - DR-32
     - The spare reach is budgeted at 60 ps, about the block's worst setup
       slack, and no document said which fixes it cannot serve.
     - minor
     - The floorplan note, section 8.2, gives the fixes that fail at the
       farthest cell and the path class with least slack.
     - flow timing through the farthest cells (run r26)
   * - DR-33
     - A cone resynthesis, as in release 1.1, gives gates of many types
       (172 for the comparable read path in run r17), while a group holds
       ten logic cells of seven types. And a clear put only into a
       counter's data inputs does nothing while its clock gate is closed.
     - serious
     - The change is written at gate level from the spare types, and each
       counter's local reset feeds both its data logic and its clock
       gate's enable.
     - sign-off's equivalence of the final netlist with the release 1.3
       RTL; bench, clears while no increment opens the gate (run r26)
   * - DR-34
     - STATUS[11:8] = 1 cannot come from a tie net when every tie cell is
       a tie-low and no cell may be added, and synthesis folds a constant
       into the read multiplexer.
     - minor
     - Each bit is a spare gate in place of the last stage that drove its
       read-data register, a NAND2 for bits 9 to 11 and an XOR2 for bit 8.
       Its other input is a NAND2 of the STATUS select and a value input,
       inverted once more for bit 8. The value input is its group's tie net
       for bits 9 to 11 (0) and that group's inverter of it for bit 8 (1).
       The spare check admits a tie net that loads its own group's spares,
       used or not.
     - own spare check and its bad input (run r26)
   * - DR-35
     - A spare flop hung on the nearest leaf can land on a clock gate's
       output, and the nearest chain can be of the other clock.
     - serious
     - The clear is decoded from the slave's registers and uses no flop.
       The integration notes, section 8, give the rules for a flop that a
       later change may need.
     - own spare check, which still rejects a clocked spare flop (run r26)
   * - DR-36
     - The interface said that a read after a write to the same word
       returns the written value, which a drop counter does not.
     - minor
     - The rule holds for table words, and a drop counter reads 0 plus the
       increments since the clear.
     - bench, run ``tables``, writes with data to each drop counter
   * - DR-37
     - The lookup slack table timed lanes 0 and 1 alone, in its timing
       script and in its table writer. On the three-lane layout the 31 rows
       a corner of lane 2, which may be the farthest lane, were never
       timed, and the table still passed.
     - serious
     - The timing script takes the level's lane count and stops when the
       layout's lanes differ from it. The table writer refuses results
       without the 31 rows a corner of every lane. The derivative's table
       is a document of its own.
     - ``make lookup-slack`` and ``make lookup-slack-bad`` on both
       products in ``make signoff``, whose bad inputs are a lane count
       above the layout's and results without the last lane's rows (runs
       r31 and r32)
   * - DR-38
     - The workload gave 13 to 22 seeds a crossing. At three lanes, with 18
       or 19 entry slots, it would fill about 17.2 of them, so the bench
       would show about 687 refits per kcycle, the case generator's floor
       of 500 would accept it, and the power figures would come from an
       under-filled workload.
     - serious
     - Every workload crossing of the derivative stores at least 19
       station 4 seeds. The generator's floor is 250 refits per kcycle for
       each lane, and the derivative's locked goal is 750.
     - ``make three-lane-src``, whose cases are held to the floor, and the
       derivative's bench workload in ``make signoff``, which must give 750
       refits per kcycle with no empty entry slot (runs r31 and r32)
   * - DR-39
     - The routed-netlist lane check was fixed at two lanes, in its probes
       and its testbench build, and stopped on the derivative's netlist,
       whose STATUS[7:4] reads 3. A constant of three would break the
       check of the two-lane releases.
     - medium
     - The probes and the testbench build take the level's lane count, and
       the late gain bank 4 is planted in the level's own sources. The RTL
       lane check takes the level's sources and lane count too.
     - ``make lane-check-netlist`` and ``make lane-check-netlist-bad`` on
       both products in ``make signoff``, and ``make lane-check`` and
       ``make lane-check-bad`` on the derivative's sources (runs r31 and
       r32)
   * - DR-40
     - The table response times at three lanes (a high-half write 6 to 10
       cycles, a read 8 to 12) came from a monitor that was not kept, so no
       run supported them, and a slave that answered one ``axi_clk`` cycle
       late passed every bench run.
     - medium
     - The testbench times every AXI4-Lite transfer of every case at both
       lane counts, holds table writes and reads to the product's range of
       the specification and to the response that its bank's wait gives, and
       every transfer to the interface's 24-cycle bound, and prints the
       shortest and longest response of each kind.
     - every bench run of both products, and the planted fault
       ``response_one_cycle_late.patch``, which fails ``tables`` on both
       (runs r34 and r35)
   * - DR-41
     - A table access in lane 2's slot changed a lane's lookup, and only
       the two ``reset_axi`` runs caught it, although table access while
       the lanes look up is ordinary operation.
     - serious
     - ``table_live`` ends with a sweep of table reads and writes, no reset
       after the first, while every entry opportunity is taken: each bank
       in both slot phases that the slave's edges reach, with every wait of
       0 to 3 cycles. The lanes read the swept words before and after.
     - ``table_live`` at both lane counts, and the planted fault
       ``table_access_in_lane_slot.patch``, which now fails ``table_live``
       (runs r34 and r35)
   * - DR-42
     - The bench did not count entry opportunities, so that none was empty
       while a seed waited followed only from 750.0 refits per kcycle being
       three lanes' ceiling.
     - medium
     - The testbench counts each crossing's entry opportunities, those
       taken and the stored seeds from the ports, and fails an opportunity
       left empty while a seed of its crossing waited, at both lane counts.
     - every bench run with crossings, and the planted fault
       ``entry_opportunity_skipped.patch``, which fails ``workload`` on both
       products (runs r34 and r35)
   * - DR-43
     - The RTL lane check chose two or three lanes by whether its file list
       was the design's own sources, so sources whose lane instances or
       STATUS lane field disagreed with the level could pass.
     - medium
     - The check takes the level's lane count from its layout settings and
       fails unless the top's lane instances and the STATUS lane field,
       read over AXI4-Lite, equal it.
     - ``make lane-check`` and ``make lane-check-mismatch`` (a lane count one
       above the level's, and sources whose STATUS field reads one less) on
       both products (runs r34 and r35)
   * - DR-44
     - One placement of the derivative routed to +54.6, +25.8 and +39.5 ps
       of setup slack with changes only to the spare cells.
     - low
     - The worst paths are the lanes' multiplier stages, with the same
       registers and clock arrivals, and differ in the cells that the timing
       repairs chose, since the last repair, on extracted wires, had no
       margin. It now aims at 50 ps on the derivative, and two layouts that
       had differed by 15 ps both routed to +50.1 ps.
     - run r33, and the derivative's sign-off (runs r34 and r35)

3. Findings on revision B0 and the derivative
=============================================

Revision B0 is the two-lane block's next all-layer layout, with at least
15% less logic power at full rate. The change review of its plan and the
review of release 2.0 found the cases below. Rows R22-1 to R22-3 are the
two data faults that release 2.2 mends on both products and the gap in CI
that it closes for B0.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-8
     - The STATUS revision of the reference model is set by release 1.3's
       test changes, which are held as released. B0 reads revision 2, so
       every bench run would fail on B0's sources and netlists.
     - serious
     - B0's own test change sets the model's revision to 2 alone, applied
       after release 1.3's test changes. The cases that B0's copy writes
       must equal release 1.3's but for the revision bits of STATUS reads.
     - ``make b0-cases`` (11 cases, 14 STATUS reads stepped from 1 to 2) and
       ``make b0-cases-bad`` (one stimulus word changed), and B0's bench on
       the RTL and both netlists in B0's sign-off (runs r39 and r41)
   * - CR-9
     - Clock gating by valid is already in the lanes, crossbar and stub
       path, and at full rate every lane stage holds a candidate, so a bound
       set from a whole-run figure could not be reached by gating alone.
     - serious
     - The bound comes from release 1.3's breakdown at full rate, and each
       saving from a cause in it: hold buffers on shift and data paths,
       the tree, the stub banks' idle word-valid bits, repair buffers and
       the mapping of the logic (specification, section 18).
     - run r36 (release 1.3's breakdown by kind and unit) and run r37 (each
       attempt's breakdown from sign-off)
   * - CR-10
     - A window set in B0's own configuration, or a saving that shows only
       while the lanes idle, would meet a whole-run bound with no saving in
       operation.
     - serious
     - The locked limits fix the run and the window, 2,200 to 3,550 ns, and
       the goal is on the total less the macros there.
     - sign-off's goals check on B0 (runs r39 and r41), and release 1.3
       measured in the same window (run r36)
   * - CR-11
     - The frozen check compares B0 with release 1.3's final DEF, which
       exists only once release 1.3 is rebuilt.
     - medium
     - ``make release-2.1`` and ``make signoff`` rebuild release 1.3 first,
       and B0's abstract is compared with release 1.3's, built in the same
       run.
     - the clean ``make signoff`` of run r41, which rebuilt release 1.3
       before B0, and ``make b0-lef`` with ``make b0-lef-bad`` (the clock
       pin moved by one track) in runs r39 and r41
   * - CR-12
     - Chains stitched by location join neighbours on different clock
       branches, whose skew then needs hold buffers on the shift paths, and
       these switch with every functional toggle of the flop before them.
     - medium
     - After the tree the chains are stitched again by clock gate and leaf
       net, each next flop the nearest one on the same leaf. Hold is
       repaired on extracted wires and must still meet at FF.
     - run r37 (hold buffers on shift paths from 5,463 in release 1.3 to
       174 in run r38's layout) and hold at FF in B0's sign-off (run r39,
       +8.3 ps)
   * - R21-1
     - The clean run of release 2.0 ended before the derivative's hand-off
       views were written, so no complete clean run of that release exists.
     - medium
     - The clean run of release 2.1 is started early in a session and
       recorded whole, every part of ``make signoff`` included.
     - run r41, the clean ``make signoff`` of commit ``c643ce7``, started
       2 minutes into its session and ended whole after 3 hours 23
       minutes, every part passing. The earlier clean run of this release
       (run r40, commit ``60782ab``, started 1 hour 47 minutes into its
       session) signed B0 off, but its derivative sign-off failed on a
       full disk and its second try was ended by the machine's stop
   * - R21-2
     - The README's table of the derivative cited run r35 for testbench
       figures that run r35's record gives as run r34's.
     - low
     - Each figure in the README names the run whose record holds it.
     - the README's tables
   * - R21-3
     - The layout timed ``scan_en`` at half a core clock period, a budget
       that no mode has, and sized its tree of over 12,000 loads for it.
     - medium
     - B0's layout gives ``scan_en`` the shift budget, half the 10 ns
       tester period, over ten core clock periods, and keeps the enable free
       so that shift and capture paths both get hold repair. Released
       layouts keep their fingerprints.
     - run r36 (release 1.3's tree: 1,034 cells) and run r37 (B0's tree),
       with hold at FF in B0's sign-off (run r39)
   * - R21-4
     - Every released drop was judged at the whole-run average power, half
       of it table preload with the lanes idle.
     - low
     - Both products' power and drop are stated at full rate, from sign-off's
       power and drop checks with the window: release 1.3 81.20 mW and
       2.50%, the derivative 89.90 mW and 2.57%, both under 3%. B0 is judged
       at full rate by its limits.
     - run r36, and B0's sign-off (run r39)
   * - R22-1
     - A table high-half write is accepted at ``axi_clk`` edge *A*, and an
       AXI reset is first sampled at *A* + 4. The reset cleared the slave's
       word and staging registers one ``clk`` cycle before the core dropped
       the access, so the issued write reached the macro with zero data,
       and both halves of the word read back 0.
     - serious
     - The write enables of the table macros are gated with the slave's
       registered AXI reset (``axi_reset_seen_n``). The word keeps its old
       value or takes the written word (*mtf_refit interface*, section 4.4).
     - the 32 trials at the end of ``reset_axi`` and the planted fault
       ``table_write_after_axi_reset.patch``, which fails ``reset_axi``, on
       both products (run r43)
   * - R22-2
     - A neighbor strobe is accepted at *S* + 2, and a later one is
       refused, at *S* + 12 (outside the window) or at *S* + 6 (a second
       strobe for the own crossing). The open neighbor crossing went on, so
       a neighbor station 4 stub of quality 15 after the refused strobe
       took rank 0, and NBR_DROP did not count it.
     - serious
     - Every neighbor strobe, accepted or not, ends the open neighbor
       crossing, so the words of a refused strobe's port cycle and those
       after it are dropped and counted in NBR_DROP (specification, section
       4.3).
     - the four crossings at the end of ``neighbor`` and the planted fault
       ``refused_strobe_keeps_crossing.patch``, which fails ``neighbor``, on
       both products (run r43)
   * - R22-3
     - CI did not build B0's layout. B0's own constraints, its one layout
       timing exception on ``scan_en``, its level settings and its gated
       stub banks were read only by ``make signoff``, and CI ran release
       1.0's layout and release 1.3's function in their place.
     - medium
     - B0's flow copies its outline and pins from a committed pin file, so
       CI places B0 with its own constraints and settings, checks the
       placed netlist against the RTL for equivalence, and runs early
       sign-off, the floorplan check and B0's coverage and mutants.
     - CI (run r43, in which a clean clone ran ``.ci/run`` in 624 s)

4. Checked and held
===================

The phase arithmetic for two and three lanes (no bank collision, the step 1
entry slot always free, at most one track a cycle), the throughput of 12 or
13 seeds per crossing with two lanes, 21 pairs in 25 cycles, the exchange
port budget with registers at the east edge, the pin counts per edge, scan
chains of at most 700 flip-flops at 100 MHz and the SLVT share were
recomputed and held.
