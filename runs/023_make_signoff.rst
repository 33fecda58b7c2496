Whole sign-off of run 022 by make signoff
=========================================

``make signoff`` rebuilt the layout of run 022 from commit 069e9a4, wrote the hand-off views, ran
the sign-off command on six cores (45 minutes) and then every own check with its bad input. The
only open item is the static IR drop, for the reason given in run 016. This is the layout and the
sign-off that the README reports. The figures of the run are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    13 of 13 items passed
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        60 of 60 items passed
   PASS  corners      14 of 14 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.8211 % (at most 2.4), 17.8 mV at g_engine[3].u_engine_queue.u_queue.u_macro (198.31, 19.104)
           fail drop/VSS: 2.8602 % (at most 2.4), 18 mV at g_engine[0].u_engine_queue.u_queue.u_macro (6.34, 18.72)
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 55 of the die's 273 windows; --seed draws others
           note: 93981 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       30 of 30 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          30 of 30 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF OPEN popayan_pd (not signed off): 27 passed; open: ir

The equivalence, RTL, coverage, LVS and grid checks passed too (their lines are in the run's log);
coverage is 706 of 706 lines and 221 of 221 branches. The own steps:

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

``scan-shift-parked-high`` joined the steps after this run started, and was run on its own on the
same layout:

.. code-block:: text

   scan shift with shift_clk0 parked high: group 0 flops changed at 5001 ps

Timing by mode and corner
-------------------------

Worst slack over the paths that the slack check reports, in ps. No path has negative slack, so
every TNS is 0.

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
     - +71.7
     - +30.0
     - +253.9
     - +10.3
     - +209.1
     - +18.3
   * - ``capture``
     - +71.7
     - +30.0
     - +253.9
     - +10.3
     - +209.1
     - +18.3
   * - ``shift``
     - +223.2
     - +29.9
     - +477.1
     - +9.4
     - +391.3
     - +16.0

The worst setup endpoint at SS is ``g_engine[0].u_engine_queue.used[7]``. The worst hold
endpoint at FF is ``u_reg_port.u_file.g_row[2].row_value[16]`` in shift and
``g_engine[1].u_engine_queue.read_record[56]`` in func.

Own checks
----------

.. code-block:: text

   PASS insertion  283.8 ps (at most 350)
   PASS skew       50.4 ps (at most 80)
   scan shift: 16 passed, 0 failed
   PASS start-utilization 45.97% 46%+-0.5 (cells 8213.6 um2, macros 3323.9 um2, core 25098.6 um2)
   PASS final-utilization 50.21% none (cell 9277.2 um2, macro 3323.9 um2, core 25098.6 um2)
   PASS slvt-share 4.1% 32% (59951 cells: R 54758, L 2745, SL 2448; left out macro 13, tap 0, fill 0)
   PASS hold-buffers 3.18% <10% (4393 buffers named by hold repair, 295.3 of 9277.2 um2)
   PASS hold-cells 3.46% <10% (4787 those and every other delay cell, 321.1 of 9277.2 um2)
   PASS shift-ir VDD 0.328% 3% (2.07 mV at 1.25 x 13.39 mW)
   PASS shift-ir VSS 0.429% 3% (2.70 mV at 1.25 x 13.39 mW)
   ESTIMATE func-ir VDD 1.466% 3% (9.24 mV at 1.25 x 52.70 mW), every net at 0.2 per cycle, every clock gate open
   ESTIMATE func-ir VSS 1.948% 3% (12.28 mV at 1.25 x 52.70 mW), every net at 0.2 per cycle, every clock gate open

The skew rose from 33.9 ps (run 020) to 50.4 ps, within the 80 ps limit: with the flops held,
the tree builder can no longer move sinks towards its buffers.

DRC markers
-----------

All 93,981 markers on the 55 windows lie in rules that stock blocks also break. The largest
classes are via enclosure rules at the power grid's via arrays:

.. code-block:: text

   53860 V7.M8.AUX.2
   10057 V6.M7.AUX.2
    8176 V5.M6.AUX.2
    7223 V4.M5.AUX.2
    4157 M1.S.2

The mutant draw and its three survivors are those of run 019, with the same reasoning.

Not checked
-----------

- DRC on the other 218 windows.
- The three surviving mutants were reasoned equivalent, not proved.
