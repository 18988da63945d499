..
   ============================================================================
   r39_b0_relayout.rst: revision B0's released layout, with spares at the pins
   ============================================================================

r39: revision B0 laid out again and signed off
==============================================

1. Run
------

Run r38's layout of B0 left two of its own checks failing: the spare reach
(36 hold cells of the north edge's output ports beyond 30.4 um) and the
routed floorplan check on scan chain 9. This run finds the cause of each,
lays B0 out again at commit ``3ced4f5`` (fingerprint
``b0/release_2_1.sha256``), signs it off in the project folder with the
lock compared and the figures recorded (commit ``6579075``), judges it by
the release bars, and runs its own checks and hand-off views. The commands::

   make b0-final
   signoff run signoff/mtf_refit_b0.toml --only slack,electrical --out build/signoff/b0sp
   signoff run signoff/mtf_refit_b0.toml --record --out build/signoff/mtf_refit_b0
   signoff run signoff/mtf_refit_b0.toml --release --out build/signoff/mtf_refit_b0_release
   signoff run signoff/mtf_refit_b0_whole_run.toml --only bench,power,ir --out build/signoff/b0_whole_run
   make lookup-slack lookup-slack-bad        (B0's settings, on the recorded run)

``make release-1.3 release-2.0 release-2.1`` and then ``make -k b0-checks
handoff-b0`` ran in a scratch checkout of commit ``60782ab`` with a build
folder of its own. Every fingerprint, 1.0 to 2.1, held there with the
changed flow scripts. The clean rebuild of the same commit is run r40.

2. Causes and fixes
-------------------

Spare reach. The groups are placed by the placement stage, and the hold
and repair cells of port nets come after them, beside the pins, where the
placed cells may leave no logic. B0 now covers the row point nearest each
of its 680 signal pins as it covers a logic cell
(``spare(port_points)`` in ``flow/levels/mtf_refit_b0.tcl``; off for every
released layout). The placement added three cover groups, one of them at
the north edge's pins (178.3, 140.8 um).

Chain 9. The trace of the routed floorplan check followed buffers and
inverters by the names BUF, INV and HB, and stopped at a CKINVDCx16 that
the repair had put before the chain's scan output, while the project's scan
shift check follows clock-type inverters. The trace now follows CKBUF and
CKINV cells too. On run r38's layout it then passes all 24 chains, so the
chain was whole there as well. A new bad input, a copy of the routed layout
whose ports ``scan_out[9]`` and ``scan_out[10]`` take each other's
drivers, fails it on those two chains alone
(``make check-floorplan-routed-bad``).

Hold. The first layout with the cover groups met setup by 38.0 ps but
missed hold at FF by 0.1 ps on one path, from the register slave's write
data (``axi_clk``) into a gain bank's write data (``clk``), in both modes.
The flow read the same path 2.3 ps better. Hold was repaired after routing
before the power recovery, which sizes cells on setup slack alone, so
hold is now repaired once more after it: +0.09 ps. The margin after routing
then went from 2 to 5 ps: +8.3 ps, for 0.07 mW more in the flow's estimate
(27.51 to 27.58 mW on run r38's activity).

3. Sign-off
-----------

``SIGNOFF PASS mtf_refit_b0: 30 passed; not applicable: antenna, rebuilt,
levels, record``, with the lock compared, and with ``--release`` on the
same layout ``SIGNOFF PASS mtf_refit_b0: 31 passed; not applicable:
antenna, rebuilt, levels``, the record compared. The goals::

   logic_power_mw           27.229 (at most 28.1)
   setup_slack_ns           0.038091 (at least 0.02)
   die_area_um2             28383 (at most 28384)
   bench_refits_per_kcycle  500 (at least 500)

=============================== ===================== ===================== =====================
Figure                          Release 1.3 (r35,     B0, run r38           B0, this run
                                r36)
=============================== ===================== ===================== =====================
setup at SS, ``func`` (ps)      +53.80                +60.56                +38.09
hold at FF (ps)                 +12.85                +7.17                 +8.30
setup at SS, ``shift`` (ps)     +4,448                +4,588                +4,481
power at SS, full rate (mW)     81.20                 75.44                 75.33
logic power, full rate (mW)     33.15                 27.33                 27.23
static drop at full rate        2.50% (VSS)           2.39% (VSS)           2.39% (VSS), 1.76%
                                                                            (VDD)
cell area (um2)                 9,839                 9,076                 9,063
wire length (um)                436,724               411,832               412,060
synthesized cells               45,710                48,235                48,235
faults caught                   7 of 7                7 of 7                7 of 7
=============================== ===================== ===================== =====================

The frozen check found ports, pin shapes, pin order and outline equal to
release 1.3's final DEF. The RTL comparison proved all 288 outputs, 1,768
macro inputs and 11,733 of the 12,555 registers' next states, and left the
rest, in the lanes' multiplier partial products, to 64 random runs of
20,000 cycles, with no difference. The mutant draws caught 28 of 30 over
all modules and 15 of 20 in control logic, against bars of 85% and 70%. DRC
ran on 60 of the die's 300 windows with no marker that stock blocks do not
also show.

4. Own checks and hand-off views
--------------------------------

In the scratch checkout (``make -k b0-checks handoff-b0``), each check with
its bad input in the same run; the lookup slack table, which reads the
sign-off run, in the project folder:

=============================== ==================================================== ===========
Check                           Result                                               Bad input
=============================== ==================================================== ===========
cases against release 1.3's     11 folders, 62 files, 844,416 words equal but for    fails
                                14 STATUS reads stepped from revision 1 to 2
abstract against release 1.3's  size 199.098 x 142.56 um, 682 pins and the covered   fails
                                layers equal
scan shift                      24 chains, 12,555 flops, 797 cycles shifted          fails
SLVT share                      2.30% placed, 1.08% routed (limit 25%)               fails
clock skew                      pass at both corners; 18.6 ps at the registers at    fails
                                FF, port registers within 9.2 ps of the mean at SS
spare cells                     96 groups, 1,152 cells; every logic cell within      fails
                                25.2 um of a whole group (median 9.3 um)
routed floorplan                85 passed, 0 failed; all 24 chains traced            fails (two
                                                                                     chain ends
                                                                                     swapped)
floorplan, known bad DEF        every rule that the DEF breaks fails                 (is the bad
                                                                                     input)
lookup slack table              every lane, bank and corner timed, no exception;     fails
                                worst lookup setup 197.6 ps at SS, hold 14.9 ps at
                                FF (``doc/lookup_slack_b0.rst``)
lane check, RTL                 13 and 4 cycles for every lane and bank; lane count  fails
                                and STATUS field equal to the level's 2
lane check, routed netlist      see run r40                                          see r40
=============================== ==================================================== ===========

5. The gating proof
-------------------

``make b0-gating-equivalence`` proves B0's placed netlist equal to its
sources without the stub banks' clock gates. Its bad input was made in this
run: three references, each the ungated sources with one fault of
``scripts/stub_bank_mutant.py`` (the word-valid bits ignore a slot's clear;
the first quarter of them is never set; the banks read zero). The checker
answered equivalent for all three, with its certificate accepted, guided by
the synthesis stages of B0's own sources. Three more jobs in a scratch
folder asked it, without those stages and from a named reset: the reference whose
banks read zero was again found equivalent, in seconds, and the true one
and a reference with one output bit inverted gave no answer in 15 minutes.
The proof therefore carries no evidence, both gating targets stay out of
``b0-checks``, and ``make b0-gating-equivalence-bad`` is a listed miss.
The project's ``make equivalence`` runs the same checker with the same
stages, so its passes carry none either. B0's function rests on sign-off's
equivalence and RTL checks, the bench on the RTL and both netlists, and
the case comparison.

6. Power beside release 1.3
---------------------------

Both in the locked window (2,200 to 3,550 ns) at SS, release 1.3's from run
r36, by kind of cell and by unit (``scripts/power_breakdown.py`` on each
run's ``power/instances.tsv``), and over the whole workload run.

=============================== =============== ========== =============== ==========
Kind                            Release 1.3                B0
                                cells           mW         cells           mW
=============================== =============== ========== =============== ==========
flip-flops                      12,638          14.09      12,651          13.29
combinational logic             33,059          6.88       35,301          6.40
clock tree buffers              1,390           6.84       1,005           5.15
hold buffers                    13,919          2.78       5,217           0.49
repair buffers                  3,222           1.70       2,217           0.93
port buffers                    553             0.50       556             0.48
clock gates                     88              0.35       137             0.49
total logic                                     33.15                      27.23
=============================== =============== ========== =============== ==========

=============================== =============== ===============
Unit                            Release 1.3     B0
                                (mW)            (mW)
=============================== =============== ===============
lanes                           12.77           12.57
pair unit                       3.02            2.99
lookup crossbar                 1.43            1.35
stub banks                      1.31            0.48
stub ingest                     0.95            0.98
exchange receiver               0.55            0.57
seed scheduler                  0.67            0.64
register file and table banks   0.04            0.04
top level                       12.40           7.61
=============================== =============== ===============

Over the whole workload run, release 1.3 draws 66.73 mW with 18.71 mW of
logic (run r35), and B0 62.77 mW with 14.74 mW of logic and a static drop
of 2.22% (VSS). The released layout has 872 hold cells more than run r38's,
from the 5 ps margin, for 0.07 mW; the cover groups add 24 spare cells.

7. Not checked here
-------------------

The lane check on the routed netlist, the picture and the hand-off views
were still running in the scratch checkout when this record was written;
run r40 gives them for the same layout. The macros' views are typical only
and their power is the specified 3 mW each, so every figure that involves
them is an estimate.
