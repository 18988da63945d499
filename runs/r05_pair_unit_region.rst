..
   ============================================================================
   r05_pair_unit_region.rst: pair unit region and the closed layout
   ============================================================================

r05: pair unit region
=====================

1. Run
------

The flow ran from synthesis to GDS on the RTL in which the AXI slave
registers ``axi_rst_n`` on ``axi_clk`` before the core samples it. The
design has 45,659 cells (12,539 flops, 88 clock gates) at two lanes. The die
is 199.098 x 142.560 um, the core 196.938 x 140.400 um at 54.0% starting
utilization, and the placed utilization 58.4%.

2. Placement of the pair unit
-----------------------------

Left free, the placer put the pair unit at the west end of the middle band
(its cells' mean at x = 22 um) and the seed scheduler in the south-east,
where the floorplan plans the pair unit. An exclusive region at the east
end of the middle band (from 72% of the core width, between the macro rows
and their halos) now holds it. The first try left a fifth of its cells
outside: the scan swap makes every flop anew, and the new flops had lost
their group. The swap now puts each scan flop into the group of the flop
that it replaces.

======================================== ========== ===========
Figure                                   free       region
======================================== ========== ===========
pair unit cells east of x = 142.9 um     0%         100%
middle band density                      49.3%      47.6%
``clk`` setup WNS after placement (ps)   +44.6      +1.8
``clk`` setup WNS after routing (ps)     +13.9      +34.6
======================================== ========== ===========

The ``clk`` figures of the free run leave out the reset path of r04, which
failed there.

3. Result
---------

The figures below are the flow's own, on its extraction, at SS for setup and
at SS and FF for hold. The router left no marker, and global routing no
overflow.

=========== ========== ========== ============ ==========
Clock       WNS (ps)   TNS (ps)   Failing ends Hold (ps)
=========== ========== ========== ============ ==========
``clk``     +34.4      0          0            +12.4
``axi_clk`` +119.8     0          0            +11.7
=========== ========== ========== ============ ==========

The clock trees reach their registers at 262.0 ps (``clk``) and 267.6 ps
(``axi_clk``, behind six delay buffers), with a skew of 15.3 ps within
``clk``. The SLVT share is 14.4% of the cells after placement.

4. Not checked
--------------

Sign-off's own extraction, timing, electrical limits, DRC, LVS, power and
IR drop were not run on this layout, and the macros have typical-only
views, so every figure above is an estimate.
