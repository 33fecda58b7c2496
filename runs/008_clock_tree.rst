Clock tree for rclk and the macros
==================================

The tree is built after placement for rclk and cfg_clk, through the four group clock muxes and
the cfg_clk mux of the scan stitch. Setup is then repaired at SS and hold at FF, with both corners
loaded and the constraints read again on the built tree, so that port delays count from its mean
arrival. The limits are 350 ps of rclk insertion and 80 ps of skew over every register and macro
clock pin, measured by ``make clock-tree-check`` at SS with the late OCV derate.

All rows below start from one placement of the 45,309-cell netlist, and each adds one change.

Macros on a leaf net
--------------------

The tree builder would give the 13 macros a tree of their own, so their 26 clock pins are taken off
rclk before the tree is built and joined to the register tree afterwards. The first version put
each macro on the nearest leaf net.

.. code-block:: text

   FAIL insertion  439.7 ps (at most 350)
   FAIL skew       132.1 ps (at most 80)
   hold_wns_ps_SS -132.6   (built tree, before repair)

A macro clock pin is 25 fF, so one macro adds 50 fF to a leaf that drives about 15 fF of register
pins. The registers on those leaves arrived over 100 ps late, the inputs into them missed hold by as
much, and the macros were the latest sinks. Each macro now gets a buffer of its own (BUFx12), fed
from the net that feeds the nearest leaf buffer, so it sees the clock one stage down like the
registers. Only leaves that reach a group mux through buffers alone are taken, so no clock gate
stands between rclk and a macro.

Insertion
---------

With the macros on their own buffers, skew was within the limit but insertion was not. The path
to the latest register has eleven cells. Three changes were each justified by that path:

- Clock wires are estimated on M5 (19 ohm/um) rather than the kit's default of 51 ohm/um.
- The tree's buffers are SLVT instead of LVT. They are about 1,000 cells, 2% of the design.
- The group muxes and the clock gates (432 cells), which stand on the way to nearly every
  register, are swapped to the SLVT cell of the same footprint. The RVT mux alone took 39 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - macros on leaves, LVT
     - own buffers, LVT
     - SLVT tree
     - SLVT tree, muxes and gates
   * - rclk insertion at SS, late (ps)
     - 439.7
     - 381.8
     - 321.9
     - 304.9
   * - skew (ps)
     - 132.1
     - 74.2
     - 44.7
     - 44.7
   * - hold WNS at SS on the built tree (ps)
     - -132.6
     - -54.2
     - -46.3
     - -38.9
   * - setup WNS at SS after repair (ps)
     - +39.4
     - +46.6
     - +35.0
     - +61.7
   * - hold WNS at FF after repair (ps)
     - +5.5
     - +5.7
     - +6.3
     - +5.0
   * - hold buffers
     - 3,966
     - 3,270
     - 3,018
     - 2,380
   * - hold buffer area (share of cell area)
     - 3.4%
     - 2.7%
     - 2.5%
     - 1.9%

The last column is the flow as it stands. The earliest sinks are the two reset synchronizer flops,
which sit on rclk ahead of the muxes and get a chain of delay buffers from the tree builder. The
latest are the macros, about 20 ps after the registers, since their own buffer drives a heavier
load than a leaf buffer does.

Other fixes in this stage
-------------------------

- Hold repair may use the kit's HB delay cells, which the kit's own list of cells not to use
  excludes. Every macro input needs 50 ps of hold, and a delay cell gives that in less area than
  a chain of buffers. The first tree without them stopped at the 10% cap on hold buffers.
- After the tree, the timer reports the eight unused inputs ``reg_wdata[31:24]`` as unconstrained
  endpoints. The endpoint check now passes input ports that drive nothing, and names them in the
  log. OpenSTA in OpenROAD, as sign-off reads the same layout, does not report them.

Not checked here: clock slew against sign-off's limit of 60 ps at TT, which run 011 passed at
29 ps, and the tree in shift mode. In shift mode each macro now clocks on the shift clock of the
group whose mux it hangs behind.
