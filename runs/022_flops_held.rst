Scan flops held through the clock tree and repair
=================================================

The chain definition written from run 020 listed one flop of chain 8 outside its slice:

.. code-block:: text

   scan definition: chain 8 flop 17 u_batch_free.g_engine[0].g_entry[13].value[6]$_DFF_P_ lies at x 102.573 um, outside its slice

The placement stage had left every scan flop inside its slice. Comparing the placed and the
routed DEF showed that the tree builder's own legalization had moved 1,344 scan flops by up to a
few microns, and it had pushed this one 1.35 um west, over the edge of group 2's slice at
102.82 um. The flop still hangs on its group's clock, so shift timing and the shift simulation
passed, but the slice target was missed.

Fix
---

The scan flops are now held (placement status locked) while the tree builder runs and in every
legalization after repair, in the clock tree and routing stages, so that only new and resized
cells and the logic around them move. Timing repair still moves 227 flops by less than a micron,
all inside their slices, and the chain definition of this run lists no flop outside its slice.

.. list-table::
   :header-rows: 1

   * - figure
     - run 020
     - run 022
   * - scan flops outside their slice (routed)
     - 1
     - 0
   * - clock tree setup WNS at SS (ps)
     - +41.8
     - +47.2
   * - clock tree hold WNS at FF (ps)
     - +5.5
     - +6.5
   * - routed setup WNS at SS (ps)
     - +53.5
     - +52.6
   * - routed hold WNS at FF (ps)
     - +10.8
     - +9.0
   * - router violations
     - 0
     - 0
   * - wire length (um)
     - 464,756
     - 485,033

The final global route had no overflow (2,018 tracks at the first pass). The whole sign-off of
this layout is run 023.
