Release 1.1: the close-held change on the 1.0 database
=======================================================

The close-held bit of the specification's Close held section was added to the 1.0 routed
database before fill (``build/flow/eco.odb``, the layout of run 031) by the change list
``eco/close_held/changes.py`` and the stage ``eco/close_held/layout.tcl`` (``make eco-1.1``), and
then filled and streamed by the 1.0 rules (``make gds-1.1``). The stage runs in under a minute at 8
threads, and a clean rebuild of ``build/flow_1_1`` gives the same figures.

Finding the taps
----------------

The set term needs the open batch's touched set, slot 0's mask, the zero-event credits and the
flush-queue full term, which exist in 1.0 only as anonymous nets of the admission cut. Seven bench
runs (short_batches, random, registers, reset_cfg, fill_engine, reset_rclk, cfg_reset_copy) were
simulated on the 1.0 RTL and on ``final.v``, and every net of the netlist was compared, each cycle,
with each RTL signal and its complement: 50,321 ``rclk`` cycles and 9,135 ``cfg_clk`` cycles,
with the ports equal in every one. Every wanted signal but ``copy_done`` had a matching net. The
flush-queue full term and the open touched set exist only as complements. The sign-off equivalence
checks of the 1.1 configuration then proved the netlist against the patched synthesis and the
patched RTL (``equiv`` and ``rtl`` both 6 of 6).

Four tries
----------

.. list-table::
   :header-rows: 1

   * - try
     - change
     - SS setup WNS after repair (ps)
     - cause of the worst path
   * - 1
     - set term from the touched registers' inputs, weak gates (NOR4xp25, NOR2xp33)
     - -567 before repair, repair could not mend it
     - a NOR2xp33 drove 93 um to the flop (392 ps, 782 ps slew), placed near the reset buffer
   * - 2
     - a net counts once in a cell's aim, OR4x2 and OAI211 gates, NOR2x2 driver
     - +3.1
     - the scan-in wire: chain 15's last hold buffer drove 16 fF to the new flop (217 ps)
   * - 3
     - a BUFx4 at each chain's old head drives the scan-in wire as a new net
     - repair stopped at -33
     - the touched registers' inputs carry ``rst``, so the term started from the reset tree (549 ps)
   * - 4
     - the complements of touched set, mask and credits at the cut's own gates, NAND2 and AOI222
     - +26.9, then +27.5 with one flop a scan group
     - ``scan_in[6]`` to the ``cfg_clk`` flop (a max-delay path of the flow constraints)

The first run of try 4 put ``status_hold[3]`` and the ``cfg_clk`` flop both in group 1, which the
floorplan check failed (group sizes 3712, 3712, 3712, 3714). ``status_hold[3]`` moved to group 0,
and each group now has one new flop (3712, 3712, 3713, 3713 with the ``cfg_clk`` flops counted in
group 1).

One fault of the make rules was found on the way. The 1.1 checks call the 1.0 rules with ``FLOW``
set to ``build/flow_1_1``, and the clock tree check's second make call, which does not inherit
make's ``-o`` options, rebuilt the whole 1.0 flow there from the patched synthesis. The rules in
``eco/close_held.mk`` now refuse every stage but fill in that folder, and the 1.1 clock tree check
runs without the second call.

Result
------

.. code-block:: text

   eco_1_1_summary.txt  cells_added 46  cells_moved 0  cells_resized 0  cells_removed 0
                        setup_wns_ps_SS 27.5  hold_wns_ps_SS 32.2  setup_wns_ps_FF 240.0  hold_wns_ps_FF 10.1
   final_summary.txt    setup_wns_ps_SS 33.0  hold_wns_ps_FF 10.1  cells 62989  slvt_pct 3.9
                        cell_area_um2 9324.2  hold_buffer_area_pct 2.9  utilization_pct 50.39

.. list-table::
   :header-rows: 1

   * - figure (flow timing, extracted)
     - 1.0 (run 031)
     - 1.1
   * - SS setup WNS
     - +53.0 ps
     - +33.0 ps (a ``scan_in`` max-delay path; the worst ``rclk`` path +49.0)
   * - FF hold WNS
     - +10.1 ps
     - +10.1 ps
   * - cell area
     - 9,319.0 um2
     - 9,324.2 um2
   * - SLVT share
     - 4.0%
     - 3.9%
   * - chains
     - 927 to 928 flops
     - 928 to 929 flops
   * - ``rclk`` insertion and skew (own check)
     - 275.5 and 40.3 ps
     - 275.5 and 40.3 ps

The worst functional ``rclk`` path lost 4 ps (+53.0 to +49.0 ps, ``acc_valid[3]`` to lane 1's
spare gate), from the added load on the touched-set complements. The own 1.1 checks of the
floorplan, the clock tree, the scan shift (with its bad inputs), the four-state reset run, the
clock gate probe, the layout targets and the shift drop passed on this layout, and so did the 1.1
bench and model replay.

Not checked here: sign-off on this layout (the next run), the functional drop, which needs its
power, and DRC.
