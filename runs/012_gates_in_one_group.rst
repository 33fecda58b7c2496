Clock gates kept whole in one scan group
========================================

The equivalence proof of the placed netlist of run 011 against the RTL did not close. It ran
703 s of its 900 s budget and ended with no answer (exit 2). The checker found no relation
between the registers and listed as registers without a partner the 115 clock gate copies made by
the scan stitch (``<gate>_group<g>``) and the two lockup latches. The same proof on a scan-inserted
netlist with the muxes and lockup latches but no gate copies had closed in about 11 s, so the
copies were the cause.

Cause
-----

The stitch cut the slices at the equal-count positions alone and then gave each flop the clock of
the slice it stood in. A clock gate (``ICGx1`` of the clock gate wrapper) whose flops lay on both
sides of an edge was copied once for every further group, and the copy has no partner in the RTL.
The first global placement spreads many gated banks wide. Of the 323 rclk gates, the four
``u_issue_accum`` entry gates clock 75 flops each over about 70 um, and the skid buffer entry gates
clock 64 flops over up to 43 um, while a slice is 36 to 64 um wide.

Fix
---

The stitch now keeps every flop under a clock gate in one group, and moves the gate itself onto
that group's mux. No gate is copied.

- A gate's flops join the slice that holds their median flop.
- Each slice edge is chosen within 25 um of its equal-count position, on a step of 8 sites, where
  the total distance travelled by the gated flops carried over it and by the ungated flops moved
  across it to even the counts is least.
- The groups are then evened from west to east with the ungated flops nearest each edge, so the
  sizes stay within one.
- The flops now outside their slice are mirrored inside it, as the flops near an edge were before,
  and are locked for the second placement as in run 007.

.. code-block:: text

   scan stitch: 323 gated clusters, 2843 of their flops carried into the slice of their gate
   scan stitch: 222 ungated flops moved across slice edges to even the groups
   scan stitch: 3341 flops moved off slice edges
   scan stitch: 331 clock gates on their group muxes, none copied, 0 other clock pins behind them
   scan slices: legalization 1, 0 of 14851 flops outside their slice
   PASS chains   16 chains in 4 groups, lengths 928 to 929, group sizes [3712, 3713, 3713, 3713],
                 3 lockup latches, slices 2.16-59.46 | 59.46-102.39 | 102.39-143.97 | 143.97-202.82

The 331 gates are the 323 of rclk and the 8 of the register port, which stay on the cfg_clk mux of
group 1 with its 246 flops. A try that put the carried flops at half the mirrored distance piled them
along the edges, and legalization still left 4 flops outside their slice after three rounds, so the
flow stopped. The mirrored moves were kept.

The placed netlist now proves equal to the RTL:

.. code-block:: text

   make equivalence EQ_NETLIST=build/flow/placed.v EQ_BUDGET=900
   equivalent (exit 0), wall 15.3 s, and 16.5 s on a second run of the same netlist

Results
-------

Run 011 is the layout before the change, from the same synthesized netlist (48,323 cells).

.. list-table::
   :header-rows: 1

   * - figure
     - run 011
     - run 012
   * - clock gate copies
     - 115
     - 0
   * - equivalence of the placed netlist
     - no answer at 703 s (exit 2)
     - equal in 15.3 s (exit 0)
   * - slice edges (um)
     - 66.74, 102.76, 140.89
     - 59.46, 102.39, 143.97
   * - flops moved by the stitch
     - 604
     - 3,341
   * - lockup latches
     - 2
     - 3
   * - placed setup WNS at SS (ps)
     - -8.9
     - +21.4
   * - placed setup TNS at SS (ps)
     - -21.3
     - 0
   * - placed hold WNS at SS (ps)
     - +20.0
     - +20.1
   * - placed wire length, global route (um)
     - 544,384
     - 604,541
   * - placed overflow, first routes / last (tracks)
     - 332 / 1
     - 2,123 / 6
   * - share of the die above 100% routing demand
     - 0.3%
     - 2.6%
   * - setup WNS at SS, clock tree (ps)
     - +49.9
     - +42.8
   * - hold WNS at FF, clock tree (ps)
     - +5.7
     - +5.2
   * - routed setup WNS at SS (ps)
     - +43.9
     - +53.4
   * - routed hold WNS at SS (ps)
     - +23.6
     - +25.8
   * - routed hold WNS at FF (ps)
     - +6.4
     - +6.2
   * - routed wire length, global route (um)
     - 559,087
     - 620,265
   * - global route overflow before detailed routing (tracks)
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - rclk insertion at SS, routed (ps)
     - 288.6
     - 261.7
   * - rclk skew, routed (ps)
     - 43.7
     - 32.0
   * - utilization, routed
     - 50.61%
     - 50.28%
   * - hold buffer area (share of cell area)
     - 3.4%
     - 2.4%
   * - SLVT share of cells
     - 3.9%
     - 4.0%

Setup improved by 30 ps after placement and by 10 ps after routing, and fell by 7 ps after the
clock tree. Hold at FF moved by under 1 ps. The routed layout is clean.

The cost is wire. The carried flops lie away from part of their logic, the wire length grew by 11%,
and more of the die is crowded after placement. The tightest spot is at (28.5, 67.3) um, near the
west macro columns, at 120% of what detailed routing can fill, and detailed routing cleared it.
Most carried flops belong to the skid buffers, of which 776 flops went into slice 0 and 540 into
slice 3. A scratch picture of the placed flops coloured by group shows four clean slices, with
denser columns of flops just inside the edges at 59.46 and 143.97 um where those banks were carried
in.

Other checks on this layout:

- The floorplan check passed every item, and ``make floorplan-check-cases`` failed each bad input
  on its own item.
- The scan shift simulation of the placed netlist passed all 16 chains (1,874 shifts), and
  ``make scan-shift-bad`` failed on chain 0 as intended. Both ran with the simulator command given
  on make's command line, as the project defines none yet.
- The clock tree check on the routed layout passed: insertion 261.7 ps (at most 350) and skew
  32.0 ps (at most 80), over every register and macro clock pin.
- The GDS merge wrote the layout with only the two fakeregfile masters empty.

The layout stages ran on 6 cores with the flow's own thread setting: placement 33 s, clock tree and
repair 40 s, routing 92 s, fill and extracted timing 19 s.

Not checked: sign-off in any form on this layout, the shift and capture modes, power and IR drop,
the scan shift simulation and the equivalence of the routed netlist, and the clock tree check's bad
inputs. The floorplan check has no item of its own for a clock gate whose flops span two groups.
Such a gate would show as flops whose mux does not select their group's shift clock.
