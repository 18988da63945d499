..
   ============================================================================
   r09_signoff_whole.rst: the first whole sign-off run
   ============================================================================

r09: whole sign-off
===================

1. Run
------

``signoff run signoff/mtf_refit.toml`` ran whole on the layout of r05 to
r08, with the RTL of commit ``ef9b95a``, in both modes (``func``, ``shift``)
at SS, TT and FF, in about ten minutes. The first attempt failed one check,
and the second gave ``SIGNOFF PASS``. The runs were made from the working
tree, with the database built by ``make final`` from the committed flow.

2. First attempt
----------------

Every check passed except one of the two deliberate faults:

::

   FAIL  faults       1 of 2 items passed, 63 s
           fail phase_without_reset: the command exited with 0 and did not print 'unknown control output'

The fault is planted in a copy of the project. The reset check's file list
named the RTL by absolute path, so the copy simulated the unpatched RTL of
the working tree and passed. The list now holds relative paths and is
written afresh in each run, and ``signoff run --only faults`` then passed
both faults.

3. Second attempt
-----------------

The report's closing lines:

::

   PASS  faults       2 of 2 items passed, 59 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mtf_refit: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The main figures are listed below.

============================ ================ ==================================
Figure                       Value            Note
============================ ================ ==================================
setup slack, func, SS        +44.1 ps         macro paths rest on typical views
hold slack, func, FF         +12.0 ps
setup slack, shift, SS       +4,536 ps        10 ns period
clock arrival, clk, SS       248.6 ps         mean at the registers
clock arrival, axi_clk, SS   260.6 ps
clock skew                   25.1 ps
port register skew           10.7 ps
clock slew                   26.7 ps
power, workload              66.0 mW          48.0 mW of it the 16 macros
static IR drop               1.49% (9.4 mV)   fed at 105 bump points a rail
router markers               0
DRC markers judged           0                60 of 300 windows
logic cells                  45,581           of 100,000 planned
============================ ================ ==================================

4. Not checked here
-------------------

The sign-off command does not trace scan chains, measure the SLVT share or
build the lookup slack table. Those are the project's own checks, run by
``make signoff`` after the command. The DRC deck ran on a fifth of the die's
windows, and the macros are black boxes with typical-only timing, so every
figure that crosses a macro is an estimate. The equivalence and RTL checks
compare the functional mode only. 817 of 39,673 compare points of the RTL
check rest on random cycles rather than a proof.
