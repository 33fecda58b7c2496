Scan flops moved back into their slices
=======================================

Run 003 let the second global placement move every cell, then moved each flop that had crossed
its slice edge back inside by 1 um, and legalized. Legalization carried flops over the edges again,
and the new check at the end of legalization stopped the flow.

.. code-block:: text

   scan slices: 1252 flops moved back into their slices
   scan slices: 925 flops moved back into their slices
   scan slices: 36 flops moved back into their slices
   FLOW ERROR: scan flops left their slices in legalization

Cause
-----

All the flops that crossed an edge were stacked on one line 1 um inside it. Legalization had to
spread that pile and pushed part of it back over the edge. A second try mirrored each crossing
flop inside the clearance line (1.5 um) instead of stacking it, and still left 19 flops outside
after legalization, with displacements up to 3 um.

.. code-block:: text

   scan slices: 1482 flops moved back into their slices
   scan slices: 224 flops moved back into their slices
   scan slices: 19 flops moved back into their slices

Fix
---

Run 004 keeps the mirroring and, for legalization only, puts every movable cell into a region
over the slice it stands in, so no cell can cross a slice edge. The regions are removed afterwards.

.. list-table::
   :header-rows: 1

   * - figure
     - stacked at 1 um
     - mirrored at 1.5 um
   * - flops outside their slice after legalization
     - 36
     - 19
