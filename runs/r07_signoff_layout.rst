..
   ============================================================================
   r07_signoff_layout.rst: sign-off layout group, power and IR drop
   ============================================================================

r07: sign-off layout group
==========================

1. Run
------

The layout of r06 was given to sign-off's layout group
(``signoff run signoff/mtf_refit.toml --only layout``): placement, macros,
grid, routing, power and static IR drop. Power comes from the testbench's
workload run on the final netlist, with each macro at the specified 3 mW
alone, since the macros' run-time Liberty copies carry no power tables.

2. Power grid
-------------

The grid runs the M1 and M2 rails, M5 straps every 2.16 um (over the macros
too, crossing their M4 stripes), M6 every 4.32 um, M7 every 10 um, and one
pair of 1.6 um straps on M8 and on M9 for every row and column of the bump
lattice. The bumps stand on a 20 um lattice, VDD and VSS in a checkerboard
(40 um between bumps of one rail), and each feeds the M9 strap of its net at
three points across its 12 um footprint: 105 points for each rail.

3. Result
---------

Every check of the group passed; the figures are listed below.

=============================== ============
Figure                          Value
=============================== ============
power (mW)                      66.0
of which macros (mW)            48.0
of which clock (mW)             4.3
leakage (mW)                    1.2
static IR drop (mV)             9.4
static IR drop (% of 0.63 V)    1.49
router violations               0
wire length (mm)                424.7
utilization (%)                 64.0
=============================== ============

The cell area of this layout, 9,669 um2 without the macros, comes from the
first whole sign-off run on it (r09), whose power and wire length equal
those above. That run's figures file held the line below.

::

   mtf_refit,cell_area_um2,9669.24

The drop is within the specification's 3% for each rail, which leaves 1.5%
for the chip grid above the block. Power and drop rest on the macros'
specified power and are estimates. Current density was not judged.

4. Decks
--------

The same layout then went through sign-off's DRC and LVS
(``--only drc,lvs``), which both passed. The DRC deck ran on 60 of the die's
300 windows, and 55,900 markers in 14 rules that stock blocks of the kit
break too were not judged. The kit has no LVS deck, so sign-off traced the
GDS's metal and vias to the cells' pins. The SRAM macros have no layout and
were taken as their LEF pins in both.
