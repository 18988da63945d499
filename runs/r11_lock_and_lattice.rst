..
   ============================================================================
   r11_lock_and_lattice.rst: whole sign-off against the lock, coarse lattice
   ============================================================================

r11: lock and bump lattice
==========================

1. Run
------

The locked limits, now with the outline as a goal (die area at most
28,384 um2), were copied into ``signoff/``, and ``signoff run
signoff/mtf_refit.toml`` ran whole in the project's folder on the layout of
r09 and r10 (commit ``2a31a41``). The same layout then had its static drop
taken with the feed points of a 40 um bump lattice (``make ir-lattice``).

2. Result
---------

The lock comparison and the goal passed, and so did every other check:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       2 of 2 items passed, 55 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mtf_refit: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The figures equal those of r09 (setup +44.1 ps, hold +12.0 ps, die
28,383 um2, 1.49% drop).

At the 40 um lattice, with 10 bumps a rail over the block (30 feed points),
the drop check failed on VSS:

::

   FAIL  ir           1 of 2 items passed, 316 s
           fail drop/VSS: 3.6919 % (at most 3), 23.3 mV at u_stub_own_1.u_ram (5.276, 17.664)

3. Diagnosis
------------

The worst drop lay at the south-west corner, beside the stub banks, where
the nearest VSS bumps of the coarser lattice are about 40 um away. The
VDD rail reached 17 mV (2.7%). A trial on a copy of the routed layout with
every M8 and M9 strap widened from 1.6 to 4.0 um took the VSS drop at the
40 um lattice to 2.01%, so the drop lay mostly in the lateral spread through
M8 and M9, not in the lower straps or the macro grids. M8 allows at most
2.0 um, so r12 adds a second strap pair a lattice pitch instead.
