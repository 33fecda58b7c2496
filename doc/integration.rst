============================
Popayan-PD integration notes
============================

Popayan-PD is a flat hard block of about 59,000 cells (47,553 from synthesis,
the rest scan, clock tree and repair cells) and 13 register-file macros in
ASAP7. The datapath runs on ``rclk`` at 1.1 or 1.2 GHz by the part's
grade, the register port on a 200 MHz ``cfg_clk`` that is asynchronous to it,
and scan shift on four phases of a 200 MHz shift clock. The block sits between the four geometry lanes, which
feed it from the south, and the six raster engines, three on each side. These
notes give what the chip must provide and what it receives. The ports and their
protocols are in the Popayan-PD interface specification.

Every figure that depends on the layout run (die size, pin positions, clock
latencies, drop) is collected in the table of section Layout figures, which
names the run that made it. The other sections give the rules and refer to that
table.


Pins
====

The outline is a 1.6 to 1 rectangle with its long edges north and south. Every
pin is a 0.4 um shape at the die edge, 0.024 um wide on M5 along the north and
south edges and 0.032 um wide on M6 along the west and east edges. Positions
count west to east on the north and south edges and south to north on the west
and east edges. The pin-order file of the hand-off lists every pin with its
layer and centre, and the spans of each group along its edge are given in
Layout figures.

.. list-table:: Port groups by edge
   :header-rows: 1
   :widths: 22 10 8 14 46

   * - Group
     - Edge
     - Layer
     - Positions
     - Order within the group
   * - lane 0, lane 1
     - south
     - M5
     - 1-106, 107-212
     - ``lane<i>_valid``, ``lane<i>_ready``, ``lane<i>_data[0]`` to ``[103]``
   * - batch returns
     - south
     - M5
     - 213-222
     - ``ret_valid``, ``ret_batch[0]`` to ``[8]``
   * - lane 2, lane 3
     - south
     - M5
     - 223-328, 329-434
     - as lanes 0 and 1
   * - engines 0, 1, 2
     - west
     - M6
     - 1-76, 77-152, 153-228
     - ``eng<e>_rec_valid``, ``eng<e>_rec_data[0]`` to ``[63]``,
       ``eng<e>_credit``, ``eng<e>_rel_valid``, ``eng<e>_rel_batch[0]`` to
       ``[8]``
   * - engines 3, 4, 5
     - east
     - M6
     - 1-76, 77-152, 153-228
     - as engines 0 to 2, level with them
   * - scan groups 0 and 1
     - north
     - M5
     - 1-8, 9-16
     - the group's ``scan_in`` and ``scan_out`` pins, above the group's
       slice, in the order of the chain ends (see the pin-order file)
   * - register port
     - north
     - M5
     - 17-89
     - ``reg_req``, ``reg_we``, ``reg_addr[0]`` to ``[5]``, ``reg_wdata[0]``
       to ``[31]``, ``reg_ack``, ``reg_rdata[0]`` to ``[31]``
   * - clocks, resets, test
     - north
     - M5
     - 90-99
     - ``cfg_rst_n``, ``cfg_clk``, ``rclk`` (at the middle of the edge),
       ``rst_n``, ``test_mode``, ``scan_en``, ``shift_clk0`` to ``shift_clk3``
   * - scan groups 2 and 3
     - north
     - M5
     - 100-107, 108-115
     - as scan groups 0 and 1

Each engine's pins are level with its own queue and count macros. The 8 bits
``reg_wdata[31:24]`` are placed but drive nothing inside the block.


Timing at the ports
===================

