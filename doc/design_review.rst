========================
Popayan-PD design review
========================

The plan was reviewed before any design work, from the statement of work and the
plan alone. Concrete cases were worked through it step by step: ordinary
traffic, limits, errors, resets and mode changes, and the budgets recomputed
from the kit's LEF and Liberty files. Only faults shown by a failing case were
kept, and the plan was then fixed. Rows 15 to 18 come from a second reading of
the plan, of limits, resets and mode changes, and row 19 from the directed
counterexample runs. They held for the plan and are settled in the
specification. Rows 20 to 26 come from the review of the 1.1 change, the
close-held bit, before its work began. The ECO checks that cover them stand in
the tree at commit 29dca8d, from which release 1.1 is rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Batches of one to four triangles with masks {0,3}, {1}, {2}, {4,5},
       every engine releasing each cycle, each release of a new batch. Every
       release forces the held one out ahead of the flush, so no flush runs.
       The four-entry flush queue fills after four closes and the fifth close
       loses its sums, so its batch is never returned.
     - serious
     - Admission holds a close while the flush queue is full, counting this
       cycle's close. A release that meets the waiting flush of its own batch
       takes both in one op. Full rate is stated for batches of 32 or more,
       and the plan derives the short-batch rate.
     - bench run ``short_batches``, both models (``make model``) and their
       counterexamples as directed runs ``cex_messages_flush_cut`` and
       ``cex_pipeline_flush_cut``
   * - 2
     - Batches 16, 17 and 18 share bank word 2 and are released on
       consecutive cycles. With forwarding matched on the batch, op 18 reads
       word 2 on the edge where op 16 writes it, nothing is forwarded, and the
       count takes the macro's unknown read-during-write data.
     - serious
     - Whole result words are forwarded from every op ahead whose write has
       not landed, matched on the word address, newest first.
     - bench run ``bank_word`` (the macro model returns unknown data on a read
       during a write), pipeline model (``make model``) and its counterexample
       as directed run ``cex_pipeline_word_forward``
   * - 3
     - Batch B's last triangle goes to engines 0 and 1, which release it in the
       same cycle. With no forwarding in the pending-mask pipeline, the two
       zero events both read 000011 and write 000010 then 000001, so B is never
       returned. A zero event that reads the mask on the edge the close writes
       it returns B early.
     - serious
     - ``batch_free`` uses the count bank's stages and word forwarding, clears
       the zero events of one batch that wait together in one op, and takes a
       close before any zero event of its batch.
     - both models (``make model``) and their counterexamples as directed runs
       ``cex_pipeline_mask_forward`` and ``cex_messages_close_first``, bench
       runs ``short_batches`` and ``bank_word``
   * - 4
     - Random masks averaging 1.5 engines. The queue's write and read ports
       each move one record a cycle, so the skid is the only burst store. A
       skid of 6 runs empty in some cycles and the rate stays below 4000.
     - serious
     - The goal is measured with masks of 1.5 engines on average in which every
       four consecutive triangles give each engine one record, and stays at
       4000. The random-mask rate is reported without a bound, and the plan
       gives the reason.
     - bench run ``workload`` (``FIGURE triangles_per_kcycle``), bench run
       ``random`` (``FIGURE random_triangles_per_kcycle``)
   * - 5
     - The path from a lane head through admission to a far skid is about
       185 um and 16 logic levels, about 1.04 ns at SS against 860 ps. A
       register on it makes the fit check read stale occupancy, and three
       accepted groups overflow a skid of 6.
     - serious
     - Admission keeps a free-entry count per skid, debited on accept and
       credited by the skid's reads. The accepted group crosses to each side
       through a register stage. The least depth covers a burst of four plus
       the free-count loop.
     - placed and routed timing of the admission loop (runs 005 and 011), bench runs
       ``random`` and ``fill_engine``, whose scoreboard sees any record lost
       or repeated by an overflowing skid
   * - 6
     - ``SKID_DEPTH`` 4 to 10 cannot reach 51,000 cells by the plan's own
       estimates (about 46,900 at 10), and the floorplan's cell area did not
       follow from them.
     - serious
     - No change to the rule, because the statement of work accepts depths of
       4 to 10 after trial synthesis. The depth is never below the least depth,
       the gap to 51,000 is reported and never filled, and the outline is sized
       from the first synthesis.
     - trial synthesis record with the cell count per unit (runs, trial
       synthesis)
   * - 7
     - A zero event clears batch 7's last bit in the cycle that batch 9 closes
       with nothing touched and is returned at once. Two returns fall in one
       cycle on a port without back-pressure.
     - moderate
     - Returns leave only from ``batch_free``'s modify stage, which takes one
       op a cycle, empty closes included.
     - the bench's check in every run that each batch is returned exactly
       once, which a second return in one cycle would break, ``short_batches``,
       and the pipeline model's counterexample as directed run
       ``cex_pipeline_return_from_modify``
   * - 8
     - A stray or extra release leaves a count of 255 with no error, so the
       batch is never returned and blocks the next use of its number.
     - moderate
     - A final count above ``SKID_DEPTH + 238`` sets the release error, and
       the interface specification states what then happens to the batch.
     - bench run ``errors``
   * - 9
     - ``cfg_rst_n`` alone, with a toggle request, copies reset values into the
       datapath during traffic after an odd number of writes, and not after an
       even number.
     - moderate
     - A level request replaces the toggle, ``cfg_rst_n`` is synchronized into
       ``rclk``, and the ``rclk`` side keeps its copy while it is asserted.
     - bench run ``reset_cfg``
   * - 10
     - Sixteen zero-event credits allow only about 128 records of closed
       batches per engine, which starves the queue when engines hold their
       allowed 100 records.
     - moderate
     - 32 credits and FIFO entries per engine.
     - bench run ``workload``, with engines holding 100 records
   * - 11
     - A 10% derate on the typical-only macro views understates SS by about a
       third (the kit's ratio is about 1.45). The estimated count-bank path
       comes to 897 of 909 ps.
     - moderate
     - The constraints derate the macros by the kit's own SS and FF ratios, and
       every macro read is registered before logic uses it.
     - timing of the count-bank path at trial synthesis, routed timing of the
       count-bank and queue paths on extracted wires (run 011)
   * - 12
     - The bump plan put VSS 25 um off the VDD grid, bumps 35 um apart,
       denser than the 50 um pitch allows.
     - moderate
     - One 50 um grid with the rails alternating in a checkerboard, six bumps
       of each rail over the die with the origin of run 014. IR is treated as
       the hardest power target.
     - sign-off ir with the feed points from the power-grid settings, within
       2.4% since the M5 and M6 straps of run 030 (runs 031 and 033), and the
       project's own checks at 1.25 times the functional and shift loads
       (``make func-ir``, ``make shift-ir``, run 033)
   * - 13
     - The ``cfg_clk`` flops have no path to a shift clock.
     - minor
     - The register port sits inside one slice, and a mux on the ``cfg_clk``
       root selects that slice's shift clock.
     - scan shift simulation through every chain (``make scan-shift``) and
       shift-mode timing in sign-off (run 021)
   * - 14
     - A 182 by 114 um core gives 47.3% utilization, not 46%.
     - minor
     - The core is sized from the first synthesis for 46%.
     - floorplan check script (``checks/floorplan_check.py``), run in CI
   * - 15
     - ``rst_n`` in mid-traffic while the lanes and engines keep running. The
       engines still return credits and releases for records from before the
       reset and the lanes go on past sequence 0, so the block's credits,
       counts and expected number are out of step with them.
     - serious
     - ``rst_n`` is asserted only together with the resets of the lanes and
       engines, which discard every old record, credit and release, and
       sequence numbers restart at 0.
     - bench run ``reset_rclk``
   * - 16
     - A batch filling every store of one engine reaches the skid plus 128 + 2
       + 8 + 100 records, above the plan's limit of 240, so legal traffic sets
       the release error.
     - moderate
     - The limit is ``SKID_DEPTH + 238``.
     - bench run ``fill_engine``
   * - 17
     - A ``cfg_rst_n`` during a configuration copy clears the configuration
       registers while the ``rclk`` side is still copying, so reset values
       reach the datapath.
     - moderate
     - The configuration registers clear two ``cfg_clk`` cycles after the
       synchronized reset asserts, after the ``rclk`` side has stopped
       copying.
     - bench run ``cfg_reset_copy``
   * - 18
     - The level at which clocks stop is not defined. With ``rclk`` stopped low
       and a shift clock stopped high, a group clock mux switches from the low
       clock to the high one when ``scan_en`` rises and adds a shift edge.
     - moderate
     - Every clock stops low whenever ``scan_en`` or ``test_mode`` changes, as
       the integration notes and the chain definition state.
     - scan shift simulation, which parks the clocks low, its run with
       ``shift_clk0`` parked high, which shows group 0 taking an extra edge at
       the mode change (``make scan-shift-parked-high``), and the integration
       notes, Clocks and test
   * - 19
     - A batch's last triangle while four earlier batches wait for their
       flush, or while an engine it touched holds 32 batches it has not fully
       released. Admission holds the close, so the triangle reaches its engines
       after 19 and 53 cycles, beyond the ten-cycle bound.
     - minor
     - None in the design, since both holds are back-pressure from release
       traffic, which the statement of work leaves outside the bound. The
       specification's Latency section names both. From 1.1, ``ERROR[2]``
       reports such a hold (rows 20 to 26).
     - 1.1 bench runs ``close_held_flush`` (the record 19 cycles after its
       transfer) and ``close_held_zero_credit`` (54 cycles), each with every
       batch returned once and the bit read 0, 1 and 0; no bench run on 1.0
   * - 20
     - Bit 2 cleared only by ``rst_n`` says nothing after the first hold.
       Short batches with every engine releasing fill the flush queue once,
       the bit sets, and later traffic with no hold still reads 1.
     - serious
     - Bit 2 reports holds since the previous read of ``ERROR``. The
       ``rclk`` side hands its pending bit over at each access's copy and
       clears it, and the ``cfg_clk`` side keeps it until a read of ``ERROR``
       returns and clears it. A set in the clearing cycle wins.
     - directed runs ``close_held_flush``, ``close_held_zero_credit`` and
       ``close_held_open_batch`` (reads 0, 1, 0), ``close_held_cfg_pending``
       and ``close_held_cfg_handed`` (``cfg_rst_n`` alone between the hold and
       the read)
   * - 21
     - The ECO's cells cannot come from a second synthesis. A term such as
       "slot 3 fits its engines' room" exists in 1.0 only merged into the
       admission cut, so a resynthesized netlist connects to nets that the
       1.0 database lacks.
     - serious
     - The set term tests slot 0 only and drops the room clause. The cells are
       written by hand and tap only nets checked to exist in the 1.0 database.
       The resynthesized netlist is only the equivalence reference.
     - sign-off equiv and rtl of the 1.1 configuration; ``make
       eco-changes-bad`` (a tap on a net that does not exist stops the change
       list)
   * - 22
     - Running the 1.0 repair rounds after the change would size or buffer
       1.0 cells if a tapped admission net lost slack, which moves cells and
       breaks the frozen placement.
     - moderate
     - The set term is registered once before use. Repair marks every 1.0 cell
       and net dont_touch, and the stage stops if a 1.0 cell changed.
     - sign-off frozen (placement) and goals on cells moved, resized and
       removed (0 each)
   * - 23
     - Both new ``rclk`` flops on one chain make its length L+1 and the lengths
       differ by three.
     - moderate
     - Each new flop goes to the scan-in end of a shortest chain, in that
       chain's group and slice, so lengths still differ by one at most.
     - floorplan check of the 1.1 chains (928 to 929 flops) and the shift
       simulation through every chain
   * - 24
     - Mutants of the set term's exclusions survive, since the bit is sticky
       and already set in the runs that could show them.
     - moderate
     - The reference model predicts bit 2 and the bench compares it at each
       read of ``ERROR``. Negative runs start from a fresh reset.
     - ``close_held_second_close``, ``close_held_room`` and
       ``close_held_flush_room`` (bit clear), sign-off mutants of the 1.1
       configuration
   * - 25
     - ``ID`` reads the same on 1.0 and 1.1, so a 1.1 driver on a 1.0 part
       takes bit 2's 0 as "bound held".
     - moderate
     - ``ID`` reads 0x50440101. The specification says bit 2 reads 0 before
       1.1.
     - every 1.1 bench read of ``ID``; sign-off rtl of the 1.1 configuration
   * - 26
     - The order between the set term and the one-close-per-group rule was not
       defined, for a last triangle behind an earlier last in its group.
     - minor
     - Moot with slot 0 only.
     - ``close_held_second_close``

Each directed run ``cex_*`` replays, at the ports, the counterexample that
``make model`` finds once the fix is taken out of a model, timed so that the
requests meet in the block where they met in the model. The bench runs all of
them after ``short_batches`` (``+then=directed``), and each also runs alone as
``+test=`` with its name.

The review also checked and found holding the macro area (3,323.9 um2), the pin
counts per edge against the outline, the 2.4% IR limit derived from 3% at 1.25
times the load, the port budgets against registered ports, the hold-buffer
estimate for macro inputs (3 to 4% of cell area) and the largest outstanding
count per engine against 8 bits. It did not settle the ``rclk`` insertion
(estimated at 300 to 370 ps against 350), the SLVT share or the size of the IR
drop, which the first layouts measure.


Release 2.0: the 1.2 GHz grade
==============================

Rows 27 to 31 come from the review of the plan for the 1.2 GHz grade (the plan,
section Release 2.0), before its layout work began.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 27
     - At 1.2 GHz the drop comes to about 2.40% on VDD and 2.43% on VSS
       against 2.4%, and the first levers proposed do not help. Moving the
       grid's origin moves the chip's bumps, the M8 and M9 pitch is the only
       one that divides the bump pitch, and the corner macros cannot move.
     - serious
     - The bumps and the sign-off feed points stay as in 1.0. The levers are
       each rail's share of the M8 and M9 tracks by region, macro straps on
       M5 to M7 where pin access allows, and the cells' power, each tried
       first on the 1.0 database with its power scaled to 1.2 GHz (run 041).
       A target still missed after three attempts stays listed as pending
       while the 1.1 GHz sign-off passes in full.
     - record of run 041, sign-off ir of both grades, and the floorplan check
       that compares the pins and feed points with those of 1.0
   * - 28
     - With the bench locked, the close-held runs are no longer run, because
       only the run list of release 1.1 selected them.
     - serious
     - The merging commit makes the 1.1 run list that of ``design.json``, and
       the bench keeps every close-held sequence.
     - the bench run names in the sign-off of both grades, which list
       ``test=latency,then=close_held``
   * - 29
     - Releases 1.0 and 1.1 cannot be signed off from commit 29dca8d while the
       locked limits of 2.0 stand beside the checkout.
     - serious
     - Their rebuild compares that checkout with the locked limits of that
       release alone.
     - ``make signoff`` on a clean checkout of 29dca8d, in the release notes,
       section Rebuilding releases 1.0 and 1.1
   * - 30
     - Spare cells clash with the project's own checks and with the cell
       count. A spare flop is in no chain, a spare gate drives nothing, and
       the spares would count as design cells.
     - moderate
     - Spare flops are non-scan flops, buffers and inverters are in the mix,
       and the spares are counted apart. The hand-off spare list is the only
       exemption in the checks of unchained flops and unloaded outputs.
     - floorplan and scan check with its bad input, layout targets
       (``unloaded-outputs``, ``spare-cells``) with bad inputs, read-back of
       the spare-cell list. The spare flop, clock and data tied, passes
       sign-off (run 051)
   * - 31
     - The fixed outline and the band of 46% starting utilization leave about
       100 um2 of cell growth over 1.0, which upsizing for 1.2 GHz would
       exceed.
     - moderate
     - Timing is bought with threshold swaps first, LVT before SLVT. Spare
       cells are about 0.5% of the cells.
     - floorplan check (starting utilization), layout targets (SLVT share)

The review found holding the grade's port budgets, recomputed as shares of
833.3 ps (the plan, section Release 2.0), the latency of 7 cycles against 10,
which the grade does not change in cycles, the throughput target, which is
counted in cycles as well, and the pins, outline and bump sites of 1.0. It did
not settle whether threshold swaps alone close 1.2 GHz within the area band, or
the drop at 1.2 GHz, which run 041 and the new layout measure.


Release 2.1: the extra-credit guard
===================================

Rows 32 to 35 come from the review of the extra-credit change, which caps each
engine's credit count at 8, reports a credit taken at 8 in ``ERROR[3]`` and
moves ``ID`` to 0x50440102 (the interface specification, section Extra
credit). The change is made in metal only, with spare cells of the 2.0 layout.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 31 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 32
     - The change is checked against a rebuild of 2.0, not against the
       released 2.0. If a tool update moved one hold buffer by a site, or the
       clock tree named its leaf nets differently, the frozen check, the net
       check and the mask list would all pass against the rebuild, and the 2.1
       metal masks would fit a base that was never made.
     - serious
     - The change stage first compares the rebuilt 2.0 GDS with the released
       digest, which is committed with the change, and stops on a difference.
       Tapped nets are named by their driver's instance and pin, not by
       generated net names, and a clock tap is traced back to ``rclk``
       through buffers only.
     - the change stage (run 056), and the change list's bad-entry checks
       (``make eco-changes-bad``), in which the list or the stage must stop
       once each on a wrong digest, a spare used twice, a tap on an instance
       that does not exist and a clock tap behind a clock gate
   * - 33
     - Equivalence cannot pair the two new flops if the RTL patch puts bit 3
       into the clock-gated status bank while the spare flop sits on an
       ungated leaf with a hold mux. The next-state functions differ whenever
       ``copy`` is low.
     - moderate
     - The RTL patch describes the change's own structure: two ungated
       ``rclk`` flops, a synchronous clear on the sticky one and a hold mux on
       the capture one.
     - sign-off equiv and rtl of both 2.1 configurations
   * - 34
     - A surplus credit under load is never reported. At a count of 5 with
       three records out, the engine returns one credit and a surplus, so the
       count is 7 against a real room of 6. The block sends seven records and
       the seventh overruns the engine. Eight credits later bring the count
       to 8, and no credit ever arrives at 8. The plan of the change had
       claimed that such a credit is always reported in the end.
     - moderate
     - The interface specification, section Extra credit, states the case
       as not detected. The directed run that expects a report sends no new
       record until the count is 8 again, and a second run overruns an engine
       model with an eight-record buffer and expects no report.
     - the 2.1 bench runs ``extra_credit_outstanding`` (reported) and
       ``extra_credit_overrun`` (not reported), within ``+test=errors
       +then=extra_credit``
   * - 35
     - Scan cannot test the new logic. The two new flops are outside the
       chains and only the ``rclk`` reset gives the sticky flop a known state,
       so a stuck-at fault on the gate that drives the sticky flop passes
       every scan pattern.
     - minor
     - The test hand-off lists the untestable faults and gives the functional
       pattern for production test: ``rst_n``, one extra credit at a count of
       8, and a read of ``ERROR``.
     - the integration notes, section Production test of ERROR[3], and the
       pattern as the 2.1 bench run ``extra_credit_pattern``, for every engine

The review also checked and found holding the count and the bit. The
increment is gated by the count flop's inverted output, so a count of 8 stays
at 8, or goes to 7 with a send, and a credit at 8 with a send in the same cycle
gives 7 and a report. Reset wins over a set, credits during the macro clear are
dropped without a report, ``cfg_rst_n`` alone keeps the bit, and the capture
flop changes only at a copy, so the crossing stays qualified. The change needs
about 30 of the 264 spare cells and 2 of the 24 spare flops, the sticky flop's
feedback keeps hold at FF, and the chains and the group definition are
unchanged.
