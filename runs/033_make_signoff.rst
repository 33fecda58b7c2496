Whole sign-off of commit 9ea97c5 (make signoff)
===============================================

``make signoff`` ran on a clean checkout of commit 9ea97c5, with ``build/`` linked to an empty
folder and the locked limits beside the checkout, in 60 minutes. It rebuilt the layout, which
came out byte-identical to runs 031 and 032 (``final.gds`` sha256 1df62924...), wrote and read
back the hand-off views, ran the sign-off command with ``--record`` into ``runs/signoff.csv`` and
then every project check with its bad inputs. Every step passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  ir           2 of 2 items passed, 1533 s
   PASS  mutants      2 of 2 items passed, 1632 s
   SIGNOFF PASS popayan_pd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS layout-config-unchanged    PASS signoff-run            PASS floorplan-check
   PASS floorplan-check-cases      PASS clock-tree-check-routed PASS clock-tree-check-cases
   PASS scan-shift                 PASS scan-shift-bad         PASS scan-shift-parked-high
   PASS reset-xcheck               PASS reset-xcheck-bad       PASS clock-gate-probe
   PASS clock-gate-probe-bad       PASS layout-targets         PASS layout-targets-bad
   PASS shift-ir                   PASS shift-ir-bad           PASS func-ir
   PASS func-ir-bad                PASS handoff-check-cases

The six checks that had nothing to judge: no frozen design, since no ECO configuration exists; no
antenna rules in the kit; no committed view to compare with a rebuilt one; one level, so no
timing across a hierarchy; no fault listed; and no earlier record to compare with.

Timing
------

TNS is 0 in every mode and corner (ps).

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - TT setup
     - TT hold
   * - ``func``
     - +71.6
     - +31.7
     - +252.2
     - +9.3
     - +205.1
     - +18.5
   * - ``capture``
     - +71.6
     - +31.7
     - +252.2
     - +9.3
     - +205.1
     - +18.5
   * - ``shift``
     - +256.8
     - +31.7
     - +479.2
     - +9.3
     - +404.3
     - +18.5

The worst port skew is 12.3 ps at SS against a limit of 45.5 ps, and the worst clock slew 29.1 ps.

Power, IR and the rest
----------------------

.. code-block:: text

   total 97.21 mW on the run test=workload, mode func, corner SS
   drop/VDD 2.204 % (at most 2.4), 13.9 mV at g_engine[3].u_engine_queue.u_queue.u_macro (198.31, 19.104)
   drop/VSS 2.2276 % (at most 2.4), 14 mV at g_engine[0].u_engine_queue.u_queue.u_macro (6.34, 18.72)
   PASS func-ir VDD 0.802% 3% (5.05 mV at 1.25 x 30.17 mW)
   PASS func-ir VSS 0.780% 3% (4.91 mV at 1.25 x 30.17 mW)
   PASS shift-ir VDD 0.228% 3% (1.44 mV at 1.25 x 13.39 mW)
   PASS shift-ir VSS 0.236% 3% (1.49 mV at 1.25 x 13.39 mW)
   PASS insertion  275.5 ps (at most 350)
   PASS skew       40.3 ps (at most 80)
   PASS start-utilization 45.94% 46%+-0.5
   PASS slvt-share 4.2% 32%
   PASS hold-buffers 2.97% <10%
   cells 47720 cells (at most 1.53e+05), buffers and ties aside; 102000 planned

The bench gave 4000 triangles per 1000 cycles in the workload run (3250 with random masks, which is
reported and not bounded) and a worst latency of 7 cycles, with 100% of lines and branches
covered. The ECO stage added two delay cells on the routed layout and moved hold at FF from +8.4 to
+10.1 ps on the flow's extraction, with setup unchanged. ``make handoff`` read back all 22 views.

Mutants
-------

Sign-off caught 28 of 30 mutants of the whole draw (93.3%, at least 85) and 19 of 20 of the control
draw (95%, at least 70), the same as in run 023. The survivors are still 12, 23 and 101,
because the bench may not reach inside the design and the ports cannot show them. The project's
clock-gate probe catches all three:

.. code-block:: text

   CAUGHT mutant_12 by test=reset_rclk: clock gate probe: gated clock of popayan_pd_tb.dut.u_batch_free.g_engine[0].g_entry[30].u_gate.u_icg.u_probe rose at 560.560 ns, not at a rising edge of rclk or cfg_clk
   CAUGHT mutant_23 by test=errors: clock gate probe: engine 2 record slot 2 was loaded, but the skid buffer took 0 records next
   CAUGHT mutant_101 by test=errors: clock gate probe: engine 2 record slot 1 was loaded, but the skid buffer took 1 records next

So the catch rate over the three survivors went from 0 of 3 to 3 of 3, by the probe and not by
sign-off's count.

DRC over several draws
----------------------

Sign-off's DRC checks 55 of the die's 273 windows of 10 um a run. It was also run with ``--seed 1``
to ``--seed 4``, each with its own output folder, on the same layout (its database in the working
copy is byte-identical):

.. list-table::
   :header-rows: 1

   * - draw
     - result
     - markers in stock-block rules
     - rules
   * - run 033 (default)
     - pass
     - 124,786
     - 15
   * - seed 1
     - pass
     - 127,516
     - 15
   * - seed 2
     - pass
     - 128,749
     - 14
   * - seed 3
     - pass
     - 126,758
     - 16
   * - seed 4
     - pass
     - 128,618
     - 16

No draw found a marker outside the rules that stock blocks also break. All markers fall in 16
rules: V7.M8.AUX.2, V6.M7.AUX.2, V5.M6.AUX.2, V4.M5.AUX.2, V2.M3.AUX.2, V0.S.1, V1.S.4, M1.S.2,
M4.S.3, M4.S.4, M4.S.5, M5.S.5, GATE.S.1, LIG.S.4-5, LIG.LISD.S.7 and LIG.SDT.S.8. The five draws
together cover about 147 of the 273 windows, counted by placing each window file's cell shapes on
the 10 um grid, which can merge a window over a macro with its neighbour, so the count is good to
within a few windows. The other windows were not checked.

Not checked
-----------

- LVS traced metal to the cells' pins and extracted no devices, since the kit has no LVS deck.
- The macros' timing view is typical only, so every macro path is an estimate.
- Glitch power is left out, since the workload runs without cell delays.
