..
   ============================================================================
   r32_clean_rebuild.rst: both products rebuilt and signed off from a checkout
   ============================================================================

r32: clean rebuild of both products
===================================

1. Run
------

A clean clone of commit ``d9a4d2c``, beside the locked limits, with an
empty build folder and an empty home folder, ran ``make signoff`` once:
releases 1.0 to 1.3 were built and proved equal to their fingerprints, then
release 1.3's whole sign-off and own checks ran, then the derivative's flow,
whole sign-off and own checks (``make signoff-3lane``). The run recorded
nothing, so sign-off compared its figures with ``runs/signoff.csv``.

2. Results
----------

Every fingerprint matched, the new one of release 1.3 among them:

::

   9_2_metal_route.def: OK
   6_final.def: OK
   SIGNOFF PASS mtf_refit_metal: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS mtf_refit_3lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Both configurations passed the record check, so their figures lie within
2% of the recorded ones. The derivative's final DEF has the same SHA-256
as run r31's (``dcdc1295...``), so its layout and figures are r31's: setup
+46.57 ps at SS, hold +11.32 ps at FF, 750 refits per kcycle, 2.31% static
drop. Release 1.3's figures are run r27's: setup +53.80 ps, hold +12.85 ps,
shift +4,448 ps.

The own checks and their bad inputs passed on both products, the lane
check on the routed netlist and its late gain bank 4 among them, in the
one run.

=============================== =============== ===============
Figure                          Release 1.3     Derivative
=============================== =============== ===============
sign-off                        PASS, 31 items  PASS, 30 items
setup at SS (ps)                +53.80          +46.57
hold at FF (ps)                 +12.85          +11.32
power (mW)                      66.73           70.50
cell area (um2)                 9,839           11,965
=============================== =============== ===============
