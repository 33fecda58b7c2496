Run 044: sign-off of run 043's layout at both grades
====================================================

The sign-off command ran on run 043's layout once for each grade, side by side, with ``make
signoff-run SIGNOFF_GRADE_MHZ=1100`` and ``1200`` (6 jobs each, about 40 minutes). The project's own
checks of ``make signoff`` were not run on this layout, apart from the floorplan check and the new
checks of unloaded outputs, unchained flops and 1.0's pins, which ran on its files.

.. code-block:: text

   SIGNOFF FAIL popayan_pd (not signed off): 26 passed; failed: structure, constrained
   SIGNOFF FAIL popayan_pd_1200 (not signed off): 25 passed; failed: structure, ir, constrained
   fail undriven: 24 undriven nets and pins not listed under [[allow]] what = "undriven": spare_0_dff.CLK, ...
   fail registers: 24 registers are clocked in no mode: spare_0_dff/CLK, spare_10_dff/CLK, ...
   fail drop/VSS: 2.4316 % (at most 2.4), 15.3 mV at g_engine[0].u_engine_queue.u_queue.u_macro (6.34, 18.72)

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 GHz
     - 1.2 GHz
   * - setup slack, func SS
     - +67.5 ps
     - +33.4 ps
   * - hold slack, FF
     - +9.0 ps
     - +9.0 ps
   * - power, workload peak window
     - 97.22 mW
     - 105.86 mW
   * - worst static drop
     - 2.232%
     - 2.432% (VSS, limit 2.4%)
   * - rclk insertion, skew, port skew
     - 246.7, 27.7, 12.0 ps
     - 246.7, 27.7, 12.0 ps
   * - bench rate, latency
     - 4000 per 1000 cycles, 7 cycles
     - 4000 per 1000 cycles, 7 cycles

Timing, electrical, bench on RTL and gates, mutants, coverage, equivalence, crossings, grid,
routing, DRC (the default 55 windows) and LVS passed at both grades. Three faults remain:

- The spare flops have their clock tied low, so sign-off finds 24 registers that no mode clocks
  and 24 undriven clock pins. A spare flop on a clock leaf would join the clock tree, which the
  plan rules out, so the flop leaves the spare mix for now. The plan's spare mix with a flop is
  not met.
- The drop at 1.2 GHz is 2.432% on VSS at the engine 0 queue macro, as run 041 foresaw (2.419% by
  scaling). The grid change of run 041 (every second M8 strap to the far rail at the four corner
  queue macros) goes into the next layout.
- The project's own checks found 24 inverters left by placement's rebuffering that drive nothing,
  and ``scan_out[3]`` 28.56 um east of its 1.0 place, because this placement's slice 0 reaches
  61.02 um and the stitch moved nothing (in 1.0 the slice ended at 58.86 um and the stitch moved
  the port to 30.49 um). The flow now removes such cells after each repair and puts scan ports back
  to their 1.0 places.
