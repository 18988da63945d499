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

@CHECKS@

5. Power beside release 1.3
---------------------------

Both in the locked window (2,200 to 3,550 ns) at SS, release 1.3's from run
r36, by kind of cell and by unit, and over the whole workload run.

@POWER@

6. Not checked here
-------------------

The clean rebuild of release 2.1 from a checkout (``make signoff`` to its
end) was not run in this session, since the fault of section 2 moved the
release's last layout change to the session's last hours; it is the next
run to make. The macros' views are typical only and their power is the
specified 3 mW each, so every figure that involves them is an estimate.
