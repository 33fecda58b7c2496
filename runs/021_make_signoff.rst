Whole sign-off of run 020 by make signoff
=========================================

``make signoff`` rebuilt the layout of run 020 from commit b96a1c1, wrote the hand-off views, ran
the sign-off command on six cores (44 minutes) and then every own check with its bad input. The
only open item is the static IR drop, for the reason given in run 016.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    13 of 13 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  macros       11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  slack        60 of 60 items passed
   PASS  corners      14 of 14 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.819 % (at most 2.4), 17.8 mV at g_engine[3].u_engine_queue.u_queue.u_macro (198.31, 19.104)
           fail drop/VSS: 3.1265 % (at most 2.4), 19.7 mV at hold10169 (11.799, 16.47)
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 55 of the die's 273 windows; --seed draws others
           note: 93504 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       30 of 30 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          30 of 30 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF OPEN popayan_pd (not signed off): 27 passed; open: ir

.. code-block:: text

   PASS layout-config-unchanged
   PASS signoff-run
   PASS floorplan-check
   PASS floorplan-check-cases
   PASS clock-tree-check-routed
   PASS clock-tree-check-cases
   PASS scan-shift
   PASS scan-shift-bad
   PASS reset-xcheck
   PASS reset-xcheck-bad
   PASS layout-targets
   PASS layout-targets-bad
   PASS shift-ir
   PASS shift-ir-bad
   PASS handoff-check-cases

Timing by mode and corner
-------------------------

Worst slack over the paths that the slack check reports, in ps. No path has negative slack, so
every TNS is 0. The figures of the run are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - setup TT
     - hold TT
   * - ``func``
     - +66.0
     - +27.5
     - +258.7
     - +9.2
     - +213.7
     - +18.8
   * - ``capture``
     - +66.0
     - +27.5
     - +258.7
     - +9.2
     - +213.7
     - +18.8
   * - ``shift``
     - +219.0
     - +27.5
     - +486.8
     - +9.9
     - +406.5
     - +18.8

The worst setup endpoint at SS is ``g_engine[1].u_engine_queue.used[7]`` and the worst hold
endpoint at FF is ``g_engine[0].u_count_bank.rel_q_batch[3]``.

Own checks
----------

.. code-block:: text

   PASS insertion  270.9 ps (at most 350)
   PASS skew       33.9 ps (at most 80)
   scan shift: 16 passed, 0 failed
   reset xcheck: PASS, 12 control outputs known for 120 rclk and 120 cfg_clk cycles
   PASS start-utilization 45.97% 46%+-0.5 (cells 8213.6 um2, macros 3323.9 um2, core 25098.6 um2)
   PASS final-utilization 49.85% none (cell 9188.1 um2, macro 3323.9 um2, core 25098.6 um2)
   PASS slvt-share 3.8% 32% (58943 cells: R 53860, L 2872, SL 2211; left out macro 13, tap 0, fill 0)
   PASS hold-buffers 2.95% <10% (4102 buffers named by hold repair, 270.8 of 9188.1 um2)
   PASS hold-cells 3.17% <10% (4430 those and every other delay cell, 291.7 of 9188.1 um2)
   PASS shift-ir VDD 0.319% 3% (2.01 mV at 1.25 x 13.19 mW)
   PASS shift-ir VSS 0.502% 3% (3.16 mV at 1.25 x 13.19 mW)
   ESTIMATE func-ir VDD 1.425% 3% (8.98 mV at 1.25 x 51.70 mW), every net at 0.2 per cycle, every clock gate open
   ESTIMATE func-ir VSS 2.242% 3% (14.12 mV at 1.25 x 51.70 mW), every net at 0.2 per cycle, every clock gate open

DRC markers
-----------

All 93,504 markers on the 55 windows lie in rules that stock blocks also break. The largest
classes are via enclosure rules at the power grid's via arrays:

.. code-block:: text

   54014 V7.M8.AUX.2
   10127 V6.M7.AUX.2
    7685 V5.M6.AUX.2
    7203 V4.M5.AUX.2
    4171 M1.S.2

The mutant draw and its three survivors are those of run 019, with the same reasoning.

Not checked
-----------

- DRC on the other 218 windows.
- The chain definition of the hand-off lists one scan flop of chain 8
  (``u_batch_free.g_engine[0].g_entry[13].value[6]``) at x = 102.573 um, just outside its slice:
  legalization after the clock tree and routing repairs moved it. It still hangs on its group's
  clock, and the shift simulation and shift timing pass, so only the slice target is missed by
  that flop. The floorplan check judges the placed layout, not the routed one.
