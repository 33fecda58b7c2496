===================
Popayan-PD releases
===================

Each release hands the flat ASAP7 block ``popayan_pd`` to chip integration.
Release 1.1 added the close-held bit, ``ERROR[2]``, as a functional change on
the routed layout of release 1.0. Both stay buildable and signed off from
commit 29dca8d. The main line after that commit holds the 1.1 function in its
RTL and lays it out anew for release 2.0, the 1.2 GHz grade.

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
   * - 1.1
     - fb1a69b
     - c07dc58
     - 037 (``make signoff`` of 1.0 and 1.1, ``SIGNOFF PASS popayan_pd: 28
       passed`` and ``SIGNOFF PASS popayan_pd_1_1: 29 passed``)
       and 038 (``signoff run --release`` of both, ``SIGNOFF PASS popayan_pd:
       29 passed`` and ``SIGNOFF PASS popayan_pd_1_1: 30 passed``)
   * - 2.0
     - c01b99e
     - 4092a87
     - 052 (``make signoff`` at both grades, ``SIGNOFF PASS popayan_pd: 28
       passed`` and ``SIGNOFF PASS popayan_pd_1200: 28 passed``), 054
       (``signoff run --release`` of both, ``SIGNOFF PASS popayan_pd: 29
       passed`` and ``SIGNOFF PASS popayan_pd_1200: 29 passed``) and 053 (DRC draws
       over the die)

Release 2.0 was first recorded at design commit e17c153 (runs 048 to 050),
whose spare groups had no flop. Commit c01b99e puts the flop into every group
and replaces it, and the views of e17c153 are not handed off.



Figures of releases 1.0 and 1.1
===============================

These figures come from run 037, whose record gives the commits. Timing
is at SS 0.63 V 100 C with 5% OCV, hold also at FF. Sign-off times the block flat, since it is one level, so timing
across a hierarchy does not apply.

.. list-table::
   :header-rows: 1
   :widths: 26 18 20 20 16

   * - target (specification)
     - limit
     - 1.0
     - 1.1
     - source
   * - setup, ``func`` and ``capture``, SS
     - 909.1 ps period, 30 ps uncertainty
     - WNS +71.6 ps, TNS 0
     - WNS +36.6 ps, TNS 0
     - sign-off slack
   * - hold, ``func`` and ``capture``, FF
     - 8 ps uncertainty
     - WNS +9.3 ps, TNS 0 (SS +31.7 ps)
     - WNS +9.3 ps, TNS 0 (SS +31.7 ps)
     - sign-off slack
   * - setup and hold, ``shift``
     - 5 ns, 30 and 8 ps uncertainty
     - setup +256.7 ps (SS), hold +9.3 ps (FF)
     - setup +183.8 ps (SS), hold +9.3 ps (FF)
     - sign-off slack
   * - ``rclk`` insertion
     - at most 350 ps
     - 275.5 ps
     - 275.5 ps
     - clock tree check
   * - ``rclk`` skew
     - at most 80 ps
     - 40.3 ps
     - 40.3 ps
     - clock tree check
   * - starting utilization
     - 46%
     - 45.94%
     - 45.94%
     - layout target check
   * - SLVT share of cells
     - at most 32%
     - 4.2%
     - 4.2%
     - layout target check
   * - hold buffers, share of cell area
     - under 10%
     - 2.97% (3.27% with every delay cell)
     - 2.97% (3.27%)
     - layout target check
   * - static IR drop, func, at the peak workload
     - 2.4% per rail (3% at 1.25 times)
     - 2.20% VDD, 2.23% VSS at 97.2 mW, with the macros' Liberty power
     - 2.20% VDD, 2.23% VSS at 97.2 mW
     - sign-off ir
   * - static IR drop, func, 1.25 times the peak
     - 3% per rail
     - 0.85% VDD, 0.83% VSS, with the specification's macro power
     - 0.85% VDD, 0.83% VSS
     - own IR check
   * - static IR drop, shift, 1.25 times the random fill
     - 3% per rail
     - 0.24% VDD, 0.25% VSS
     - 0.24% VDD, 0.25% VSS
     - own IR check
   * - throughput, workload run
     - at least 4000 triangles per 1000 cycles
     - 4000
     - 4000, ``ERROR[2]`` clear
     - bench ``workload``
   * - latency, port to engine record
     - at most 10 cycles
     - 7 cycles worst
     - 7 cycles worst
     - bench ``latency``
   * - coverage of lines and branches
     - 90%
     - 100% and 100%
     - 100% and 100%
     - sign-off coverage
   * - mutants caught, all and control
     - 85% and 70%
     - 93.3% and 95%
     - 93.3% and 95%
     - sign-off mutants
   * - die area (locked goal)
     - at most 26,200 um2
     - 26,192 um2
     - 26,192 um2
     - sign-off goals
   * - cell count
     - about 51,000
     - 47,791 (synthesis), 47,720 at sign-off
     - those of 1.0 and 46 added (47,632 in the patched RTL's own synthesis,
       the equivalence reference)
     - synthesis, sign-off size and frozen
   * - cells moved, resized, removed (1.1 goals)
     - 0 each
     -
     - 0, 0, 0
     - sign-off frozen
   * - cells added, nets rerouted (1.1 goals)
     - at most 60 and 150
     -
     - 46 and 122
     - sign-off frozen
   * - router DRC
     - none
     - 0 violations
     - 0 violations
     - sign-off routing
   * - DRC and LVS
     - no class beyond a stock block's
     - DRC pass on 55 windows, LVS 7 of 7 items
     - DRC pass on 55 windows (124,799 markers in 15 stock-block rules), and
       on all 273 windows over 66 draws (runs 039 and 040), LVS 7 of 7 items
     - sign-off drc and lvs

