..
   ============================================================================
   r15_release.rst: release 1.0, make signoff from a clean checkout
   ============================================================================

r15: release 1.0
================

1. Run
------

A fresh clone of commit ``a4cf3f4``, with an empty build folder and placed
beside the locked limits, ran ``make signoff``. Since r14 the commits had
changed comments, documents and the Makefile's declarations of the final
stage's outputs, and no input of the layout. The run took 95 minutes on 8
threads and ended with exit status 0. It built both deliverables (the lookup
slack table and the step and lookup check on the routed netlist) and the
hand-off views of release 1.0.

2. Result
---------

The sign-off's closing lines:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 98 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mtf_refit: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks and the hand-off checks printed:

::

   SCAN CHECK PASS: 24 chains, 12539 scan flops, 796 cycles shifted
   SLVT CHECK PASS
   CLOCK SKEW CHECK PASS at the slow corner
   CLOCK SKEW CHECK PASS at the fast corner
   PASS  middle band 36.7 to 97.5 um at 54.9% density (at most 70%)
   PASS  every lookup stage and loop timed at the slow corner, no exception on them
   PASS  every lookup stage and loop timed at the fast corner, no exception on them
   LANE NETLIST CHECK PASS
   PASS  ir           2 of 2 items passed, 772 s
   SDC CHECK PASS: build/handoff/mtf_refit.sdc
   LEF CHECK PASS: 12 rules
   LIBERTY CHECK PASS SS: 28 port checks within 5 ps
   LIBERTY CHECK PASS FF: 28 port checks within 5 ps
   HANDOFF CHECK PASS

Every bad input failed on its own fault: the broken scan chain, the SLVT
netlist, the 1 ps port register limit, the missing return register and the
exceptions on lookup and seed read paths, the late gain bank 4 on the
netlist, the slow Liberty view timed as the fast one, the SDC that reads
another file, and both bad LEFs.

Every figure equals that of r14, and each README figure was compared with
this run. The main figures are listed below.

=================================== ================================ ==============
Figure                              Value                            Source
=================================== ================================ ==============
setup slack, func, SS               +55.4 ps                         sign-off
hold slack, func, FF                +11.6 ps                         sign-off
setup slack, shift, SS              +4,526 ps                        sign-off
synthesized and logic cells         45,643 and 45,581                sign-off
die                                 28,383.4 um2 (goal 28,384)       sign-off
cell area, routed utilization       9,715 um2, 64.2%                 sign-off
power, workload                     66.7 mW, 48.0 mW of it macros    sign-off
static IR drop, 20 um lattice       0.94% (5.95 mV) VSS              sign-off
static IR drop, 40 um lattice       2.31% (14.6 mV) VSS              own run
clock arrival, clk, SS and FF       276.7 ps, 165.5 ps               sign-off
clock arrival, axi_clk, SS and FF   279.1 ps, 163.2 ps               sign-off
clock skew                          22.5 ps                          sign-off
SLVT share, placed and routed       14.3%, 7.6%                      own check
Liberty check, worst difference     1.75 ps SS, 1.54 ps FF           own check
RTL compare points on random cycles 821 of 39,673                    sign-off
=================================== ================================ ==============

3. Not checked here
-------------------

The figures that rest on the SRAM macros' typical views are estimates. The
DRC deck ran on 60 of 300 windows. Six mutants survive, as the testbench
notes explain. The release bars were applied to this layout in r16.
