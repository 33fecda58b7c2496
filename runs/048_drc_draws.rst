Run 048: DRC over every window of the 2.0 die
=============================================

Sign-off's DRC checks 55 of the die's 273 windows a run (21 columns by 13 lines of about 9.7 by
9.8 um), and ``--seed`` draws others. The draw favours windows with more wires, and the seeds
that drew the 1.1 layout's sparse windows draw other windows on this layout, so the pick was made
again on the 2.0 layout, the one of runs 045, 047 and 049 (``final.gds`` sha256 246d72f3...).

Screening
---------

``checks/drc_screen.py`` starts a draw with ``--only drc --seed N -j 1``, stops it once its 55
window files stand still, finds their windows as the tally does, and deletes the folder. The
default draw and 423 seeds (1 to 171, 14 of the 1.1 picks from 197 to 332, and 436 to 673) were screened this
way, about three minutes each. Screened draws checked nothing and count for nothing below.
``runs/048_drc_screen.txt`` lists each one's windows. After the first 83 seeds, 20 windows were
still missing, all over the macro columns and along the top and bottom edges. The last two to
come up were 15,11 (seeds 557 and 585) and 20,0, the die's south-east corner (seed 640 alone in
424 screened draws).

The draws were picked in rounds as the screening grew. Each round kept the draws already started
and added seeds by the rarest missing window first, as ``checks/drc_screen.py --pick`` does. The
36 draws below draw every window. A pick from the whole screening alone would take 33.

Draws
-----

The default draw and seeds 14, 34, 42, 49, 55, 79, 82, 84, 97, 105, 107, 110, 124, 125, 141, 142,
146, 155, 206, 221, 263, 274, 313, 332, 436, 444, 452, 471, 474, 506, 527, 557, 565, 571 and 640
were run in full with ``signoff run signoff/popayan_pd.toml --only drc --seed N -j 2`` and their own
``--out``, four to six side by side, in a copy of run 047's build of the layout. They are the
draws of ``make drc-draws``, which now holds these seeds and the tally.

Every draw passed (``PASS drc 3 of 3 items passed``): 0 markers outside the rules that stock
blocks also break, and 121,305 to 132,017 stock-block markers a draw in 16 such rules (GATE.S.1,
LIG.LISD.S.7, LIG.S.4-5, LIG.SDT.S.8, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V1.S.4 and
V2 to V7 AUX.2), in 963 to 1,500 s a draw. ``checks/drc_windows.py`` tallied the
windows of all 36 draws (``runs/048_drc_windows.txt``):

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
   * - all 36
     - 273 of 273

Not checked: the screening ran on a copy of the layout, not on the checkout of the design commit;
both hold the same ``final.gds`` (sha256 246d72f3...). ``make drc-windows-bad`` was not run on
these draws (it was seen to fail the default draw alone on the 1.1 layout in run 040).
