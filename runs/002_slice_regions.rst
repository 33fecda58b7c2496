Scan slices as placement regions
================================

To keep each scan group's flops in its slice during the second global placement, run 002 put
every group's flops into a region over its slice (four regions covering the whole core) before
the incremental placement. The placer stopped at once with an error that the top-level region had
no free rows left for its cells.

Cause
-----

The placer closes a region that holds cells to every cell outside it. The four slices cover the
core, so the logic, the new clock muxes and the repair buffers had no rows left.

Fix
---

Run 003 dropped the regions and moved flops that crossed an edge back into their slice after the
second placement.

.. list-table::
   :header-rows: 1

   * - figure
     - run 001
     - run 002
   * - stage reached
     - placed
     - second global placement (error)
   * - flops outside their slice
     - 606
     - not measured
