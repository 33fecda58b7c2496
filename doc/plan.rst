======================
Popayan-PD design plan
======================

Popayan-PD is the primitive distributor in front of a desktop GPU's six raster
engines. Four geometry lanes each deliver up to one triangle a cycle. For every
triangle we find the engines whose screen tiles its bounding box touches, and we
write its 64-bit handle, in API order, into a 128-entry queue for each of them.
We also count, per engine and per attribute batch, the triangles that an engine
has been given and not yet released, and we return a batch to the geometry side
once every count for it is zero.

The block is one flat level, ``popayan_pd``, in ASAP7, with 13 SRAM macros and
about 51,000 cells. Its ``rclk`` runs at 1.1 GHz, or at 1.2 GHz in the faster
grade of release 2.0. This plan is its specification. The ports,
registers and the rules seen at them are given in the Popayan-PD interface
specification, and the rules for the chip around the block in the Popayan-PD
integration notes. Where this plan and the statement of work differ, the
statement of work holds.


Data flow
=========

::

   lane<i>  -> lane_input -> coverage -> order_merge -> replicate -> skid_buffer -> engine_queue -> eng<e>_rec
   (x4)                                      |          (x6)         (x6)           (x6)
                                             v
                                        issue_accum -> count_bank (x6) -> batch_free -> ret
                                                           ^
                                         eng<e>_rel -------+

Each lane's triangle passes a two-entry input buffer and two coverage stages,
which turn its box into an engine mask. The second coverage stage is the lane
head. Every cycle ``order_merge`` accepts the longest run of lane heads whose
sequence numbers follow on from the expected one, up to four. The accepted group
is registered in the centre. For each engine, ``replicate`` compacts the group's
records in slot order, and one register stage carries them to that engine's side
of the core. There the skid buffer takes up to four records a cycle and passes
one a cycle into the engine's queue. The queue sends a record on the engine port
whenever the engine has a credit, passing the macro by when it holds nothing.

Counting runs beside the datapath. ``issue_accum`` sums, for the one open batch,
the records given to each engine. When the batch's last triangle is accepted its
sums move to a flush queue and the batch is closed in ``batch_free``. Each
engine's ``count_bank`` adds the flushed sums and subtracts the engine's
releases in a count macro, and sends a zero event when a final count reaches
zero. ``batch_free`` keeps the set of engines each closed batch still waits for,
clears an engine's bit on its zero event, and returns the batch when the set is
empty.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 8 74

   * - Unit
     - Count
     - Job
   * - ``lane_input``
     - 4
     - two-entry buffer with registered ``ready``
   * - ``coverage``
     - 4
     - box to tile residues, tile-map lookup and engine mask, in two stages
   * - ``order_merge``
     - 1
     - admission of up to four lane heads in sequence order, free-entry counts
   * - ``replicate``
     - 6
     - compacts one engine's records of the accepted group
   * - ``skid_buffer``
     - 6
     - ``SKID_DEPTH`` entries, up to four writes and one read a cycle
   * - ``engine_queue``
     - 6
     - input register, 128x64 queue macro with a bypass, credit counter, read
       data and output registers
   * - ``issue_accum``
     - 1
     - issue sums and touched set of the open batch, four-entry flush queue
   * - ``count_bank``
     - 6
     - release coalescer and read-modify-write on a 64x64 count macro
   * - ``batch_free``
     - 1
     - pending-mask macro, zero-event FIFOs and credits, batch returns
   * - ``reg_port``, ``reg_file``
     - 1
     - register handshake on ``cfg_clk``, registers, copy into ``rclk`` shadows
   * - wrappers
     -
     - SRAMs, clock gates, synchronizers and reset synchronizers

The cell count of each unit comes from the trial synthesis, whose record in
``runs/`` holds the table.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Clock
     - Period
     - Use
   * - ``rclk``
     - 909.1 ps or 833.3 ps
     - datapath, counts and every macro (1.1 GHz from the 105.6 Gpixel/s fill
       rate at 16 pixels per engine per clock, 1.2 GHz in the faster grade,
       section Release 2.0)
   * - ``cfg_clk``
     - 5 ns
     - register port, asynchronous to ``rclk``
   * - ``shift_clk0`` to ``shift_clk3``
     - 5 ns
     - scan shift of groups 0 to 3, rising at 0, 1.25, 2.5 and 3.75 ns

The four shift clocks are one 200 MHz shift clock delivered as four phases. Each
reaches only its own group's flops, through a clock mux at the root of that
group's branch.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks at the flops
   * - ``func``
     - 0
     - 0
     - ``rclk`` and ``cfg_clk``
   * - ``shift``
     - 1
     - 1
     - group k on ``shift_clk<k>``, ``cfg_clk`` flops on the shift clock of
       their slice
   * - ``capture``
     - 1
     - 0
     - ``rclk`` and ``cfg_clk``, pulsed by the tester each on its own or both
       running

Every flop keeps its functional rising edge in all modes, and each clock stays a
separate test clock. ``scan_en`` and ``test_mode`` change only while every clock
is stopped low, because a group clock mux that switches from a low clock to a
high one adds an edge.

``rst_n`` resets the ``rclk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain.
Each is asynchronous at its port and passes through its own reset synchronizer,
which asserts at once and releases after two edges. All other flops have a
synchronous reset, because ASAP7 has no scan flop with an asynchronous reset. In
``test_mode`` the synchronizers are bypassed so the tester drives reset
directly. What each reset does alone is given in the interface specification,
Resets.


Pipeline and latency
====================

A triangle without contention passes these registers. Edge 0 is the ``rclk``
edge that transfers it on its lane.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Register
     - Place
   * - 0
     - lane input buffer
     - south band, under the lane's pins
   * - 1
     - coverage stage 1, tile ranges
     - south band
   * - 2
     - coverage stage 2, engine mask (lane head)
     - south band
   * - 3
     - accepted group
     - centre
   * - 4
     - centre-to-side stage, after ``replicate``
     - between the centre and the engine's side
   * - 5
     - skid entry
     - beside the engine's macros
   * - 6
     - queue input register
     - beside the queue macro
   * - 7
     - output register (``eng<e>_rec_valid``)
     - at the engine's pins

