ECO stage, and the grid of run 030 in the flow
==============================================

Until run 024 the hold repair on extracted wires sat at the end of the routing stage, which
repaired with the tool's own repair command and routed the new cells around the standing wires.
Such repairs now form a stage of their own between routing and fill (``make eco``), with its own
input and output databases, so that a later functional or metal-only change starts from the
routed database and make rebuilds it.

The stage extracts the routed layout, reads the constraints, and writes tables of the hold
endpoints below the hold margin at each corner, the setup endpoints below zero, and the pins over
their slew, load or fanout limits. ``flow/eco_changes.py`` reads those tables and writes the
change list as OpenROAD commands: delay cells ahead of a hold pin, sized from the miss with the
kit's Liberty tables and only where the setup room allows; a larger driver or a buffer for a
limit; a faster cell on a setup path. The stage applies the list, holds every unchanged cell while
it legalizes, routes the changed nets, requires the router to leave no violation, extracts again
and allows a second round. Anything still missing after that stops the run.

Run 031 is the first layout of the flow with this stage, the grid of run 030 (M5 straps at 2.7 um,
M6 straps 0.544 um wide) and a hold margin of 10 ps:

.. code-block:: text

   rounds 1
   hold_margin_ps 10
   cells_added 2
   cells_resized 0
   hold_wns_ps_SS 31.1 -> 32.2
   hold_wns_ps_FF 8.4 -> 10.1
   setup_wns_ps_SS 53.0 -> 53.0

.. list-table::
   :header-rows: 1

   * - figure
     - run 024 (repair inside routing, margin 5 ps)
     - run 031 (ECO stage, margin 10 ps)
   * - routed setup WNS at SS, flow (ps)
     - +55.3
     - +53.0
   * - routed hold WNS at FF, flow (ps)
     - +8.0
     - +10.1
   * - sign-off setup WNS at SS, func / shift (ps)
     - +66.4 / +207.3
     - see run 032
   * - sign-off static drop, VDD / VSS
     - 2.448% / 2.483% (grid of run 022)
     - 2.204% / 2.228%
   * - hold cells, share of cell area
     - 2.5%
     - 2.9%
   * - cells after routing
     - 62,091
     - 62,943
   * - stage times at 8 threads (s)
     - route 76, final 24
     - route 62, eco 23, final 15

Sign-off's slack and electrical checks passed on this layout (``signoff run --only
slack,electrical``), and its power and IR checks gave 97.2 mW and the drops above.

The stage repeats exactly at the pinned eight threads: with its outputs removed, a second build
from the same routed database gave the same ``eco.odb``, ``final.def`` and ``final.gds``
(sha256 of ``final.gds`` 1df62924...). The merged GDS no longer carries the date of its writing,
which had made two merges of one layout differ.

With a hold margin of 20 ps forced on a layout of the old grid, 5,100 endpoints missed. The stage
routed 5,100 delay cells clean, but four new endpoints were then left just under the margin after
two rounds, and it stopped as designed. A change list naming a pin that does not exist stopped it
before any change. Those runs were made in a scratch copy and are not in the table.

Not exercised on this design: a round that computes no change, a hold endpoint on an output
port, and the fanout rule, since neither Liberty nor the constraints set a fanout limit.
