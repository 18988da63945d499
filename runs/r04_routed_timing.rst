..
   ============================================================================
   r04_routed_timing.rst: routed timing, clock trees and the reset path
   ============================================================================

r04: routed timing
==================

1. Run
------

The full flow ran from synthesis to GDS (``make final``) on 8 threads in
under 2 minutes for the layout stages. The die is 199.152 x 142.560 um, the
core 196.992 x 140.400 um at 54.0% starting utilization, and the placed
utilization 58.4%. The router left no marker.

2. Clock trees
--------------

The ``axi_clk`` tree (125 registers) reached its registers at 131 ps, the
``clk`` tree (12,413 sinks) at 266 ps, so every path between the clocks
paid 135 ps. After the tree is built, a chain of buffers at the root of
``axi_clk`` now brings the mean arrivals together:

::

   Clock arrival: round 0, 6 buffers of 22.2 ps
   Clock arrival: clk 257.8 ps, axi_clk 260.7 ps after 6 delay buffers

3. Hold on extracted wires
--------------------------

After the first routed run, hold read 15 ps on the routes of the flow and
-39 ps at 263 ends (between the clocks and behind clock gates) when the same
database was read again. One extraction in a session with two corners had
annotated them unevenly. The flow now writes the extracted parasitics and
reads them back for each corner, and repairs hold once more after detailed
routing, with only the touched nets routed again.

4. Result
---------

The figures below are from the flow's extraction at SS (setup) and at SS
and FF (hold).

======================= ======== ======== ============ =============
Clock                   WNS (ps) TNS (ps) Failing ends Hold (ps)
======================= ======== ======== ============ =============
``clk``                 -41.9    -41.9    1            -42.6 (1 end)
``axi_clk``             +63.0    0        0            +13.6
======================= ======== ======== ============ =============

The next worst ``clk`` setup paths have +13.9 and +15.1 ps.

5. The path that fails
----------------------

The one failing end, in setup and in hold, is the same path:

::

   Startpoint: axi_rst_n (input port clocked by axi_clk)
   Endpoint: u_lookup_xbar.axi_reset_sample$_DFF_P_ (clocked by clk)
     900.00 input external delay
    1000.00 clock clk (rise edge)
     -50.00 inter-clock uncertainty

``axi_rst_n`` has its 900 ps budget against ``axi_clk``, but the RTL samples
it straight from the port on ``clk``, whose next edge comes 1,000 ps after
the ``axi_clk`` edge, so 100 ps less the uncertainty and setup time remain.
No layout can meet it. The RTL must register ``axi_rst_n`` on ``axi_clk``
first (in the AXI slave) and hand that register to the core, which then has
a full ``clk`` period.

6. Not checked
--------------

Sign-off's own extraction, timing, DRC, LVS, power and IR drop were not run
on this layout. The figures above rest on the macros' typical-only views and
are estimates.
