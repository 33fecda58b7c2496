Run 041: static IR drop of the 1.0 layout at 1.2 GHz power, and what each grid lever gains
=========================================================================================

The 1.2 GHz grade closes rclk at 833.3 ps. The static drop limit stays 2.4% of the supply per rail
at the peak workload's power, and we aim at 2.33% on both rails. We took the routed 1.0 layout,
scaled every instance's power to 1.2 GHz, and measured the drop with each grid lever alone before
fixing the new grid.

The 1.2 GHz power is scaled, not simulated. Each instance's internal and switching power from the
1.0 sign-off power run was multiplied by 1200/1100 and its leakage was kept. The macros' Liberty
clock-pin energy is internal power, so it scales as well. This gives 105.85 mW from 97.21 mW.

Method
------

- Sign-off's power and IR checks were run again on the 1.0 layout (``signoff run
  signoff/popayan_pd.toml --only power,ir``). They gave 97.212 mW, 2.204% on VDD at the engine 3
  queue macro and 2.2276% on VSS at the engine 0 queue macro, as in run 033.
- ``checks/ir_trial/scale_power.py`` writes the scaled per-instance power, with further factors on
  chosen cells for the cell power lever.
- ``checks/ir_trial/grid_ir.tcl`` solves both rails in the router with the kit's sheet resistances
  (M8 and M9 at M7's 0.401 ohm a square), every instance at the power of the file, macros included,
  and sign-off's feed points from the layout configuration, each as a 3.2 um source. It can apply
  a grid change to the routed database first and save the result.
- ``checks/ir_trial/far_rail_m8.tcl`` is that grid change for the M8 lever.
- The drop by layer was made with ``checks/ir_layers`` (network from the router, circuit simulator,
  walk along the path of largest current) on the scaled power.

Our solver reads higher than sign-off's. At 1.1 GHz it gave 2.468% (VDD) and 2.492% (VSS) against
sign-off's 2.204% and 2.228%, both 0.894 of ours, with the same worst pins. The columns headed
"sign-off scale" multiply our figures by 0.894. Relative gains do not depend on this.

Results
-------

.. list-table:: Worst static drop at 1.0 x load, 1.0 layout, own solver (grid_ir.tcl)
   :header-rows: 1

   * - case
     - power (mW)
     - VDD
     - VSS
     - VDD, sign-off scale
     - VSS, sign-off scale
   * - 1.0 at 1.1 GHz
     - 97.21
     - 2.468%
     - 2.492%
     - 2.204%
     - 2.228%
   * - 1.0 at 1.2 GHz
     - 105.85
     - 2.688%
     - 2.706%
     - 2.403%
     - 2.419%
   * - M8 to the far rail, two bottom corners
     - 105.85
     - 2.444%
     - 2.479%
     - 2.185%
     - 2.216%
   * - M8 to the far rail, all four corners
     - 105.85
     - 2.349%
     - 2.460%
     - 2.100%
     - 2.199%
   * - macro M5 straps 0.408 um (flow rerun)
     - 104.41
     - 2.619%
     - 2.640%
     - 2.341%
     - 2.360%
   * - clock tree dynamic power x 0.75
     - 104.59
     - 2.683%
     - 2.698%
     - 2.399%
     - 2.412%
   * - register dynamic power x 0.75
     - 103.59
     - 2.667%
     - 2.683%
     - 2.384%
     - 2.399%
   * - SLVT leakage x 0.1
     - 105.45
     - 2.686%
     - 2.703%
     - 2.401%
     - 2.416%

The M8 lever gives every second M8 strap of the near rail to the far rail near each corner queue
macro, in the bands y 0 to 39 um and 89 to 128 um, for x 0 to 86 um (VSS) and 118.7 to 204.66 um
(VDD). The stretch ends 1.0 um from the near rail's remaining strap, its vias to the near rail are
removed, and new vias join it to the far rail's M7 and M9 straps. Two and three straps were moved in
each band. The M9 straps and the feed points are unchanged. With the bottom corners alone, the
worst places moved to the top corner macros (engines 2 and 5), so all four corners are needed.

Drop by layer along the path of largest current from the worst node, at 1.2 GHz power
(``checks/ir_layers``):

.. code-block:: text

   1.0 grid
   ir-layers: VSS worst node M4 at 2.33 2.21 um, 17.15 mV; path ends on M9 at 69.52 6.59 um
   ir-layers: VSS M6       1.110 mV   6.5%
   ir-layers: VSS M8      14.490 mV  84.5%
   ir-layers: VDD worst node M4 at 202.32 4.13 um, 17.12 mV; path ends on M9 at 135.14 10.10 um
   ir-layers: VDD M8      14.837 mV  86.7%
   M8 to the far rail, four corners
   ir-layers: VSS worst node M4 at 2.33 2.21 um, 15.57 mV; path ends on M9 at 69.52 6.59 um
   ir-layers: VSS M8      12.936 mV  83.1%
   ir-layers: VDD worst node M4 at 202.32 4.13 um, 14.95 mV; path ends on M9 at 135.14 11.63 um
   ir-layers: VDD M8      12.528 mV  83.8%

The path still runs along the bottom M8 row to the far bump, so M8 stays the largest share. VSS
gains less than VDD because only two VDD straps lie in the south-west band.

The cell power levers are small. A quarter off the whole clock tree (1,187 tree buffers and 331
clock gates, 5.0 mW at 1.2 GHz) gains 0.2% of the drop, a quarter off every register's dynamic
power 0.8%, and a tenfold cut of SLVT leakage (0.44 mW) 0.1%. The macros carry 85.5 of the
105.85 mW, so the drop follows them.

The wider macro M5 straps need a new placement and route. The flow was run again in a scratch copy
(``make final`` with ``macro_strap_m5`` at 0.408 um), and it finished with no antenna violation.
Its instance names differ in part from 1.0, so 1.44 mW of the scaled power had no instance and
the case was solved at 104.41 mW. At full power it would lie about 1.4% higher, so its gain is
about 1% on each rail.

Proposal
--------

The new grid takes the M8 lever at the four corners (``far_rail_m8`` in the flow settings, applied
by the grid script after the grid is generated). By our solver at sign-off scale it leaves 2.10%
(VDD) and 2.20% (VSS) at 1.2 GHz power, against the aim of 2.33%. The macro M5 straps and the cell
power are not needed for the aim and stay as in 1.0.

The grid stage with the change was run alone on the 1.0 floorplan. It moved the same straps as the
trial, the supply check found every shape of VDD and VSS connected, and the M9 straps it lists for
the feed points equal those of 1.0.

Commands
--------

.. code-block:: text

   signoff run signoff/popayan_pd.toml --only power,ir --out OUT -j 4
   python3 -B checks/ir_trial/scale_power.py --power OUT/power/instances.tsv --out p1200.tsv \
     --from-mhz 1100 --to-mhz 1200 [--dynamic 'clkbuf_*=0.75' --dynamic 'ICG*=0.75'] \
     [--dynamic 'SDF*=0.75' --dynamic 'DFF*=0.75'] [--leakage '*_SL=0.1']
   env IR_OUT=DIR IR_DB=build/flow/final.odb IR_POWER=p1200.tsv IR_SOURCES=signoff/layout.toml \
     [IR_GRID_CHANGE=checks/ir_trial/far_rail_m8.tcl IR_SAVE_DB=DIR/final.odb] SIGNOFF_CORNER=SS \
     $(PNR) checks/ir_trial/grid_ir.tcl
   make ir-layers FLOW=... FUNC_IR_POWER=p1200.tsv IR_LAYERS_NET=VSS   (and VDD, on the saved database)

The four-corner case sets ``far_rail_m8`` to the four regions above before it sources
``far_rail_m8.tcl``, whose default is the two bottom corners.

Not checked
-----------

- The 1.2 GHz power is scaled from the 1.1 GHz workload, not simulated at the new period.
- No sign-off IR run was made on a changed grid, so every lever's figure is our solver's, referred
  to sign-off by the 1.1 GHz ratio.
- The M8 change was made on the routed database. Its DRC, the new vias' spacing and the strap-end
  spacing were not checked, and the changed grid stage was not followed by placement and routing.
- The cell power cases are given factors, not the result of a rebuilt clock tree or of threshold
  swaps, and their timing cost is not known.
- The wider macro M5 straps were routed, but their timing, router violations and DRC were not read,
  and their power lacked 1.44 mW.
- Denser or wider M6 and M7 straps over the macros were not tried, since runs 028 and 029 left
  router violations there.
- The 1.25 times load (3%) follows from the 2.4% figure, since the grid is linear.
