..
   ============================================================================
   r03_macro_pin_access.rst: router markers at the stub bank pins
   ============================================================================

r03: router markers at the stub bank pins
=========================================

1. Run
------

The first routed layout (``make route``) ended with 845 markers after the
router's rounds stopped gaining:

::

   [WARNING DRT-9910] 845 violations are left after 5 rounds; this layout does not close.

Setup at ``clk`` read -159 ps after routing, against -3 ps after the clock
tree.

2. Diagnosis
------------

All markers lay on M4, M5 and V4 to V5 along the pin edges of two stub
banks, ``u_stub_nbr_1`` (at x = 19.44 um) and ``u_stub_own_2`` (pins at
x = 42.16 um), while the other six passed. The fakeregfile has 210 signal
pins of 24 nm on one edge. At the two failing banks an M5 track ran within
5 nm of the pin column's centre, so the router dropped vias straight into
the pins, and these broke the spacing to the next pin and to the macro's
supply stripes. At the passing banks the tracks lay 8 to 24 nm away and the
router reached the pins along M4. A run with 12 um channels moved the
failures to other banks, which lay on the tracks then.

The setup loss had a second cause. The stages behind the clock tree read
the constraints as if no tree were built, so the port budgets lost the
reference to the registers' mean clock arrival, and hold repair padded every
input by up to 250 ps.

3. Fixes
--------

Each macro is now moved by less than 48 nm until its pin column lies midway
between two M5 tracks. The stages from the clock tree on read the
constraints with the tree built.

=========================== ========== ==========
Figure                      before     after
=========================== ========== ==========
router markers              845        0
setup WNS at ``clk`` (ps)   -159       -42
=========================== ========== ==========
