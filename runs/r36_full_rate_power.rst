..
   ============================================================================
   r36_full_rate_power.rst: both products' power with the lanes at full rate
   ============================================================================

r36: power at full rate
=======================

1. Run
------

Sign-off's bench, power and drop checks ran on the released final layouts,
each in its own output folder, with the power run and window of revision
B0's locked limits: the workload run (``case=workload,cases=cases``) from
2,200 to 3,550 ns for release 1.3, and 2,200 to 3,650 ns for the
derivative, whose throughput window is 100 cycles longer. In both windows
every lane stage holds a candidate. Both layouts were rebuilt from this
series of commits and matched their fingerprints (releases 1.3 and 2.0)
before they were measured.

::

   signoff run signoff/mtf_refit_b0.toml -D src=build/metal/src -D flow=build/metal/flow \
       --only bench,power,ir --out build/signoff/b0_baseline
   signoff run signoff/mtf_refit_3lane_full_rate.toml --only bench,power,ir \
       --out build/signoff/3lane_full_rate
   python3 scripts/power_breakdown.py build/signoff/b0_baseline/power/instances.tsv

The first command judges release 1.3's final netlist under B0's
configuration, whose variables point it at release 1.3's sources and
layout. ``signoff/mtf_refit_3lane_full_rate.toml`` is the derivative's
configuration with the window added.

2. Power and drop
-----------------

The logic figure is the total less the macros' fixed share. The whole-run
figures are those of the released sign-off runs (r35 and r34), half of
whose cycles preload the tables with the lanes idle.

========================== ================= ================= ================= =================
Figure at SS               Release 1.3,      Release 1.3,      Derivative,       Derivative,
                           full rate         whole run         full rate         whole run
========================== ================= ================= ================= =================
power (mW)                 81.20             66.73             89.90             70.51
macros (mW)                48.06             48.0              48.10             48.0
logic (mW)                 33.15             18.71             41.80             22.47
static drop, VSS           2.50% (15.7 mV)   2.31%             2.57% (16.2 mV)   2.31%
static drop, VDD           1.83% (11.5 mV)                     2.25% (14.2 mV)
========================== ================= ================= ================= =================

Both drops at full rate stay under the limit of 3%, with the worst point at
the west stub bank ``u_stub_own_1.u_ram`` on VSS in both products.

3. Breakdown
------------

``scripts/power_breakdown.py`` sorts the instances of ``power/instances.tsv``
by kind of cell, from the cell and the name that the layout gave it, and by
unit, from the instance path. Port buffers are listed apart from the
repair buffers here.

=============================== ============= ============= ============= =============
Kind                            Release 1.3   mW            Derivative    mW
                                cells                       cells
=============================== ============= ============= ============= =============
flip-flops                      12,638        14.09         15,147        18.67
combinational logic             33,059        6.88          40,691        9.18
clock tree buffers              1,390         6.84          1,280         7.01
hold buffers                    13,919        2.78          16,941        3.58
repair buffers                  3,222         1.70          3,908         2.27
port buffers                    553           0.50          554           0.47
clock gates                     88            0.35          106           0.62
=============================== ============= ============= ============= =============

The clock tree row holds the tree's 1,359 buffers and the 31 macro clock and
``axi_clk`` delay buffers that the clock tree stage adds. By unit, release
1.3's lanes take 12.77 mW, the pair unit 3.02, the crossbar 1.43, the stub
banks 1.31, the stub ingest 0.95 and the exchange receiver 0.55, and the
cells at the top level, nearly all inserted by the layout, 12.40 mW.

In release 1.3 the 1,359 tree buffers drive 4.72 pF of clock wire and the
clock pins of 12,547 flops (0.46 fF each). 7,688 flops are clocked in
every cycle of the window. Of these, the 1,024 word-valid bits of the eight
stub banks change in under 1% of the cycles, and no other group of more
than 100 bits is so idle. Of the 13,919 hold buffers, 5,463 lie on chains
that end at a scan input, and about 7,700 on functional paths, ending at a
data input or at the inverter or gate before one. Each switches with the
flop that feeds it. Section 18 of the specification takes its power plan from these
figures.

4. Scan enable
--------------

``scripts/port_tree.py`` counts the buffers and inverters that fan out
``scan_en`` in release 1.3's final netlist: 1,034 cells to 12,550 pins,
nearly all SLVT and sized for a budget of half a core clock period, with
0.185 mW of leakage in the window (the port does not switch in func).

5. Checks of the scripts
------------------------

``make power-breakdown-bad`` gives the breakdown a table whose switching
power is not a number, and the script refuses it::

   FAIL  build/checks/power_bad/instances.tsv line 2: a power value is not a number: ['1e-06', 'n/a', '1e-09', '1e-06']
   PASS  the power breakdown refuses a table that it cannot read

``port_tree.py`` fails on a netlist without the top module.

6. Not checked here
-------------------

Only the bench, power and drop checks ran; the other figures of both
layouts are those of r35. The macros' power is the specified 3 mW each, and
their views are typical only, so the totals are estimates.
