Run 058: DRC over every window of the 2.1 die
=============================================

Sign-off's DRC judges 55 of the die's 273 windows a run. ``make drc-draws-2.1`` ran the default
draw and the 36 seeds that cover the 2.0 die (runs 048 and 053) on the 2.1 layout of run 056
(``final.gds`` sha256 ``63ff9ff3...``), two threads a draw and five draws at a time. The change
moves few wires, so the draws were expected to cut the same windows, and the tally
(``runs/058_drc_windows.txt``) shows that they cut all of them:

.. code-block:: text

   build/signoff/drc_2_1/640/drc: 55 windows, 1 not drawn before, 273 in all
   windows drawn 273 of 273

Every draw passed. Each found 121,614 to 132,112 markers, all in 14 or 15 of the rules that stock
blocks break too, and none outside them. Over all draws they fall in the same 16 rules as on the
2.0 die. ``make drc-windows-bad-2.1`` fails the tally of the default draw alone, on 218
windows never drawn.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (run 053)
     - 2.1
   * - draws, passed
     - 37, 37
     - 37, 37
   * - windows drawn
     - 273 of 273
     - 273 of 273
   * - markers a draw, all in stock-block rules
     - 121,593 to 132,095
     - 121,614 to 132,112

The draws ran in the working copy, not in a clean checkout. One draw of the first pass (seed 84)
failed to start because the change stage was rerunning and had removed ``final.def`` at that
moment; it was drawn again with the same layout, whose DEF and GDS the rerun gave byte for byte.
