Run 049: make signoff of release 2.0
====================================

A clean clone of commit e17c153, standing beside the locked limits, ran ``make signoff`` with
``build/`` linked to an empty folder, from 22:25 to 00:07 (102 minutes, on a machine shared with
the DRC draws of run 048). It rebuilt the layout of runs 045 and 047 byte for byte (``final.gds``
sha256 246d72f3...), wrote the hand-off views of both grades, and ran every step:

.. code-block:: text

   SIGNOFF PASS popayan_pd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS popayan_pd_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   read-back: 36 passed, 0 failed

Every own step and its bad inputs passed: ``layout-config-unchanged``, ``design-grade-unchanged``,
``floorplan-check`` and its cases, ``clock-tree-check-cases``, ``scan-shift`` with its bad and
parked-high cases, ``reset-xcheck`` and its bad case, ``clock-gate-probe`` and its bad case,
``layout-targets`` and its bad cases (now with ``spare-cells``), ``shift-ir`` and its bad cases,
``handoff-check-cases`` (now with the spare list and the 1.1 GHz constraints), and, for each
grade, ``signoff-run``, ``clock-tree-check-routed``, ``func-ir`` and ``func-ir-bad``. The lock
check passed at both grades (4 locked files unchanged, no pending row). The hand-off manifest
names commit e17c153 with no local change.

Every figure equals run 047's: setup +90.4 ps at 1.1 GHz and +40.9 ps at 1.2 GHz, hold +9.1 ps
at FF, sign-off drop 2.001% and 2.014% at 96.91 mW (1.1 GHz) and 2.180% and 2.194% at 105.53 mW
(1.2 GHz), own functional drop 0.986% and 0.839% (1.1 GHz) and 1.074% and 0.915% (1.2 GHz),
shift drop 0.278% and 0.257%, ``rclk`` insertion 265.5 ps and skew 38.0 ps, 240 spare cells
(0.40%) apart from 59,272 design cells. ``runs/signoff.csv`` came out unchanged.

Not run here: DRC beyond the default draw of each sign-off run (run 048 draws the rest).
