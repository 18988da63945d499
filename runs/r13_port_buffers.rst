..
   ============================================================================
   r13_port_buffers.rst: port buffers at their pins, release sign-off
   ============================================================================

r13: port buffers at the pins
=============================

1. Cause
--------

The check of the hand-off Liberty views compares one port of each interface
with flat timing of the routed block. On the layout of r12 it failed in two
ways. The model writer leaves the 5% derates out of setup and hold arcs,
which made every input check optimistic by up to 31.7 ps at SS. The view
writer now adds each input's share of the derates, measured in its own
session with and without them, and writes the model before any other timing
query, with the transitions of the specified driver at the pins. That left
one figure out of the 5 ps tolerance:

::

   FAIL  xchg_in_valid[0] hold fall: the view is optimistic by 5.50 ps (tolerance 5 ps)
   LIBERTY CHECK FAIL SS: 1 failures, 28 port checks compared

The placer had pulled the buffer of ``xchg_in_valid[0]`` 84 um from its pin
toward its loads. A Liberty view models such a 15.3 fF pin net as one
capacitance, and the flat block times it as a routed net.

2. Fix
------

The placement stage now moves every port buffer of the east and west edges
to its pin before legalisation (commit ``1b5d061``). The flow ran from
placement to GDS, ``signoff run signoff/mtf_refit.toml --record`` ran whole
in the project's folder, and the project's own checks and the hand-off views
followed.

3. Result
---------

The sign-off report's closing lines:

::

   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mtf_refit: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The figures before and after are listed below.

============================ ================ ================ ===================
Figure                       r12              r13              Note
============================ ================ ================ ===================
setup slack, func, SS        +56.5 ps         +55.4 ps
hold slack, func, FF         +12.1 ps         +11.6 ps         scan path in the
                                                               AXI4-Lite slave
setup slack, shift, SS       +4,523 ps        +4,526 ps
clock arrival, clk, SS       251.5 ps         276.7 ps         mean at registers
clock skew                   20.2 ps          22.5 ps
port register skew           10.7 ps          12.3 ps
cell area                    9,667 um2        9,715 um2
routed utilization           64.0%            64.2%
wire length                  423,962 um       432,144 um
static IR drop, 20 um        0.94%            0.94% (6.0 mV)
power, workload              66.0 mW          66.7 mW          48.0 mW macros
Liberty check, worst         5.50 ps          1.75 ps          measured in r14
============================ ================ ================ ===================

The buffers at the pins lengthen the wires from the pins to the first
registers, which costs 1.1 ps of setup and 0.5 ps of hold. The worst hold
path is now a scan input (``SI``) inside the AXI4-Lite slave, from
``u_axi_regs.staging[20]`` to ``u_axi_regs.access_data[24]``, at +11.6 ps,
0.4 ps below the +12.0 ps of r11. The loss is kept, because the buffers keep
the pin nets of the two edges short, so that the Liberty views, which the
chip times the exchange and AXI4-Lite ports against, stay within 1.8 ps of
flat timing at the compared ports (measured on the same layout in r14).

4. Not checked here
-------------------

The figures that rest on the SRAM macros' typical views are estimates. The
DRC deck ran on 60 of 300 windows.