When the queue holds no record and a credit is certain, the input register
passes its record straight to the output register. Otherwise the record goes
through the macro. It is written at edge 7, read at edge 8, and reaches the read
data register at edge 9 and the output register at edge 10. The read cannot
share the write's edge, because the macro returns unknown data for a read of the
address being written, and every macro read is registered before logic uses it.

The record is thus on the engine port in the cycle that starts at edge 7,
against the required 10. The path from a lane head through admission to a skid
on the far side is about 185 um and 16 logic levels, which does not fit one
cycle at SS, so we register the accepted group in the centre and spend one more
stage on the way to each side.


Admission
=========

``order_merge`` keeps the expected sequence number (15 bits, 0 after reset).
Each cycle it accepts the longest run of lane heads numbered ``expected``,
``expected + 1`` and so on, one head per lane at most. The run is cut before:

- a triangle whose records do not fit some engine's free-entry count, counting
  the records of earlier slots of the same cycle,
- a second batch end (``last``) in the same cycle,
- a ``last`` while the flush queue is full, counting this cycle's close,
- a ``last`` whose close touches an engine that has no free zero-event credit.

Records reach each engine in sequence order, because each skid writes the
group's records in slot order.

Admission does not read the distant skids. It keeps a free-entry count for each
skid buffer instead. The count starts at ``SKID_DEPTH``, is debited by the
records accepted, and is credited one cycle after the skid passes a record to
its queue.

Least skid depth
----------------

The free-entry loop is L = 4 cycles long. A record debited at edge a is in the
accepted-group register at a, in the centre-to-side stage at a+1 and in the skid
at a+2, and it leaves the skid at a+3. The skid registers that read on the same
edge, and admission adds it back into the free count at a+4. While an engine
takes one record a cycle, the records of the last L cycles are always debited
and not yet credited, and one accepted group can bring B = 4 more records for
one engine at once. To take back-to-back bursts of four without a gap the skid
needs

::

   SKID_DEPTH >= B + L = 4 + 4 = 8

A register on the credit's way back to the centre would add one to L and to the
least depth. The workload's traffic, one record per engine per group, needs only
L + 1 = 5, so the entries above that serve bursts from random masks.

The depth is chosen within 8 to 10 after the trial synthesis, as the value whose
total cell count comes nearest 51,000. The trial synthesis (runs, trial synthesis
record) counted about 1,620 cells an entry and 48,269 cells at depth 10 on the
mean of three seeds, so no legal depth reaches 51,000 and the deepest comes
nearest. ``SKID_DEPTH`` is 10, and the gap of about 2,700 cells (5.4%) is
reported and not filled.


Throughput
==========

Full rate is four triangles a cycle. It holds when consecutive triangles are
spread over the four lanes, each engine's share is at most one record a cycle,
and batches have at least 32 triangles. The bench's workload run measures it
with masks that average 1.5 engines, every four consecutive triangles giving
each engine exactly one record, and engines taking a record a cycle. It prints
``FIGURE triangles_per_kcycle N``, the triangles accepted per 1000 cycles over
its steady window, and the goal is at least 4000.

Random masks
------------

With random masks of the same 1.5-engine average the rate stays below 4000. The
queue macro's write and read ports each move one record a cycle, so the skid is
the only store that can take a burst, and an engine loses the cycles in which
its skid runs empty. The random run prints the rate it reaches as ``FIGURE
random_triangles_per_kcycle N``. The figure is reported and has no bound.

Short batches
-------------

Every batch costs each engine it touches one flush op in that engine's count
bank, and costs ``batch_free`` one close op plus one op for each group of its
zero events that arrive together, up to seven ops in all. ``batch_free`` runs
one op a cycle. For batches of n triangles whose zero events need z separate ops
(1 <= z <= t, where t is the number of engines touched)

::

   rate <= min(4, n / (1 + z)) triangles a cycle

At the worst, six engines whose zero events all arrive apart, full rate needs
batches of at least 28, which batches of 32 meet. For batches of one to four
triangles touching one or two engines the bound is n/3 to n/2 a cycle. When
engines also release a new batch every cycle, flushes run only when merged with
a release of their own batch, the flush queue can fill, and the cut on a full
flush queue lowers the rate further. Short batches are still handled correctly,
at this lower rate. The short-batch run prints the triangles it sent and the
cycles it took, and the rate has no bound.


Reference counts
================

Count banks
-----------

Each engine's count bank is one 64x64 macro holding 512 two's complement 8-bit
counts, eight batches to a word (word ``batch[8:3]``, byte lane ``batch[2:0]``),
written one byte lane at a time through the write mask. A count is the issues
flushed for its batch minus the releases seen, modulo 256. Before its flush a
count reads negative, and after it the count is the number of records
outstanding.

Issues are summed in flops. ``issue_accum`` keeps, for the one open batch, an
8-bit sum and a touched bit per engine. When the batch's ``last`` is accepted
its sums and touched set go into the four-entry flush queue, the close goes to
``batch_free``, and the next batch opens in the same cycle with the slots after
the ``last``.

Releases arrive in each engine's issue order, at most one a cycle, with no
back-pressure. A coalescer per engine adds consecutive releases of one batch
into a single op. Each bank runs one op a cycle through four stages: read
issued, read data register, modify, write. An op adds a signed delta to one byte
lane. The priority is:

1. a held release that must leave because a release of another batch arrived,
2. the flush at the head of the flush queue for this engine,
3. any other held release.

A release that meets the waiting flush of its own batch takes both in one op,
with a delta of the sum less the releases. The modify stage forwards whole
result words from every op ahead of it whose write has not landed, matched on
the word address and newest first, so no op uses a read of a word that is being
written. The forward and the add start from flops and close in one cycle.

Finality and the count limit
----------------------------

A flush op, and a release merged with its own batch's flush, are final. A
release op is final unless, when it enters the bank, its batch is the open batch
or has a flush waiting for this engine. An op that leaves a final count at zero
sends a zero event.