The cell count is set by ``SKID_DEPTH`` 10, the largest depth the specification
allows. The gap of about 3,200 cells to 51,000 is reported, not filled.


Rebuilding releases 1.0 and 1.1
===============================

Releases 1.0 and 1.1 are built from commit 29dca8d, the last commit that holds
them both. ``make`` on the main line builds neither. Its RTL holds the 1.1
function, and the 1.1 change list, its make rules and its sign-off
configuration have left the tree. The rebuild takes its own checkout of
29dca8d, either a worktree of this repository or a clean clone checked out at
that commit:

::

   $ git worktree add <folder> 29dca8d
   $ cd <folder>
   $ make signoff

A new checkout has no ``build/``, so the build starts empty. ``build/`` may
instead be linked to an empty folder elsewhere, as in run 037.

``make signoff`` there builds 1.0 from synthesis, signs it off and runs its own
checks, and then makes 1.1 on the 1.0 database and signs it off with its own
checks, as in run 037. The checkout holds the limits file of those releases,
``signoff/popayan_pd.limits.toml`` (sha256
cebdeec79be7e7fe55425dfbbede439701e424990cf78c14770537cdc9e956cc). Sign-off's
lock check compares the checkout with those locked limits alone, so only that
file may stand beside the checkout as the lock. The locked limits of 2.0 add
the file of the 1.2 GHz grade, which the 29dca8d checkout lacks, so its lock
check fails against them.

A clean checkout of 29dca8d, with only those locked limits beside it, ran
``make signoff`` in 86 minutes on a machine shared with other runs (run 055,
recorded on the main line):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Result
   * - 1.0
     - ``SIGNOFF PASS popayan_pd: 28 passed``, every own check and bad input
       passed, ``final.gds`` byte-identical to that of runs 037 and 038
       (sha256 1df62924...)
   * - 1.1
     - ``SIGNOFF PASS popayan_pd_1_1: 29 passed``, every own check and bad
       input passed, ``final.gds`` byte-identical to that of runs 037 and 038
       (sha256 579649f6...)


Release 2.0
===========

What changed and why
--------------------

A faster part runs ``rclk`` at 1.2 GHz. Release 2.0 is a new layout of the 1.1
function that closes at 833.3 ps and is signed off at both grades, each with
its own configuration: ``signoff/popayan_pd.toml`` at 1.1 GHz under the
specification's limits, and ``signoff/popayan_pd_1200.toml`` at 1.2 GHz under
the grade's limits. The plan, section Release 2.0, gives the job, and the
design review rows 27 to 31 the faults found in its plan.

- The close-held change of 1.1 is merged into ``rtl/``, ``tb/`` and
  ``model/``, and its bench runs are the run list of ``design.json``.
- The outline, pins, pin order and bump feed points are those of 1.0, and the
  floorplan check and the hand-off read-back compare them with 1.0's.
- The constraints take the ``rclk`` period and its port budgets from one grade
  variable, and the hand-off carries both grades' constraints.
