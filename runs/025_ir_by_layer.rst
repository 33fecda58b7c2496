Static IR drop by layer, and the grid that closes it
====================================================

The locked limits no longer add 1.1 and 0.7 mW to each macro on top of the power that the kit's
register-file Liberty view gives it (about 6.0 mW a macro at 1.1 GHz). Sign-off's power and IR
checks were run again on the layout of run 022 with the new limits
(``signoff run --only power,ir``):

.. code-block:: text

   PASS  power        4 of 4 items passed, 388 s
   OPEN  ir           0 of 2 items passed, 669 s
           fail drop/VDD: 2.4479 % (at most 2.4), 15.4 mV at g_engine[3].u_engine_queue.u_queue.u_macro (198.31, 19.104)
           fail drop/VSS: 2.4825 % (at most 2.4), 15.6 mV at g_engine[0].u_engine_queue.u_queue.u_macro (6.34, 18.72)
   figures: power_mw=97.131

The power fell from 108.6 to 97.1 mW, 78.5 mW of it in the macros, and both rails were still above
the limit at the corner queue macros.

Where the drop builds up
------------------------

``make ir-layers`` has the router write one rail's supply network with every instance at the power
that sign-off measured in the workload's peak window, and with the kit's sheet resistances (M8 and
M9 take M7's 0.401 ohm a square, as sign-off does). The circuit simulator solves it, and a script
walks from the worst node back to a feed point, always along the branch that brings the most
current, and sums the drop on each layer and via. This solve reads 7 to 12% above sign-off's
figure, so the shares are what count.

.. list-table:: Worst macro pin to its feed point, drop in mV, before (run 022) and after (run 031)
   :header-rows: 1

   * - layer
     - VDD, run 022
     - VDD, run 031
     - VSS, run 022
     - VSS, run 031
   * - macro pins, M4
     - 0.151
     - 0.150
     - 0.199
     - 0.199
   * - V4 (M4 to M5)
     - 0.103
     - 0.119
     - 0.087
     - 0.105
   * - M5
     - 0.322
     - 0.218
     - 0.493
     - 0.336
   * - V5
     - 0.093
     - 0.031
     - 0.056
     - 0.083
   * - M6
     - 0.569
     - 0.152
     - 1.450
     - 1.020
   * - V6
     - 0.249
     - 0.030
     - 0.301
     - 0.229
   * - M7
     - 0.946
     - 1.274
     - 1.189
     - 0.388
   * - V7
     - 0.031
     - 0.038
     - 0.033
     - 0.023
   * - M8
     - 13.998 (84.8%)
     - 13.626 (86.7%)
     - 13.170 (77.4%)
     - 13.304 (84.5%)
   * - V8 and M9
     - 0.041
     - 0.084
     - 0.032
     - 0.059
   * - total
     - 16.50
     - 15.72
     - 17.01
     - 15.74

The rails and the vias below M4 carry none of this path, since it starts at a macro pin. Run 020 had
left this unmeasured. The run-031 columns were made with ``make ir-layers`` on that layout and the
power of its sign-off. The walk follows one branch, and the wider M6 straps carry current beside
that branch, so the M8 share along it stays high while the node voltages fall: by this solve 5% on
VDD and 7% on VSS, and by sign-off's 10% on each rail. The path runs along the M8 strap of the bottom bump row for about 67 um, from
the corner queue macro to the bump of its rail in the same row. In a checkerboard of four columns
the two ends of a row carry different rails, so each corner has one rail's bump about 25 um away
and the other's 50 to 70 um away. M8 and M9 are already at the kit's widest strap (2.0 um, the
LEF's MAXWIDTH), and with the 1.0 um spacing that wide straps need, the only pitch that divides
the 50 um bump pitch is the present 6.25 um. Moving the bump array by whole or half pitches only
swaps which corners have the far rail. The lateral current under M8 can be shared by M6, which
runs the same way: its straps were 0.288 um wide, and the kit allows 0.544.

Trials
------

Runs 026 to 030 were made in scratch copies of the repository with the netlist of run 024. Runs
026 and 027 came before the core was frozen and have a die 0.054 um narrower.

.. list-table::
   :header-rows: 1

   * - run
     - grid change
     - routed
     - VDD
     - VSS, worst place
   * - 022
     - none
     - yes
     - 2.448%
     - 2.483%, engine 0 queue macro
   * - 026
     - M6 straps 0.544 um
     - yes
     - 2.186%
     - 2.455%, clock buffer at the north-west corner
   * - 027
     - M6 straps 0.544 um at 2.7 um pitch
     - yes
     - 1.994%
     - 2.476%, output buffer beside the engine 0 queue macro
   * - 028
     - M6 and M7 straps at 2.7 um pitch
     - no, 183 violations over the macros
     - not run
     - not run
   * - 029
     - M5 straps at 2.7 um, M6 0.544 um at 2.7 um
     - no, 231 violations
     - not run
     - not run
   * - 030
     - M5 straps at 2.7 um, M6 0.544 um, hold margin 10 ps
     - yes
     - 2.204%
     - 2.228%, engine 0 queue macro

Run 027 showed the next cause. At the output buffers beside the engine 0 queue macro the walk
spent 5.51 mV (31%) on the M2 rail and 9.48 mV (53%) on M8: the 0.018 um rails ran up to 2.7 um
to a VSS via stack, because the core's M5 straps of one rail were 5.4 um apart. Halving the M5
pitch halves that run, and M5 was 11% used by signals. With the M6 straps widened as well (run
030) both rails pass, and the worst places are the corner queue macros again:

.. code-block:: text

   drop/VDD 2.2043 % (at most 2.4), 13.9 mV at g_engine[3].u_engine_queue.u_queue.u_macro (198.31, 19.104)
   drop/VSS 2.2279 % (at most 2.4), 14 mV at g_engine[0].u_engine_queue.u_queue.u_macro (6.34, 18.72)

The walk on run 030 for VSS gives M8 13.31 mV (84.5%), M6 1.02 mV and M7 0.39 mV of 15.75 mV. Setup
of the routed layout fell from +55.3 ps (run 024) to +52.6 ps, since M5 and M6
hold fewer signal tracks, and the global route had no overflow. The grid of run 030 is taken into
the flow, with the ECO stage, in run 031.

Not checked: the walk follows one path, so it gives where the drop builds up, not a bound. Current
density is not judged (the kit's LEF gives none).
