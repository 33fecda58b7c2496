Extracted timing and port buffers
=================================

The first complete layout of the 45,309-cell netlist routed clean, but the final timing report
showed hold misses at both corners, and a partial sign-off run then failed the port buffers.

Extracted wires that never reached the timer
--------------------------------------------

.. code-block:: text

   setup_wns_ps_SS 120.1
   hold_wns_ps_SS -29.0
   hold_wns_ps_FF -24.2
   hold_tns_ps_FF -3438.6

The failing ends were register inputs fed from ports, most of them the register port's
``reg_wdata`` into the tile map rows. The final stage had extracted the routed wires, but the timer
takes extracted parasitics only from a SPEF file, so it had timed every wire as ideal: the clock
reached the reference pin of the port delays early and the capturing registers late. The stages
now write the extraction to SPEF and read it back for each loaded corner, and read the constraints
after that, so that the port delays count from the extracted mean clock arrival. The same fault had
made the clock tree check report a routed skew of 84 ps. Both were repeated with the fix:

.. list-table::
   :header-rows: 1

   * - figure
     - ideal wires
     - extracted wires
   * - setup WNS at SS (ps)
     - +120.1
     - +83.4
   * - hold WNS at SS (ps)
     - -29.0
     - +24.7
   * - hold WNS at FF (ps)
     - -24.2
     - +5.5
   * - routed rclk insertion (ps)
     - 243.7
     - 283.8
   * - routed rclk skew (ps)
     - 84.0
     - 49.1

The route stage now also times the extracted layout after detailed routing, and repairs hold once
more, with an incremental route of the new cells, when hold at either corner is under the 5 ps
margin. On the extracted layout sign-off's slack check then passed, with setup slack +98.8 ps and
hold slack +4.8 ps in the functional mode, against +83.4 ps and +5.5 ps in the flow's own report.

Port buffers
------------

.. code-block:: text

   fail port_buffers: 36 ports meet logic with no buffer or pad between: cfg_rst_n, eng0_rel_valid,
   eng1_rel_valid, eng3_rel_valid, eng4_rel_valid and 31 more

Synthesis puts a buffer on every port, but timing repair removes buffers that it does not need for
timing, and took those out. The placement now puts its own buffer on every port, which later
repairs keep. A first try did that after the scan stitch and left 21 ports of ``reg_wdata``
unbuffered, because the timing-driven global placement had already buffered those nets and the
repair after it took the buffers out again. The ports are now buffered before the first global
placement. The scan ports are connected only by the stitch: the stitch puts a buffer of its own
before each ``scan_out`` (the last flop of a chain also feeds its logic), and a second pass buffers
the ``scan_in`` inputs.

.. list-table::
   :header-rows: 1

   * - sign-off item
     - no placement buffers
     - buffered after the stitch
     - buffered before placement
   * - electrical, port_buffers
     - 36 ports fail
     - 21 ports fail
     - pass
   * - slack
     - pass
     - pass
     - pass
   * - setup WNS at SS, flow report (ps)
     - +83.4
     - +73.2
     - +61.9
   * - hold WNS at FF, flow report (ps)
     - +5.5
     - +6.7
     - +5.2
   * - utilization
     - 50.2%
     - 50.5%
     - 50.3%

The partial sign-off run on the last layout passed placement, electrical, slack and routing. It was
run with the layout configuration of the flow and the project's sign-off configuration, in the
build folder, and covered only those groups.

Not checked in these runs: hold and setup in the shift and capture modes, which sign-off times
only once the project's configuration names those modes, and the layout's DRC, LVS and IR drop.