The budgets are the part of the cycle the chip may use outside the block. They
count from the mean clock arrival at the block's registers, assume a
``BUFx2_ASAP7_75t_R`` driving each input and a 5 fF load on each output, and
hold in ``func`` and ``capture``. The scan ports are timed in ``shift``. Each
``rclk`` budget is a share of the ``rclk`` period, and the interface
specification, section Clock grades, gives its value at each grade.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Ports
     - Input
     - Output
     - Clock
   * - ``lane<i>_valid``, ``lane<i>_data``, ``lane<i>_ready``
     - 55.0%
     - 55.0%
     - ``rclk``
   * - ``eng<e>_credit``, ``eng<e>_rel_valid``, ``eng<e>_rel_batch``
     - 44.0%
     -
     - ``rclk``
   * - ``eng<e>_rec_valid``, ``eng<e>_rec_data``
     -
     - 35.2%
     - ``rclk``
   * - ``ret_valid``, ``ret_batch``
     -
     - 49.5%
     - ``rclk``
   * - ``reg_*``
     - 2.0 ns
     - 2.0 ns
     - ``cfg_clk``
   * - ``scan_in``, ``scan_out``, in ``shift``
     - 2.0 ns
     - 2.0 ns
     - the shift clock of the chain's group
   * - functional ports, in ``shift``
     - 500 ps
     - 500 ps
     - each of the four shift clocks

In ``func`` and ``capture`` the scan ports are also timed on ``rclk`` with 400
ps, because the chains still reach the flops' scan inputs. The minimum budget is
0 everywhere. The specification limits ``rclk`` insertion to 350 ps and its
skew to 80 ps over the registers and macro clock pins, and the chip balances
the neighbours' clocks against the block's mean arrival so that the budgets
hold at both ends. Every crossing between ``rclk`` and ``cfg_clk`` is inside
the block.


Constraints at the top
======================

The block's mode constraints count each budget from a reference register, the
one whose clock arrival is nearest the mean at every corner. That register pin
exists only in the flat netlist. The timing models are written with
``write_timing_model`` in the ``func`` mode, one corner at a time. It keeps arcs
between ports and drops exceptions that end on internal pins. We therefore hand off a third form of the
constraints, one file per mode and corner on the block's ports only
(``popayan_pd_<mode>_<corner>_ports.sdc``). In it each budget is rewritten as a
delay from the clock edge at the block's own clock pin:

- input, maximum: budget plus the late latency of the reference register,
- input, minimum: the early latency,
- output, maximum: budget less the early latency,
- output, minimum: the late latency, negated.

The latencies are those of the routed layout at that corner and are listed in
Layout figures. A lane input of a 1.1 GHz part, for example, gets 500.0 ps plus
the late ``rclk`` latency as its maximum input delay. The ports-only files keep
the clocks, uncertainties, mode settings, drivers, loads and exceptions of the mode
constraints. They leave out the block's derates and name no library in their
driving cells, so they read at any corner.

Each file is checked as it is written. A fresh session times every port of the
flat netlist with the ports-only file and the block's derates, and the slacks
must equal those of the mode constraints when clock reconvergence credit is
left out of both. With that credit, the flat timing is better by up to the
figure in Layout figures, so the plain delays are that much pessimistic.

What each constraint becomes at the top:

.. list-table::
   :header-rows: 1
   :widths: 20 27 23 30

   * - Constraint of the block
     - Timing model
     - Ports-only file
     - What the chip applies
   * - Port budgets from the mean clock arrival, by reference pin
     - Not as budgets. Each input has setup and hold arcs and each output a
       clock-to-output arc against the block's clock pin, with the block's
       insertion inside them.
     - Plain delays from the block's clock pin, per corner.
     - With the model, nothing more. For budgeting the neighbours, the
       ports-only delays of the corner.
   * - ``rst_n`` and ``cfg_rst_n`` bounded to one ``rclk`` period of the
       grade inside, ignoring clock latency, with no hold or removal
     - A setup arc to ``rclk`` and to ``cfg_clk`` respectively, no hold arc.
       The bound itself is met inside and not modelled.
     - Carried unchanged.
     - Both resets are asynchronous in ``func``, since the synchronizers are
       inside. In ``capture``, see Resets.
   * - ``rclk`` and ``cfg_clk`` crossings, one ``rclk`` period of the grade
       both ways ignoring clock latency, no hold check
     - Not present. No port-to-port path crosses.
     - Carried unchanged, as they name only clocks.
     - The chip clocks that drive ``rclk`` and ``cfg_clk`` are asynchronous.
       Timing the block flat, the chip applies the same two maximum delays and
       two hold false paths between those clocks, not
       ``set_clock_groups -asynchronous``, which would drop the bound.
   * - Derates, 0.95 early and 1.05 late on every cell and net, and the macro
       derates of each corner
     - Setup and hold arcs hold them. Clock-to-output arcs hold no on-chip
       variation, so outputs time about 5% fast through the model.
     - Left out.
     - ``set_timing_derate -early -cell_delay 0.95`` and
       ``set_timing_derate -late -cell_delay 1.05`` on the model's cell.
       With them, every port times within a few picoseconds of the flat
       timing (Layout figures). Timed flat, the block takes the derates from
       the mode constraints.
   * - Mode settings on ``test_mode``, ``scan_en`` and the clocks
     - Written in ``func`` only. ``test_mode``, ``scan_en`` and the shift
       clocks have no arcs. Capture's port timing equals func's. There is no
       model of ``shift``.
     - One file per mode.
     - ``shift`` is timed on the flat netlist with its parasitics and the
       ``shift`` mode constraints, or against the ports-only budgets.
   * - Driving cell and load on every port
     - Written without drivers, which the model would count into every arc.
     - Carried, as the assumption of the budgets.
     - The real drivers and loads replace them.

