Scan flops locked in the second placement
=========================================

Runs 004 and 005 kept each scan flop in its slice by moving the flops that the second global
placement had carried over a slice edge back inside it, and by legalizing every cell inside a
region over its slice. The picture of run 005 showed the result: dense columns of flops just inside
each slice edge, where some 1,500 flops had been stacked.

We now lock the scan flops (placement status LOCKED) for the second, incremental global placement
and set them back to PLACED afterwards. Only the logic follows the new chain, clock and port nets,
so no flop can leave its slice there. The slice regions and the moves after placement are gone.

Two smaller changes go with it:

- The stitch moves the flops that lie within 1 um of a slice edge inside that edge. It used to put
  them all on the line 1 um inside, and now mirrors each across that line, so they spread over
  1 to 2 um instead of piling up.
- If legalization still pushes a flop over an edge, that flop is put back inside and legalized
  again with all other scan flops locked. The flow stops if one is still outside after three rounds.

On the trial netlist of runs 001 to 005 (39,477 cells), locking alone gave setup WNS +56.0 ps
against +15.5 ps for run 005, with one flop pushed over an edge by legalization. That flop is what
the second legalization round is for.

Comparison on one netlist
-------------------------

Both methods were then run on the synthesized netlist of the RTL at that time (45,309 cells,
14,057 registers, ``SKID_DEPTH`` 8), from the same floorplan and grid. The former method ran from a
scratch copy of its scripts.

.. code-block:: text

   former:  scan slices: 1549 flops moved back into their slices
   locked:  scan slices: legalization 1, 0 of 14053 flops outside their slice

.. list-table::
   :header-rows: 1

   * - figure
     - regions (run 005 method)
     - locked flops
   * - flops moved back after placement
     - 1,549
     - 0
   * - placed setup WNS at SS, ideal clocks (ps)
     - +40.1
     - +69.7
   * - placed hold WNS at SS (ps)
     - -7.2
     - -5.5
   * - global route overflow after placement (tracks)
     - 3
     - 2
   * - share of the die above 100% routing demand
     - 0.9%
     - 0.5%
   * - setup WNS at SS after the tree and repair (ps)
     - +74.1
     - +63.6
   * - hold WNS at FF after the tree and repair (ps)
     - +5.4
     - +5.7

The picture of the locked placement has no dense columns at the slice edges. Only the 1 um strips
on either side of each edge, which the stitch keeps clear of flops, show as faint lines.

Placed timing moves by tens of picoseconds with small changes. On the trial netlist, the mirrored
moves alone took placed setup WNS from +56.0 to -16.8 ps and overflow from 7 to 55 tracks,
because the chains are cut from the new positions and the second placement then starts from a
different netlist. After the clock tree and repair, the two methods above end 10 ps apart at SS,
with the former ahead. We keep the locked method for its legal slices without regions and its
clean rows, not for a timing gain after repair, which these runs do not show.

Not checked: the scan shift simulation through the chains of this placement, which needs a
gate-level simulator command that the project does not define yet.
