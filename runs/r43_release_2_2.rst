..
   ============================================================================
   r43_release_2_2.rst: both products laid out again with the data mends
   ============================================================================

r43: release 2.2, B0 and the derivative with the mends
======================================================

1. Run
------

Two data faults were found in the RTL of every release. An AXI reset
during a table high-half write wrote the word as zero, and a neighbor
strobe that was refused while a neighbor crossing was open left that
crossing open, so the words after it were refitted with the wrong
crossing. This run mends both in B0 and the derivative, lays both out
again from RTL, and signs each off with the lock compared and the figures
recorded. It ran in the project folder, whose releases 1.0 to 2.1 were
rebuilt first and proved equal to their fingerprints, 2.0 and 2.1 in
their new folders. The commands::

   make release-1.3 release-2.0 release-2.1
   make b0-pins three-lane-pins
   make signoff-b0 SIGNOFF_FLAGS=--record
   signoff run signoff/mtf_refit_b0.toml --release --out <folder>
   signoff run signoff/mtf_refit_b0_whole_run.toml --only bench,power,ir --out <folder>
   make signoff-3lane SIGNOFF_FLAGS=--record
   signoff run signoff/mtf_refit_3lane_full_rate.toml --only bench,power,ir --out <folder>

2. Causes and mends
-------------------

Table write. The table banks take their write data straight from the
slave's word and staging registers, which the AXI reset clears at the
first ``axi_clk`` edge that samples it. The core sees the reset one
``clk`` cycle later, and the write enable, registered from the issue, is
not cleared by the drop, so a write issued in that cycle reached the macro
with zero data. The enables are now gated with the slave's registered
reset, which falls at the same edge that clears the data. No other core
action reads a slave register after the request: the access fields are
copied in the cycle of the request's sample, and the drop clears the rest.

Neighbor strobe. ``crossing_open`` was the accepted strobe or a count of
open cycles, and only an accepted strobe reloaded the count, so a refused
strobe left the previous crossing open for up to 24 more cycles. Every
neighbor strobe now ends the open crossing, and an accepted one opens the
next.