Two limits remain. The mode constraints name the slow library in their driving
cells, so they read only in a session that has the SS corner loaded, as they
were written. Also, ``scan_out[4]`` to ``scan_out[7]`` are driven from
``cfg_clk`` flops but budgeted on ``rclk`` in ``func`` and ``capture``. On that
crossing the bound ignores clock latency, which in the mode constraints also
drops the reference latency, while the ports-only delay keeps it. Through the
ports-only file these four outputs therefore time better by the early ``rclk``
latency. They carry no meaning outside ``shift``, and in ``shift`` they agree.


Resets
======

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each passes
through its own synchronizer inside the block and must be held low for at
least 10 ns while ``rclk`` and ``cfg_clk`` run.

``rst_n`` must be asserted only together with the resets of the geometry lanes
and the engines. Those discard every record, credit and release from before the
reset, and the lanes restart their sequence numbers at 0. Asserted alone in
mid-traffic, it would leave the neighbours holding credits and releases that
the block no longer knows.

``cfg_rst_n`` may be asserted on its own at any time. It then does the
following:

- The configuration registers return to their reset values.
- The datapath keeps its copy of the configuration and goes on with it until
  the next register write, which copies the configuration as it then stands.
  A read copies nothing.
- ``ERROR[1:0]`` and ``STATUS`` do not change. From revision 1.1 the holds
  that ``ERROR[2]`` has collected on the ``cfg_clk`` side are cleared, and a
  hold still pending on the ``rclk`` side arrives with the next access.
- An access under way is not acknowledged. The master drops ``reg_req`` and
  may start it again from the first cycle after the reset ends. A master that
  ``cfg_rst_n`` does not reset may instead hold ``reg_req``, and the access
  then completes once the synchronized reset has ended.

The interface specification, section Resets, gives the whole behaviour.

In ``test_mode`` the synchronizers are bypassed and each reset takes effect at
the first rising edge of its clock after the port changes. The block holds its
own path from each reset pin within one ``rclk`` period (909.1 ps, or 833.3 ps
in the 1.2 GHz grade), so in ``capture`` a reset change must reach the block's
pin at least that long before the clock edge that is to see it, or be made
while the clocks are stopped.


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
     - ``rclk`` at the grade's 1.1 or 1.2 GHz and ``cfg_clk`` 200 MHz
       running, shift clocks low
   * - ``shift``
     - 1
     - 1
     - ``shift_clk0`` to ``shift_clk3`` running, ``rclk`` and ``cfg_clk`` low
   * - ``capture``
     - 1
     - 0
     - ``rclk`` and ``cfg_clk``, each pulsed on its own or both running,
       shift clocks low

