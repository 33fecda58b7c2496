Run 045: second layout at 833.3 ps, after run 044
=================================================

The layout took the fixes that run 044 called for: cells that drive nothing are removed after each
repair, scan ports go back to their 1.0 places, the far rail gets every second M8 strap at the four
corner queue macros (run 041), and the spare groups have no flop (240 spare cells).

The first try stopped in detailed routing:

.. code-block:: text

   detailed route: 168 violations
   FLOW ERROR: detailed route left 168 violations, listed in build/flow/reports/route_drc.rpt

The violations were on signal wires of M2 to M6 (66 end-of-line keep-outs, 27 end-of-line
spacings, 23 dead ends, 20 cut spacings, 19 shorts), in two groups: around the pending-mask macro
(x 105 um, y 55 to 85 um) and along the east queue macros (x 195 um). None lay on M8, and none near
the moved scan port. We varied one change at a time in scratch copies:

.. list-table::
   :header-rows: 1

   * - layout
     - router violations
   * - every fix
     - 168
   * - every fix but the M8 change
     - 213
   * - every fix but idle-cell removal after the tree and after global routing
     - 168
   * - every fix, with the spare flop
     - 166
   * - every fix, router seed 1
     - 146
   * - every fix but the scan port put back
     - 0
   * - every fix, scan port put back after legalization
     - 0

The port was put back by ``place_pin`` ahead of the second, incremental global placement, and that
placement then crowded both places above. We did not find why a single port on the north edge
does that. The port now goes back after legalization, where it only moves the end of its chain's
output wire, and the layout routes clean.

.. list-table::
   :header-rows: 1

   * - figure
     - run 043
     - run 045
   * - placed setup WNS
     - +6.0 ps
     - +6.6 ps
   * - setup WNS at SS, flow timing
     - +34.0 ps
     - +27.8 ps
   * - hold WNS at FF, flow timing
     - +10.2 ps
     - +10.7 ps
   * - router violations
     - 0
     - 0
   * - cells that drive nothing
     - 24
     - 0
   * - cell area without macros and taps
     - 9,426.8 um2
     - 9,378.4 um2
   * - SLVT share
     - 4.3%
     - 4.3%
   * - pins, pin order and feed points equal to 1.0
     - no (``scan_out[3]``)
     - yes

The floorplan check (with the new ``frozen-pins`` and unchained-flop items) and the layout targets
(with ``unloaded-outputs``) passed on this layout. Its sign-off at both grades is run 046.
