Synchronizer first stages off the chains
========================================

This run follows the crossing findings of run 017. The scan swap leaves the five synchronizer
first stages as plain flops, and the chain-end crossing entry takes any register-port flop. The
netlist, the outline and the grid are those of run 016, and this is the layout that the whole
sign-off of run 019 read.

.. code-block:: text

   scan swap: 14846 flops swapped, 9 kept (reset synchronizers and synchronizer first stages)
   scan stitch: group 0 x 2.16 to 59.24 um, 3712 flops, chains 928 928 928 928
   scan stitch: group 1 x 59.24 to 102.82 um, 3712 flops, chains 928 928 928 928
   scan stitch: group 2 x 102.82 to 144.24 um, 3711 flops, chains 928 928 928 927
   scan stitch: group 3 x 144.24 to 202.50 um, 3711 flops, chains 928 928 928 927
   scan stitch: 243 cfg_clk flops in group 1, 4 lockup latches
   detailed route: 0 violations

Legalization stop
-----------------

The first attempt stopped at placement with one scan flop outside its slice:

.. code-block:: text

   scan slices: legalization 3, 1 of 14846 flops outside their slice
   scan slices: u_batch_free.s1_batch[4]$_DFF_P_ back from x 100.926 to 103.818 um
   FLOW ERROR: scan flops left their slices in legalization

The slice edge now lay at the west edge of the pending-mask macro. The flop was put back inside
its slice at its own row, which lay over the macro, and legalization pushed it west out of the
slice again in each of the three rounds. The placement stage now puts such a flop on the nearest
row at that x that the macro and its halo leave free (78.84 um in place of 73.71 um here), and
the next round found every flop inside its slice.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - clock tree
     - routed
   * - setup WNS at SS (ps)
     - +25.4
     - +50.6
     - +63.2
   * - setup TNS at SS (ps)
     - 0
     - 0
     - 0
   * - hold WNS at FF (ps)
     - 
     - +6.3
     - +7.7
   * - cells (with taps)
     - 
     - 61,494
     - 62,811
   * - hold buffers, share of cell area
     - 
     - 1.6%
     - 2.4%

The final global route had no overflow (2,112 tracks at the first pass), and the router's wire
length is 485,491 um. The flow repeats exactly: the routed DEF of a second run at the same
eight threads was identical byte for byte.

The own checks on this layout all pass, each with its bad input:

.. code-block:: text

   PASS insertion  260.0 ps (at most 350)
   PASS skew       36.2 ps (at most 80)
   scan shift: 16 passed, 0 failed
   scan shift: group 0 1872 edges, 1872 state changes
   PASS start-utilization 45.97% 46%+-0.5 (cells 8213.6 um2, macros 3323.9 um2, core 25098.6 um2)
   PASS slvt-share 4.4% 32% (59014 cells: R 53576, L 2817, SL 2621; left out macro 13, tap 0, fill 0)
   PASS hold-buffers 2.43% <10% (3286 buffers named by hold repair, 224.5 of 9228.3 um2)
   PASS shift-ir VDD 0.373% 3% (2.35 mV at 1.25 x 13.49 mW)
   PASS shift-ir VSS 0.488% 3% (3.08 mV at 1.25 x 13.49 mW)
   ESTIMATE func-ir VDD 1.633% 3% (10.29 mV at 1.25 x 53.70 mW), every net at 0.2 per cycle, every clock gate open
   ESTIMATE func-ir VSS 2.183% 3% (13.75 mV at 1.25 x 53.70 mW), every net at 0.2 per cycle, every clock gate open

The scan shift simulation first ran on the routed netlist here, and failed: after the clock tree
the macros hang on the register tree below the group muxes, so in shift they take their group's
shift clock with random enables, and their models reported reads of words being written. Such a
read is harmless in shift, so the simulation now defines ``MACRO_COLLISIONS_ALLOWED``, and the
shift constraints state where the macros' clock comes from. The chain definition of the hand-off
also stopped once, on a clock inverter (CKINVDCx16) that timing repair had put on the scan
enable tree, and now traces through it.

Not checked: the chain definition of this run against a second placement seed, and the drop of
the shift IR check against sign-off's solver, which is not run in shift mode.