The four shift clocks are four phases of one 200 MHz clock. Each has a 5 ns
period and is high for 2.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Clock
     - Rises at
     - Clocks in ``shift``
   * - ``shift_clk0``
     - 0 ns
     - scan group 0
   * - ``shift_clk1``
     - 1.25 ns
     - scan group 1, with the ``cfg_clk`` flops and their lockup latches
   * - ``shift_clk2``
     - 2.5 ns
     - scan group 2
   * - ``shift_clk3``
     - 3.75 ns
     - scan group 3

Every clock of the block must be stopped low whenever ``scan_en`` or
``test_mode`` changes. That is ``rclk``, ``cfg_clk`` and all four shift clocks,
each with its last edge a falling one before the change and none until after
it. A group clock mux that switches while one of its inputs is high passes a
rising edge that neither clock made, and the group's flops shift once more. The
flow builds the ``scan_en`` and ``test_mode`` trees to settle within one
``rclk`` period, so the first clock edge after a change should come at least
one ``rclk`` period later at the block's pins.

.. list-table:: Mode changes
   :header-rows: 1
   :widths: 22 78

   * - Change
     - Sequence
   * - ``func`` to ``shift``
     - Stop ``rclk`` and ``cfg_clk`` low, raise ``test_mode`` and ``scan_en``,
       then start the shift clocks.
   * - ``shift`` to ``capture``
     - Stop the four shift clocks low, lower ``scan_en``, then pulse ``rclk``
       and ``cfg_clk``.
   * - ``capture`` to ``shift``
     - Stop ``rclk`` and ``cfg_clk`` low, raise ``scan_en``, then start the
       shift clocks.
   * - ``shift`` or ``capture`` to ``func``
     - Stop every clock low, lower ``scan_en`` and ``test_mode``, then start
       ``rclk`` and ``cfg_clk``.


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
in order, inversion and lockup latches.

The register-file macros and the synchronizers' first stages are not scanned.
The macros hang on the register clock tree below the group muxes, so in
``shift`` they take their group's shift clock and lose their contents. A test
that reads them must write them first, after the last shift.


Power
=====

The block's grid runs up to M9 and is fed from bumps on one 50 um grid, with VDD
and VSS alternating in a checkerboard, so the bumps of one rail are 70.7 um
apart on the diagonals. The grid assumes that a VDD bump lies 25 um west of the
die centre, level with it, that the pads are 16 um square, and that the block
is placed unrotated and unmirrored. The chip's bumps must lie on that grid. The
M8 and M9 straps have a 6.25 um pitch, which divides the bump pitch, and each
bump lies midway between a VSS and a VDD strap, so every pad covers three M9
straps of each rail. Signals inside the block use M1 to M7.

On the die of Layout figures this gives three rows of four bumps, six of each
rail:

.. list-table:: Bump sites and rails
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - y \\ x (um)
     - 27.33
     - 77.33
     - 127.33
     - 177.33
   * - 113.99
     - VDD
     - VSS
     - VDD
     - VSS
   * - 63.99
     - VSS
     - VDD
     - VSS
     - VDD
   * - 13.99
     - VDD
     - VSS
     - VDD
     - VSS

The sign-off IR analysis and the project's own IR check feed each bump through
points on the three M9 straps of its rail under the pad, up to five points a
strap (84 for VDD and 90 for VSS in all).

The specification allows the block 3% static drop per rail at 1.25 times each
mode's peak load, which is 2.4% (15.1 mV at the SS supply of 0.63 V) at the
peak itself. That share is measured from the bump feed points, so it covers the
block's grid alone. In the chip the drop of the package, the bumps and the
chip's own routing to them adds to it at every cell of the block, so a limit
that the chip sets for the whole supply path is shared between the levels. The
chip's share at the block's bumps is its limit less the block's drop. The
block's measured drop (Layout figures) is within its share, with the macros at
their Liberty power, which is above the specification's figures. The chip can
budget its own share against that measured drop or against the full 2.4%.


Hand-off views
==============

