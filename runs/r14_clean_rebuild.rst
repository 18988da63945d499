..
   ============================================================================
   r14_clean_rebuild.rst: make signoff from a clean checkout beside the lock
   ============================================================================

r14: clean rebuild beside the lock
==================================

1. Run
------

A fresh clone of commit ``a3bcaf2``, with an empty build folder and placed
beside the locked limits, ran ``make signoff``: synthesis, the layout flow to
GDS, the whole sign-off with the lock compared, the own checks with their
bad inputs, the drop at a 40 um bump lattice, the hand-off views and their
checks. It took 102 minutes on 8 threads and ended with exit status 0. The
steps after the sign-off took 70 minutes of that, most of it the drop at the
40 um lattice (13 minutes) and the simulator builds of the netlist checks.

2. Result
---------

The sign-off's closing lines:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 98 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mtf_refit: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every recorded figure equals that of r13 (setup +55.4 ps, hold +11.6 ps,
45,643 synthesized cells, 66.7 mW), so the flow repeats the release layout
from the committed files. The sign-off's RTL comparison left 821 of 39,673
points to random cycles, where r09 had left 817. The own checks and the
hand-off checks printed:

::

   SCAN CHECK PASS: 24 chains, 12539 scan flops, 796 cycles shifted
   SLVT CHECK PASS
   CLOCK SKEW CHECK PASS at the slow corner
   CLOCK SKEW CHECK PASS at the fast corner
   PASS  middle band 36.7 to 97.5 um at 54.9% density (at most 70%)
   PASS  every lookup stage and loop timed at the slow corner, no exception on them
   PASS  every lookup stage and loop timed at the fast corner, no exception on them
   LANE NETLIST CHECK PASS
   PASS  ir           2 of 2 items passed, 797 s
   LIBERTY CHECK PASS SS: 28 port checks within 5 ps
   LIBERTY CHECK PASS FF: 28 port checks within 5 ps
   HANDOFF CHECK PASS

Each bad input failed as intended. The figures that this run added are
listed below.

=================================== ==================== ==================
Figure                              Value                Source
=================================== ==================== ==================
static IR drop, 40 um lattice       2.31% (14.6 mV) VSS  ``make ir-lattice``
Liberty check, worst difference     1.75 ps SS, 1.54 FF  ``handoff-check``
largest derate share of an input    57.1 ps SS, 18.0 FF  Liberty writer
net capacitance, router extraction  70.8 pF              flow's SPEF
net capacitance, sign-off's         64.2 pF              sign-off's SPEF
=================================== ==================== ==================

The router's extraction has 10% more net capacitance than sign-off's, which
explains why the lookup slack table, when it read the router's extraction,
gave less slack than sign-off. The table now reads sign-off's.

3. Not checked here
-------------------

The figures that rest on the SRAM macros' typical views are estimates. The
DRC deck ran on 60 of 300 windows. The release bars were not applied in this
run.
