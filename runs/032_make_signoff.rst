Whole sign-off of run 031 (make signoff)
========================================

``make signoff`` ran on a clean checkout of commit daff73f, with ``build/`` linked to an empty
folder, in 66 minutes. It rebuilt the layout, which came out byte-identical to run 031
(``final.gds`` sha256 1df62924...), and the hand-off views, and ran the sign-off command:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1640 s
   PASS  drc          3 of 3 items passed, 1766 s
   PASS  mutants      2 of 2 items passed, 1857 s
   PASS  clocks       ... 2854 s
   SIGNOFF PASS popayan_pd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not applicable because that checkout had no locked limits beside it. The limits were
compared in the working copy of the same commit (``signoff run --only lock``, 2 of 2 items).

Every own check passed but one:

.. code-block:: text

   IR check fails on tight_limit: FAIL shift-ir VDD 0.228% 0.1% (1.44 mV at 1.25 x 13.39 mW)
   PASS shift-ir VDD 2.962% 3% (18.66 mV at 1.25 x 13.39 mW)
   IR check passed the bad input corner_feed

The corner case feeds the shift IR check from the south-west bumps alone and must fail. With the
grid of run 030 it read 2.96% on VDD, under the 3% limit, so ``shift-ir-bad`` failed and with it
the run. The check was right and its bad input no longer bad. The case now feeds each rail from a
single point under those bumps, which reads 3.99% and fails. Run 033 repeats the whole run on that
commit.

Timing, TNS 0 in every mode and corner (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - TT setup
     - TT hold
   * - ``func`` and ``capture``
     - +71.6
     - +31.7
     - +252.2
     - +9.3
     - +205.1
     - +18.5
   * - ``shift``
     - +256.8
     - +31.7
     - +479.2
     - +9.3
     - +404.3
     - +18.5

Other figures of this run: static drop 2.204% on VDD and 2.228% on VSS at 97.2 mW, ``rclk``
insertion 275.5 ps and skew 40.3 ps, starting utilization 45.94%, SLVT 4.2% of cells, hold buffers
2.97% of cell area, own IR at 1.25 times the load 0.80% and 0.78% (functional peak, the
specification's macro power) and 0.23% and 0.24% (shift). DRC ran on 55 of the die's 273 windows,
with 124,786 markers in 15 rules that stock blocks also break and none in any other.