``make handoff`` builds these views from the routed database into
``build/handoff``, reads each one back, and writes the manifest.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS (``popayan_pd.gds``)
     - the layout, with the kit's cells merged. The register-file macros are
       empty cells of the kit
   * - LEF (``popayan_pd.lef``)
     - outline, pins with VDD and VSS on their M9 straps, and obstructions on
       M1 to M9 over the whole die
   * - Liberty (``popayan_pd_SS.lib``, ``_FF``, ``_TT``)
     - one timing model per corner, each written with only its corner loaded,
       from the ``func`` constraints without their driving cells
   * - netlist (``popayan_pd.v``, ``popayan_pd_power.v``)
     - the scan-inserted gate-level netlist, without and with supply
       connections
   * - SPEF (``popayan_pd.spef``)
     - extracted parasitics. The kit's extraction rules hold one process
       corner, so one file serves every corner
   * - mode constraints (``popayan_pd_func_1100.sdc``, ``_1200``, and the same
       for ``shift`` and ``capture``)
     - one self-contained file per mode and grade for the flat netlist, read
       back and checked to time the block exactly as the project's
       constraints do
   * - ports-only constraints (``popayan_pd_func_1200_SS_ports.sdc`` and the
       other 17)
     - one file per mode, grade and corner on the block's ports only, as in
       Constraints at the top
   * - chain and group definition (``popayan_pd_scan.txt``)
     - the test protocol, groups, shift clocks, chains, inversion and lockup
       latches, traced in the routed layout
   * - pin orders (``popayan_pd_pins.txt``)
     - every pin, edge by edge, with its layer and centre
   * - spare-cell list (``popayan_pd_spares.txt``)
     - every spare cell with its master and lower-left corner in um
   * - ``readback.txt``
     - one line for each view read back, as below
   * - ``manifest.txt``
     - each view's size and checksum and the commit it was built from

Each view is read back by the tool that an integrator would use for it, and
``make handoff`` fails if any read fails or finds an unexpected count.

.. list-table:: Read-back
   :header-rows: 1
   :widths: 22 18 60

   * - View
     - Reader
     - Passes when
   * - GDS
     - KLayout
     - the only top cell is ``popayan_pd``, its box is the abstract's
       outline, every metal layer of the abstract has shapes, and the only
       empty cells are the register-file stubs
   * - LEF, pin orders
     - OpenROAD, fresh database
     - one BLOCK cell of the die's size, every port of the pin orders as a
       pin with its direction, VDD and VSS with M9 shapes, and each pin centre
       of the pin orders inside a shape of that pin on its layer
   * - Liberty
     - OpenSTA
     - the file reads with no message, every port is a pin, every output has
       a clock-to-output arc, and every input has a setup arc except the
       clocks, the inputs held in ``func`` and the inputs that drive nothing
   * - netlists
     - Yosys
     - the hierarchy check passes against the kit's cells as black boxes
       (with supply pins for the power netlist), the port bits match, both
       hold the same cells, and every instance of the power netlist has VDD
       and VSS
   * - SPEF
     - OpenSTA, with the netlist
     - it reads with no message, and every driver without parasitics drives
       no load
   * - mode constraints
     - OpenSTA, with the netlist
     - each reads with no message at SS and FF and makes its mode's clocks
   * - ports-only constraints
     - OpenSTA, with the model of the corner in a one-instance top
     - each reads with no message. For ``func`` and ``capture``, with the
       derate of Constraints at the top on the model, every port within a
       single clock times within 5 ps of the flat timing
   * - chain and group definition
     - against the netlist
     - each chain's flops exist with the listed cells and are connected in
       the listed order from ``scan_in`` to ``scan_out``, with the listed
       lockup latches and inversion
   * - spare-cell list
     - against the netlist and the LEF
     - each spare exists as its listed master inside the outline, every input
       is on a listed tie cell, and no output has a load
   * - pins against 1.0
     - the routed DEF
     - pins, pin order and the power grid's feed points equal those of the 1.0
       layout, as the floorplan check's ``frozen-pins`` item compares them

``make handoff-check-cases`` shows every check made as a view is written or
read back failing on a spoiled view.

The macros have only a typical timing view, derated for the other corners, so
every timing figure in these views that passes through a macro is an estimate.
Until the block is signed off the views come from the best routed database, and
the README says so.


