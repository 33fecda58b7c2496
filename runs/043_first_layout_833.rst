Run 043: first routed layout at 833.3 ps, with spare cells
==========================================================

Run 042's placement went on through the clock tree, routing, the change stage and fill, with 24
groups of spare cells placed after hold repair (flow/spares.tcl): in each group a tie cell, INVx1,
INVx2, BUFx2, BUFx4, NAND2, NOR2, AOI22, OAI22, an AO22 in place of the kit's missing two-input mux
and a non-scan DFFHQNx1, 264 cells (0.55% of the design's cells), fixed and listed in
spare_cells.txt.

Flow timing on the extracted layout:

.. list-table::
   :header-rows: 1

   * - figure
     - run 043
   * - setup WNS at SS / FF
     - +34.0 / +208.4 ps
   * - hold WNS at SS / FF
     - +31.4 / +10.2 ps
   * - router violations, antennas
     - 0, 0
   * - cell area, without macros
     - 9,426.8 um2 (1.0: 9,319.0)
   * - SLVT share, hold buffer area
     - 4.3%, 2.9%
   * - final utilization
     - 50.80%

The whole flow took about two and a half minutes a run on eight threads. Run 044 is the sign-off
of this layout.
