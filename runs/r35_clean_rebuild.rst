..
   ============================================================================
   r35_clean_rebuild.rst: release 2.0 rebuilt and signed off from a checkout
   ============================================================================

r35: clean rebuild of release 2.0
=================================

1. Run
------

A clean clone of commit ``6cd2959``, beside the locked limits, with an
empty build folder and an empty home folder, ran ``make signoff`` once.
Releases 1.0 to 1.3 were built and proved equal to their fingerprints, then
release 1.3's whole sign-off and own checks ran, then ``make
signoff-3lane``: the derivative's flow, proved equal to release 2.0's
fingerprint, its whole sign-off, own checks and hand-off views. The run
recorded nothing, so sign-off compared its figures with
``runs/signoff.csv``. ``.ci/run`` passed on a clean clone of commit
``a993664`` in an empty environment, in 24.4 minutes while this run shared
the machine.

2. Results
----------

Every fingerprint matched, release 2.0's among them:

::

   5_route.def: OK          (release 1.0)
   7_2_eco_route.def: OK    (release 1.1)
   8_2_spare_route.def: OK  (release 1.2)
   9_2_metal_route.def: OK  (release 1.3)
   5_route.def: OK          (release 2.0)
   6_final.def: OK          (each)
   SIGNOFF PASS mtf_refit_metal: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS mtf_refit_3lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Both configurations passed the record check (16 of 16 items each), so
their figures lie within 2% of the recorded ones. The derivative's final
DEF has run r34's SHA-256 (``88fbe817...``).

=============================== =============== ===============
Figure                          Release 1.3     Release 2.0
=============================== =============== ===============
sign-off                        PASS, 31 items  PASS, 30 items
setup at SS, ``func`` (ps)      +53.80          +56.22
hold at FF (ps)                 +12.85          +11.32
setup at SS, ``shift`` (ps)     +4,448          +4,515
power at SS (mW)                66.73           70.51
static drop, worst rail         2.31%           2.31%
cell area (um2)                 9,839           11,965
wire length (um)                436,724         517,608
faults caught                   7 of 7          8 of 8
=============================== =============== ===============

The testbench's new lines at two lanes, from release 1.3's sign-off:

=========================== =========================================================
Run                         Response times and entry opportunities
=========================== =========================================================
``tables``                  2,147 high-half writes in 6 to 8 cycles, 4,370 reads in
                            8 to 10, 36 transfers with a core reset set apart
``workload``                87 high-half writes in 6 to 8 cycles; 73 crossings, 913
                            opportunities, 750 taken, 163 empty, none while a seed
                            waited; 60 crossings with 13 to 22 seeds
=========================== =========================================================

The derivative's are run r34's.

3. Own checks
-------------

Release 1.3's own checks all passed, each with its bad input failing in
the same run: the scan shift through 24 chains (12,555 flops), the SLVT
share, the clock skew at both corners, the spare check, the routed
floorplan check, the lookup slack table, the RTL lane check with its late
gain bank 4 and its wrong lane count and STATUS field, the lane check on
the routed netlist, and the hand-off views (``HANDOFF CHECK PASS``, with
the Liberty views within 5 ps of flat timing at 28 port checks a corner).

The derivative's own checks passed in the same run, each with its bad
input failing: the scan shift through 24 chains (15,039 flops), the SLVT
share, the clock skew at both corners, the spare check, the routed
floorplan check (85 passed, 0 failed), the lookup slack table with its four
bad inputs, the RTL lane check with its late gain bank 4 and its wrong lane
count and STATUS field, and the lane check on the routed netlist with its
late gain bank 4. Its hand-off views were being written when this record
was committed, so their checks in this run are not counted here; run r34
built and checked them on the same layout.

4. Not checked here
-------------------

The macros' typical-only views make every figure that crosses a macro an
estimate, and DRC sampled a fifth of the windows on each product.
