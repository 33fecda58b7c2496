============================
Popayan-PD integration notes
============================

Popayan-PD is a flat hard block of about 51,000 cells and 13 SRAM macros,
clocked at 1.1 GHz on ``rclk``, with its register port on a 200 MHz ``cfg_clk``.
It sits between the four geometry lanes, which feed it from the south, and the
six raster engines, three on each side. These notes give what the chip must
provide and what it receives. The ports and their protocols are in the
Popayan-PD interface specification.


Pins
====

The outline is a 1.6 to 1 rectangle with its long edges north and south.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins, in order
   * - south
     - lanes 0 and 1, then ``ret_valid`` and ``ret_batch`` in the middle of
       the edge, then lanes 2 and 3, from west to east
   * - west
     - engines 0, 1 and 2 from south to north, each level with its own queue
       and count macros
   * - east
     - engines 3, 4 and 5 from south to north, mirroring the west side
   * - north
     - register port, resets, test and scan ports, shift clocks and
       ``cfg_clk``, with ``rclk`` in the middle of the edge and each scan
       group's ``scan_in`` and ``scan_out`` bits above its slice

The exact position of every pin is in the pin-order file that the flow writes
for each edge.


Timing at the ports
===================

The budgets are the part of the cycle the chip may use outside the block. They
count from the mean clock arrival at the block's registers, assume a
``BUFx2_ASAP7_75t_R`` driving each input and a 5 fF load on each output, and
hold in ``func`` and ``capture``. The scan ports are timed in ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Ports
     - Input
     - Output
     - Clock
   * - ``lane<i>_valid``, ``lane<i>_data``, ``lane<i>_ready``
     - 500 ps
     - 500 ps
     - ``rclk``
   * - ``eng<e>_credit``, ``eng<e>_rel_valid``, ``eng<e>_rel_batch``
     - 400 ps
     -
     - ``rclk``
   * - ``eng<e>_rec_valid``, ``eng<e>_rec_data``
     -
     - 320 ps
     - ``rclk``
   * - ``ret_valid``, ``ret_batch``
     -
     - 450 ps
     - ``rclk``
   * - ``reg_*``
     - 2.0 ns
     - 2.0 ns
     - ``cfg_clk``
   * - ``scan_in``, ``scan_out``, in ``shift``
     - 2.0 ns
     - 2.0 ns
     - the shift clock of the chain's group

The block's ``rclk`` insertion is at most 350 ps, with skew within 80 ps over
its registers and macro clock pins. The chip balances the neighbours' clocks
against that mean arrival, so the budgets hold at both ends. ``cfg_clk`` is
asynchronous to ``rclk``, and every crossing between them is inside the block.


Resets
======

``rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and each passes
through its own synchronizer inside the block. Each is held low for at least 10
ns while ``rclk`` and ``cfg_clk`` run.

``rst_n`` must be asserted only together with the resets of the geometry lanes
and the engines. Those discard every record, credit and release from before the
reset, and the lanes restart their sequence numbers at 0. Asserted in
mid-traffic on its own, it would leave the neighbours holding credits and
releases that the block no longer knows. ``cfg_rst_n`` may be asserted on its
own at any time. It clears the configuration registers, while the datapath keeps
its copy until the next register write. What each reset does is given in the
interface specification, Resets.


Clocks and test
===============

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``rclk`` 1.1 GHz and ``cfg_clk`` 200 MHz running, shift clocks low
   * - ``shift``
     - 1
     - 1
     - ``shift_clk0`` to ``shift_clk3`` running, ``rclk`` and ``cfg_clk`` low
   * - ``capture``
     - 1
     - 0
     - ``rclk`` and ``cfg_clk``, each pulsed on its own

The four shift clocks are four phases of one 200 MHz clock, rising at 0, 1.25,
2.5 and 3.75 ns of its 5 ns period. The test controller must stop ``rclk``,
``cfg_clk`` and all four shift clocks low whenever ``scan_en`` or ``test_mode``
changes. A group clock mux that switches while one of its inputs is high can
otherwise pass a rising edge that neither clock made. In ``test_mode`` the reset
synchronizers are bypassed, so the tester drives the resets directly.


