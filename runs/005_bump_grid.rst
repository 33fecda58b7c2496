Bump grid centred on the die, wider M8 and M9 straps
=====================================================

The first grid put the bump grid's origin at (25, 25) um in die coordinates. On the 194.5 by 121.8 um
die that leaves bump rows at y = 25 and 75 um, so the north band is 47 um from the nearest bump. An
estimate of static drop on the placed layout showed the worst cells there.

The estimate was made with the router's own grid analysis on the placed database, with the feed
points of the generated sign-off configuration as sources, 0.63 V, a vectorless activity of 0.2,
and the macros set to the specification's 1.1 mW and 0.7 mW. The clock muxes and select gates of
the scan stitch were set to 10 uW, because before the clock tree each group mux drives about 1,300
clock pins alone and showed a 9.5% drop in the top row that a tree removes. The estimate was a
scratch run outside the flow. Its figures come before the clock tree and are not sign-off figures.
The total power in the estimate was 37.9 mW, and VSS read within about 1 mV of VDD in every case.

Fix
---

The bump origin is now given from the die centre, (-25, -25) um to a VDD bump, so the bump rows
sit at 35.9 and 85.9 um, 36 um from each edge. The M8 and M9 straps were widened from 1.6 to 2.0 um,
the widest the layers allow, at the same 10 um pitch for each rail.

.. list-table::
   :header-rows: 1

   * - VDD estimate
     - origin (25, 25), 1.6 um
     - centred, 1.6 um
     - centred, 2.0 um
   * - average drop (mV)
     - 6.11
     - 5.94
     - 4.86
   * - worst drop (mV)
     - 13.0
     - 12.2
     - 11.1
   * - worst drop (%)
     - 2.07
     - 1.94
     - 1.76

The worst cells are now a clock gate of the register port shadow and the north macros. Drop is
linear in current, so at the plan's 2 to 2.5 W/mm2 (45 to 57 mW on this core) the worst cell would
read about 2.1 to 2.6%, against the 2.4% limit. The grid is therefore still the hardest power
target, and the real figure waits for the workload's activity and extracted parasitics at sign-off.

Timing after the change is within noise of run 004: setup WNS +15.5 ps, TNS 0, hold -6.3 ps.
The global route for crowding left 5 tracks of overflow on 5 gcell edges, and its tightest spot
is the centre south of the mask macro at 115% of what detailed routing can fill.
