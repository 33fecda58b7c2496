Scan ports off the routing grid
===============================

This run took the RTL with the reset synchronizer bypass built from kit cells (an AO22 and an
inverter) through the whole flow, on a new synthesis of 47,836 cells and 14,855 registers. The
outline followed the new cell area for 46% starting utilization, so the die shrank from 204.984 by
128.250 um to 204.660 by 127.980 um. Detailed routing stopped with four violations, all on the
north edge:

.. code-block:: text

   violation type: RightWayOnGridOnly
           srcs: net:scan_in[13]
           bbox = (174.3600, 127.5800) - (174.3840, 127.9800) on Layer M5
   FLOW ERROR: detailed route left 4 violations, listed in build/flow/reports/route_drc.rpt

Cause
-----

The floorplan places every pin on a routing track of its layer. The scan stitch then moves the
ports of each group to the north edge above the group's slice, and it snapped a moved port to a
multiple of the pin width (0.024 um) instead of to a track (0.012 um plus multiples of 0.048 um
on M5). Half of such positions lie between two tracks. On the old die every moved port happened
to land on a track, and on the new one four of them did not.

Fix
---

The stitch now reads the layer's track grid from the database and puts the centre of each moved
port on a track, two tracks apart. Run 016 repeats this run with that change.

.. list-table::
   :header-rows: 1

   * - figure
     - run 015
   * - placed setup WNS at SS (ps)
     - -20.5 (TNS -140.6)
   * - clock tree setup WNS at SS (ps)
     - +41.6
   * - clock tree hold WNS at FF (ps)
     - +6.1
   * - router violations
     - 4

The placed WNS of -20.5 ps came from a different stitch order of the scan chains. Run 016, with
the ports on tracks, placed at +47.1 ps. Nothing after the failed route was checked.
