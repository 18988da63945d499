..
   ============================================================================
   r38_b0_release.rst: revision B0's sign-off, own checks and hand-off views
   ============================================================================

r38: revision B0 released
=========================

1. Run
------

B0's layout at commit ``2a5330e`` (``make release-2.1``, fingerprint
``b0/release_2_1.sha256``) was signed off in the project folder with the
lock compared and the figures recorded, then judged by the release bars on
the same layout, and its own checks and hand-off views were built from the
recorded run::

   signoff run signoff/mtf_refit_b0.toml --record --out build/signoff/mtf_refit_b0
   signoff run signoff/mtf_refit_b0.toml --release --out build/signoff/mtf_refit_b0_release
   make b0-checks handoff-b0
   signoff run signoff/mtf_refit_b0_whole_run.toml --only bench,power,ir --out build/signoff/b0_whole_run

The last command gives the power of the whole workload run, which B0's own
configuration does not, since its locked window holds the lanes at full
rate.

2. A fault found on the way
---------------------------

The layout of attempt A7 (run r37) passed sign-off (30 checks, 27.23 mW),
and then failed the project's scan shift check: 6 of the 24 chains did not
shift. Synthesis, weighing power, had added 17 clock gates of its own for
147 register bits, with their test enable tied low, so the flops behind
them had no clock while ``scan_en`` was high. Sign-off compares the
functional mode alone, with ``scan_en`` at 0, so it could not see this.
The scan swap stage now connects the test enable of every such gate to
``scan_en``, and stops on a gate whose test enable is neither ``scan_en``
nor tied low. The layout was built again from that stage on, and the
chains shift (section 4).

3. Sign-off
-----------

``SIGNOFF PASS mtf_refit_b0: 30 passed; not applicable: antenna, rebuilt,
levels, record``, with the lock compared (the recording run judges no
record). The goals::

   logic_power_mw           27.334 (at most 28.1)
   setup_slack_ns           0.06056 (at least 0.02)
   die_area_um2             28383 (at most 28384)
   bench_refits_per_kcycle  500 (at least 500)

=============================== ===================== =====================
Figure                          Release 1.3 (r35,     B0
                                r36)
=============================== ===================== =====================
setup at SS, ``func`` (ps)      +53.80                +60.56
hold at FF (ps)                 +12.85                +7.17
setup at SS, ``shift`` (ps)     +4,448                +4,588
power at SS, full rate (mW)     81.20                 75.44
logic power, full rate (mW)     33.15                 27.33
static drop at full rate        2.50% (VSS)           2.39% (VSS)
cell area (um2)                 9,839                 9,076
wire length (um)                436,724               411,832
synthesized cells               45,710                48,235
faults caught                   7 of 7                7 of 7
=============================== ===================== =====================

The frozen check found 0 changes of ports, pin shapes, pin order and
outline against release 1.3's final DEF. The RTL comparison proved 11,735
of the 12,555 registers' next states and left the rest, in the lanes'
multiplier partial products, to 64 random runs of 20,000 cycles, with no
difference. The mutant draws caught 28 of 30 over all modules and 15 of
20 in control logic, against bars of 85% and 70%. DRC ran on 60 of the die's 300 windows with no marker that
stock blocks do not also show, and the router's checker found none.

4. Own checks and hand-off views
--------------------------------

``make b0-checks`` on the released layout, each check with its bad input
in the same run:

=============================== ==================================================== ===========
Check                           Result                                               Bad input
=============================== ==================================================== ===========
cases against release 1.3's     11 folders, 62 files, 844,416 words equal but for    fails
                                14 STATUS reads stepped from revision 1 to 2
abstract against release 1.3's  size 199.098 x 142.56 um, 682 pins and the covered   fails
                                layers equal
scan shift                      24 chains, 12,555 flops, 797 cycles shifted          fails
SLVT share                      2.30% placed, 2.36% routed (limit 25%)               fails
clock skew                      pass at both corners; 20.1 ps at the registers at    fails
                                FF, port registers within 9 ps of the mean
spare cells                     FAIL: 36 cells beyond the 30.4 um reach (worst       fails
                                38.3 um), every other item passed
