Legalization inside the scan slices
===================================

Run 004 is the flow as it now stands: the stitch after the first global placement, a second
timing-driven placement, crossing flops mirrored back inside their slice, repair, and legalization
with every movable cell held in a region over the slice it stands in. The regions are removed
right after legalization, so later stages see none.

.. code-block:: text

   scan slices: 1482 flops moved back into their slices
   scan slices: 0 flops moved back into their slices
   PASS chains   16 chains in 4 groups, lengths 840 to 841, group sizes [3363, 3363, 3364, 3364], 2 lockup latches
   floorplan check: all passed

Timing at SS stays met with ideal clocks. The worst path moved from the count-bank credits to the
admission loop, from a lane head through ``order_merge`` to its ``expected`` register (23 cells).
The placement shows denser columns of flops just inside each slice edge, where the crossing flops
were mirrored.

.. list-table::
   :header-rows: 1

   * - figure
     - run 001
     - run 004
   * - flops outside their slice
     - 606
     - 0
   * - setup WNS at SS (ps)
     - +45.5
     - +17.3
   * - setup TNS at SS (ps)
     - 0
     - 0
   * - hold WNS at SS (ps)
     - -6.1
     - -6.1

Hold misses at placement are on input ports and shift paths, where ``-min 0`` meets 8 ps of
uncertainty with ideal clocks. They are left to hold repair after the clock tree.