A final count is at most the records of one engine that can be outstanding at
once:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Store
     - Records
   * - skid buffer and the stages before it (the free-entry count)
     - ``SKID_DEPTH``
   * - queue macro and its input register
     - 128
   * - read data and output registers
     - 2
   * - sent and not yet taken (credits)
     - 8
   * - taken and not released
     - 100
   * - **limit** ``MAX_COUNT``
     - ``SKID_DEPTH + 238``

The output register holds a record only in the cycle it is sent, when it already
counts among the eight credited records, so legal traffic stays at least one
below the limit. With ``SKID_DEPTH`` at most 10 the limit is at most 248, so it
fits 8 bits with room above it. A final count above ``MAX_COUNT`` is a release
error (a stray or extra release). Because the number outstanding stays within
the limit, the modulo-256 counts and sums are exact and a batch may hold any
number of triangles.

Pending masks and returns
-------------------------

``batch_free`` keeps each batch's pending mask in the seventh 64x64 macro (word
``batch[8:3]``, six bits at ``8*batch[2:0]``), with the same four stages and the
same word forwarding. One op enters a cycle, and closes go first. A close writes
its touched set. A zero-event op clears the bit of every engine whose FIFO head
holds that batch, so zero events of one batch that wait together cost one op.
Zero events are taken in turn across the engines. A close always enters before
any zero event of its batch can, because a count is final only after the flush
that follows the close. A zero event whose bit is already clear changes nothing.

A batch is returned when an op leaves its field zero, including a close with
nothing touched. Returns leave from the modify stage only, so at most one batch
is returned a cycle.

Zero-event credits
------------------

Each engine has a 32-entry zero-event FIFO and 32 credits. A close takes one
credit from every engine it touches, and the credit comes back when
``batch_free`` takes the event. With the admission cuts on the flush queue and
the credits, no queue behind a release port can overflow.

We need 32 so that credits do not cut admission before the engine's stores do.
In the workload traffic, with batches of 32 or more, each engine gets at least 8
records a batch. Records outstanding at one engine are at most ``MAX_COUNT``,
248 at depth 10, which is 31 batches of 8. One more covers a batch whose count
has reached zero and whose event still waits. Sixteen credits would have held
each engine to about 128 records of closed batches.

Flush queue
-----------

A flush entry leaves the four-entry queue when every engine it touched has run
its flush op. A flush waits only behind a held release that is forced out, which
happens at most once per change of batch in that engine's release stream. With
batches of 32 or more, closes come at most once every 8 cycles and each flush
runs within a few cycles, so four entries are enough at full rate. With shorter
batches the admission cut holds a fifth close until an entry frees, so no close
is lost.


Register port
=============

The register port is a four-phase request and acknowledge handshake on
``cfg_clk``. The tile map (eight registers), tile size and engine enables are
kept on the ``cfg_clk`` side. Every access, read or write, passes through the
``rclk`` side: the ``cfg_clk`` side raises a level request, synchronized into
``rclk``, and the ``rclk`` side captures its status (error bits and ready) for
reads and answers with a level acknowledge synchronized back. For a write it
also copies the whole configuration into its shadow registers in one cycle, and
after ``rst_n`` it takes one such copy by itself. A read copies no
configuration, so a ``cfg_clk`` reset alone leaves the datapath's copy unchanged
until the next write. ``reg_ack`` rises only after that. A level
request is used rather than a toggle, so a reset of one side cannot turn a stale
request into a copy. The ``rclk`` side keeps the tile map decoded as six 8 by 8
bit planes, one per engine, so the coverage lookup is AND-OR logic.

No access is acknowledged while either domain is in reset. ``cfg_rst_n`` is also
synchronized into ``rclk``, and the ``rclk`` side takes no copy while it is
asserted. After ``rst_n`` ends the ``rclk`` side asks for a fresh copy, and no
lane accepts until that copy has landed.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 24 8 30 38

   * - Macro
     - Count
     - Use
     - Orientation
   * - ``fakeregfile_128x64``
     - 6
     - engine queues
     - pins towards the core centre
   * - ``fakeregfile_64x64``
     - 6
     - count banks
     - pins towards the core centre
   * - ``fakeregfile_64x64``
     - 1
     - pending masks
     - pins towards ``batch_free``

Both clocks of every macro are on ``rclk``. Each macro sits behind a wrapper
(``sram_128x64_tp``, ``sram_64x64_tp``). We write the simulation models
ourselves, because the kit's models have the wrong ports. The model returns
unknown data for a read of the address being written on the same edge. The
block never reads a word of a macro on the edge that writes it, and the model
reports such a read as an error.

The kit gives these macros a typical view only. The constraints derate that view
by the kit's own ratios between corners, measured on its flops (1.49 at SS and
0.71 at FF), with the 5% OCV on top. That gives 1.56 late at SS and 0.67 early
at FF, which is stricter than the 10% that sign-off asks. It puts the read data
at about 340 ps after ``rclk`` at SS, so every macro read is registered before
any logic uses it. Every figure that rests on these views is an estimate and is
marked so in the run records.


Scan
====

The package cannot feed every flop switching at once, so shift is split into
four groups whose edges are a quarter period apart. After the floorplan the
flops are swapped for their scan twins. The reset-synchronizer flops are not
swapped, because they have an asynchronous reset and are bypassed in
``test_mode``.

After the first global placement the stitching script:

- splits the scan flops into four groups of equal count (within one), each a
  vertical slice of the core, numbered 0 to 3 from west to east,
- makes four chains in each group, 16 in all, with lengths within one, ordered by
  location, starting and ending on the north edge above their slice (group g uses
  ``scan_in`` and ``scan_out`` bits 4g to 4g+3),
- places one clock mux at the root of each group's ``rclk`` branch, ahead of the
  group's clock gates, which selects ``shift_clk<g>`` when ``test_mode`` and
  ``scan_en`` are both high,
- keeps the register port's ``cfg_clk`` flops inside one slice and places one
  more mux at the ``cfg_clk`` root that selects that slice's shift clock,
- puts a lockup latch where a chain passes between the ``cfg_clk`` and ``rclk``
  trees.