Release 1.1 added cells to the 1.0 layout and kept its pins, pin order,
outline and supply pins. Its views were written from the 1.1 database and read
back in the same way. Its chain and group definition lists 14,850 flops and 4
lockup latches, chains of 928 and 929 flops, and its ports-only constraints took
``rclk`` latencies within 0.01 ps of those of 1.0 (run 037). The views of 1.0
and 1.1 are rebuilt from commit 29dca8d, as the release notes describe. The
2.0 definition lists the same 14,850 flops in chains of 928 and 929, with 3
lockup latches (run 052).


Release 2.0
===========

Release 2.0 is a new layout of the 1.1 function, signed off at both ``rclk``
grades, 1.1 and 1.2 GHz. For the chip it changes little:

- The LEF keeps the outline, the pins with their layers and shapes, and the pin
  order of 1.0. The pin spans of Layout figures, the supply pins and the bump
  sites of section Power still hold, so the block drops into the same place.
- The constraints come in two grades. The mode constraints and the ports-only
  constraints are handed off for 1.1 GHz and for 1.2 GHz, and the chip uses
  the set of the grade it times. Each set carries its grade's ``rclk`` period,
  port budgets and bounds, and the ports-only files the new layout's latencies.
- The spare-cell list is a new hand-off view. It gives every spare cell with
  its master and location. The spare cells have their inputs tied off, lie
  outside the scan chains and clock trees, and are not counted among the
  design's cells. A later fix can wire them by a change of metal alone.
- The Liberty models, one per corner, are written from the new layout. Their
  pins are those of 1.0.

The netlists, SPEF, GDS, chain and group definition and pin orders are written
from the new layout in the same form as before. Nothing else changes for the
integrator: function, ``ID``, ports, protocols, resets, clocks, test sequences,
scan groups and the bump grid are those of 1.1.

The drop at the block's bumps is 2.18% on VDD and 2.19% on VSS at 1.2 GHz
(105.5 mW) and 2.00% and 2.01% at 1.1 GHz (96.9 mW), by sign-off at each
grade's peak workload (run 052). The chip budgets its share of the supply path
against the figure of the grade it ships, or against the full 2.4%.

The constraints of the two grades differ only in the ``rclk`` period, its port
budgets and the bounds that follow the period. The clock latencies, the clock
reconvergence credit and the timing models are the same for both, since they
come from one layout. The spare-cell list holds 264 cells in 24 groups of
eleven, one of each of INVx1, INVx2, BUFx2, BUFx4, NAND2xp5, NOR2xp33,
AOI22xp5, OAI22xp5, AO22x1 (the kit has no two-input mux, so AO22x1 stands for
it), the non-scan flop DFFHQNx1 and the tie cell TIELOx1 that holds the
group's inputs low, the flop's clock and data among them. A fix that uses the
spare flop must connect its clock to a leaf of the tree and time it.


Release 2.1
===========

Release 2.1 adds the extra-credit guard to the 2.0 layout as a change of metal
alone, made with the spare cells of 2.0. The interface specification, sections
Extra credit and Revisions, gives what software and the engines see:

- ``ERROR[3]`` reports a credit that an engine returns while the block holds
  all 8 of its credits, and the credit is dropped, so a count never passes 8.
  Only ``rst_n`` clears the bit.
- ``ID`` reads 0x50440102 (revision 1.2) at both grades. Software reads it to
  know that ``ERROR[3]`` exists.
- ``reg_ack`` falls by the fourth ``cfg_clk`` edge of an ``rst_n`` reset even
  while the master holds ``reg_req`` after the acknowledge, and stays low until
  the reset ends. An access still requested then completes again after the
  fresh copy. 2.0 kept ``reg_ack`` high until ``reg_req`` fell.

For the chip the block is the 2.0 block with new metal:

- The LEF is the 2.0 abstract byte for byte, so the outline, pins, pin order,
  supply pins and bump sites of 2.0 hold.
- The Liberty models, the mode and ports-only constraints, the netlists and
  the SPEF are written again from the 2.1 layout, in the same form and for the
  same grades. The two new clock sinks and the new wires move their clock
  latencies by 1.4 ps at most against section Layout figures, as the table
  below gives.