- The power grid gives the far rail every second M8 strap at the four corner
  queue macros (run 041), which brought the drop at 1.2 GHz under the limit.
- The layout places 264 spare cells in 24 groups, a non-scan flop in each,
  listed in a hand-off view, and removes cells that repair leaves driving
  nothing.

Runs
----

Run 052 was made in a clean clone with an empty ``build/``, beside the locked
limits, so sign-off compared the lock. Run 054 used the files of that clone,
and run 053 a working copy at that commit whose layout was the same
``final.gds`` (sha256 bba34d4b...). Runs 045 and 047 to 050 judged the earlier
layout without spare flops.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - What was run
     - Result
   * - 051
     - the spare flop tied with the other spare inputs, and the layout made
       again from run 045's placement
     - routed clean, setup +32.0 ps and hold +10.6 ps in the flow's timing,
       264 spare cells (``runs/051_spare_flop.rst``)
   * - 052
     - ``make signoff`` of a clean clone at the design commit
     - ``SIGNOFF PASS popayan_pd: 28 passed`` and ``SIGNOFF PASS
       popayan_pd_1200: 28 passed``, every project check and its bad inputs
       passed, lock compared (``runs/052_make_signoff_release.rst``)
   * - 053
     - sign-off's DRC with the 36 draws of run 048 and one more seed,
       screened again on this layout (``make drc-draws``)
     - every draw passed; all 273 windows drawn over 37 draws, no marker
       outside the stock-block rules (``runs/053_drc_draws.rst``)
   * - 054
     - ``signoff run --release`` of both configurations
     - ``SIGNOFF PASS popayan_pd: 29 passed`` and ``SIGNOFF PASS
       popayan_pd_1200: 29 passed``, the record check equal to run 052's
       figures and nothing open (``runs/054_release.rst``)

Hand-off views of 2.0
---------------------

``make signoff`` at the design commit writes the views into
``build/handoff`` and reads each back, 36 reads in run 052. Beside the views
of 1.0 they hold the mode and ports-only constraints of both grades
(``_1100`` and ``_1200`` in the names) and the spare-cell list, and the
read-back compares the routed pins, pin order and feed points with 1.0's. The
chain and group definition has 14,850 flops and 3 lockup latches, in chains of
928 and 929 flops. The integration notes, section Release 2.0, say what
changes for the integrator.

Figures
-------

The README at the record commit 4092a87 gives the table of targets for both grades. In short: setup +71.4 ps at
1.1 GHz and +37.3 ps at 1.2 GHz at SS, hold +10.0 ps at FF, TNS 0 in every
mode, ``rclk`` insertion 265.5 ps and skew 38.2 ps, sign-off drop 2.01% at
96.9 mW and 2.19% at 105.5 mW against 2.4%, 4,000 triangles per 1,000 cycles,
and a worst latency of 7 cycles (run 052).

What was not checked in 2.0
---------------------------

- The DRC draws ran in a working copy whose layout was the same ``final.gds``
  as the design commit's, not in the checkout of run 052.
- The spare flops are tied and unclocked. A fix that uses one must connect
  its clock to a leaf of the tree, and no run has tried such a fix.
- The three mutant survivors of 1.0 (12, 23 and 101) survive on the merged
  RTL as well, and are caught only by the project's clock-gate probe.
- The items that 1.0 lists below as not checked hold for 2.0 as well, but the
  first: DRC is covered above.


Release 1.1
===========

What changed and why
--------------------

A batch's last triangle waits at admission while the count unit cannot take
its close, and can then reach its engines 19 to 53 cycles after its transfer,
outside the ten-cycle bound on which the geometry side retires its order
tracking. In 1.0 nothing showed that the bound had been suspended. Release 1.1
adds ``ERROR[2]`` (close held), which reports such a hold since the previous
read of ``ERROR``, and moves ``ID`` to 0x50440101 so that software can tell the
two releases apart. The interface specification, section Close held, gives
the bit, and the design review rows 20 to 26 the faults found in the plan of
the change.

The change was made the way a change on a frozen design is made. The tree at
commit 29dca8d holds it in this form:

- ``rtl/``, ``tb/``, ``model/`` and the 1.0 layout scripts are those of 1.0,
  so ``make signoff`` there rebuilds and signs off 1.0 first.