A chain stays within its group, so every shift path launches and captures on one
shift clock. The five synchronizer first stages stay plain flops outside the
chains, so each feeds only its second stage. Clock gates take ``scan_en`` on
their test enable. The macros hang on the register tree below the group muxes,
so in shift they take their group's shift clock. They are in no chain, and
their contents do not survive shift. ASAP7's scan flop has only an inverted
output, so a chain may invert, and the chain and group definition gives each
chain's parity with its flops, ports, shift clock and lockup latches. It is a
hand-off file.


Floorplan
=========

Outline
-------

The outline is a 1.6 to 1 rectangle sized for 46% starting utilization, counting
standard cells after scan and the macros over the core area:

::

   A_macro = 6 x (8.36 x 33.6) + 7 x (8.36 x 28.0) = 3,323.9 um2
   A_scan  = N_ff x 0.0729 um2
   A_core  = (A_cell + A_scan + A_macro) / 0.46
   W = sqrt(1.6 x A_core),  H = W / 1.6

``A_cell`` is the synthesized standard-cell area and ``N_ff`` the number of
flops that become scan flops. The growth per flop is that of ``SDFHx1`` over
``DFFHQNx1`` (1.35 against 1.08 um wide on a 0.27 um row), and slightly more for
larger drives. The first synthesis fixes the numbers:

The synthesis at ``SKID_DEPTH`` 10 fixed the numbers, and the core was then
frozen with the RTL. The floorplan takes it from the settings, so later netlists
change only the utilization it reports.

.. list-table:: Outline, frozen with the RTL
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - ``A_cell``, ``N_ff``
     - 7,131.4 um2, 14,851 flops (1,082.6 um2 of scan growth)
   * - ``A_core``
     - 25,098 um2
   * - core W x H
     - 200.340 x 125.280 um (die 204.660 x 127.980 um)

The macro columns also set a floor. Three queue macros stacked in the outer
column need 3 x 33.6 = 100.8 um of height, so the core is at least 161 by 101 um
whatever the cell count. At 46% that outline holds about 4,150 um2 of standard
cells. A smaller cell area would let the macro column, not utilization, set the
outline.

Placement
---------

- West side, south to north, engines 0, 1 and 2. Each engine's queue macro is in
  the outer column and its count bank in the inner column, level with the
  engine's pins. The skid buffer and output register sit between the inner column
  and the core. The east side mirrors this for engines 3, 4 and 5.
- South band, lane input buffers and coverage, lane 0 to 3 from west to east,
  each under its own pins.
- Centre, ``order_merge``, ``issue_accum``, ``batch_free`` and the pending-mask
  macro.
- North band, register port, reset synchronizers, scan ports and clock pins.

Every macro input needs about 50 ps of hold at every corner, room for about five
hold buffers. Channels of at least 10 um are left at every macro pin edge, so
each side needs at least 2 x 8.36 + 2 x 10 = 36.7 um of width for its two
columns. Macros are flush with the core edge where a row beside them would be
shorter than 14 um, because such a row gets no tap. Signals route on M1 to M7.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Edge
     - Interfaces, in order
     - Pins
   * - south
     - lanes 0 and 1, batch returns (middle), lanes 2 and 3, west to east
     - 4 x 106 + 10 = 434
   * - west
     - engines 0, 1, 2, south to north
     - 3 x 76 = 228
   * - east
     - engines 3, 4, 5, south to north
     - 3 x 76 = 228
   * - north
     - register port, resets, test and scan ports, clocks, with ``rclk`` in the
       middle
     - 115

The pin orders are written by the flow as a hand-off file.


Power grid
==========

The grid is M1 and M2 rails along the rows, M5 straps over the macros (whose
supply pins are M4 stripes), M6 and M7 straps over the core, and M8 and M9
straps fed from the bumps. The bumps lie on one 50 um grid with VDD and VSS
alternating in a checkerboard, so the bumps of one rail are 70.7 um apart on the
diagonals and the core holds about ``A_core / 2500 um2`` bumps, half of each
rail. The power grid settings hold the pitch and the grid's origin in one place.
From them the grid script puts the feed points on the M9 straps under each bump,
and the sign-off feed points are generated from the same settings.

The statement of work asks for a static drop within 3% per rail at 1.25 times
each mode's peak load. The drop of a resistive grid is linear in current, so at
the peak load itself the limit is

::

   3% / 1.25 = 2.4%

Peak functional load is all lanes valid with large triangles to every engine
while all engines release. Shift load is a random fill at 200 MHz. The macros
add 1.1 mW per 128x64 and 0.7 mW per 64x64, 11.5 mW for all 13. With so few
bumps of each rail over the core, IR is the hardest power target, so the grid is
designed for it from the first floorplan, and clock gates are used wherever a
register bank holds its value.

Each macro's whole current enters the grid through the M5 straps over it and
their vias to M6 and M7, so those straps are wider than the core's and the M7
straps are twice as dense. The kit's Liberty view of each register file also
carries internal energy on its two clock pins, about 6 mW a macro at 1.1 GHz.
Sign-off takes the macros' power from that view alone, which is well above the
figures above, so its drop is harder than the specification asks. The project's
own functional IR check takes the figures above and every other instance at the
power sign-off measured in the workload's peak window.

M8 and M9 are at the kit's widest strap (2.0 um) and their pitch divides the
bump pitch, so the top grid cannot be made stronger. Along the path of largest
current from the worst macro pin to its feed point, 78 to 85% of the drop lies
on M8 (``make ir-layers``, run 025), between the corner macros and bumps 50 to
70 um away. The M6 straps are therefore at their widest (0.544 um), which
carries lateral current under M8, and the core's M5 straps are at half the
M6 pitch, which halves the run of the thin M2 rails to a via stack. Doubling
the M6 or M7 straps as well left router violations over the macros (runs 028
and 029).


Changes on the routed layout
============================

