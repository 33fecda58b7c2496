Wider M5 straps over the macros and denser M7 straps
====================================================

Runs 016 and 019 left the static drop at 3.28% (VDD) and 3.50% (VSS) against 2.4%. At the
engine 4 queue macro the solver read 22.1 mV at the macro and 10 to 12 mV at the clock buffers
beside it, so about half the drop lay in the macro's own connection to the grid. Each macro's
whole current leaves its M4 supply stripes through the M5 straps of the macro grid, 0.12 um wide
(3.9 ohm per um at 0.463 ohm a square), and their vias to M6, and then reaches M7 only where an M7
strap crosses, one of each rail every 10.8 um.

Trials
------

Two trial layouts were built in scratch copies of the repository, each followed by sign-off's
power and IR checks:

.. list-table::
   :header-rows: 1

   * - layout
     - macro M5 straps
     - core M5 straps
     - M7 pitch
     - drop VDD
     - drop VSS
   * - run 018
     - 0.12 um
     - 0.12 um
     - 10.8 um
     - 3.28%
     - 3.50%
   * - trial A
     - 0.312 um
     - 0.12 um
     - 5.4 um
     - 2.82%
     - 3.13%
   * - trial B
     - 0.312 um
     - 0.216 um
     - 5.4 um
     - 2.81%
     - 3.16%

The first width tried, 0.36 um, is not a legal M5 width, and the grid generator stopped
(PDN-0114); the legal widths step by 0.096 um from 0.024 um. Trial B shows that the core's M5
straps do not limit the drop, so this run takes trial A. The sign-off DRC of trial A passed, with
its markers only in the rules that stock blocks also break; the V7 enclosure markers doubled with
the M7 straps (26,286 to 54,014).

Results
-------

The flow repeats trial A exactly. Setup and hold stay met:

.. list-table::
   :header-rows: 1

   * - figure
     - run 018
     - run 020
   * - placed setup WNS at SS (ps)
     - +25.4
     - +48.6
   * - routed setup WNS at SS (ps)
     - +63.2
     - +53.5
   * - routed hold WNS at FF (ps)
     - +7.7
     - +10.8
   * - router violations
     - 0
     - 0
   * - wire length (um)
     - 485,491
     - 464,756
   * - cell area with taps (um2)
     - 9,339.0
     - 9,298.8

The drop at the queue macro fell by 2.9 mV on VDD. The worst VSS point is now a hold buffer
beside the engine 0 queue macro in the south-west corner, about 50 um from the two nearest VSS
bumps, so the rest of the drop there is in the top grid between the bumps and the corner, where
the M8 and M9 straps are already at the densest pitch the rules allow (run 014). The item stays
open with the cause of run 016, which dominates: with the specification's macro power alone the
project's own estimate is well inside the limit.

Not checked: the share of the remaining drop by layer.