routed floorplan                FAIL: 84 passed, 1 failed (scan chain 9, see below)  (shared)
lookup slack table              every lane, bank and corner timed, no exception;     fails
                                worst lookup setup 197.8 ps at SS, hold 14.5 ps at
                                FF (``doc/lookup_slack_b0.rst``)
lane check, RTL                 13 and 4 cycles for every lane and bank; lane count  fails
                                and STATUS field equal to the level's 2
lane check, routed netlist      13 and 4 cycles for every lane and bank, 899         fails
                                seeds and tracks
=============================== ==================================================== ===========

The routed floorplan check traces each chain through buffers and
inverters alone. Chain 9 ends at ``u_pair_unit.track_phi0[12]``, whose
scan output the timing repair moved behind that flop's functional inverter
and an inverting repair cell, so the trace forks there, though the chain
shifts in the scan simulation with the right parity. It is listed as a
miss, and the chain's end wants its own net again in the next layout. The
check read the feed points of the level's sign-off configuration for the
first time (``scripts/check_floorplan.tcl``), since B0 shares release
1.3's; all 60 lie on their own straps.

The spare check's miss is listed in the README as open: the route stage
adds hold cells for the north edge's output ports after the groups are
placed, and 36 of them lie beyond the reach. ``make b0-gating-equivalence``
proved B0's placed netlist equal to its sources without the stub banks'
clock gates (eqcheck: EQUIVALENT); no bad input was run for it.

``make handoff-b0`` built the GDS, netlist, LEF, Liberty at SS and FF
(one corner a session), SPEF, SDC and the pin-order file under
``build/b0/handoff``, and its checks passed with their bad inputs failing::

   SDC CHECK PASS: build/b0/handoff/mtf_refit.sdc
   LEF CHECK PASS: 12 rules
   LIBERTY CHECK PASS SS: 28 port checks within 5 ps
   LIBERTY CHECK PASS FF: 28 port checks within 5 ps
   HANDOFF CHECK PASS
   PASS  the hand-off checks reject the slow view as the fast one, the bad SDC and both bad LEFs

5. Power beside release 1.3
---------------------------

Both in the locked window (2,200 to 3,550 ns) at SS, release 1.3's from run
r36, by kind of cell and by unit, and over the whole workload run.

=============================== =============== ========== =============== ==========
Kind                            Release 1.3                B0
                                cells           mW         cells           mW
=============================== =============== ========== =============== ==========
flip-flops                      12,638          14.09      12,649          13.28
combinational logic             33,059          6.88       35,352          6.45
clock tree buffers              1,390           6.84       1,005           5.15
hold buffers                    13,919          2.78       4,345           0.42
repair buffers                  3,222           1.70       2,272           1.04
port buffers                    553             0.50       556             0.50
clock gates                     88              0.35       137             0.49
total logic                                     33.15                      27.33
=============================== =============== ========== =============== ==========

=============================== =============== ===============
Unit                            Release 1.3     B0
                                (mW)            (mW)
=============================== =============== ===============
lanes                           12.77           12.61
pair unit                       3.02            3.00
lookup crossbar                 1.43            1.35
stub banks                      1.31            0.49
stub ingest                     0.95            0.98
exchange receiver               0.55            0.57
seed scheduler                  0.67            0.64
register file and table banks   0.04            0.04
top level                       12.40           7.65
=============================== =============== ===============

Over the whole workload run, release 1.3 draws 66.73 mW with 18.71 mW of
logic (run r35), and B0 62.89 mW with 14.85 mW of logic
(``signoff/mtf_refit_b0_whole_run.toml``). The combinational cells grew
by 2,300, from the clock gates and mapping of synthesis's power weight,
and still draw less. The clock gates' row holds the 32 gates of the stub
banks and 17 from synthesis.

6. Not checked here
-------------------

The clean rebuild of release 2.1 from a checkout (``make signoff`` to its
end) was not run in this session, since the fault of section 2 moved the
release's last layout change to the session's last hours; it is the next
run to make. The macros' views are typical only and their power is the
specified 3 mW each, so every figure that involves them is an estimate.