Repairs after routing are a stage of their own (``make eco``) between routing
and fill. It reads the routed database, extracts its wires with the kit's rules,
and lists the hold endpoints below the hold margin, the setup endpoints below
zero and the pins over their slew, load or fanout limits. A script computes a
change list from these reports: delay cells before a hold pin, a larger driver
or a buffer for a limit, and a faster cell on a setup path. The stage applies
the list, legalizes only the new and resized cells, and routes only the changed
nets again. It may take a second round, and it stops if anything still misses
or the router leaves a violation.

A later functional change starts from the same routed database. Its OpenROAD
commands are written to a file and given as ``make gds ECO_CHANGES=FILE``. The
stage applies that file first, so the timing rounds and the router check cover
the change as well. The 1.0 layout places no spare cells. Its ``final.def``
holds only the design's cells (59,146 standard cells and 13 macros), 3,797
``TAPCELL_ASAP7_75t_R`` tap and end cells placed with the grid, and 405,453
fill cells (``FILLER`` and ``FILLERxp5`` in the R, L and SL flavours) added
after routing; it has no decap cell and no spare cell. The 721
instances whose names contain ``spare`` are the spare-slot registers and gates
of the lane input and coverage units, which are part of the design. A
functional change on 1.0 therefore adds cells and places them in the rows of
the routed database before fill, and its summary shows them as added. A
metal-only change is not possible on the 1.0 layout. The layout of release 2.0
places spare cells for such a change (section Release 2.0).


Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Target
   * - corners
     - setup at SS 0.63 V 100 C with 5% OCV, hold at SS and FF
   * - clock uncertainty
     - 30 ps setup, 8 ps hold, every clock and mode
   * - ``rclk`` insertion and skew
     - at most 350 ps, skew within 80 ps, over all registers and macro clock pins
   * - placed timing before routing
     - within about 5% of the period (-42 ps at the 833.3 ps the layout is
       made at), with scan flops, clock gates, OCV and uncertainty
   * - SLVT cells
     - at most 32% of cells
   * - hold buffers
     - under 10% of cell area
   * - static IR drop
     - 2.4% per rail at the peak load, ``func`` and ``shift``
   * - starting utilization
     - 46%
   * - throughput
     - at least 4000 triangles per 1000 cycles in the workload run
   * - latency
     - at most 10 cycles, lane port to engine port, without contention

Port budgets count from the mean clock arrival at the registers, with a
``BUFx2_ASAP7_75t_R`` driver and a 5 fF load, and hold in ``func`` and
``capture``. The share left inside the block is the period less the outside
budget and the setup uncertainty. Every ``rclk`` budget is a fixed share of the
``rclk`` period and follows the part's grade. The shares and their values at
both grades are given in section Release 2.0. The register port keeps 2000 ps of
its 5000 ps ``cfg_clk`` period outside, which leaves 2970 ps inside.

A register whose clock arrives up to 40 ps from the mean (half the skew limit)
loses that much more of its share. The lane inputs are the tightest, which is
one reason every ``rclk`` input goes straight into a flop and every output comes
from one.

The measured figures are kept in the run table in ``runs/`` and in the README's
table of targets. Insertion and skew, the SLVT share, hold-buffer area,
utilization and shift-mode IR are measured by the project's own scripts, and the
rest by sign-off.


Verification
============

The self-checking testbench is written from this specification and the interface
specification, independently of the RTL, and a reference model in ``model/``
follows the same rules at transaction level. The bench's runs:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Checks
   * - ``workload``
     - full-rate traffic with engines holding up to 100 records, the throughput
       figure, and the peak window for power
   * - ``random``
     - random masks, lane gaps, credit and release delays, the random-mask rate
   * - ``short_batches``
     - batches of one to four triangles with every engine releasing each cycle,
       and one-triangle batches that pile up zero events, then the directed
       sequences: an empty close onto a pending batch, and each Murphi
       counterexample replayed at the ports
   * - ``bank_word``
     - release bursts on consecutive batches that share a bank word
   * - ``reset_rclk``
     - ``rst_n`` alone in mid-traffic, then a lane transfer and a register access
       in the first cycle after it ends
   * - ``reset_cfg``
     - ``cfg_rst_n`` alone in mid-traffic after odd and even numbers of writes,
       then an access in the first cycle after it ends
   * - ``registers``
     - reset values, writes and reads, configuration changes during traffic
   * - ``errors``
     - stray and extra releases, early batch reuse
   * - ``fill_engine``
     - one batch filling every store of each engine in turn, no error raised,
       then groups written into a full skid buffer
   * - ``cfg_reset_copy``
     - ``cfg_rst_n`` while a write's copy is under way
   * - ``latency``
     - the 10-cycle bound, also held by an assertion in every run, then the
       close-held sequences (``+then=close_held``) of section Close held
   * - ``capture``
     - ``test_mode`` high and ``scan_en`` low, traffic, register accesses and
       each reset alone with the synchronizers bypassed

Every run checks that each record reaches exactly the engines of its mask, in
sequence order, unchanged and once, that no engine gets more records than its
credits, and that every batch is returned exactly once and only after all its
releases.

Two Murphi models (``make model``) check the protocol at the smallest size where
requests collide, for ownership, data, order and deadlock. One covers the batch
and credit messages, where a message that a state does not expect is an error.
The other follows the count-bank and pending-mask pipelines cycle by cycle with
their tables, the word forwarding and only the stalls stated here. Review
findings 1, 2, 3 and 7 are their first cases, and each counterexample becomes a
bench run. Both leave out the coverage datapath, the register port and the
resets, which the bench covers.

With every fix of the review in place both models find no error (messages:
about 2.3 million states in under two minutes; pipeline: about 1.7 million
states in under four). With a fix switched off (the ``FIX_*`` constants) each
gives its counterexample in a few seconds: the flush queue overflows without
the flush-full cut, a flush op reads a bank word on the edge an op ahead writes
it without word forwarding, two zero events of one batch lose a bit without
mask forwarding, a zero event applied ahead of its close leaves the batch
pending, and an empty close returned outside the modify stage gives two returns
in one cycle. The models settled these rules, which this plan states above:

- Finality is judged when an op enters the bank pipeline, and the open batch
  covers a batch until the cycle its flush-queue entry exists.
- Bank priority is a forced release, then a flush, then a held release. A held
  release of the batch at the flush head leaves merged with it.