Both mends are ``eco/data_faults.patch``. The test patches give the model
both rules and end ``reset_axi`` with 32 abandoned high halves and
``neighbor`` with four crossings with a refused strobe. Every other case
is unchanged at both lane counts. The planted faults
``eco/mend_faults/*.patch`` each undo one mend.

3. Sign-off of B0
-----------------

``SIGNOFF PASS mtf_refit_b0: 30 passed; not applicable: antenna, rebuilt,
levels, record``, with the lock compared and the figures recorded, and
with ``--release`` on the same layout ``SIGNOFF PASS mtf_refit_b0: 31
passed; not applicable: antenna, rebuilt, levels``, the record compared.
The goals::

   logic_power_mw           27.55 (at most 28.1)
   setup_slack_ns           0.040429 (at least 0.02)
   die_area_um2             28383 (at most 28384)
   bench_refits_per_kcycle  500 (at least 500)

The faults check caught 9 of 9, the two new ones among them::

   table_write_after_axi_reset   caught by bench:run/case=reset_axi: BENCH FAIL: 1755 mismatches,
                                 after: axi operation 220 (read 83d0): expected data ffff000f, got 00000000
   refused_strobe_keeps_crossing caught by bench:run/case=neighbor: BENCH FAIL: 87 mismatches and 4 other errors,
                                 after: trk cycle 2654: expected 1 c704013c02f81262, got 1 f700fe5dfc971a32

=============================== ===================== =====================
Figure                          B0, release 2.1       B0, release 2.2
                                (r39, r41)            (this run)
=============================== ===================== =====================
setup at SS, ``func`` (ps)      +38.09                +40.43
hold at FF (ps)                 +8.30                 +6.91
setup at SS, ``shift`` (ps)     +4,481                +4,480
power at SS, full rate (mW)     75.33                 75.66
logic power, full rate (mW)     27.23                 27.55
logic power, whole run (mW)     14.74                 14.88
static drop at full rate        2.39% / 1.76%         2.39% / 1.76%
(VSS / VDD)
cell area (um2)                 9,063                 9,093
wire length (um)                412,062               419,701
synthesized / logic cells       48,235 / 48,091       48,083 / 47,890
faults caught                   7 of 7                9 of 9
mutants caught, all / control   28 of 30, 15 of 20    28 of 30, 15 of 20
=============================== ===================== =====================

Synthesis of the mended sources gave 152 cells fewer than release 2.1's,
and the layout differs from release 2.1's throughout, as any new run of
the flow does. Most of the 0.32 mW more logic power is in the clock tree,
5.40 mW against 5.15, and the hold buffers, 0.58 mW against 0.49, both
within the spread between layouts of run r37. The margin to the
power goal is 0.55 mW. The RTL comparison proved all 288 outputs, 1,768
macro inputs and 11,741 of the 12,555 registers' next states, and left 814
of 39,721 compare points, in the lanes' multiplier partial products, to 64
random runs of 20,000 cycles, with no difference. DRC ran on 60 of the
die's 300 windows with no marker that stock blocks do not also show.

B0's own checks and hand-off views all passed, each with its bad input
failing:

=============================== ==================================================== ===========
Check                           Result                                               Bad input
=============================== ==================================================== ===========
pin file                        ``b0/release_1_3_pins.def`` equal to a new           fails
                                extraction from release 1.3's final DEF
cases                           11 folders, 62 files, 855,778 words equal to those   fails
                                of release 1.3's sources with the same mends, but
                                for 14 STATUS reads stepped from revision 1 to 2
abstract                        size 199.098 x 142.56 um, 682 pins and the covered   fails
                                layers equal to release 1.3's
scan shift                      24 chains, 12,555 flops, 797 cycles shifted          fails
SLVT share                      2.19% placed, 0.97% routed (limit 25%)               fails
clock skew                      pass at both corners; 29.1 ps at the registers at    fails
                                SS, port registers within 16.5 ps of the mean
spare cells                     90 groups (62 on the lattice, 25 where units are     fails
                                dense, 3 cover groups), 1,080 cells, 119.4 um2;
                                every logic cell within 25.3 um of a whole group
                                (median 9.5 um)
routed floorplan                85 passed, 0 failed; all 24 chains traced            fails
lookup slack table              every lane, bank and corner timed, no exception;     fails
                                worst lookup setup 159.9 ps at SS
                                (``doc/lookup_slack_b0.rst``)
lane check, RTL and netlist     13 and 4 cycles for every lane and bank              fails
hand-off views                  HANDOFF CHECK PASS                                   fails
=============================== ==================================================== ===========

4. Layout and sign-off of the derivative
----------------------------------------

The first layout of the mended derivative sized its die from the
synthesized cells, as release 2.0's did, and came out 208.872 x 150.120
um, 0.162 um narrower than release 2.0's, with its east pins moved to
match. It signed off (setup +54.84 ps, 70.11 mW), but a chip team that
placed release 2.0 would have to move the block and its neighbours'
exchange wiring, so it was discarded before its own checks had ended. The
flow now copies the outline and pins of release 2.0's final layout from
``derivative/release_2_0_pins.def`` (``make three-lane-pins``), and the
derivative's sign-off holds ports, pin shapes, pin order and outline to
release 2.0's final DEF. The second layout:

``SIGNOFF PASS mtf_refit_3lane: 30 passed; not applicable: antenna,
rebuilt, levels, record``, with the lock compared and the figures
recorded. The frozen check found 0 changes in ports, pins, pin order and
outline. The faults check caught 10 of 10, the two new ones failing
``reset_axi`` (2,430 mismatches) and ``neighbor`` (87 mismatches and 4
other errors).

=============================== ===================== =====================
Figure                          Release 2.0 (r34,     Release 2.2
                                r36, r41)             (this run)
=============================== ===================== =====================
setup at SS, ``func`` (ps)      +56.22                +63.89
hold at FF (ps)                 +11.32                +10.66
setup at SS, ``shift`` (ps)     +4,515                +4,511
power at SS, whole run (mW)     70.51                 70.05
power at SS, full rate (mW)     89.90                 89.35
static drop, whole run (worst)  2.31%                 2.30%
static drop at full rate        2.57% / 2.25%         2.57% / 2.33%
(VSS / VDD)
die (um)                        209.034 x 150.120     209.034 x 150.120
cell area (um2)                 11,965                11,803
wire length (um)                517,608               513,753
synthesized / logic cells       56,041 / 55,930       55,928 / 55,823
faults caught                   8 of 8                10 of 10
mutants caught, all / control   28 of 30, 15 of 20    28 of 30, 15 of 20
=============================== ===================== =====================

The RTL comparison proved all 288 outputs, 1,768 macro inputs and 13,963
of the 15,039 registers' next states, and left 1,076 of 47,173 compare
points to 64 random runs of 20,000 cycles, with no difference. DRC ran on
68 of the die's 336 windows. The bench gave 2,143 high-half writes in 6 to
10 cycles and 4,370 reads in 8 to 12 (``tables``), and 1,369 entry
opportunities in 73 crossings, 1,125 taken and none empty while a seed
waited (``workload``).

The derivative's own checks passed, each with its bad input failing:

=============================== ==================================================== ===========
Check                           Result                                               Bad input
=============================== ==================================================== ===========
pin file                        ``derivative/release_2_0_pins.def`` equal to a new   fails
                                extraction from release 2.0's final DEF
scan shift                      24 chains, 15,039 flops, 905 cycles shifted          fails
SLVT share                      14.9% placed, 6.9% routed (limit 25%)                fails
clock skew                      pass at both corners; 18.9 ps at the registers at    fails
                                SS
spare cells                     107 groups (76 on the lattice, 30 where units are    fails
                                dense, 1 cover group), 1,284 cells, 142.0 um2;
                                every logic cell within 28.3 um of a whole group
                                (median 9.3 um)
routed floorplan                85 passed, 0 failed                                  (none)
lookup slack table              every lane, bank and corner timed, no exception;     fails
                                worst lookup setup 129.5 ps at SS
                                (``doc/lookup_slack_3lane.rst``)
lane check, RTL and netlist     13 and 4 cycles for every lane and bank; lane count  fails
                                and STATUS field equal to the level's 3
hand-off views                  HANDOFF CHECK PASS                                   fails
=============================== ==================================================== ===========

5. Earlier releases
-------------------

Releases 1.0 to 2.1 were rebuilt in the project folder before this run,
releases 2.0 and 2.1 in their new folders ``build/release_2_0`` and
``build/release_2_1``, and every routed and final DEF equalled its
fingerprint::

   5_route.def: OK          (release 1.0)
   7_2_eco_route.def: OK    (release 1.1)
   8_2_spare_route.def: OK  (release 1.2)
   9_2_metal_route.def: OK  (release 1.3)
   5_route.def: OK          (release 2.0, build/release_2_0)
   5_route.def: OK          (release 2.1, build/release_2_1)
   6_final.def: OK          (each)

6. CI
-----

A clean clone of commit ``17898de`` ran ``.ci/run`` with an empty home
folder, in 624 s, while B0's sign-off shared the machine, and passed. A
clean clone of commit ``aa98322``, which holds the derivative's pin file,
passed in 439 s while run r44 shared the machine. B0's
share placed B0 with its own settings and constraints (85 floorplan rules
passed), proved the placed netlist equal to the RTL, ran early sign-off,
the reset and lane checks and B0's coverage (lines 99.2%, branches 98.4%)
and mutants.

7. Not checked here
-------------------

No clean rebuild of release 2.2 ran in this record; run r44 is that run.
The macros' views are typical only and their power is the specified 3 mW
each, so every figure that involves them is an estimate. The gating proof
of the stub banks still carries no evidence (run r39) and was not run.
