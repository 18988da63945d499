..
   ============================================================================
   r24_release_bars.rst: the release bars on the release 1.2 layout
   ============================================================================

r24: release bars
=================

1. Run
------

In the checkout and build folder of r23, after its sign-off had written the
figures of ``signoff/mtf_refit_spare.toml`` into ``runs/signoff.csv``,
``signoff run signoff/mtf_refit_spare.toml --release`` ran whole on the
release 1.2 layout, into a folder of its own, while the own checks of r23
ran beside it. It took 14 minutes.

2. Result
---------

The closing lines:

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 261 s
   PASS  faults       4 of 4 items passed, 97 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mtf_refit_spare: 31 passed; not applicable: antenna, rebuilt, levels

The release bars opened no item, and ``signoff/pending`` does not exist.
The record check compared the figures with the rows that r23 wrote, and
every figure equals that of r23.

After the rows were copied into the project folder, a whole run of the same
configuration there, on the build of r22, whose final DEF has the same
SHA-256 as r23's, also ended with the lock and the record compared:

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       8 of 8 items passed, 243 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mtf_refit_spare: 31 passed; not applicable: antenna, rebuilt, levels

3. Not checked here
-------------------

The release bars judge what the sign-off judges. The estimates on the
macros' typical views and the sampled DRC stand as in r23.