- A zero-event op takes the engines in turn and clears every FIFO head that
  holds its batch. Merging serves throughput only, so the order of returns is
  free and the bench compares them as a set.
- The flush-full cut counts the close in the accepted-group register.

To end within five minutes the models are cut down: two lanes, two engines, two
or three batch numbers sharing one word, one skid slot and one credit, a
one-entry flush queue, two-entry zero-event FIFOs, batches of at most two
triangles and counts of two or three bits. The messages model leaves out the
coalescer and zero-event merging, and the pipeline model keeps one engine's bank
to a single cycle. Neither covers the 8-bit count wrap, multi-slot admission or
engines 2 to 5. The bound ``SKID_DEPTH + 238`` is derived above and assumed by
both models, not checked by them.

The project's own scripts cover the scan shift simulation through every chain, a
short four-state simulation in which no control output is unknown after reset,
the floorplan and scan target check, and the targets that sign-off does not
measure.


RTL freeze
==========

The RTL is frozen. The bench runs reach 100% of the RTL's lines (706) and
branches (221) with no exclusion (sign-off coverage, run 023), and coverage runs
in CI with the mutants. The last change before the freeze built the reset
synchronizers' test bypass from two kit cells (an AO22 and an inverter).
Synthesis had built it as an AOI222 with the consensus term ``cfg_rst_n`` AND
``stage[1]``, which left the raw ``cfg_rst_n`` wired to the ``cfg_clk`` reset
logic in functional mode, and the crossing check of the first whole sign-off
traced it there. The outline is frozen with the RTL at a die of 204.660 by
127.980 um (26,192 um2).

From the freeze on, an RTL change needs a reason from a sign-off or flow
report, a review finding or a failing test, and its commit names that reason.
A change after sign-off is made as an ECO on the routed database. The
close-held change of release 1.1 was made that way and is now part of the RTL
(section Close held).


Close held
==========

Release 1.1 added ``ERROR[2]`` (close held) and moved ``ID`` to 0x50440101, as
the interface specification, section Close held, gives them. The logic sits at
the two ends of the register handshake:

- In ``order_merge`` the set term is true when slot 0 holds a valid ``last``
  and either the flush queue is full or an engine of the open batch's touched
  set or of slot 0's mask has no zero-event credit. It uses only terms that the
  admission cut already has, tests slot 0 alone and leaves out the room
  clause. It is registered in ``close_held`` before any use.
- In ``cfg_shadow`` the ``rclk`` side keeps the registered term as a pending
  bit. Each configuration copy hands the bit over in ``status_hold[3]`` and
  clears it, and a hold in the copy's own cycle stays pending for the next
  access.
- In ``reg_port`` the ``cfg_clk`` side keeps every bit handed over until a
  read of ``ERROR`` returns it, and that read clears it. A ``cfg_clk`` reset,
  or an ``rclk`` side that is not running, clears it as well.

Release 1.1 was made as a functional ECO on the routed layout of 1.0. The
change added 46 cells, 45 of them written by hand from the RTL change, which
tapped only nets of the 1.0 database and were placed in free sites. No 1.0 cell
was moved, resized or removed, and 122 nets were routed again (run 037). The
RTL, bench and model changes were kept as patches beside the frozen 1.0 sources
until they were merged into the main line after commit 29dca8d. That commit is
the last that holds both releases, and both are rebuilt from it as the release
notes, section Rebuilding releases 1.0 and 1.1, describe. The plan at that
commit, section Release 1.1, gives the change list, the placement and scan of
the new cells and the change bounds.


Release 2.0: the 1.2 GHz grade
==============================

A faster part runs ``rclk`` at 1.2 GHz (833.3 ps), which gives 115.2 Gpixel/s
at 16 pixels per engine per clock. Release 2.0 is a new layout of the 1.1
function. It closes at 1.2 GHz and also signs off at 1.1 GHz under the
specification's limits, so that one layout serves both grades. The grade is a
property of the part, not of the block.

The layout keeps what the chip and software see:

- the function and ``ID`` of 1.1 (0x50440101), so software sees no difference
  between the grades,
- the ports, the outline (204.66 by 127.98 um), the pin placement and the pin
  order of 1.0,
- the chip's bump grid, and with it the sign-off feed points.

The block therefore drops into the same place in the chip. The targets of
section Budgets hold for both grades.

Clock and port budgets
----------------------

The ``rclk`` period comes from one grade setting in the constraints
(``RCLK_GRADE_MHZ``, 1100 or 1200). The reset and crossing bounds are one
``rclk`` period, and every ``rclk`` port budget is a share of it, because the
neighbours run at the faster clock too. The layout is made at 1200. The
``cfg_clk`` and shift budgets do not change, and the scan ports keep their
400 ps on ``rclk`` in ``func`` and ``capture``. Inside is the period less the
outside budget and the 30 ps setup uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - Ports
     - Share
     - Outside, 1.1 GHz
     - Inside, 1.1 GHz
     - Outside, 1.2 GHz
     - Inside, 1.2 GHz
   * - ``lane<i>_valid``, ``lane<i>_data``, ``lane<i>_ready``
     - 55.0%
     - 500.0 ps
     - 379.1 ps
     - 458.3 ps
     - 345.0 ps
   * - ``eng<e>_credit``, ``eng<e>_rel_*``
     - 44.0%
     - 400.0 ps
     - 479.1 ps
     - 366.7 ps
     - 436.6 ps
   * - ``ret_*``
     - 49.5%
     - 450.0 ps
     - 429.1 ps
     - 412.5 ps
     - 390.8 ps
   * - ``eng<e>_rec_*``
     - 35.2%
     - 320.0 ps
     - 559.1 ps
     - 293.3 ps
     - 510.0 ps

The lane ports keep the smallest share inside, 345.0 ps at 1.2 GHz, and remain
the tightest.

Area and timing
---------------

