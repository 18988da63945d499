..
   ============================================================================
   r21_release_bars.rst: the release bars on the release 1.1 layout
   ============================================================================

r21: release bars
=================

1. Run
------

In the checkout and build folder of r20, ``signoff run
signoff/mtf_refit_eco.toml --release`` ran whole on the release 1.1 layout,
into a folder of its own, while the own checks of r20 ran beside it. It
took 22 minutes.

2. Result
---------

The closing lines:

::

   PASS  faults       4 of 4 items passed, 113 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mtf_refit_eco: 31 passed; not applicable: antenna, rebuilt, levels

The release bars opened no item, and ``signoff/pending`` does not exist.
Every figure equals that of r20.

3. Not checked here
-------------------

The release bars judge what the sign-off judges. The estimates on the
macros' typical views and the sampled DRC stand as in r20.
