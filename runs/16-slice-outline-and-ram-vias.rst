Slice outline at 54% and the vias on the RAM rails
==================================================

The slice of the first full pass routed at 57.07% utilization against the specification's
54% (run 27), on a die of 109.512 by 98.820 um. ``flow/scripts/slice_outline.tcl`` sizes the
core from the synthesized and scan-swapped cells with a growth factor for what placement and
repair add, and that factor was 2%. From synthesis to routing the cells of run 27 grew from
2,975 to 3,426 um2, taps included, which is 15%::

    Slice outline: cells 2749.0 um2, scan growth 225.8 um2 (3098 flops), macros 2247.2 um2
    Slice outline: core 105.192 x 94.500 um (350 rows), die 109.512 x 98.820 um

``PLACE_GROWTH`` is now 1.12. The width stays at four column groups of 26.3 um, and the
height follows::

    Slice outline: core 105.192 x 99.900 um (370 rows), die 109.512 x 104.220 um

The project's floorplan check in CI held the placed slice to 54%, which is why the old
outline passed it. A placed slice is now judged with the growth of its cells up to routing
(``ROUTE_GROWTH``, 1.12 against the 1.117 that run 33 measured), and the case
``tests/cases/floorplan/slice_route_growth.mk`` shows the check failing at 56.1%.

The top's sign-off of the first full pass found 773 markers of M4.W.3 ('M4 vertical width may
not be an even integer multiple of its minimum width') on the slices' RAM rows (run 30). Each
marker was a pair of edges 96 nm long, 216 nm apart: the M4 landing of a grid via on a RAM
supply rail. The rails are 96 nm tall, four times the minimum width, and pdngen sizes its
via to the crossing of the rail and the 216 nm M5 strap. The RAMs' layouts are empty, so in
the top's GDS the landing stands alone.

The first fix put a 120 nm M4 patch over each landing (run 32). The slice's own sign-off then
failed on M4.AUX.3 ('M4 may not bend', 7 markers in 36 of the 121 windows), because the
slice's deck reads the RAMs as their LEF pins, and a patch taller than the rail bends it. No
landing taller or shorter than 96 nm passes both views, so the grids no longer make their own
M4 to M5 vias on the RAMs. ``flow/scripts/m4_landings.tcl`` puts a row of the kit's VIA45 at
each crossing of a RAM rail and an M5 strap of its net, as many as the strap holds with their
M5 inside it (four on the slice's 216 nm straps, two on the top's 120 nm run-RAM straps).
Their 24 nm landing lies inside the rail in either view.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Before (run 27, bf1d957)
     - After (run 33)
   * - Die
     - 109.512 x 98.820 um, 10,822 um2
     - 109.512 x 104.220 um, 11,413 um2
   * - Routed utilization
     - 57.07%
     - 53.71%
   * - Setup, hold in the flow's final report (SS, FF)
     - +0.65 ps, +0.98 ps (sign-off)
     - +10.5 ps, +2.2 ps
   * - RAM rail vias, both nets
     - 3,520 pdngen arrays, 216 x 96 nm landing
     - 3,360 crossings, four VIA45 each, 46 x 24 nm landing

Run 32 was the outline alone, with the M4 patch. Its figures before the via change were the
same utilization and +10.3 ps and +2.3 ps. The slice's sign-off of run 33 is in
``runs/signoff-04.rst``.
