Routed layout with the new reset bypass, and the IR drop's power
=================================================================

This run is run 015 with the scan ports on tracks. It reached a merged GDS with no router
violation, and its timing meets the clock at SS and FF with extracted parasitics. The sign-off
command's power and IR checks were run on it before the whole sign-off (run 017), to find out why
the drop stays above the limit after the grid change of run 014.

.. code-block:: text

   floorplan: die 204.660 x 127.980 um, core 200.340 x 125.280 um
   floorplan: cells 7131.4 um2, scan growth 1082.6 um2 (14851 flops), macros 3323.9 um2, utilization 45.97%
   detailed route: 0 violations
   antennas: 0 violations
   PASS  power        4 of 4 items passed, 367 s
   OPEN  ir           0 of 2 items passed, 608 s
           fail drop/VDD: 3.2846 % (at most 2.4), 20.7 mV at g_engine[3].u_engine_queue.u_queue.u_macro (198.31, 19.104)
           fail drop/VSS: 3.5044 % (at most 2.4), 22.1 mV at g_engine[4].u_engine_queue.u_queue.u_macro (198.31, 61.92)
   figures: power_mw=108.46

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - clock tree
     - routed
   * - setup WNS at SS (ps)
     - +47.1
     - +34.8
     - +56.2
   * - setup TNS at SS (ps)
     - 0
     - 0
     - 0
   * - hold WNS at FF (ps)
     - 
     - +6.5
     - +8.7
   * - SLVT share of cells
     - 
     - 4.0%
     - 3.8%
   * - hold buffers, share of cell area
     - 
     - 1.8%
     - 2.6%

The worst setup endpoint at SS is ``u_order_merge.room[48]`` (+56.2 ps) and the worst hold
endpoint at FF is a register-file row on ``cfg_clk`` (+8.7 ps). The final global route had no
overflow (1,232 tracks at the first pass, 0 after three extra passes).

Where the power goes
--------------------

The power check's ``power/instances.tsv`` was summed by kind of cell. Of 96.96 mW of Liberty
power, 78.5 mW is in the 13 register-file macros, 6.04 mW each, and sign-off then adds the
locked 1.1 mW per 128x64 and 0.7 mW per 64x64 macro, which makes 108.46 mW.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - power (mW)
   * - register-file macros, Liberty view
     - 13
     - 78.54
   * - flops
     - 14,858
     - 8.32
   * - clock buffers
     - 1,141
     - 4.49
   * - other buffers and inverters
     - 16,071
     - 3.58
   * - logic, taps and fill
     - 
     - 2.03
   * - macros, locked figures added by sign-off
     - 13
     - 11.5

The kit's Liberty view of each register file gives 1.345 pJ of internal energy for each rising
and each falling edge of each of its two clock pins, ``rclk`` and ``wclk``, which at 1.1 GHz is
5.9 mW whatever the macro does. The specification takes 1.1 mW per 128x64 macro and 0.7 mW per
64x64 macro as the macros' power for IR, and the locked configuration states exactly these
figures, but sign-off adds them to the view's own power instead of using them in its place. The
standard cells draw 18.4 mW.

The worst points are the queue macros, where the macro's current enters the grid. At the engine
4 queue macro the solver reads 22.1 mV at the macro and 10 to 12 mV at the clock buffers beside
it, so about half of the drop is in the macro's own M4 pins, the 0.12 um M5 straps over it and
their vias, and half in the grid between the macro and the bumps.

The project's own IR script (``make shift-ir``) solves the same grid from the same feed points
with the macros at the specification's figures. Its functional estimate, with every net toggling
in 20% of ``rclk`` cycles and every clock gate open (52.7 mW in all), is 1.34% on VDD and 1.60% on
VSS at that load (1.68% and 2.00% at 1.25 times it). With the macros' Liberty power in its place,
the same script reads 3.13% and 3.38%, close to sign-off. The drop items stay open in
``signoff/pending`` with this cause.

Not checked
-----------

- The macros' share of the drop was estimated from terminal voltages, not from a solve without
  the macros.
- The other sign-off checks were run on this layout in run 017.