- The chain and group definition is that of 2.0. The two new flops are in no
  chain.
- The spare-cell list gives each spare as free or used. 44 of the 264 are
  used, and 220 remain free for a later change.
- The change list (``popayan_pd_changes.txt``) is a new hand-off file. It names
  each spare cell used with its connections, and each existing pin that moved
  to a new net.

A layer-by-layer comparison of the 2.0 and 2.1 GDS files
(``popayan_pd_masks.txt``) finds these layers changed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layers
     - 2.1 against 2.0
   * - M2, M3, M4, M5, M6, M7 and V1 to V6
     - changed, new masks
   * - every base layer (wells, diffusion, gate, implants, threshold layers),
       V0, M1, V7, M8, V8, M9, pins and labels
     - the same

A 2.0 wafer held before M2 can therefore be finished as 2.1 with twelve new
masks. The comparison flattens each layer of both files, merges it and takes
the difference (``checks/gds_compare``).

Figures of the 2.1 layout that differ from those of 2.0, from the hand-off
views of run 060 and its sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - Value
     - Source
   * - ``rclk`` reference latency, early and late (ps)
     - SS 209.0 and 247.2, FF 134.7 and 157.2, TT 160.5 and 188.6
     - ports-only constraints, run 060
   * - ``cfg_clk`` reference latency, early and late (ps)
     - SS 140.3 and 168.4, FF 88.2 and 104.1, TT 106.3 and 126.7
     - ports-only constraints, run 060
   * - ``rclk`` sinks, insertion and skew at SS
     - 14,638 sinks, 265.6 ps and 38.0 ps
     - clock tree check, run 060
   * - setup WNS at SS, ``func``
     - +70.2 ps at 1.1 GHz, +20.1 ps at 1.2 GHz
     - sign-off, run 060

The shift clocks' latencies and the drop at the bumps are those of 2.0.

Production test of ERROR[3]
---------------------------

The two flops behind ``ERROR[3]`` are not scanned, so scan cannot load the
sticky flop or observe it, and only ``rst_n`` gives it a known state. These
faults are therefore not covered by scan patterns:

- every stuck-at fault of the six engines' extra-credit terms (a NOR2xp33 and
  an INVx2 per engine, in spare groups 0, 12, 18, 5, 17 and 23), of the four
  AO22x1 of the west and east sides (groups 13, 19, 16, 22) and the BUFx4 of
  group 22,
- every stuck-at fault of the set term (AO22x1), the sticky flop's next-state
  gate (AOI22xp5) and the sticky flop (DFFHQNx1), all in group 14,
- every stuck-at fault of the capture flop's hold mux (AOI22xp5) and the
  capture flop (DFFHQNx1) in group 15, and of the input of group 20's NOR2xp33
  that the capture flop drives.

The gated credit of each engine (an INVx1 and a NAND2xp5 per engine) feeds
the scanned credit counters, and the read-data gates of ``ERROR[3]`` and
``ID`` feed the scanned read-data flops, so scan covers those.

A functional pattern covers the rest, engine by engine, at the test clock
rates of ``func``:

1. Assert ``rst_n`` and ``cfg_rst_n``, release them, and wait for the first
   configuration copy and the macro clear (lanes ready).
2. Read ``ERROR``. Bit 3 must be 0.
3. With no record sent, pulse ``eng<e>_credit`` for one ``rclk`` cycle. The
   count is 8, so the credit is extra.
4. Read ``ERROR``. Bit 3 must be 1, and ``ID`` must read 0x50440102.
5. Repeat from step 1 for the next engine.

Each engine's term is then seen to set the bit, and the bit to read 0 after
reset. The 2.1 testbench runs this pattern for every engine.


Layout figures
==============

