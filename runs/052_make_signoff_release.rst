Run 052: make signoff of release 2.0 with the spare flops
=========================================================

A clean clone of commit c01b99e, standing beside the locked limits, ran ``make signoff`` with
``build/`` linked to an empty folder, from 02:42 to 04:04 (82 minutes, beside the DRC screening
and draws of run 053). It built the layout of run 051 byte for byte (``final.gds`` sha256
bba34d4b...), wrote the hand-off views of both grades, and ran every step:

.. code-block:: text

   SIGNOFF PASS popayan_pd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS popayan_pd_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS popayan_pd_spares.txt against popayan_pd.v: 264 spare cells (24 tie cells), each its listed master inside the outline, inputs tied, outputs unloaded
   PASS spare-cells 0.44% 0.25 to 1% (264 spares apart from 59492 design cells, ... 24 DFFHQNx1, ...)

The read-back of all 36 hand-off views passed, and so did every own step and its bad inputs:
``layout-config-unchanged``, ``design-grade-unchanged``, ``floorplan-check`` and its cases,
``clock-tree-check-cases``, ``scan-shift`` with its bad and parked-high cases, ``reset-xcheck`` and
its bad case, ``clock-gate-probe`` and its bad case, ``layout-targets`` and its bad cases,
``shift-ir`` and its bad cases, ``handoff-check-cases``, and for each grade ``signoff-run``,
``clock-tree-check-routed``, ``func-ir`` and ``func-ir-bad``. The lock check passed at both grades
(4 locked files unchanged, no pending row). Sign-off's structure and constrained checks passed
with the 24 tied spare flops and no entry for them.

.. list-table::
   :header-rows: 1

   * - figure
     - run 049 (no spare flop)
     - run 052
   * - setup WNS, ``func`` SS, 1.1 GHz
     - +90.4 ps
     - +71.4 ps (``lane0_data[54]`` to its landing register)
   * - setup WNS, ``func`` SS, 1.2 GHz
     - +40.9 ps
     - +37.3 ps (the same path)
   * - hold WNS, FF (SS)
     - +9.1 ps (+22.7 ps)
     - +10.0 ps (+21.8 ps)
   * - setup WNS, ``shift`` SS, 1.1 and 1.2 GHz
     - +237.9 and +200.8 ps
     - +236.6 and +207.2 ps
   * - sign-off drop at the peak workload, 1.1 GHz
     - 2.001% and 2.014% at 96.91 mW
     - 2.001% and 2.014% at 96.89 mW
   * - sign-off drop at the peak workload, 1.2 GHz
     - 2.180% and 2.194% at 105.53 mW
     - 2.180% and 2.194% at 105.51 mW
   * - own functional drop, 1.1 and 1.2 GHz
     - 0.986% and 0.839%, 1.074% and 0.915%
     - 0.987% and 0.839%, 1.076% and 0.915%
   * - own shift drop
     - 0.278% and 0.257%
     - 0.278% and 0.257%
   * - ``rclk`` insertion and skew
     - 265.5 and 38.0 ps
     - 265.5 and 38.2 ps
   * - design cells, spares
     - 59,272, 240 (0.40%)
     - 59,492, 264 (0.44%)
   * - SLVT share, hold buffers
     - 4.4%, 2.89%
     - 4.3%, 2.90%

The 1.1 GHz setup margin fell by 19 ps on the lane inputs, where hold repair puts delay cells
after the input buffer. In run 049 the worst of them, ``lane0_data[87]``, had a BUFx2 input
buffer and three delay cells (HB3xp67 and two HB1xp67). In this layout the repair after global
routing gave ``lane0_data[54]`` an HB1xp67 as input buffer and one HB4xp67 (142 ps), 16 ps more
in all. At 1.2 GHz the port's budget is 55% of the period, 41.7 ps less input delay than at
1.1 GHz, so the same path keeps +37.3 ps there. Hold at FF gained 0.9 ps.
``runs/signoff.csv`` holds this run's figures for both configurations.

Not run here: DRC beyond the default draw of each sign-off run (125,598 markers in the 1.1 GHz
run, all in stock-block rules). Run 053 draws the rest.