The outline is fixed, so the starting utilization is whatever the grade's
netlist gives in it, and it must stay at 46% within the half point that the
floorplan check allows. Release 1.0 started at 45.94% (run 033). The band's
upper edge at 46.5% lies 0.56 points, about 140 um2 of the 25,098 um2 core,
above it. The grade's budget for growth is about 100 um2, about 1% of the cell
area, spare cells included. Upsizing and duplication would exceed it, so
timing is bought first with threshold swaps, LVT before SLVT, because leakage
at SS and 100 C is paid for in the IR budget. The RTL changes only where a
report shows a path that the layout cannot close, and then within the
ten-cycle latency bound, of which 7 cycles are used now. Hold is closed again
from scratch on the new layout.

Power and IR drop
-----------------

Sign-off's drop on the 1.0 layout is 2.204% on VDD and 2.228% on VSS against
2.4%, at 97.2 mW (run 033). Of that, 78.5 mW is the clock-pin energy of the
macros' Liberty view and 16.4 mW the cells' dynamic power, both of which scale
with frequency, and 2.2 mW is leakage. At 1.2 GHz we therefore expect

::

   P    = 2.2 + (97.2 - 2.2) x 909.1 / 833.3   = about 105.8 mW
   drop = 2.204% x 105.8 / 97.2 (VDD)          = about 2.40%
          2.228% x 105.8 / 97.2 (VSS)          = about 2.43%

which is over the limit. The 105.8 mW is an estimate until sign-off gives its
figure from the workload. Each grade's power comes from the workload simulated
at that grade's period.

The bumps are the chip's and stay, and so do the sign-off feed points. Moving
the grid's origin would move the bumps, the M8 and M9 pitch is the only one
that divides the bump pitch (section Power grid), and the corner macros cannot
move. The levers left are:

- the share of M8 and M9 tracks given to each rail, region by region,
- macro straps on M5 to M7 where pin access allows them,
- the cells' power.

Run 041, a trial on the 1.0 routed database with its power scaled to 1.2 GHz,
measures each lever before the layout takes it.

The project's own functional IR check scales the specification's macro power
with frequency, to 1.2 mW per 128x64 and 0.76 mW per 64x64 at 1.2 GHz
(1.1 and 0.7 mW times 1200 / 1100), and runs at 1.25 times each grade's peak.

Spare cells
-----------

Spare cells are placed so that a later fix can be metal-only. They stand in
small groups spread evenly over the core, about 0.5% of the cells (about 240
against the 47,720 cells of 1.0 at sign-off, run 037). A group holds inverters and buffers of two
drives, NAND2, NOR2, AOI22, OAI22, a MUX2 and a non-scan flop. Their inputs
are tied to tie cells, and they stay outside the scan chains and the clock
trees. A hand-off file lists each spare cell with its master and location.

The spare cells are counted apart from the design's cell count. Their list is
the only exemption in the project's checks of unchained flops and unloaded
outputs. No repair cell may drive nothing, and a project check enforces it.

As built, the 2.0 layout (run 051) places 24 groups of eleven: INVx1, INVx2,
BUFx2, BUFx4, NAND2xp5, NOR2xp33, AOI22xp5, OAI22xp5, AO22x1, DFFHQNx1 and a
TIELOx1 that ties the group's inputs, the flop's clock and data among them.
The kit has no two-input mux, so AO22x1 stands for it. With its clock pin
tied, the spare flop passes sign-off's structure and constraint checks with
no entry in the configuration (run 051).

Sign-off of both grades
-----------------------

Each grade has its own sign-off configuration on the same layout:
``signoff/popayan_pd.toml`` holds the specification's limits at 1.1 GHz, and
``signoff/popayan_pd_1200.toml`` the grade's limits at 1.2 GHz. The mode
constraints take the ``rclk`` period from the grade setting, one set per mode.
``make signoff`` builds the layout once and signs off both grades, each with
its own checks, among them the functional IR drop and the clock tree figures.
The hand-off views carry the constraints of both grades and the spare-cell
list. DRC draws every window of the die, as it did for 1.1.

A grade target that still misses after three different, well-founded attempts
stays on the pending list (``signoff/pending``) with its best figure and its
cause. The 1.1 GHz sign-off of the same layout must then pass in full, and the
release goes on.


Release 2.1: the extra-credit guard
===================================

An engine that returns one credit too many was outside the specification up
to 2.0. Its 4-bit count rose to 9, and the block could then send a ninth record
into a buffer with room for eight, with no trace. Release 2.1 drops a credit
that arrives while the count is 8 and reports it in ``ERROR[3]``, and ``ID``
moves to revision 1.2 (0x50440102). The interface specification, section Extra
credit, gives the function, including the surplus credits that it cannot
detect. Both grades keep their clock, ports, outline, pins, pin order and bump
feed points.

The change is made as a late fix to a finished block is made: on the 2.0
layout, with the spare cells that 2.0 placed, in metal alone, so that the base
layers of the part stay as they are.

Function
--------

The count is at most 8 in every legal exchange, so bit 3 of the count alone
means that all 8 credits are held. The flop of that bit (``credits[3]``, a
scan flop with only an inverted output in the 2.0 netlist) therefore gates the
increment, and a credit taken in while it is set is the engine's extra-credit
term. The six terms set one sticky ``rclk`` flop, which the synchronous
``rst`` clears as it clears ``ERROR[1:0]``. A second ``rclk`` flop captures the
sticky one at each configuration copy and holds it otherwise, as
``status_hold`` does for the other status bits, so the bit crosses to
``cfg_clk`` on the existing qualified crossing.

The RTL patch (``eco/extra_credit/rtl.patch``) describes exactly this
structure: two ungated ``rclk`` flops, a synchronous clear on the sticky one
(``credit_seen``) and a hold mux on the capture one (``credit_hold``). The
resynthesized reference and the layout then pair register by register, which
equivalence needs (design review, row 33).

Release 2.1 also makes ``reg_ack`` meet its reset rule during ``rst_n``. The
``cfg_clk`` side counts a request only while it sees the ``rclk`` domain
running (``request_live``, the request and ``running_sync``). HOLD drops
``reg_ack`` when that term falls, as for a dropped request, and COPY raises
``reg_ack`` only while it is high, so an access still requested after the reset
completes after the fresh copy. The read-data load keeps its 2.0 term, because
``reg_rdata`` counts only under ``reg_ack`` and ``reg_req`` would otherwise
reach the 32 read-data flops, whose 500 ps input budget in ``shift`` is the
tightest of the port.