- The RTL, bench and model changes are patches beside them, which the make
  rules of the change apply to a copy in the build folder.
- The layout change is a stage of its own on the 1.0 database before fill:
  45 cells written by hand from the RTL change, tapping only nets of the 1.0
  database, placed in free sites, their nets routed again, and repair on new
  cells and nets only. Fill and the GDS merge then run by the 1.0 rules. The
  plan at that commit, section Release 1.1, and run 036 describe it.
- The 1.1 sign-off configuration signs it off with the same locked limits, a
  ``[frozen]`` table from the 1.0 database before fill, and bounds on the
  cells added (46 against 60), moved, resized and removed (0 each) and the
  nets rerouted (122 against 150).

The main line has since merged the patches into its RTL, bench and model, and
the 1.1 run list into ``design.json``.

Runs
----

Both runs were made in one clean checkout with ``build/`` linked to an empty
folder and the locked limits beside the checkout. The make targets and
configurations that these runs name stand in the tree at commit 29dca8d. The 1.0 part of run 037 ran
at bafac1c and the 1.1 part, and run 038, at fb1a69b, which differs from
bafac1c only in the name of one make step. The design content of 1.1 is that of
fb1a69b, and its 1.0 part is that of 9ea97c5. Runs 039 and 040 ran in the
working copy on the same 1.1 layout (``final.gds`` sha256 579649f6... in both).

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - What was run
     - Result
   * - 037
     - ``make signoff``: 1.0 from synthesis to GDS with its hand-off views,
       whole sign-off and own checks, then 1.1 from the 1.0 database with its
       own sign-off, own checks and hand-off views, each sign-off with
       ``--record``
     - ``SIGNOFF PASS popayan_pd: 28 passed`` and
       ``SIGNOFF PASS popayan_pd_1_1: 29 passed``, and every project check and
       its bad inputs passed for both (``runs/037_make_signoff.rst``)
   * - 038
     - ``signoff run --release`` of ``signoff/popayan_pd.toml`` and of
       ``signoff/popayan_pd_1_1.toml``, each with its own ``--out``
     - ``SIGNOFF PASS popayan_pd: 29 passed`` and
       ``SIGNOFF PASS popayan_pd_1_1: 30 passed``, the record check equal to
       run 037's figures and nothing open (``runs/038_release.rst``)
   * - 039
     - sign-off's DRC with ``--seed`` 1 to 34 and 47 to 52 on the 1.1 layout
     - every draw passed; 231 of the 273 windows drawn over 41 draws, 42 never
       (``runs/039_drc_draws.rst``)
   * - 040
     - sign-off's DRC with 25 more seeds picked to draw those 42 windows
       (``make -j 5 drc-draws-1.1``)
     - every draw passed; all 273 windows drawn over 66 draws, no marker
       outside the stock-block rules (``runs/040_whole_die_drc.rst``)

Hand-off views of 1.1
---------------------

The 1.1 steps of ``make signoff`` at commit 29dca8d write the same views as 1.0
from the 1.1 database into ``build/handoff_1_1`` and read each back as the
table below for 1.0 gives. The pins, pin order, outline and supply pins are those of 1.0. The
chain and group definition has 14,850 flops and 4 lockup latches, chains of
928 and 929 flops.

What was not checked in 1.1
---------------------------

- The taps of the change were found by simulating the 1.0 netlist against the
  RTL, and are proved only through the equivalence of the whole 1.1 netlist
  with the patched RTL and its synthesis (sign-off ``equiv`` and ``rtl``). The
  project's own proof of the 1.1 netlist against the patched RTL ended
  undecided within its 600 s budget and is not a check of the release.
- The bench predicts ``ERROR[2]`` exactly in the close-held runs and the
  workload, and leaves 14 of 34 reads in the other runs undecided, because the
  ports do not show the flush queue or the zero-event credits.
- The items that 1.0 lists below as not checked hold for 1.1 as well.


Release 1.0
===========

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
-------------------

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
-------

The README's table of targets gives the figures of run 033. In short: setup
+71.6 ps at SS and hold +9.3 ps at FF in every mode, TNS 0, ``rclk`` insertion
275.5 ps and skew 40.3 ps, static drop 2.20% and 2.23% against 2.4%, 4,000
triangles per 1,000 cycles, and a worst latency of 7 cycles.

Known limitations
-----------------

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
--------------------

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
