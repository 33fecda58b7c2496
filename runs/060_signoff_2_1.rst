Run 060: sign-off of release 2.1 with the reset rule of reg_ack, at both grades
================================================================================

The 2.1 layout of run 059 (the extra-credit guard and the ``reg_ack`` mend, 44 spare cells) was
signed off in the working copy at commit 7516c87, beside the locked limits, with both 2.1
configurations, by ``make signoff-2.1`` (78 minutes, its steps one at a time, sign-off at 6
jobs, beside the DRC draws of run 061). The 2.0 layout it starts from was rebuilt by make and
its GDS matched the released digest (``bba34d4b...``). This is not the release: the layout was
not rebuilt from a clean checkout, and ``signoff run --release`` was not run.

.. code-block:: text

   SIGNOFF PASS popayan_pd_2_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS popayan_pd_2_1_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   frozen    base_layers, ports, pins, pin_order, outline: 0 changes; layer V7, M8, V8, M9: 0 changes
             cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 91
   equiv     registers: 14863 of 14863 registers' next states proved equal to the synthesised netlist
   rtl       registers: 14863 of 14863 registers' next states proved equal to the RTL
   bench     16 of 16 items passed (the twelve lines of the 2.1 run list on the RTL; gatesim 24 of 24)
   mutants   28 of 30 caught (93.3%), control 19 of 20 (95%); survivors 12, 23 and 101 as before
   coverage  lines 732 of 732, branches 236 of 236

The bench ran the 2.1 run list with the sequences ``reset_access`` and ``reset_access_drop``
(run 059) and the restored check of ``reg_ack`` from the fourth ``cfg_clk`` edge of ``rst_n``, on
the RTL and, in gatesim, on both netlists. The equivalence reference is the synthesis of the
patched RTL (47,500 cells in sign-off's count).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - 2.1, 1.1 GHz (run 057)
     - 2.1, 1.1 GHz
     - 2.1, 1.2 GHz (run 057)
     - 2.1, 1.2 GHz
   * - setup WNS, ``func`` and ``capture``, SS
     - +69.3 ps
     - +70.2 ps
     - +20.2 ps
     - +20.1 ps
   * - setup WNS, ``shift``, SS
     - +83.9 ps
     - +83.7 ps
     - +83.9 ps
     - +83.7 ps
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
     - 265.6 ps, 38.0 ps
     - 265.5 ps, 38.2 ps
     - 265.6 ps, 38.0 ps
   * - own IR check, ``func`` at 1.25 times
     - 0.99%, 0.84%
     - 0.99%, 0.84%
     - 1.08%, 0.92%
     - 1.08%, 0.92%

The handshake's new gates run in the ``cfg_clk`` domain, so the ``rclk`` figures moved only by
the extraction of the new wires near the register port. The ``shift`` worst path is still
``reg_addr[0]`` to ``reg_rdata[0]`` through the ``ID`` gates of group 20, 0.2 ps lower from the
new taps on the read-load gates.

The own checks of the 2.1 layout, by ``make signoff-2.1``'s steps:

.. code-block:: text

   PASS 2.1 layout-config-unchanged-2.1      PASS 2.1 clock-gate-probe-2.1
   PASS 2.1 eco-changes-bad                  PASS 2.1 layout-targets
   PASS 2.1 floorplan-check-2.1              PASS 2.1 shift-ir, shift-ir-bad (0.28%, 0.26%)
   PASS 2.1 scan-shift, scan-shift-bad       PASS 2.1 eco-bench (24 runs, both periods)
   PASS 2.1 scan-shift-parked-high           PASS 2.1 eco-model-replay, eco-model-replay-bad
   PASS 2.1 reset-xcheck, reset-xcheck-bad   PASS 2.1 handoff-2.1 (36 reads, LEF equal to 2.0's, change list read back)
   PASS 2.1 clock-tree-check-2.1 1100, 1200  PASS 2.1 func-ir, func-ir-bad 1100 and 1200

``layout-targets`` counts the 44 used spares among the 59,536 cells checked for a load, and
exempts the 220 free ones. The change list read back against the hand-off netlist gives 89
entries, 32 taps, 44 new nets and 44 used spares. The layer-by-layer comparison with 2.0 finds
the same twelve masks changed (M2 to M7, V1 to V6). The hand-off's reference latencies are those
of run 057 to 0.1 ps. ``runs/signoff.csv`` holds both configurations' figures.

Not run: the 2.0 sign-off in the same session (run 052's figures stand, and the 2.0 layout was
the same ``final.gds``), the layout from a clean checkout, and ``signoff run --release``. The
reset simulation judges the ports only, as in run 057.