Main line and lock
------------------

The 2.0 RTL, testbench, scripts and layout stay as they are, and ``make``
still builds and signs off 2.0 at both grades. The change is a set of patches
in ``eco/extra_credit/`` (RTL, testbench, reference model), which make applies
to a copy under ``build/eco/extra_credit/src``, a hand-written change list
(``eco/extra_credit/changes.txt``) and a stage on the 2.0 final database
(``eco/metal_change.tcl``).

Change list
-----------

The list names each spare cell that is used with every pin's connection, and
each existing pin that moves to a new net. An existing net is named by the pin
that drives it, never by a name that routing or the clock tree generated. The
list first gives the sha256 of the released 2.0 GDS. Before the change stage
runs, ``eco/change_list.py`` compares it with the GDS that make has just
rebuilt and stops on a difference (design review, row 32), and it refuses a
spare used twice, a new net with no driver or no reader and a clock tap that
reaches anything but a clock pin. The stage then checks every entry on the 2.0
database before it changes anything: a tap's driver pin must exist and drive
a net, a used spare must still be free (its inputs on its group's tie net, its
outputs unconnected), every pin of a used spare must be listed, and a clock tap
must reach ``rclk`` through clock buffers and the group's scan clock mux,
entered at its functional input. Each of these checks is seen to fail once in
``make eco-changes-bad``, on a wrong digest, a spare used twice, a tap on an
instance that does not exist and a clock tap behind a clock gate.

Spare cells used
----------------

The per-engine gates come from the group nearest each engine's credit flops,
and the OR of the six terms and the two flops from groups on the way to the
register port. Of the 264 spare cells, 44 are used, 2 of them flops.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Groups
     - Cells
     - Use
   * - 0, 12, 18 (west), 5, 17, 23 (east)
     - INVx1, NAND2xp5, NOR2xp33, INVx2 in each
     - For engines 0, 1, 2 and 3, 4, 5. The inverter and NAND2 make the gated
       credit (low while the credit flop is set and the count is below 8),
       which the increment gate's input moves to. The NOR2 of the credit and
       count flops' inverted outputs is the engine's term, and the INVx2
       drives it, inverted, towards the register port. Each group is the
       nearest to its engine's flops, 28 to 40 um away.
   * - 13, 19 (west), 16, 22 (east)
     - AO22x1 in each, BUFx4 in 22
     - The AND of each side's inverted terms, in two steps on the way north
       and to the centre. The BUFx4 drives the east side's 97 um to group 14.
   * - 14
     - AO22x1, AOI22xp5, DFFHQNx1
     - The set term (no term, or the macros not yet cleared), the sticky
       flop's next state with ``rst``, and the sticky flop. The group lies
       next to the buffer of the inverted clear-done term and to a branch of
       ``rst``.
   * - 15
     - AOI22xp5, DFFHQNx1
     - The capture flop and its hold mux on ``copy``.
   * - 20, 21
     - NOR2xp33, AO22x1, OAI22xp5, INVx1, INVx2 in 20; OAI22xp5 in 21
     - Bit 3 of the read data on an ``ERROR`` load, and ``ID`` bits 0 and 1
       on an ``ID`` load, at the inputs of the read-data flops. Group 20 lies
       within 11 um of them.
   * - 20, 21
     - AOI22xp5 and NAND2xp5 in 20; NOR2xp33 and AO22x1 in 21
     - ``request_live`` and its inverse in 20, next to the handshake's state
       flops, and in 21 the COPY terms that the state, ``reg_ack`` and
       ``req_level`` gates move to. Groups 20 and 21 are the nearest to the
       handshake's gates, 16 to 42 um away.

Clock taps
----------

The two flops take their clock from ungated ``rclk`` leaf nets of scan group
1's branch next to them, ``clknet_leaf_21_scan_rclk1`` for the sticky flop and
``clknet_leaf_22_scan_rclk1`` for the capture flop, named in the list by their
clock buffers' outputs. Both trace back to ``rclk`` through six buffers, the
group's scan clock mux and the root buffer. Both flops sit on group 1's branch,
so the path between them stays within one shift clock, and they take paths
from the other groups' engines as any flop of the slice does.

Layout
------

No instance is added, removed, moved or resized, and the fill stays. The stage
connects the spare cells, removes the wires of the changed nets and routes
only those, on M1 to M7. The router makes room by moving the wires next to a
new one, so for the time of the route every other signal net also carries its
wires as special wiring, which the router treats as fixed. A second pass of the
router on the plain wiring then checks the result, and the stage compares
every other net's wires before and after and stops if any changed. M8,
M9 and the grid are not routed.

91 nets change: the 44 new nets, the 32 tapped nets (two of them clock
leaves), the tie nets of the 14 groups used and the handshake's
access-and-acknowledge net, which three gates leave. No other net is touched
(run 059).

Test
----

The two new flops are not scanned, so the change adds no chain flop and leaves
the chain and group definition as it is. Scan therefore cannot test the new
logic, and only ``rst`` gives the sticky flop a known state (design review,
row 35). The integration notes, section Production test of ERROR[3], list the
faults that scan cannot reach and give a functional pattern for production
test, which the 2.1 bench runs.

Sign-off
--------

Two configurations, ``signoff/popayan_pd_2_1.toml`` and
``signoff/popayan_pd_2_1_1200.toml``, include the locked limits of their grade,
take the patched RTL and bench, the resynthesized patched netlist as the
equivalence reference and the 2.1 layout for the rest. Their ``[frozen]``
table starts from the 2.0 final layout and keeps the base layers (the same
cells in the same places, fill included), ports, pins, pin order and outline,
with M8, M9 and their vias named as frozen layers. Their goals hold cells
added, removed, moved and resized at 0 and record the nets rerouted.
``make signoff`` builds 2.0, signs it off at both grades, applies the change
and signs off 2.1 at both grades with the project's own checks
(``eco/extra_credit.mk``).
