..
   ============================================================================
   r12_strap_pairs.rst: second M8 and M9 strap pair, whole sign-off
   ============================================================================

r12: second strap pair
======================

1. Change
---------

Run r11 showed that a 40 um bump lattice dropped 3.69% on VSS, mostly in the
lateral spread through M8 and M9. The grid now has two pairs of M8 and M9
straps on every 20 um lattice pitch, each 2.0 um wide (the widest that M8
allows), in place of one pair of 1.6 um straps. The pairs at the lattice
columns and rows still carry the bumps. M8 and M9 carry no signals, so
the change costs no routing track. The flow was run from the floorplan to
GDS (commit ``a307a4b``, the extraction setting of that commit taken back in
``9f8d79c`` without changing the layout), and ``signoff run
signoff/mtf_refit.toml --record`` ran whole in the project's folder.

2. Global route
---------------

The placement moved slightly with the new grid, at the same utilization
(59.3% after detailed placement). At global route one gcell edge in the
middle band exceeded its adjusted capacity by one track, with free tracks
left, where r11 had none. The routed wire length fell from 424,662 to
423,962 um and the via count rose from 570,247 to 573,190.

3. Result
---------

The report's closing lines:

::

   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 92 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mtf_refit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The lock comparison passed, and the third deliberate fault (a core reset
that clears the staging register) failed the bench as it should. The
figures before and after are listed below.

============================ ================ ================ =================
Figure                       r11              r12              Note
============================ ================ ================ =================
setup slack, func, SS        +44.1 ps         +56.5 ps
hold slack, func, FF         +12.0 ps         +12.1 ps
static IR drop, 20 um        1.49% (9.4 mV)   0.94% (5.9 mV)   sign-off
static IR drop, 40 um        3.69% (23.3 mV)  2.30% (14.5 mV)  make ir-lattice
power, workload              66.0 mW          66.0 mW          48.0 mW macros
clock skew                   25.1 ps          20.2 ps
clock arrival, clk, SS       248.6 ps         251.5 ps
routed utilization           64.0%            64.0%
cell area                    9,669 um2        9,667 um2
logic cells                  45,581           45,581
die area                     28,383 um2       28,383 um2       goal 28,384
============================ ================ ================ =================

Setup gained 12.4 ps, from the placement that the new grid moved.

A second run with ``--release`` on the same layout (``--out`` of its own)
also gave ``SIGNOFF PASS``, so no release bar was open. Run r13 then moved
the port buffers, which changed the layout again.

4. Not checked here
-------------------

The bench's ``tables`` run now carries the table writes across core resets,
so its cycle count rose from 148,884 to 233,342. The figures that rest on
the SRAM macros' typical views are estimates, as before.
