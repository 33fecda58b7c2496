Run 047: make signoff of the 2.0 layout at both grades
======================================================

A clean clone of commit 09f0d09 ran ``make signoff`` with ``build/`` empty, in 83 minutes (20:55
to 22:18). It rebuilt the layout from synthesis, wrote the hand-off views, ran every own check
with its bad inputs, and then the sign-off command, the clock tree check and the functional IR
check with its bad inputs once for each grade. The layout is run 045's, byte for byte
(``final.gds`` sha256 246d72f3...), and ``runs/signoff.csv`` came out unchanged.

The clone stood outside the project's parent folder, so sign-off found no lock to compare and
counted ``lock`` as not applicable. Every other check passed at both grades:

.. code-block:: text

   SIGNOFF PASS popayan_pd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS popayan_pd_1200: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own step passed but one:

.. code-block:: text

   hand-off check passed the bad input sdc_other_timing
   FAIL handoff-check-cases (build/signoff/steps/handoff-check-cases.log)

The case makes a slower copy of the ``func`` constraints by replacing ``-period 909.1000`` and
expects the read-back to fail. The hand-off constraints were written at the layout's grade, with
an ``rclk`` period of 833.3 ps, so the replacement found nothing and the unchanged copy passed.
The hand-off now writes the mode and ports-only constraints of both grades (``_1100`` and
``_1200`` in the names), and the case spoils the 1.1 GHz file. The same commit adds the
spare-cell list as a view, read back against the netlist, reads the routed pins, pin order and
feed points back against 1.0, and gives the layout targets a ``spare-cells`` item that counts the
spares apart from the design's cells. In the working copy, ``make handoff`` then read 36 views
back with no failure, and ``make handoff-check-cases`` and ``make layout-targets-bad`` passed,
each case failing on its own message.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz
     - 1.2 GHz
   * - setup slack, ``func`` SS
     - +90.4 ps
     - +40.9 ps (``head_handle[13]`` of lane 3 to ``room[51]`` of ``order_merge``)
   * - hold slack, FF (SS)
     - +9.1 ps (+22.7 ps)
     - +9.1 ps (+22.7 ps)
   * - ``rclk`` insertion and skew, own clock tree check, SS
     - 265.5 ps, 38.0 ps
     - 265.5 ps, 38.0 ps
   * - static drop, sign-off, VDD and VSS
     - 2.001%, 2.014% at 96.91 mW
     - 2.180%, 2.194% at 105.53 mW
   * - own functional IR check at 1.25 times the peak window, VDD and VSS
     - 0.986%, 0.839% (29.87 mW, macros 11.50 mW)
     - 1.074%, 0.915% (32.53 mW, macros 12.55 mW)
   * - own shift IR check at 1.25 times, VDD and VSS (one run, shift is the same at both grades)
     - 0.278%, 0.257%
     - 0.278%, 0.257%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - coverage, lines and branches
     - 724 of 724, 230 of 230
     - 724 of 724, 230 of 230
   * - DRC, the default 55 windows
     - 0 outside the stock-block rules (126,601 markers)
     - the same

The layout targets gave start utilization 45.93%, SLVT 4.4% of 59,272 design cells, hold
buffers 2.89% of cell area and no cell that drives nothing. The spares were counted apart after
the fix above: 240 cells, 0.40%.

The three mutant survivors are those of releases 1.0 and 1.1 (12 and 23 in the whole draw, 101 in
the control draw): an inverted clock into one zero-event FIFO entry's clock gate in
``batch_free``, and two changes to the enable of a record slot's clock gate in ``replicate``.
The slot's register is read only when the slot is taken, and the FIFO entry only a cycle after
its write, so none of them reaches a port, and sign-off's proof of that did not finish. The
clock-gate probe catches all three (``make clock-gate-probe``, passed in this run).

Not run here: the lock check (run outside the project's parent folder) and DRC beyond the
default draw.
