..
   ============================================================================
   r06_signoff_timing.rst: sign-off timing group on the routed layout
   ============================================================================

r06: sign-off timing on the routed layout
=========================================

1. Run
------

The layout of r05 was given to sign-off's timing group
(``signoff run signoff/mtf_refit.toml --only timing``), which extracts the
layout afresh and times both modes at SS, TT and FF.

2. Failures
-----------

Two checks failed:

::

   FAIL  parasitics   0 of 3 items passed
           fail SS: 6 of 69004 loaded nets have no or partial parasitics (unrouted or open?):
           axi_clk_delay_0, axi_clk_delay_1, ...
   FAIL  clocks       11 of 16 items passed
           fail slew/func/TT: 180.02 ps (at most 60), u_xchg_rx.data_q[4]$_DFF_P_/CLK; 73 of 12539 pins over
           fail port_skew/func/SS/clk: 0.097565 ns (at most 0.05), u_xchg_rx.data_q[4]$_DFF_P_/CLK at 0.3472, mean 0.2497

The nets of the delay chain at the root of ``axi_clk`` had the names of the
buffers that drive them, and an extraction file that gives a net and a cell
one name is misread. The slow clock edges were on the leaf nets on which the
macros' clock pins had been hung: each such leaf then also drove a macro's
clock pin, some way off, and the exchange registers on one of them were
also port registers, so the same edge broke the port skew.

3. Fixes
--------

The chain's nets are now named apart from its buffers, and its buffers stand
3 um apart. Each macro clock pin now gets a leaf buffer of its own, a copy
of the one that clocks the nearest flop, fed from the same net one level up.

4. Result
---------

The table compares the two sign-off runs.

=============================== ============ ============
Item                            before       after
=============================== ============ ============
parasitics                      fail (6)     pass
clock slew at TT (ps)           180          under 60
port skew at SS (ps)            97.6         under 50
setup slack (ps)                +40.9        +44.1
hold slack (ps)                 +10.7        +12.0
=============================== ============ ============

The timing group ends with ``SIGNOFF PARTIAL``: parasitics, electrical,
slack, corners, exceptions, constrained, clocks and sdc pass in both modes.
Since the slack check passed, no setup end fails and the setup TNS is 0.
The timing group gives no cell area or router figure, and r07 holds those
of this layout.
Paths through the SRAM macros rest on their typical-only views and are
estimates.
