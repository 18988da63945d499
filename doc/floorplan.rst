.. ==========================================================================
.. floorplan.rst  --  floorplan note of the routed mtf_refit
.. ==========================================================================

=========================
mtf_refit floorplan note
=========================

1. Outline
==========

The die is 199.098 x 142.560 um (28,383 um2) and the core 196.938 x 140.400
um, 1.08 um inside the die on every side. The starting utilization is 54.0%
of the core and the routed utilization 64.0% (run r09). Coordinates below are
in um from the die's lower left corner, and a macro's position is its lower
left corner.

2. Macros
=========

The table banks form the north row and the stub banks the south row. N is
R0 and FN is MY in the DEF.

======================== ==================== ========= ========= ======
Instance                 Macro                x         y         Orient
======================== ==================== ========= ========= ======
``u_coef_bank_1.u_ram``  fakeram_256x64       1.088     99.456    MY
``u_coef_bank_2.u_ram``  fakeram_256x64       27.816    99.456    R0
``u_coef_bank_3.u_ram``  fakeram_256x64       52.256    99.456    MY
``u_coef_bank_4.u_ram``  fakeram_256x64       78.984    99.456    R0
``u_gain_bank_1.u_ram``  fakeram_256x64       103.424   99.456    MY
``u_gain_bank_2.u_ram``  fakeram_256x64       130.104   99.456    R0
``u_gain_bank_3.u_ram``  fakeram_256x64       154.544   99.456    MY
``u_gain_bank_4.u_ram``  fakeram_256x64       181.272   99.456    R0
``u_stub_own_1.u_ram``   fakeregfile_128x64   1.096     1.104     MY
``u_stub_nbr_1.u_ram``   fakeregfile_128x64   19.464    1.104     R0
``u_stub_own_2.u_ram``   fakeregfile_128x64   33.832    1.104     MY
``u_stub_nbr_2.u_ram``   fakeregfile_128x64   52.200    1.104     R0
``u_stub_own_3.u_ram``   fakeregfile_128x64   66.520    1.104     MY
``u_stub_nbr_3.u_ram``   fakeregfile_128x64   84.888    1.104     R0
``u_stub_own_4.u_ram``   fakeregfile_128x64   99.256    1.104     MY
``u_stub_nbr_4.u_ram``   fakeregfile_128x64   117.624   1.104     R0
======================== ==================== ========= ========= ======

Each facing pair has its pins on the inner edges across a 10 um channel,
which holds the bank-side registers. Every macro has a 2 um keep-out. The
pair unit sits in an exclusive region at the east end of the middle band,
from x = 142.9 um, and the south-east corner beside the stub row holds the
seed scheduler.

3. Pins
=======

The pins lie on their edges as below.

============ ==========================================================
Edge         Pins
============ ==========================================================
south        ``stub_*``
east         ``xchg_in_*`` and ``xchg_out_*``, in the order of the
             pin-order file, bit *k* of each next to the other
north        ``trk_*``, ``vtx_*``
west         ``s_axi_*``, ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``,
             ``scan_*``
============ ==========================================================

4. Supply
=========

VDD and VSS reach the block on its M9 straps, 1.6 um wide on the chip
grid's 20 um pitch, from bumps on a 20 um lattice with VDD and VSS in a
checkerboard. Signals use M2 to M7, and M8 and M9 carry supply alone.
