DRC draws over the 1.1 layout
=============================

Sign-off's DRC checks 55 of the die's 273 windows (21 columns by 13 lines of about 9.7 by 9.8 um)
a run, and ``--seed`` draws others. On the 1.1 layout it ran with ``--only drc`` and seeds 1 to
34 and 47 to 52, each with its own ``--out``, six to seven side by side at two threads each,
beside the default draw of release run 038. Every draw held the GDS to the database (no wire,
via, pin or cell missing or moved) and passed: 0 markers outside the rules that stock blocks also
break, and 12 to 16 such rules a draw. The layout of these draws is the one run 037 rebuilt
(``final.gds`` sha256 579649f6...).

``checks/drc_windows.py`` reads each draw's window files and finds the window whose enlarged box
all but a few of the file's shapes touch, and it counts the markers by rule from
``violations.txt``. It stops on a folder without window files or a line it cannot read.
``runs/039_drc_windows.txt`` is its output: the windows of each draw and its markers by rule.

.. list-table::
   :header-rows: 1

   * - draws
     - windows drawn
     - new in the last draws
   * - the default and seeds 1 to 4
     - 155
     - 16 (seed 4)
   * - and seeds 5 to 16
     - 212
     - 1 to 4 a draw
   * - and seeds 17 to 34
     - 226
     - 0 to 2 a draw
   * - and seeds 47 to 52
     - 231
     - 0 to 3 a draw

Markers fell in 16 rules, all stock-block rules: GATE.S.1, LIG.LISD.S.7, LIG.S.4-5,
LIG.SDT.S.8, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2,
V5.M6.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2. No marker was outside them, so nothing needed a fix.

Not checked: 42 windows were never drawn in 41 draws. Ten lie over the west queue macros (column
0) and sixteen over the east macro columns (columns 18 to 20), and most of the rest in the top line
(line 12), where few wires run. The sign-off command's notes say its draw favours the windows that
hold more wires. The last 24 draws added 19 windows between them. The list is at the end of
``runs/039_drc_windows.txt``. Whole-die DRC is therefore not reached.

Run 040 drew the other 42 windows with seeds picked for them.
