First layout at SKID_DEPTH 10
=============================

``SKID_DEPTH`` was set to 10 after trial synthesis. The flow took the new netlist (48,323 cells,
14,855 registers) from synthesis without any change of its own: the outline grew from 196.2 by
122.9 um to 200.7 by 125.6 um for the same 46% starting utilization, the macros and pins were
placed again on that outline, and ``make layout-config`` gave the feed points of the new grid. This
run is the layout that the flow now delivers, from floorplan to the merged GDS.

.. code-block:: text

   floorplan: die 204.984 x 128.250 um, core 200.664 x 125.550 um
   scan slices: legalization 1, 0 of 14851 flops outside their slice
   PASS insertion  288.6 ps (at most 350)
   PASS skew       43.7 ps (at most 80)
   detailed route: 0 violations
   gds_merge: 318 cells under popayan_pd, 2 left empty: fakeregfile_128x64, fakeregfile_64x64

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - clock tree
     - routed
   * - setup WNS at SS (ps)
     - -8.9
     - +49.9
     - +43.9
   * - setup TNS at SS (ps)
     - -21.3
     - 0
     - 0
   * - hold WNS at SS (ps)
     - +20.0
     - +20.9
     - +23.6
   * - setup WNS at FF (ps)
     - 
     - +254.3
     - +251.3
   * - hold WNS at FF (ps)
     - 
     - +5.7
     - +6.4
   * - rclk insertion at SS, late (ps)
     - 
     - 310.6
     - 288.6
   * - rclk skew (ps)
     - 
     - 53.3
     - 43.7
   * - global route overflow (tracks)
     - 1
     - 
     - 0
   * - router violations
     - 
     - 
     - 0
   * - utilization
     - 
     - 49.97%
     - 50.61%
   * - hold buffer area (share of cell area)
     - 
     - 1.8%
     - 3.4%
   * - SLVT share of cells
     - 
     - 4.3%
     - 3.9%

Placed timing is with ideal clocks and before any timing repair. The clock tree column is on
placement parasitics, the routed one on extracted parasitics with fill. Insertion and skew are the
project's clock tree check over 14,607 registers and the 26 macro clock pins. Utilization counts
cells, taps and macros over the core.

Hold at FF stood at +2.6 ps on the extracted layout after detailed routing, under the 5 ps margin,
so the route stage repaired hold once more (1,304 buffers, most of them padding of ends that
already met) and routed them incrementally in 2.4 s without a violation.

Stage times on 8 threads: floorplan 1.2 s, grid and scan swap 1.3 s, placement 17 s, clock tree
and repair 30 s, routing 74 s (detailed routing 18 s), fill and extracted timing 15 s, GDS merge
about 12 s. The clock tree check takes 30 s on the tree and 2 minutes on the routed layout,
most of it extraction.

The GDS is merged from the kit's cell layouts with every LEF named in full, so the routed vias stay
in. Only the two fakeregfile masters may stay empty, and sign-off takes them as black boxes.
Without that allowance the merge stops, as it did once on purpose:

.. code-block:: text

   gds_merge.py: 2 cells have no layout: fakeregfile_128x64, fakeregfile_64x64

The scan shift simulation of the placed netlist passed all 16 chains, run by hand with a simulator
command given on make's command line, as the project defines none yet.

Sign-off
--------

A partial sign-off run on this layout (placement, electrical, slack, routing and clocks, in the
functional mode) passed every item it ran:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - flow report
   * - setup slack at SS (ps)
     - +54.0
     - +43.9
   * - hold slack at SS (ps)
     - +28.9
     - +23.6
   * - hold slack at FF (ps)
     - +10.8
     - +6.4
   * - mean rclk arrival at SS (ps)
     - 239.8
     - 
   * - skew, port skew (ps)
     - 28.1, 12.2
     - 
   * - clock slew at TT (ps)
     - 29.0
     - 
   * - router violations
     - 0
     - 0

The flow's report is the more pessimistic, because its constraints time every mode at once and its
macro derates take both extremes with both corners loaded. Sign-off's skew is its own figure, not
the spread over every register and macro clock pin that the project's check takes (43.7 ps).

A second partial run passed the grid, the macros, LVS (the GDS's metal and vias traced to the
cells' pins, as the kit has no LVS deck) and DRC, which ran on 55 of the die's 273 windows of 10 um.
Its 49,783 markers all lie in the 13 rules that stock blocks break too, which sign-off does not
judge. The antenna check does not apply, as the kit has no antenna rules.

In the same session the checks of continuous integration were run on this placement. The flow
through placement, the floorplan check and its bad inputs passed. The equivalence of the placed
netlist ran out of its 900 s budget without a verdict, and the early sign-off run failed its SDC
items on the scan ports and on the capture and shift modes, which the sign-off configuration does
not name yet.

Not checked: shift and capture modes, power and IR drop, DRC on the other 218 windows, the
equivalence of the final netlist, and the full sign-off run.
