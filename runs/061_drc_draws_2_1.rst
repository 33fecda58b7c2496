Run 061: DRC over every window of the 2.1 die with the reg_ack mend
===================================================================

``make -j 4 drc-draws-2.1`` ran the default draw and the 36 seeds of runs 053 and 058 on the 2.1
layout of run 059 (``final.gds`` sha256 ``9fa55e67...``), two threads a draw and four draws at a
time, in the working copy beside the sign-off of run 060. Two draws (seeds 34 and 471) each cut
one window other than in run 058, since the draw depends on the layout, and the tally
(``runs/061_drc_windows.txt``) still finds every window drawn:

.. code-block:: text

   build/signoff/drc_2_1/640/drc: 55 windows, 1 not drawn before, 273 in all
   windows drawn 273 of 273

Every draw passed. Each found 121,616 to 132,115 markers, all in 14 or 15 of the rules that
stock blocks break too, and none outside them. Over all draws they fall in the same 16 rules as
in run 058. ``make drc-windows-bad-2.1`` fails the tally of the default draw alone, on 218
windows never drawn.

.. list-table::
   :header-rows: 1

   * - figure
     - run 058
     - run 061
   * - draws, passed
     - 37, 37
     - 37, 37
   * - windows drawn
     - 273 of 273
     - 273 of 273
   * - markers a draw, all in stock-block rules
     - 121,614 to 132,112
     - 121,616 to 132,115

The draws ran in the working copy, not in a clean checkout.
