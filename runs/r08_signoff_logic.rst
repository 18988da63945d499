..
   ============================================================================
   r08_signoff_logic.rst: sign-off logic group on the routed layout
   ============================================================================

r08: sign-off logic group
=========================

1. Run
------

The synthesized netlist and the routed layout of r06 were given to
sign-off's logic group (``--only logic``): size, structure, equivalence of
the final netlist with the synthesized one, its equivalence with the RTL,
and clock-domain crossings.

2. Failure and fix
------------------

Only the structure check failed:

::

   fail unread_input: 28 unread inputs not listed under [[allow]] what = "unread_input":
   s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1], xchg_in_data[122] and 23 more

The 28 inputs are bits 31:26 of each station's word on the exchange input,
which the stub word leaves unused, and bits 1:0 of both AXI4-Lite
addresses, which are byte addresses of 32-bit words. Both are stated in
*mtf_refit interface*, sections 2.1 and 3.1, so the configuration lists them with that reason.
The stub stream's own bits 31:26 are read, because the block forwards them
on the exchange output.

3. Result
---------

The table gives each check before and after the entry.

=============== ============ ============================================
Check           Result       Note
=============== ============ ============================================
size            pass         45,581 of the 100,000 cells planned
structure       fail, pass   28 unread inputs listed
equiv           pass         compared with ``scan_en`` at 0
rtl             pass         817 of 39,673 points rest on 20,000 random
                             cycles (multiplier partial sums)
crossings       pass         ``clk`` and ``axi_clk`` related, timed together
=============== ============ ============================================

Scan shift is not compared by either equivalence check: the chains need a
shift simulation of their own.