Scan
====

The block has 16 scan chains in four groups of four. Each group is a vertical
slice of the core, numbered 0 to 3 from west to east, and is clocked in shift by
its own shift clock.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Group
     - Shift clock
     - ``scan_in`` bits
     - ``scan_out`` bits
   * - 0
     - ``shift_clk0``
     - 0 to 3
     - 0 to 3
   * - 1
     - ``shift_clk1``
     - 4 to 7
     - 4 to 7
   * - 2
     - ``shift_clk2``
     - 8 to 11
     - 8 to 11
   * - 3
     - ``shift_clk3``
     - 12 to 15
     - 12 to 15

Each group's flops change only on their own shift edge, so no more than a
quarter of the flops switch at once. The chains stay inside their group, their
lengths differ by at most one, and the groups' flop counts differ by at most
one. A chain may invert between ``scan_in`` and ``scan_out``, because the kit's
scan flop has only an inverted output. The chain and group definition, a
hand-off file, lists for each chain its group, shift clock, ports, length, flops
in order, inversion and lockup latches. The SRAM macros and the synchronizers'
first stages are not scanned. The macros take their group's shift clock during
shift, so their contents do not survive it.


Power
=====

The block's grid runs up to M9 and expects to be fed from bumps on one 50 um
grid, with VDD and VSS alternating in a checkerboard. The grid's origin, and the
rail of the bump at that origin, are set in the block's power-grid settings, and
the chip's bumps must lie on that grid. The M8 and M9 straps run under every
bump position. Signals inside the block use M1 to M7.

The layout assumes a VDD bump 25 um west of the die centre, level with it, and
16 um square pads. On the 204.66 by 127.98 um die that gives three rows of four
bumps, at x = 27.3, 77.3, 127.3 and 177.3 um and y = 14.0, 64.0 and 114.0 um,
six of each rail, with VDD at (27.3, 14.0). The sign-off and the own IR check
feed the grid at points on the M9 straps under each pad.

The block uses at most 2.4% static drop per rail at its own peak workload, which
is 3% at 1.25 times that load. The chip's own drop to the bumps adds to this, so
the chip's share must be budgeted on top.


Hand-off views
==============

``make handoff`` builds these views from the routed database into
``build/handoff``, and ``make handoff-check-cases`` shows each of its checks
failing on a spoiled view.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS (``popayan_pd.gds``)
     - the layout, with the kit's cells merged; the register-file macros are
       empty cells of the kit
   * - LEF (``popayan_pd.lef``)
     - outline, pins, and obstructions on M1 to M9 over the whole die
   * - Liberty (``popayan_pd_SS.lib``, ``_FF``, ``_TT``)
     - one timing model per corner, each written with only its corner loaded,
       from the functional constraints without their driving cell
   * - netlist (``popayan_pd.v``, ``popayan_pd_power.v``)
     - the scan-inserted gate-level netlist, without and with supply
       connections
   * - SPEF (``popayan_pd.spef``)
     - extracted parasitics; the kit's extraction rules hold one process
       corner, so one file serves every corner
   * - SDC (``popayan_pd_func.sdc``, ``_shift``, ``_capture``)
     - one self-contained file per mode, read back and checked to time the
       block exactly as the project's constraints do
   * - chain and group definition (``popayan_pd_scan.txt``)
     - the test protocol, groups, shift clocks, chains, inversion and lockup
       latches, traced in the routed layout
   * - pin orders (``popayan_pd_pins.txt``)
     - every pin, edge by edge, with its layer and centre
   * - ``manifest.txt``
     - each file's size and checksum and the commit it was built from

The macros have only a typical timing view, derated for the other corners, so
every timing figure in these views that passes through a macro is an estimate.
The timing models leave out the exceptions that end on internal pins (the
crossing delays and the hold false paths), and the mode SDCs time some ports
against internal register clock pins, which resolve only on the flat netlist
with its SPEF.
Until the block is signed off the views come from the best routed database, and
the README says so.
