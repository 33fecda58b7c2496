Run 042: first placement at 833.3 ps
=====================================

The first layout of the merged close-held RTL at the 1.2 GHz grade. Synthesis at 833.3 ps gave
47,566 cells (47,791 for 1.0 at 909.1 ps) and the same area within 3 um2, with 4.9% SLVT, 5.3%
LVT and 89.9% RVT cells. Its own estimate met the clock with 1 ps to spare.

The placement stage stopped in its first run:

.. code-block:: text

   scan slices: legalization 1, 163 of 14850 flops outside their slice
   scan slices: legalization 2, 153 of 14850 flops outside their slice
   scan slices: legalization 3, 152 of 14850 flops outside their slice
   FLOW ERROR: scan flops left their slices in legalization

The flops were those nearest the slice edge at x 99.96 um, around y 60 um, where the rows on the
inner side were already full. Each round put them back 1 um inside the edge, and legalization
pushed them out again to the same places. The stage now puts the remaining flops further inside in
each later round (1, 3, 6, 10 and 15 um), so that they reach rows with room. The second run
converged:

.. code-block:: text

   scan slices: legalization 3, 67 of 14850 flops outside their slice
   scan slices: legalization 4, 4 of 14850 flops outside their slice
   scan slices: legalization 5, 0 of 14850 flops outside their slice

Placed timing at SS with scan flops, clock gates, OCV, uncertainty and ideal clocks was +6.0 ps
(TNS 0, hold +17.4 ps), inside the 5% of the period (-42 ps) that routing may start from. The
floorplan check passed with a starting utilization of 45.93%. The plan's estimate of -8 ps at this
stage did not hold, so no threshold swap beyond synthesis and repair's RVT and LVT, and no RTL
change, was needed.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 at 909.1 ps
     - run 042 at 833.3 ps
   * - synthesized cells
     - 47,791
     - 47,566
   * - placed setup WNS
     - +69.7 ps (run 007)
     - +6.0 ps
   * - starting utilization
     - 45.9%
     - 45.93%
