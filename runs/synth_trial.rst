Trial synthesis and skid depth
==============================

The first synthesis of the whole RTL counts cells per unit and sets ``SKID_DEPTH``, the one
parameter that moves the size. Every depth from 7 to 10 comes out below 51,000 cells, the count
rises with the depth, and we recommend a depth of 10.

What ran
--------

* RTL: the 18 files of ``rtl/`` in the order of ``design.json``, not yet committed.
  ``sha256sum rtl/*.sv | sha256sum`` gave
  ``3f31b364d6a1a2190eb28769ff590ca859127561f1d11d3e3456edc8c9978957``.
* ``make synth`` with ``tools/synth.tcl``: SS Liberty in RVT, LVT and SLVT, the two macros by
  their typical view, ``constraints/func.sdc``, four threads, default effort.
* Depths 7, 8, 9 and 10 (``SKID_DEPTH=``), each with seeds 0, 1 and 2 (``SYNTH_SEED=``), twelve
  runs in all. The RTL default depth was 8 in this state.

Cell counts exclude the 13 macros and include buffers, inverters and tie cells. They count the
synthesized netlist, before scan, clock tree, repair and hold buffers.

Cells per unit
--------------

Seed 0. Each cell counts for the innermost module around it. Synthesis optimizes across module
borders and then puts each cell back into a module, so a few hundred cells can move between a
unit and its neighbours from run to run (``module_cells.tsv``).

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells at depth 8
     - cells at depth 10
     - registers at depth 10
     - plan estimate
   * - ``lane_input``
     - 4
     - 1,278
     - 1,283
     - 852
     - 1,200
   * - ``coverage``
     - 4
     - 4,533
     - 4,449
     - 896
     - 7,200
   * - ``order_merge``
     - 1
     - 2,083
     - 2,313
     - 408
     - 3,000
   * - ``replicate``
     - 6
     - 3,571
     - 3,563
     - 1,554
     - 3,000
   * - ``skid_buffer``
     - 6
     - 10,685
     - 13,366
     - 3,954
     - 10,200 at depth 6
   * - ``engine_queue``
     - 6
     - 4,582
     - 4,576
     - 1,398
     - 3,600
   * - ``issue_accum``
     - 1
     - 755
     - 761
     - 395
     - 2,500
   * - ``count_bank``
     - 6
     - 7,187
     - 7,229
     - 2,472
     - 5,400
   * - ``batch_free``
     - 1
     - 5,602
     - 5,620
     - 2,271
     - 3,000
   * - ``reg_port``, ``reg_file``, ``cfg_shadow``
     - 1 each
     - 1,549
     - 1,566
     - 641
     - 2,000
   * - wrappers (clock gates, 13 SRAM wrappers, 7 synchronizers)
     -
     - 1,148
     - 1,173
     - 14
     - 500
   * - top level (port inverters and logic moved across borders)
     -
     - 2,323
     - 2,411
     - 0
     -
   * - total
     -
     - 45,296
     - 48,310
     - 14,855
     - 41,600 at depth 6

The wrappers hold 319 clock gates at depth 8 and 331 at depth 10. The log lines of the two runs:

.. code-block:: text

   Note: [FLOW-040] 45309 cells, 14057 of them registers, area 9971.4; the clock of 909 ps is
   met with 1 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
   Note: [FLOW-040] 48323 cells, 14855 of them registers, area 10421.2; the clock of 909 ps is
   met with 2 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

FLOW-040 counts the macros, so it is 13 above the table's totals.

Depth sweep
-----------

.. list-table::
   :header-rows: 1

   * - depth
     - registers
     - cells, seeds 0 / 1 / 2
     - mean
     - ``skid_buffer`` cells, seed 0
     - layout estimate at 909 ps, seeds 0 / 1 / 2
   * - 7
     - 13,655
     - 43,607 / 43,354 / 43,253
     - 43,405
     - 9,448
     - +3 / -42 / +3 ps
   * - 8
     - 14,057
     - 45,296 / 45,121 / 44,926
     - 45,114
     - 10,685
     - +1 / +0 / +1 ps
   * - 9
     - 14,459
     - 46,350 / 46,494 / 46,471
     - 46,438
     - 11,908
     - +1 / +4 / +2 ps
   * - 10
     - 14,855
     - 48,310 / 48,176 / 48,320
     - 48,269
     - 13,366
     - +2 / +2 / +7 ps

Registers grow by about 400 an entry, which is one 64-bit record and its flags in each of the
six skids. The mean total grows by 1,620 cells an entry from depth 7 to 10 (the plan assumed
1,700), and the skid buffers alone by 1,306. The spread between seeds is under 450 cells at every
depth, well below one entry.

The RTL changed twice more after the sweep. On the later state
(``053ae951694af8c4e078605cbc6d9bf133ef8728e181712d65c9f835cb46af0c``) depths 8 and 10, seed 0,
gave the same counts as above.

An earlier state of the RTL, synthesized the same way an hour before, gave 39,500 cells at depth 8
and about 45,700 at depths 9 and 10, because its skid pointers wrapped without logic at a power
of two. That state is superseded and decided nothing.

Choice
------

We recommend ``SKID_DEPTH = 10``. At 1,620 cells an entry no legal depth reaches 51,000, so the
deepest comes nearest. Depth 10 counts 48,269 cells on the mean of three seeds, 2,700 (5.4%)
short of 51,000, and the gap is left unfilled. It is above the least depth that sustains the
rate, and the layout estimate met the clock in all three seeds. The later RTL state named above
sets the default to 10, so ``build/synth/popayan_pd.v`` is now the depth-10 netlist (48,323 cells
with the macros).

Threshold flavours
------------------

Synthesis mixes RVT, LVT and SLVT freely. SLVT was 5.5% of cells at depth 8 (2,482 of 45,296) and
4.8% at depth 10 (2,326 of 48,310), both seed 0, and between 4.1% and 5.5% over all twelve runs,
against a limit of 32%.

Timing at synthesis
-------------------

At SS with ``constraints/func.sdc`` (5% OCV, macros derated by 1.56 late, 30 ps setup
uncertainty, ideal clocks), depth 8, seed 0. Two figures exist. The layout estimate (FLOW-040)
adds repair buffers and a clock tree and meets 909 ps by 1 ps. The timer's own report, with ideal
clocks, wires by fan-out and no repair, gives a worst slack of -158.9 ps and a total of -77.9 ns
over 787 endpoints. Its worst endpoints by unit:

.. list-table::
   :header-rows: 1

   * - worst slack (ps)
     - failing endpoints
     - from, to
     - path
   * - -158.9
     - 112
     - ``batch_free``
     - zero-event FIFO ``read_ptr`` to ``fifo_head``
   * - -138.8
     - 384
     - ``count_bank``, and ``batch_free`` alike
     - ``s4_lane`` decoded into the 64 write-mask pins of the unit's own macro, against the derated
       setup of 78 ps
   * - -125.3
     - 189
     - ``issue_accum`` to ``count_bank``
     - flush queue ``read_ptr`` to ``s1_sum`` and ``s1_read``
   * - -85.7
     - 46
     - ``reg_port`` to ``coverage``
     - ``tile_size`` shadow into coverage stage 1
   * - -60.9
     - 16
     - ``issue_accum``
     - ``read_ptr`` to ``entry_wait``
   * - -57.2 to -25.5
     - 40
     - ``order_merge``, ``coverage``, ``lane_input``, ``engine_queue``, ``skid_buffer``
     - ``acc_valid`` to ``open_sum``, ``head_handle`` to ``room``, ``spare_valid`` to coverage,
       ``read_done`` to ``unread``, ``zero_batch`` to ``fifo_head``, ``hold_write`` to
       ``occupancy``

The paths nearest the clock in the layout estimate are ``issue_accum`` to ``count_bank``
(+0.7 ps), the lane input's ``spare_valid`` into coverage stage 1 (+2.6 ps) and the
``batch_free`` FIFO (+3.7 ps). The count bank's forward and add, a known risk, is no longer among
them (+5.2 ps in the timer's report). Depth 10 shows the same units, with a worst of -176.8 ps in
``batch_free``. Placed timing in the run table supersedes both figures.

Equivalence
-----------

``make equivalence`` proves the synthesized netlist at depth 8 equal to the RTL in 11 to 12 s of
wall time, with the 13 macros compared at their pins. It did so for three successive RTL states.
A copy of an earlier netlist with one NAND2 in ``count_bank`` of engine 3 replaced by a NOR2
failed as it should (exit 1, 92.7 s). A scan version of the depth-8 netlist, made by script for
this test (SDFH flops, five AO22 clock muxes, four lockup latches, scan outputs from the chain
ends), proved equal in 10.9 s.

The target fails in three cases, all with exit 2 (no answer) and none with a difference:

* Depths 9 and 10 on the latest RTL state, 292 s and 463 s, and at depth 10 also with the resets
  named (594 s) and with unset registers chosen after the reset (591 s). The checker finds no
  relation between the registers and names ``hold_record`` of ``engine_queue`` as the first
  suspect. Depth 8 of the same state passes in 11.5 s. With the recommended depth the target
  therefore fails on the synthesized netlist until the job is mended.
* The scan version above with every clock gate copied for half of its flops, as the stitch copies
  gates per scan group: 757 s, and the same with ``cloned_gates: allow``, with the gates taken as
  enables, with the resets named or in mode ``reset``.
* The flow's placed netlists, which carry 113 to 124 such gate copies: 616 s, 1,289 s with the
  resets named, and 514 s on the netlist placed at 07:46 against the RTL at its matching depth
  of 8. A first run on that netlist reported a difference (exit 1), but its reference was the RTL
  at depth 10 against a depth-8 netlist, so that verdict is void.

The lines are kept in ``tools/logs/``.

Macro derates
-------------

The constraints derate the macros' typical view by the kit's own corner ratios. We took the
median ratio over every point of the delay tables of SS or FF against TT, in RVT.

.. list-table::
   :header-rows: 1

   * - cells
     - SS / TT
     - FF / TT
   * - DFFHQNx1, DFFHQNx2, SDFHx1 (clock to output)
     - 1.49
     - 0.71
   * - BUFx2, BUFx4, INVx1, NAND2, NOR2, NAND3, AO21, AOI22, OA21, OAI21
     - 1.38 to 1.46
     - 0.72 to 0.77

A macro read is a clocked output, so the flop ratios apply. An instance derate replaces the
global one, so the 5% OCV goes on top: the late derate at SS is 1.49 x 1.05 = 1.56 and the early
derate at FF is 0.71 x 0.95 = 0.67. The other sides and corners take the 10% floor (1.10 late,
0.90 early). The read then arrives 218 x 1.56 = 340 ps after ``rclk`` at SS, and the setup
check is 50 x 1.56 = 78 ps. These figures are estimates, like every figure on the typical view.

Not checked
-----------

* The counts are before scan insertion and layout. Scan swaps each flop one for one and keeps the
  count, but the tree, repair and hold buffers add cells.
* Depth 10 was not placed.
* No placed netlist has been proved equal to the RTL, and the synthesized netlist at depths 9 and
  10 is not proved either (see Equivalence).
