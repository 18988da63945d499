..
   ============================================================================
   r02_equivalence.rst: equivalence of the placed netlist with the RTL
   ============================================================================

r02: equivalence of the placed netlist
======================================

1. Run
------

The placed netlist, with the scan flops swapped in and the chains stitched,
was compared with the RTL (``make equivalence``), holding ``scan_en`` at 0 and
leaving the scan outputs out of both designs.

2. Failures and fixes
---------------------

The first job ran for 13 minutes on 8 threads and ended without an answer:

::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

Three causes were found, each on a shorter run against the synthesized
netlist.

#. The synthesis stages, which guide the search, name the macros but do not
   define them, so the checker left all of them out ("ladder left out:
   fakeram_256x64 is defined nowhere"). The macro boxes of the reference are
   now appended to each copied stage.
#. The reference dropped ``u_stub_nbr_4.u_ram``, whose outputs nothing
   reads, while synthesis keeps every macro ("box has no partner"). The
   reference is now written with every box kept.
#. Reads past the end of seven-entry arrays give x in the RTL, and the
   netlist fills them with some value, which no proof under ``golden_x:
   free`` can accept. The job took ``golden_x: dont_care`` until the RTL
   padded those arrays; it is back at ``golden_x: free`` since.

3. Result
---------

The table compares the runs before and after the fixes.

=============================== =================== ==============
Figure                          before              after
=============================== =================== ==============
verdict                         inconclusive        equivalent
wall time                       12 min 47 s         22 s
=============================== =================== ==============

The pass line names what it assumes: ``scan_en`` at 0, glitches on clocks
and resets not looked for, and the 16 macros compared at their pins. The
scan shift itself is not proved here.
