Run 046: sign-off of run 045's layout at both grades
====================================================

The sign-off command ran on run 045's layout once for each grade, side by side, with ``make
signoff-run SIGNOFF_GRADE_MHZ=1100`` and ``1200`` (6 jobs each, about 37 minutes), in the working
copy at commit 54bf8c7. Both passed:

.. code-block:: text

   SIGNOFF PASS popayan_pd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS popayan_pd_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz
     - 1.2 GHz
   * - setup slack, SS
     - +90.4 ps
     - +40.9 ps
   * - setup slack, shift SS
     - +237.9 ps
     - +200.8 ps
   * - hold slack, FF (SS)
     - +9.1 ps (+22.7 ps)
     - +9.1 ps (+22.7 ps)
   * - power, workload peak window
     - 96.91 mW
     - 105.53 mW
   * - worst static drop (limit 2.4%)
     - 2.014%
     - 2.194%
   * - rclk insertion, skew, port skew
     - 246.4, 32.5, 16.6 ps
     - 246.4, 32.5, 16.6 ps
   * - bench rate, latency
     - 4000 per 1000 cycles, 7 cycles
     - 4000 per 1000 cycles, 7 cycles

The M8 change of run 041 took the 1.2 GHz drop from 2.432% (run 044) to 2.194%, below the aim of
2.33%, and our solver's estimate of 2.20% held. The spare cells without a flop pass structure and
constrained.

Not run on this layout: the project's own steps of ``make signoff`` other than the floorplan check
and the layout targets (scan shift, reset X check, clock-gate probe, the own clock-tree check,
shift-ir and func-ir per grade, and the hand-off views), DRC beyond the default 55 windows, and the
release runs. Both make calls brought the change stage and the GDS merge up to date before their
runs (the change stage copies its unchanged input and reran), so the second call wrote
``final.gds`` again from the same DEF about 20 seconds into the first run.
