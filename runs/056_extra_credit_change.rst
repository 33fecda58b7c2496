Run 056: the extra-credit guard in metal on the 2.0 layout
==========================================================

Release 2.1 was made on the 2.0 final database that make rebuilds (run 051's layout, GDS sha256
``bba34d4b...``, equal to the released digest in the change list) with 40 of its 264 spare cells,
by the change list ``eco/extra_credit/changes.txt`` and the stage ``eco/metal_change.tcl``
(``make gds-2.1``). The stage takes 25 s at 8 threads, and a second run into a scratch folder gave
the same DEF and GDS byte for byte (GDS sha256 ``63ff9ff3...``).

First try: the router left free
-------------------------------

The first list put the sticky flop, its set term and the capture mux in groups 20 and 21 beside
the register port, drove each engine's term from an AO22x1, and let the router take the changed
nets as an ordinary incremental route. It routed clean, but the router had moved 30 other nets
to make room, and the flow's timing at 833.3 ps showed two costs:

.. code-block:: text

   u_reg_port.reg_rdata[3]$_SDFFE_PP0P_/D   -63.1 (path delay: test_mode to reg_rdata[3], a bound of one rclk period)
      u_reg_port._0768_/Y (NAND4xp25)   145.2 ps   6.3 fF, the old next-state net now runs 32 um to group 21
      spare_21_mux2/Y (AO22x1)          129.1 ps   6.7 fF back to the flop
   g_engine[0].u_engine_queue.used[7]$_SDFF_PP0_/D   +8.5 (not among 2.0's 200 worst endpoints)
      credits[3]$_SDFF_PP1_/QN          166.5 ps  12.4 fF, the tap to group 0 is 28 um long

The read-data mux of bit 3 stood in group 21, 32 um from its flop, where group 20 lies within
11 um. The second list moves the set term, the sticky flop and its next-state gate to group 14,
beside the buffer of the inverted clear-done term and a branch of ``rst``, which frees group 20's
AO22 for bit 3. Each engine's term is now a NOR2 and an INVx2, which loads the count flop's
``QN`` with two small inputs where the AO22 put four.

Second try: every other wire held
---------------------------------

The router moves the wires next to a new one, and neither fixed wire types nor
``dont_touch`` stop it. During the route every other signal net therefore also carries its
wires as special wiring, which the router does not touch, and the special copies are removed
afterwards. The router's own last check counts the vias of those copies as shorts (705,421 "Cut
Short" markers, each with a single net), so a second pass of the router on the plain wiring gives
the check: no violation and no change. The stage compares every other net's wires with the 2.0
database and stops if any differs. Run with the wires left free, it stops on 26 nets
(``make eco-changes-bad``).

.. code-block:: text

   change list: 25 taps, 40 spare cells and 9 moved pins checked on the base database
   change: 79 nets changed, 39 wires removed
   change: 61055 nets held as special wiring during the route
   change: detailed route 0 violations
   change: 79 changed nets routed again, 0 other nets touched by the router

.. list-table::
   :header-rows: 1

   * - figure (flow timing, extracted, 833.3 ps)
     - run 051 (2.0)
     - first try
     - run 056
   * - setup WNS at SS, ``rclk``
     - +32.0 ps
     - +8.3 ps
     - +7.2 ps (``used[7]`` of engine 0)
   * - path-delay bound to ``reg_rdata[3]``
     - +35 ps
     - -63.1 ps
     - +101.8 ps
   * - hold WNS at FF
     - +10.6 ps
     - +10.6 ps
     - +10.6 ps
   * - other nets moved by the router
     -
     - 30
     - 0
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - cells added, removed, moved, resized
     -
     - 0
     - 0

The 79 changed nets are the 40 new nets, the 25 tapped nets (two of them the clock leaves
``clknet_leaf_21_scan_rclk1`` and ``clknet_leaf_22_scan_rclk1``) and the tie nets of the 14 groups
used. The worst ``rclk`` path is now engine 0's, 25 ps below 2.0's worst. It starts at the count
flop, a 1x scan flop, and the tap to the nearest spare group must run 28 um. No spare cell lies
nearer, so no spare buffer can take that load off it.

Sign-off of the layout at both grades, without the bench checks, whose 2.1 patch was not yet
written (``--only`` with every group but function, drc and project):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    14 of 14 items passed
   PASS  frozen       9 of 9 items passed     cells_added 0, removed 0, moved 0, resized 0, nets_rerouted 79
   PASS  slack        60 of 60 items passed   1.2 GHz: setup SS +20.2 ps, hold FF +10.0 ps; 1.1 GHz: +69.3, +10.0

The first of those runs failed ``frozen``, because the sign-off tool's database reader is older
than the layout tool's and cannot read the 2.0 ``final.odb`` (schema 0.139 against 0.129). The
frozen table now starts from the 2.0 ``final.def``, which holds the same layout. It also failed
``crossings`` on the capture flop's RTL name, which the layout netlist does not have; the crossing
names ``spare_15_dff``.

A layer-by-layer comparison of the two GDS files (``checks/gds_compare``) finds M2 to M7 and V1 to
V6 changed, and every base layer, M1, V0, V7, M8, V8 and M9 the same.
