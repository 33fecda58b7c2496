DRC of the whole 1.1 die
========================

Run 039 left 42 of the die's 273 windows undrawn after 41 draws of sign-off's DRC. The draw
favours windows that hold more wires, and those 42 lie over the macro columns and along the top
edge, where few wires run. Each of them comes up in 0.2 to 8% of draws (counted below), so
further draws in seed order would have taken hundreds of runs of 18 minutes.

Choosing the seeds
------------------

A draw cuts all its window files before the deck runs on any of them, about two minutes into
the run. Seeds 35 to 46, 53 to 486, 489 and 2001 to 2027 (474 seeds) were each started with
``signoff run signoff/popayan_pd_1_1.toml --only drc --seed N -j 1`` into a scratch folder and
stopped once the window files were written. Their windows were read with the window finder of
``checks/drc_windows.py``, and the folders were deleted. These screened draws checked nothing and
count for nothing below. Over the 474 seeds, each of the 42 windows came up between 1 and 40
times. The rarest came up once: 0,12 (seed 332) and 20,2 (seed 436).

An exhaustive search over the first 288 screened seeds found 24 that draw 40 of the 42 windows
between them, and no smaller set does. The other two (15,12 and 20,2) came up in none of those
288, and seed 436 draws both. The 25 seeds 55, 62, 69, 79, 107, 110, 117, 125, 137, 140, 197, 206,
221, 231, 242, 246, 250, 252, 261, 263, 274, 313, 316, 332 and 436 were then run in full, with
``--only drc --seed N -j 2`` and their own ``--out``, five side by side, on the layout of run 037
(``final.gds`` sha256 579649f6...). The default draw was run again the same way. The seeds now
stand in ``make drc-draws-1.1``, which runs every draw of runs 039 and 040 and the tally.

Result
------

Every draw passed (``PASS drc 3 of 3 items passed``, 1022 to 1165 s a draw), and the tally of all
66 draws drew every window:

.. code-block:: text

   build/signoff/drc_1_1/52/drc: 55 windows, 1 not drawn before, 231 in all
   ...
   build/signoff/drc_1_1/436/drc: 55 windows, 2 not drawn before, 273 in all
   windows drawn 273 of 273

.. list-table::
   :header-rows: 1

   * - draws
     - windows drawn
     - never drawn
   * - the default and 40 seeds (run 039)
     - 231
     - 42
   * - and 25 picked seeds (run 040)
     - 273
     - 0

Each draw had 123,344 to 131,845 markers in 12 to 16 rules, every one a rule that stock blocks
also break: GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, LIG.SDT.S.8, M1.S.2, M4.S.3, M4.S.4, M4.S.5,
M5.S.5, V0.S.1, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2. No
marker was outside them, so nothing needed a fix. ``runs/040_drc_windows.txt`` is the tally: the
windows and markers by rule of each draw.

``checks/drc_windows.py`` now fails with ``--every`` when a window is left out. ``make
drc-windows-bad`` runs it on the default draw alone, where it stops with ``FAIL 218 windows were
never drawn``.

Not checked: the screened draws ran no deck. The seeds hold only for this layout. A changed 1.1
layout draws other windows and needs its seeds picked again. The 1.0 layout has had no such
coverage (about 147 windows, release notes of 1.0).
