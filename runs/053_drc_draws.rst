Run 053: DRC over every window of the 2.0 die with the spare flops
==================================================================

Sign-off's DRC checks 55 of the die's 273 windows a run, and its draw favours windows with more
wires, so the spare flops and the rerouted nets of run 051 can move a seed's windows. The 36
draws of run 048 (the default draw and 35 seeds) were screened again on this layout with
``checks/drc_screen.py`` (``--only drc -j 1``, each stopped once its 55 window files stood still,
nine at a time). Most seeds drew the same windows as before, a few one or two others, and
together they drew 272 windows: 16,9 was missing. Seed 155 had been its only draw in the pick of
run 048. Ten seeds that drew it on the old layout (4, 5, 12,
17, 33, 94, 116, 132, 134 and 154) were screened as well, and all ten draw it here. Seed 4 was
added to ``DRC_SEEDS``. ``runs/053_drc_screen.txt`` lists each screened draw's windows, and a pick
from that screening alone would take 33 draws. Screened draws checked nothing and count for
nothing below.

Draws
-----

``make -j 5 drc-draws`` ran the default draw and the 36 seeds in full (``signoff run
signoff/popayan_pd.toml --only drc --seed N -j 2`` with their own ``--out``), five side by side,
in the working copy whose layout was that of run 052 (``final.gds`` sha256 bba34d4b...), from
03:11 to 05:51, beside runs 052 and 054.

Every draw passed (``PASS drc 3 of 3 items passed``): 0 markers outside the rules that stock
blocks also break, and 121,593 to 132,095 stock-block markers a draw in 16 such rules (GATE.S.1,
LIG.LISD.S.7, LIG.S.4-5, LIG.SDT.S.8, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V1.S.4 and
V2 to V7 AUX.2), in 960 to 1,403 s a draw. The tally (``runs/053_drc_windows.txt``, written by
``checks/drc_windows.py`` with ``--every``):

.. code-block:: text

   default/drc: 55 windows, 55 not drawn before, 55 in all
   ...
   571/drc: 55 windows, 2 not drawn before, 272 in all
   640/drc: 55 windows, 1 not drawn before, 273 in all
   windows drawn 273 of 273

.. list-table::
   :header-rows: 1

   * - draws
     - windows drawn
   * - the default draw
     - 55
   * - all 37
     - 273 of 273

Not checked: the draws ran in a working copy, not in the checkout of run 052; both hold the same
``final.gds``. ``make drc-windows-bad`` was not run on these draws.
