Whole sign-off of run 018
=========================

The sign-off command ran every check on the routed layout of run 018 with the configuration of
commit 5c913c6 (the crossing row of ``signoff/pending`` was still in place), on six cores, in
43 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
           note: the design has 47753 of the 102000 cells planned
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  crossings    13 of 14 items passed
           fail pending/*: nothing fails under the pending row popayan_pd:crossings:*: remove the row
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        60 of 60 items passed
   PASS  corners      14 of 14 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.2784 % (at most 2.4), 20.7 mV at g_engine[3].u_engine_queue.u_queue.u_macro (198.31, 19.104)
           fail drop/VSS: 3.5017 % (at most 2.4), 22.1 mV at g_engine[0].u_engine_queue.u_queue.u_macro (6.34, 18.72)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 55 of the die's 273 windows; --seed draws others
           note: 60387 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       30 of 30 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          30 of 30 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF FAIL popayan_pd (not signed off): 26 passed; failed: crossings; open: ir

Every crossing item passes. The one failure is the pending row of the crossing fault mended in
runs 016 and 018, which the command asks to remove, and it is removed. The IR drop stays open
with the cause given in run 016. The figures of this run are in ``runs/signoff.csv``.

Timing by mode and corner
-------------------------

Worst slack over the paths that the slack check reports, in ps. No path has negative slack, so
every TNS is 0.

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - ``func``
     - +76.7
     - +24.9
     - +259.4
     - +7.7
   * - ``capture``
     - +76.7
     - +24.9
     - +259.4
     - +7.7
   * - ``shift``
     - +255.0
     - +24.9
     - +479.0
     - +7.7

The worst setup endpoint at SS is ``g_engine[1].u_engine_queue.used[7]`` and the worst hold
endpoint at FF is ``g_engine[1].u_engine_queue.credits[1]``. The worst paths into the macros
are estimates, because the macros' timing view is typical only.

DRC markers
-----------

The deck ran on 55 of the die's 273 windows. All 60,387 markers lie in rules that stock blocks
also break, and the three largest classes are via enclosure rules at the power grid and the
wiring:

.. code-block:: text

   26286 V7.M8.AUX.2
    7864 V5.M6.AUX.2
    6813 V4.M5.AUX.2
    4947 V6.M7.AUX.2
    4163 M1.S.2

Mutants
-------

The mutant check passed, with three survivors in its draw. Two (23 and 101) change the enable of
a record register's clock gate in ``replicate``, stuck at 1 or opened for one more count. The
register then also loads when its slot is empty, and ``record_count`` keeps the skid buffer from
reading that slot, so no port can show the change. The third (12) inverts the clock at the gate
of one zero-event FIFO entry in ``batch_free``, which then loads half a cycle early. The entry is
never read in the cycle it is written, because the credits keep the FIFO from filling and an
empty FIFO is not read, so the bench cannot see it either. None of the three was proved
equivalent: the command's proof did not finish, and the reasoning above is not checked by a
tool.

Not checked
-----------

- DRC on the other 218 windows.
- Shift-mode IR drop, which sign-off does not run; the project's own check measures it.