These figures come from the routed layout of release 2.0 (run 051), which the
whole sign-off run 052 rebuilt byte for byte, from that run's sign-off and own
checks at both grades, and from the hand-off views that it wrote. The pins and
feed points equal those of 1.0 (``frozen-pins``), so the pin spans are those
that 1.0 and 1.1 had. The figures of 1.0 and 1.1 stand in these notes at commit
29dca8d.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Value
     - Source
   * - die
     - 204.660 by 127.980 um
     - run 052
   * - pin spans, south edge (x, um)
     - lane 0 43.45 to 71.96, lane 1 72.25 to 100.81, returns 101.10 to
       103.55, lane 2 103.84 to 132.54, lane 3 132.68 to 161.24
     - pin orders, run 052
   * - pin spans, west and east edges (y, um)
     - engines 0 and 3 2.58 to 35.54, engines 1 and 4 45.78 to 78.74,
       engines 2 and 5 93.07 to 125.90
     - pin orders, run 052
   * - pin spans, north edge (x, um)
     - scan group 0 30.49 to 58.76, scan group 1 76.52 to 78.54, register
       port 82.81 to 100.14, ``cfg_rst_n`` 100.33, ``cfg_clk`` 100.57,
       ``rclk`` 102.35, ``rst_n`` 105.95, ``test_mode`` 106.91, ``scan_en``
       107.87, ``shift_clk0`` to ``shift_clk3`` 108.83 to 111.71, scan group 2
       115.98 to 118.09, scan group 3 145.60 to 147.61
     - pin orders, run 052
   * - ``rclk`` insertion and skew at SS, registers and macro clock pins
     - 265.5 ps and 38.2 ps
     - clock tree check of each grade, run 052
   * - ``rclk`` reference latency, early and late (ps)
     - SS 207.9 and 247.9, FF 134.4 and 157.6, TT 160.1 and 189.3
     - ports-only constraints, run 052
   * - ``cfg_clk`` reference latency, early and late (ps)
     - SS 141.7 and 167.5, FF 88.5 and 103.4, TT 107.1 and 125.9
     - ports-only constraints, run 052
   * - ``shift_clk0`` reference latency, early and late (ps)
     - SS 204.2 and 241.6, FF 133.6 and 156.0, TT 158.1 and 186.0
     - ports-only constraints, run 052
   * - ``shift_clk1`` reference latency, early and late (ps)
     - SS 226.2 and 267.2, FF 144.2 and 167.9, TT 173.0 and 202.8
     - ports-only constraints, run 052
   * - ``shift_clk2`` reference latency, early and late (ps)
     - SS 186.4 and 222.9, FF 119.4 and 140.3, TT 142.7 and 169.3
     - ports-only constraints, run 052
   * - ``shift_clk3`` reference latency, early and late (ps)
     - SS 203.6 and 240.2, FF 131.3 and 152.9, TT 156.5 and 183.5
     - ports-only constraints, run 052
   * - clock reconvergence credit that the ports-only files lack, at most
     - ``func`` and ``capture`` SS 21.9, FF 13.1, TT 16.3 ps, ``shift`` SS
       29.1, FF 17.2, TT 21.4 ps, at both grades
     - ports-only constraints, run 052
   * - ports through the timing model with the derate, largest difference
       from the flat timing
     - SS 3.1, FF 2.4, TT 2.6 ps (``func`` and ``capture``, 992 ports, both
       grades)
     - read-back, run 052
   * - timing models
     - 1005 pins and 1984 arcs at each of SS, FF and TT
     - read-back, run 052
   * - static drop at the peak workload, sign-off
     - 1.2 GHz: 2.18% on VDD and 2.19% on VSS (13.7 and 13.8 mV) at 105.5 mW;
       1.1 GHz: 2.00% and 2.01% (12.6 and 12.7 mV) at 96.9 mW; against 2.4%,
       with the macros' Liberty power
     - sign-off, run 052
   * - static drop, project's own IR check, at 1.25 times the load
     - ``func`` peak with the specification's macro power scaled to the
       grade, 1.2 GHz 1.08% on VDD and 0.92% on VSS, 1.1 GHz 0.99% and
       0.84%; ``shift`` 0.28% and 0.26%; against 3%
     - own IR check, run 052
   * - spare cells
     - 264 in 24 groups of eleven, apart from 59,492 design cells (0.44%)
     - layout targets, run 052