=======================
Popayan-PD release 1.0
=======================

Release 1.0 hands the flat ASAP7 block ``popayan_pd`` to chip integration.

A release is named by the commit of its design, not by a tag. The table
below gives every release in one row: the commit its layout and views are
built from, the commit that landed its record (run records and release notes),
and the sign-off runs it rests on. A later release appends its row below the
last.

.. list-table:: Releases
   :header-rows: 1
   :widths: 10 16 16 58

   * - Release
     - Design commit
     - Commit of the record
     - Sign-off runs
   * - 1.0
     - 9ea97c5
     - e819648
     - 033 (``make signoff``, ``SIGNOFF PASS popayan_pd: 28 passed``) and 034
       (``signoff run --release``, ``SIGNOFF PASS popayan_pd: 29 passed``)

Release 1.0 is built from commit 9ea97c5. The commits from there to e819648
change only documents and run records.

The release rests on these runs, each from a clean checkout of 9ea97c5 with
``build/`` linked to an empty folder:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - What was run
     - Result
   * - 033
     - ``make signoff``: the layout from synthesis to GDS, the hand-off
       views with their read-back, the whole sign-off with ``--record``, and
       every project check with its bad inputs
     - ``SIGNOFF PASS popayan_pd: 28 passed``, and every project check and its bad inputs passed (``runs/033_make_signoff.rst``)
   * - 034
     - ``signoff run signoff/popayan_pd.toml --release`` on the same checkout
     - ``SIGNOFF PASS popayan_pd: 29 passed``, nothing open (``runs/034_release.rst``)

Run 033 rebuilt the layout of run 031 byte for byte (``final.gds`` sha256
1df62924...), and run 034 judged those same files.

What is handed over
===================

``make handoff`` writes every view from the routed database into
``build/handoff``, reads each back with the tool an integrator would use, and
lists them with their sizes and sha256 in ``manifest.txt``. The integration
notes describe each view and how to use it.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - View
     - Read back by
   * - ``popayan_pd.gds``
     - KLayout: top cell, outline, layers, only the register-file stubs empty
   * - ``popayan_pd.lef``
     - OpenROAD: one block of the die size with 1,005 signal pins and the
       supply pins on M9
   * - ``popayan_pd_SS.lib``, ``_FF.lib``, ``_TT.lib``
     - OpenSTA: 1,005 pins and 1,984 arcs each
   * - ``popayan_pd.spef``
     - OpenSTA, onto the netlist, with no unannotated loaded net
   * - ``popayan_pd_func.sdc``, ``_capture.sdc``, ``_shift.sdc``
     - OpenSTA, onto the netlist at SS and FF, with no unmatched object
   * - ``popayan_pd_<mode>_<corner>_ports.sdc`` (nine files)
     - OpenSTA, onto the timing model in a one-instance top; for ``func`` and
       ``capture`` every port within 2.4 ps of flat timing
   * - ``popayan_pd.v``, ``popayan_pd_power.v``
     - Yosys: hierarchy check, and every instance on VDD and VSS in the power
       netlist
   * - ``popayan_pd_scan.txt``
     - against the netlist: 16 chains, 14,846 flops and 3 lockup latches in
       order
   * - ``popayan_pd_pins.txt``
     - OpenROAD, against the LEF: every pin on its layer and shape

The source of the design, the testbench, the constraints by mode, the flow and
its ECO stage, the sign-off configuration and the documents are in the
repository at commit 9ea97c5, and the release's records at e819648.

Figures
=======

The README's table of targets gives the figures of run 033. In short: setup
+71.6 ps at SS and hold +9.3 ps at FF in every mode, TNS 0, ``rclk`` insertion
275.5 ps and skew 40.3 ps, static drop 2.20% and 2.23% against 2.4%, 4,000
triangles per 1,000 cycles, and a worst latency of 7 cycles.

Known limitations
=================

- The register-file macros are the kit's abstract stubs. Their GDS cells are
  empty and their timing view is typical only, so every macro path is an
  estimate derated by the kit's own corner ratios, and the chip must place the
  real memories in their place.
- The macros take their group's shift clock in ``shift`` and lose their
  contents.
- The timing models carry no derate on clock-to-output arcs and no clock
  reconvergence credit, and model the functional modes only. The integration
  notes give the derate to apply and the pessimism of the ports-only
  constraints.
- The mode constraints name the slow library in their driving cells, so they
  read only where that library is loaded.
- Hold at FF has +9.3 ps after the 8 ps uncertainty. Flat timing at the top
  may lose some of it.
- A batch's last triangle can wait past the ten-cycle latency bound while the
  count unit holds its close (the interface specification, section Latency).
- A stray release of an open batch from an engine the batch did not touch is
  not detected, as the interface specification states.

What was not checked
====================

- Sign-off's DRC draws 55 of the die's 273 windows a run. Run 033 and seeds 1
  to 4 together checked about 147 windows, counted from the cells in each
  window file and so good to within a few. The others were not checked.
- LVS traced metal and vias to the cells' pins. No devices were extracted,
  since the kit has no LVS deck, and the macros were taken as their LEF pins.
- Sign-off's mutant run keeps three survivors (12, 23 and 101). They are caught
  only by the project's clock-gate probe, which runs in the project's simulator
  on the RTL and not on a netlist.
- The reference model replays the bench's logs without timing, so it cannot
  tell a dropped return followed by an empty close of the same number from a
  merge.
- Current density is not judged, since the kit's LEF gives no limit.
- The project's own IR checks take M8 and M9 at the flow's extraction values,
  where sign-off gives them M7's sheet resistance, so their top-metal drop is
  somewhat lower than sign-off's network would give. Run 035 ran them again on
  the same layout at sign-off's 0.40 ohm a square: 0.85% and 0.83% in ``func``,
  0.24% and 0.25% in ``shift``, against 3%.
- Glitch power is left out, since the workload runs without cell delays.
