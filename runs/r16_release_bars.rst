..
   ============================================================================
   r16_release_bars.rst: the release bars on the release 1.0 layout
   ============================================================================

r16: release bars
=================

1. Run
------

In the checkout and build folder of r15, ``signoff run
signoff/mtf_refit.toml --release`` ran whole on the release 1.0 layout, into
a folder of its own. It took 20 minutes.

2. Result
---------

The closing lines:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 96 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mtf_refit: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars opened no item, and ``signoff/pending`` does not exist.
Every figure equals that of r15.

3. Not checked here
-------------------

The release bars judge what the sign-off judges. The estimates on the
macros' typical views and the sampled DRC stand as in r15.
