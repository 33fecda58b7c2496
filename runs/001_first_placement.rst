First placement of the trial netlist
====================================

The first pass of the flow ran floorplan, scan swap, power grid and placement on the trial
synthesis netlist (39,477 cells, 13,458 registers, default ``SKID_DEPTH``). Every stage finished
and timing at SS met with ideal clocks, but the floorplan and scan check failed on the chains.

.. code-block:: text

   setup_wns_ps 45.5
   hold_wns_ps -6.1
   FAIL chains   16 chains in 4 groups, lengths 840 to 841, ...
                 u_batch_free.g_engine[2].g_entry[30].value[2]$_DFF_P_ of chain 0 at x 61.59 um, slice 2.16 to 61.56
                 ... and 594 more

Cause
-----

The stitch cuts the scan flops into four slices by x after the first global placement and keeps
each flop 1 um inside its slice. The second, incremental global placement then moved 606 flops
across a slice edge, so their chains and group clock muxes no longer matched the slice they stood
in. Legalization alone moves a cell by well under that clearance, but global placement does not.

Fix
---

Run 002 tried to hold each group's flops in a region over its slice during the second placement.

.. list-table::
   :header-rows: 1

   * - figure
     - run 001
   * - flops outside their slice
     - 606
   * - setup WNS at SS (ps)
     - +45.5
   * - hold WNS at SS (ps)
     - -6.1
   * - global route overflow (tracks)
     - 1

The overflow is from a global route made only to measure crowding. No detailed route was run.
