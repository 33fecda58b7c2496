Run 057: sign-off of release 2.1 at both grades
===============================================

The 2.1 layout of run 056 was signed off in the working copy at the commit of the 2.1 bench
(6249509), beside the locked limits, with both 2.1 configurations, and every own check of
``make signoff-2.1`` ran on it. This is not yet the release: the layout was not rebuilt from a
clean checkout, and ``signoff run --release`` was not run.

.. code-block:: text

   SIGNOFF PASS popayan_pd_2_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS popayan_pd_2_1_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   frozen    base_layers, ports, pins, pin_order, outline: 0 changes; layer V7, M8, V8, M9: 0 changes
             cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 79
   equiv     registers: 14863 of 14863 registers' next states proved equal to the synthesised netlist
   rtl       registers: 14863 of 14863 registers' next states proved equal to the RTL
   crossings 14 of 14 items passed (the capture flop spare_15_dff as a qualified crossing)
   mutants   28 of 30 caught (93.3%), control 19 of 20 (95%); survivors 12, 23 and 101 as before
   coverage  lines 731 of 731, branches 234 of 234

The equivalence reference is the synthesis of the patched RTL (47,625 cells), and the proof pairs
the sticky and capture flops of the RTL patch with the spare flops of groups 14 and 15. The bench
ran the twelve lines of the 2.1 run list, with the directed extra-credit runs inside
``+test=errors +then=extra_credit`` and the production pattern inside ``+test=capture
+then=extra_credit_pattern``, on the RTL and, in gatesim, on both netlists.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 2.0, 1.1 GHz (run 052)
     - 2.1, 1.1 GHz
     - 2.0, 1.2 GHz (run 052)
     - 2.1, 1.2 GHz
   * - setup WNS, ``func`` and ``capture``, SS
     - +71.4 ps
     - +69.3 ps
     - +37.3 ps
     - +20.2 ps
   * - setup WNS, ``shift``, SS
     - +236.6 ps
     - +83.9 ps
     - +207.2 ps
     - +83.9 ps
   * - hold WNS, FF (SS)
     - +10.0 ps (+21.8)
     - +10.0 ps (+21.8)
     - +10.0 ps (+21.8)
     - +10.0 ps (+21.8)
   * - static drop VDD and VSS, sign-off
     - 2.00%, 2.01% at 96.9 mW
     - 2.00%, 2.01% at 96.9 mW
     - 2.18%, 2.19% at 105.5 mW
     - 2.18%, 2.19% at 105.5 mW
   * - ``rclk`` insertion and skew, own check
     - 265.5 ps, 38.2 ps
     - 265.5 ps, 38.2 ps
     - 265.5 ps, 38.2 ps
     - 265.5 ps, 38.2 ps
   * - own IR check, ``func`` at 1.25 times
     - 0.99%, 0.84%
     - 0.99%, 0.84%
     - 1.08%, 0.92%
     - 1.08%, 0.92%

The 1.2 GHz setup margin fell by 17 ps. The worst path now starts at engine 0's count flop
``credits[3]``, whose ``QN`` drives the 28 um tap to spare group 0 (run 056). The ``shift`` figure
is the same at both grades: its worst path is ``reg_addr[0]`` to ``reg_rdata[0]`` on the shift
clocks, through the new ``ID`` gates of group 20 (an OAI22xp5 and an INVx1), against the 0.5 ns
budget of the register port in ``shift``. Hold, power and drop are those of 2.0, since no cell
changed.

The own checks of the 2.1 layout, by ``make signoff-2.1``'s steps run one at a time:

.. code-block:: text

   PASS 2.1 layout-config-unchanged-2.1      PASS 2.1 clock-gate-probe-2.1
   PASS 2.1 eco-changes-bad                  PASS 2.1 layout-targets
   PASS 2.1 floorplan-check-2.1              PASS 2.1 shift-ir, shift-ir-bad
   PASS 2.1 scan-shift, scan-shift-bad       PASS 2.1 eco-bench (24 runs, both periods)
   PASS 2.1 scan-shift-parked-high           PASS 2.1 eco-model-replay, eco-model-replay-bad
   PASS 2.1 reset-xcheck, reset-xcheck-bad   PASS 2.1 handoff-2.1 (36 reads, LEF equal to 2.0's, change list read back)
   PASS 2.1 clock-tree-check-2.1 1100, 1200  PASS 2.1 func-ir, func-ir-bad 1100 and 1200

``layout-targets`` counts the 40 used spares among the 59,532 cells checked for a load, and
exempts the 224 free ones. ``floorplan-check-2.1`` finds every flop but the 9 synchronizer stages
and the 264 spares on a chain, with the scan slices judged on the 2.0 placement. The reset
simulation ran on the patched RTL and the 2.1 netlist, and every control output was known after
reset. It judges the ports only, so it does not show the capture flop, which has no reset, taking
a value at the first copy. The clock tree check counted 14,638 ``rclk`` sinks, the two new flops
among them. ``runs/signoff.csv`` holds both configurations' figures.

Not run: the 2.0 sign-off in the same session (run 052's figures stand, and the 2.0 layout was the
same ``final.gds``), the layout from a clean checkout, and ``signoff run --release``.
