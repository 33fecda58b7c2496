Release run of commit 9ea97c5
=============================

After run 033, the same clean checkout of commit 9ea97c5 was judged by the release bars, with its
own output folder:

.. code-block:: text

   $ signoff run signoff/popayan_pd.toml --release -j 6 --out build/signoff/release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  ir           2 of 2 items passed, 1135 s
   PASS  drc          3 of 3 items passed, 1365 s
   PASS  mutants      2 of 2 items passed, 1484 s
   PASS  clocks       30 of 30 items passed, 2581 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS popayan_pd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 45 minutes. It judged the files that run 033 built, and its figures equal run 033's:
setup +71.6 ps and hold +9.3 ps over all modes and corners, static drop 2.204% on VDD and 2.228% on
VSS at 97.2 mW, 4000 triangles per 1000 cycles. The record check compared its 24 figures with
those that run 033 wrote to ``runs/signoff.csv`` and found them equal. The DRC drew the same 55
windows as run 033, with 124,786 markers in 15 stock-block rules and none in any other.

The five checks that had nothing to judge are those of run 033 less the record. Nothing was open.
The release is named by its design commit, 9ea97c5, and described in the release notes.
