====================
Popayan-PD interface
====================

Popayan-PD takes triangles from four geometry lanes, sends each triangle's
handle to the raster engines whose screen tiles its box touches, and returns
each attribute batch to the geometry side once every engine has released all the
triangles of it that it was given. This document gives what is seen at the ports
and registers of ``popayan_pd`` at revision 1.2 (release 2.1), and names the
revision where an earlier one differs (see Revisions). How the block does it is
in the Popayan-PD design plan.

In what follows ``i`` is a lane (0 to 3) and ``e`` an engine (0 to 5). Cycles
are ``rclk`` cycles, except at the register port, where they are ``cfg_clk``
cycles.


Ports
=====

A budget is the part of the cycle that the outside may use, counted from the
mean clock arrival at the block's registers. It is an input delay for an input
and an output delay for an output, with a ``BUFx2_ASAP7_75t_R`` driver and a
5 fF load, and it holds in ``func`` and ``capture`` (the scan ports in
``shift``). An ``rclk`` budget is a share of the ``rclk`` period, and section
Clock grades gives its value at each grade. Every output is driven from a flop,
and every ``rclk`` input goes straight into a flop.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 11 42

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``rclk``
     - in
     - 1
     -
     -
     - main clock, 1.1 GHz (909.1 ps) or 1.2 GHz (833.3 ps) by the part's
       grade
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - reset of the ``rclk`` domain, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     -
     - register port clock, 200 MHz, asynchronous to ``rclk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     -
     - reset of the ``cfg_clk`` domain, active low
   * - ``shift_clk0`` to ``shift_clk3``
     - in
     - 1 each
     -
     -
     - shift clock of scan group k, 200 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 in ``shift`` and ``capture``
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - 1 in ``shift``
   * - ``scan_in``
     - in
     - 16
     - shift clock of the chain's group
     - 2.0 ns in ``shift``
     - chain inputs, bit c feeds chain c
   * - ``scan_out``
     - out
     - 16
     - shift clock of the chain's group
     - 2.0 ns in ``shift``
     - chain outputs. In ``func`` and ``capture`` each shows the last flop of
       its chain and carries no meaning
   * - ``lane<i>_valid``
     - in
     - 1
     - ``rclk``
     - 55.0%
     - lane offers a triangle
   * - ``lane<i>_ready``
     - out
     - 1
     - ``rclk``
     - 55.0%
     - block can take a triangle this cycle
   * - ``lane<i>_data``
     - in
     - 104
     - ``rclk``
     - 55.0%
     - lane record
   * - ``eng<e>_rec_valid``
     - out
     - 1
     - ``rclk``
     - 35.2%
     - one-cycle pulse per record
   * - ``eng<e>_rec_data``
     - out
     - 64
     - ``rclk``
     - 35.2%
     - the handle, valid with ``eng<e>_rec_valid``
   * - ``eng<e>_credit``
     - in
     - 1
     - ``rclk``
     - 44.0%
     - one credit returned per pulse
   * - ``eng<e>_rel_valid``
     - in
     - 1
     - ``rclk``
     - 44.0%
     - one release per pulse
   * - ``eng<e>_rel_batch``
     - in
     - 9
     - ``rclk``
     - 44.0%
     - batch of the released record
   * - ``ret_valid``
     - out
     - 1
     - ``rclk``
     - 49.5%
     - one-cycle pulse per returned batch
   * - ``ret_batch``
     - out
     - 9
     - ``rclk``
     - 49.5%
     - the returned batch
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - 2.0 ns
     - access request
   * - ``reg_we``
     - in
     - 1
     - ``cfg_clk``
     - 2.0 ns
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 6
     - ``cfg_clk``
     - 2.0 ns
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - 2.0 ns
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - 2.0 ns
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - 2.0 ns
     - read data, valid while ``reg_ack`` is high after a read

The module header lists the ports in this order: clocks and resets, test ports,
lanes 0 to 3, engines 0 to 5, returns, register port. The scan ports stand in
the RTL with ``scan_out`` tied low, and the scan insertion connects them. Data
outputs (``eng<e>_rec_data``, ``ret_batch``, ``reg_rdata``) carry meaning only
with their valid or acknowledge.


Clock grades
============

The part comes in two grades, which differ only in the ``rclk`` frequency at
which it runs: 1.1 GHz (909.1 ps) and 1.2 GHz (833.3 ps). Both grades come from
one layout. The function, ``ID``, ports and registers are the same in both, and
software sees no difference between them. ``cfg_clk`` and the shift clocks do
not change with the grade. Latencies and bounds given in cycles hold in
``rclk`` cycles of either grade.

The neighbours run at the part's ``rclk`` as well, so each ``rclk`` port budget
keeps its share of the period. Inside is what the block keeps, the period less
the outside budget and 30 ps of setup uncertainty.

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
   * - ``eng<e>_credit``, ``eng<e>_rel_valid``, ``eng<e>_rel_batch``
     - 44.0%
     - 400.0 ps
     - 479.1 ps
     - 366.7 ps
     - 436.6 ps
   * - ``ret_valid``, ``ret_batch``
     - 49.5%
     - 450.0 ps
     - 429.1 ps
     - 412.5 ps
     - 390.8 ps
   * - ``eng<e>_rec_valid``, ``eng<e>_rec_data``
     - 35.2%
     - 320.0 ps
     - 559.1 ps
     - 293.3 ps
     - 510.0 ps


Records
=======

The lane record on ``lane<i>_data`` holds the box, in units of 8 pixels (0 to
1023, so 8192 pixels a side), and the handle.

.. list-table:: Lane record
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - ``x_min``
     - left edge of the box
   * - [19:10]
     - ``x_max``
     - right edge
   * - [29:20]
     - ``y_min``
     - top edge
   * - [39:30]
     - ``y_max``
     - bottom edge
   * - [103:40]
     - ``handle``
     - sent unchanged to every engine in the mask

.. list-table:: Handle (``eng<e>_rec_data``)
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - [14:0]
     - ``seq``
     - sequence number in API order, modulo 32768
   * - [15]
     - ``last``
     - final triangle of its batch
   * - [24:16]
     - ``batch``
     - attribute batch, 0 to 511
   * - [37:25]
     - ``vertex0``
     - vertex index
   * - [50:38]
     - ``vertex1``
     - vertex index
   * - [63:51]
     - ``vertex2``
     - vertex index

A batch is the run of triangles up to and including one with ``last`` set, and
all of them carry the same batch number. The block reads ``seq``, ``last`` and
``batch`` and passes the rest through.


Coverage
========

A triangle's engine mask is computed from its box and the configuration as
follows, with ``s = TILE_SIZE[1:0]`` (a tile is ``8 << s`` pixels, or ``2**s``
box units) and ``map[r][c]`` the engine number of tile-map row r and column c.

::

   if x_max < x_min or y_max < y_min:
       mask = 0
   else:
       cx_lo = x_min >> s;  cx_hi = x_max >> s
       cy_lo = y_min >> s;  cy_hi = y_max >> s
       cols = {0..7} if cx_hi - cx_lo >= 7 else {(cx_lo + k) mod 8 for k in 0..cx_hi-cx_lo}
       rows = {0..7} if cy_hi - cy_lo >= 7 else {(cy_lo + k) mod 8 for k in 0..cy_hi-cy_lo}
       mask = OR over r in rows, c in cols of onehot(map[r][c])[5:0]
       mask = mask & ENGINE_ENABLE[5:0]

Map entries 6 and 7 select no engine. A triangle whose mask is empty is still
accepted. It takes its sequence number, counts for its batch's ``last``, and
sends no record.


Lanes
=====

- A triangle is transferred on an ``rclk`` edge at which ``lane<i>_valid`` and
  ``lane<i>_ready`` are both high.
- ``lane<i>_ready`` is registered. When it is high the lane's buffer has room in
  that cycle.
- Once a lane raises ``valid`` it holds ``valid`` and its data until the
  transfer.
- The first triangle after ``rst_n`` has ``seq`` 0. Each lane carries increasing
  numbers (modulo 32768), and every number is offered exactly once across the
  four lanes. The block accepts triangles in sequence order and waits for a
  number that has not been offered, so a lane must not hold back a number until
  a larger one has been accepted.
- A batch number may be used again only after the block has returned it on
  ``ret_batch``.


Engine records and credits
==========================

- A record is one cycle of ``eng<e>_rec_valid`` high with the handle on
  ``eng<e>_rec_data``. Records may come on consecutive cycles.
- Each engine port has 8 credits after reset. A record is sent only with a
  credit, and each pulse of ``eng<e>_credit`` returns one. A pulse sampled at
  edge n is counted at edge n + 1, together with the record whose
  ``eng<e>_rec_valid`` rises at that edge. A record and a credit counted at one
  edge leave the count unchanged.
- The engine returns one credit for each record it has taken and no more, so the
  count stays at 8 or below. A credit beyond these is an extra credit. On
  revisions 1.0 and 1.1 it is outside this specification, and from revision 1.2
  the block drops and reports it (see Extra credit).

Releases
========

- A release is one cycle of ``eng<e>_rel_valid`` high with the batch of the
  released record on ``eng<e>_rel_batch``.
- Each engine releases its records in the order it received them, at most one a
  cycle, and holds at most 100 records taken and not released. Releases have no
  back-pressure.

Batch returns
=============

- A return is one cycle of ``ret_valid`` high with the batch on ``ret_batch``.
  There is no back-pressure, and at most one batch is returned a cycle.
- Every batch is returned exactly once, after its ``last`` triangle has been
  accepted and after every record of it has been released by every engine it was
  sent to. A batch whose triangles reached no engine is returned after its
  ``last`` is accepted.

Latency
=======

A triangle transferred at edge n must have ``eng<e>_rec_valid`` high in a cycle
that starts no later than edge n + 10 (seen high when sampled at edge n + 11 at
the latest), for every engine in its mask. The bound applies when every lower
sequence number has already been transferred and has reached every engine of
its mask, the block holds no undelivered record for those engines, and each of
them has a free credit.

A triangle that ends its batch (``last`` set) is also held while the count unit
cannot take the close, that is while the conditions of Close held stand: four
batches wait for their flush, or an engine of the batch's touched set has no
zero-event credit. Both states come only from release traffic and short batches,
and the bound does not apply to such a triangle, or to the triangles after it,
until they clear. From revision
1.1 such a hold sets ``ERROR[2]`` (see Close held), so the geometry side can
see that the bound was suspended.


Register port
=============

Handshake
---------

Every access is a four-phase handshake on ``cfg_clk``:

1. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
   stable, and holds them until ``reg_req`` falls.
2. The block performs the access and raises ``reg_ack``. After a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The master drops ``reg_req``.
4. The block drops ``reg_ack`` at the first ``cfg_clk`` edge that samples
   ``reg_req`` low. The next access may start once ``reg_ack`` is low.

Every access, read or write, passes through the ``rclk`` domain. A write ends
with a copy of the whole configuration into the ``rclk`` shadows. After
``rst_n`` the block takes one such copy by itself (see Resets). A read takes no
copy of the configuration, and a read of ``ERROR`` or ``STATUS`` returns their
values at the moment the ``rclk`` side answered. An access is acknowledged within 32 ``cfg_clk`` cycles of the
later of ``reg_req`` rising and the end of the last reset of either domain.

Registers
---------

Word addresses, all 32 bits wide. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 18 9 14 47

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00 to 0x07
     - ``TILE_MAP0`` to ``TILE_MAP7``
     - RW
     - see below
     - row r = address, ``[3c+2:3c]`` engine of column residue c (c = 0 to 7)
   * - 0x08
     - ``TILE_SIZE``
     - RW
     - 0x0
     - ``[1:0]`` s, a tile is ``8 << s`` pixels
   * - 0x09
     - ``ENGINE_ENABLE``
     - RW
     - 0x3F
     - ``[5:0]`` one bit per engine
   * - 0x0A
     - ``ERROR``
     - RO
     - 0x0
     - ``[0]`` release error and ``[1]`` reuse error, each cleared only by
       ``rst_n``. ``[2]`` close held since the previous read of ``ERROR``
       (revision 1.1 on, see Close held). ``[3]`` extra credit, cleared only
       by ``rst_n`` (revision 1.2 on, see Extra credit)
   * - 0x0B
     - ``STATUS``
     - RO
     - 0x0
     - ``[0]`` ready (macros cleared and the first copy after ``rst_n``
       landed)
   * - 0x0F
     - ``ID``
     - RO
     - 0x50440102
     - ``[31:16]`` 0x5044, ``[15:8]`` major revision, ``[7:0]`` minor
       revision. Parts of both clock grades read the same value (see
       Revisions).
   * - others
     -
     -
     -
     - read 0, writes ignored, still acknowledged

Writes to read-only registers and unlisted addresses change no register, are
acknowledged, and end with the copy of every write. The tile map resets to
``map[r][c] = (8r + c) mod 6``:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Registers
     - Reset
     - Columns 0 to 7
   * - ``TILE_MAP0``, ``3``, ``6``
     - 0x0022C688
     - 0 1 2 3 4 5 0 1
   * - ``TILE_MAP1``, ``4``, ``7``
     - 0x00688B1A
     - 2 3 4 5 0 1 2 3
   * - ``TILE_MAP2``, ``5``
     - 0x00B1A22C
     - 4 5 0 1 2 3 4 5

Revisions
---------

``ID`` gives the revision, so software reads it to tell which ``ERROR`` bits
exist. A bit that a revision lacks reads 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 30 42

   * - Revision
     - ``ID``
     - Releases
     - Adds
   * - 1.0
     - 0x50440100
     - 1.0
     -
   * - 1.1
     - 0x50440101
     - 1.1, and 2.0 at both clock grades
     - ``ERROR[2]`` (close held)
   * - 1.2
     - 0x50440102
     - 2.1 at both clock grades
     - ``ERROR[3]`` (extra credit), a credit count that never passes 8, and
       ``reg_ack`` low during ``rst_n`` while ``reg_req`` is held

Configuration changes
---------------------

The copy that ends a write lands in the ``rclk`` domain in one cycle.
Triangles that enter coverage after it use the new values. The up to three
triangles per lane that are in coverage at that moment (stage 1, the spare
entry and the lane head) may use the old or the new value of each field. Seen from the ports, every triangle transferred after
``reg_ack`` rises uses the new values, and a triangle transferred earlier may
use old or new values, field by field.


Ordering
========

- Triangles are accepted in sequence order, across the four lanes.
- Each engine receives its records in sequence order.
- Each engine releases in the order it received.
- Returns of different batches may come in any order. A later batch can be
  returned before an earlier one.
- Register accesses complete one at a time, in handshake order.


Meeting requests
================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - Two releases of one bank word, that is two batches of one engine with
       the same ``batch[8:3]`` on consecutive cycles
     - Both counts come out right. Each op takes the newest result of the
       word from the ops ahead of it, so no op depends on a read of the word
       while it is written.
   * - Two releases of one batch at one engine on consecutive cycles
     - Added into one op. The count is exact.
   * - A flush and a release of one batch at one engine
     - If the release arrives while the batch's flush waits for that engine,
       one op adds the issue sum less the releases. Otherwise they run as two
       ops in priority order. The count is exact either way and becomes final
       with the flush.
   * - A close and a zero event of one batch
     - The close is taken first and the zero event clears its bit after it.
       A zero event cannot come before its batch's close. The batch is
       returned once.
   * - Zero events of two engines for one batch
     - If both wait at the same time, one op clears both bits. Otherwise they
       run in turn. The batch is returned once, by the op that clears the last
       bit.
   * - Two batches that can be returned in the same cycle
     - One is returned and the other one cycle or more later. Which goes
       first is free.
   * - A record and a credit at one engine port in the same cycle
     - Both are counted. From revision 1.2 a credit that meets a count of 8 is
       the exception in the next row.
   * - A record and an extra credit at one engine port, counted at one edge
       with the count at 8
     - From revision 1.2 the record is sent and the credit is dropped, so the
       count goes to 7, and ``ERROR[3]`` is set. Revisions 1.0 and 1.1 count
       both, and the count stays at 8 while the engine has room for 7.
   * - Extra credits at two or more engines in one cycle
     - Each is dropped at its own port, and each count stays at 8, or goes to
       7 with a record. Together they set ``ERROR[3]``, which tells neither
       the engines nor the number of credits.
   * - An extra credit in the cycle in which ``rst_n`` takes effect
     - The reset wins, and ``ERROR[3]`` is clear after it.
   * - An extra credit during ``rst_n`` or the macro clear after it
     - Dropped, as every credit is then, and not reported. The count stays
       at 8. This holds on every revision.
   * - A register write during traffic
     - As in Configuration changes. Records already accepted are delivered
       unchanged.
   * - An engine enable or the tile map changed with records queued or
       triangles in coverage
     - Records already accepted are delivered to the engines of their masks,
       even an engine that is now disabled, and that engine's credits,
       releases and counts go on as normal. Triangles in coverage use old or
       new values per field.
   * - A register access during a reset of either domain
     - Not acknowledged until both domains are out of reset and, after
       ``rst_n``, the fresh copy has landed. It then completes normally.
   * - ``rst_n`` and ``cfg_rst_n`` together
     - Each does what it does alone. The first copy after both end takes the
       reset configuration.


Errors
======

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Error
     - Detected when
     - What then happens
   * - release error, ``ERROR[0]``
     - an op leaves a final count above ``SKID_DEPTH + 238``, from a stray
       release (a batch not sent or already returned) or more releases than
       records
     - The op sends no zero event and the count keeps its value modulo 256.
       The batch may have been returned early, when an extra release took its
       count to zero before the last real one, or may never be returned, and a
       later use of its number starts from a wrong count.
   * - reuse error, ``ERROR[1]``
     - a batch closes while its number is still pending from an earlier use
     - The close ORs its touched set into the old pending field. The batch is
       returned once, when that field clears, and its counts are not trusted,
       because both uses share one count per engine.
   * - extra credit, ``ERROR[3]``, from revision 1.2
     - a credit is counted while its engine's count is 8
     - The credit is dropped, so the count stays at 8, or goes to 7 with a
       record counted at the same edge. Section Extra credit gives the cases
       that are not detected.

``ERROR[2]`` is not an error of the traffic. It is described in Close held.

Detection is not complete. An extra release that arrives before its batch's
flush only lowers the final count, and a reuse whose close comes after the
earlier use has been returned is not seen. A stray release of the open batch
from an engine that the batch never touches is not final, so it leaves that
engine's count at 255 unflagged. The error shows only when the number next
touches that engine, and that later use is returned one release early. An
extra credit is seen only at a count of 8 (see Extra credit). Bits 0, 1 and 3
stay set until ``rst_n``, and the block keeps running. Recovery is ``rst_n``
with the resets of the lanes and engines. Traffic that breaks the other rules
above (a number offered twice, more than 100 records held, and on revisions 1.0
and 1.1 extra credits) is outside this specification.


Close held
==========

Revision 1.1 adds ``ERROR[2]``, which reports that a closing triangle was held
at admission since the previous read of ``ERROR``. On revision 1.0 the bit
reads 0, so software reads ``ID`` to tell the two apart.

The bit is set from one ``rclk`` cycle in which all of these hold:

- the lane head with the expected sequence number (slot 0 of admission) is
  valid and has ``last`` set,
- four batches wait for their flush, counting a close accepted in the cycle
  before (a close that touches no engine counts too), or an engine of the
  batch's touched set has no zero-event credit. An engine's credit is taken
  when a batch that touched it closes and given back when the zero event of
  that batch at that engine has been passed on, 32 credits an engine. The
  touched set is that of the open batch, counting the group accepted in the
  cycle before, and this triangle's mask.

Only slot 0 is tested. A close that waits behind a later slot reaches slot 0
in the next cycle if the slots ahead of it were accepted, and otherwise the
group waits for another reason. A close that is also short of room in a skid
sets the bit too. A close refused only for room, a second close in one group
and a triangle without ``last`` refused while the flush queue is full do not
set it.

The cycle's result is registered and then kept as pending on the ``rclk``
side. Every register access takes a copy on the ``rclk`` side (see
Handshake), and that copy hands the pending bit over to the ``cfg_clk`` side
and clears it there. A hold in the cycle of the copy stays pending for the
next access. The ``cfg_clk`` side keeps every bit handed over until a read of
``ERROR`` returns it, and that read clears it. A read of ``ERROR`` therefore
returns 1 when a hold was seen between the copy of the previous ``ERROR`` read
and its own copy, and the read after it returns 0 if no hold came between.
Because the set term is registered, a hold seen two ``rclk`` cycles or less
before a copy may go to that access or to the next one.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - ``ERROR[2]``
   * - ``rst_n``
     - Cleared on both sides.
   * - ``cfg_rst_n`` alone
     - The ``cfg_clk`` side is cleared. A hold still pending on the ``rclk``
       side arrives with the next access.
   * - A read of ``ERROR``
     - Returns what the ``cfg_clk`` side kept, together with what this
       access's copy handed over, and clears it.
   * - Any other access
     - Hands the pending bit over. Nothing is returned or cleared.


Extra credit
============

Revision 1.2 adds ``ERROR[3]``, which reports a credit that an engine returns
while the block already holds all 8 of its credits. On revisions 1.0 and 1.1
(releases up to 2.0) the bit reads 0 and such a credit is outside this
specification. There it raises the engine's 4-bit count to 9, and the block can
then send a ninth record to an engine with room for eight, leaving no trace.

From revision 1.2 a credit counted while the engine's count is 8 is an extra
credit. It is not added, so the count stays at 8, or goes to 7 when a record is
counted at the same edge, and it sets ``ERROR[3]``. The count never passes 8.
Credits are counted only once the macros are cleared (see Resets), so an extra
credit during ``rst_n`` or the 64-cycle macro clear is dropped with the others
and not reported. All six engines set the same bit.

The bit is kept on the ``rclk`` side from the edge that drops the credit until
``rst_n``. Every register access captures it with its copy (see Handshake), as
it captures ``ERROR[1:0]``, and a read of ``ERROR`` returns the captured value
as bit 3. A read does not clear it. An extra credit sampled at the port two
``rclk`` cycles or less before a copy may show at that access or only from the
next one.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - ``ERROR[3]``
   * - An extra credit once the macros are cleared
     - Set.
   * - ``rst_n``
     - Cleared.
   * - ``cfg_rst_n`` alone
     - Kept. The next read of ``ERROR`` returns it.
   * - A read of ``ERROR``
     - Returns the value that this access's copy captured. Nothing is
       cleared.

Detection is not complete. While the engine holds records, the block cannot
tell a surplus credit from a real one, so a surplus that arrives then is
counted as the credit of one of those records, and the count stands one above
the engine's real room. The surplus is reported later only if the count
reaches 8 while a credit is still to come. If the block instead spends it, by
sending a record while the engine has no room, that record overruns the
engine. After the loss the count and the engine agree again, and the surplus
is never reported. What the engine does with a record it has no room for is
outside this specification.

For example, take a count of 5 with three records out. The engine returns one
credit and a surplus, so the count is 7 against a real room of 6. The block
sends seven records, and the seventh overruns the engine. The engine then
returns eight credits, which bring the count to 8, and no credit ever arrives
at 8, so ``ERROR[3]`` stays clear.


Resets
======

Each reset is asserted asynchronously and held for at least 10 ns while ``rclk``
and ``cfg_clk`` run. No port accepts a transfer while the logic behind it is in
reset. From ``rst_n`` until the macros are cleared and the first copy has
landed, every ``lane<i>_ready`` is low. Credits and releases are ignored until
the macros are cleared. A credit sampled at the 66th ``rclk`` edge after
``rst_n`` rises or later is counted, and a release from the 67th (the 64th and
65th in ``capture``). ``eng<e>_rec_valid`` and ``ret_valid`` are low from the
first ``rclk`` edge after ``rst_n`` asserts until it ends. ``reg_ack`` falls by
the first ``cfg_clk`` edge after ``cfg_rst_n`` asserts and by the fourth after
``rst_n`` asserts, and stays low while that reset lasts.

``rst_n`` alone
---------------

``rst_n`` is asserted only together with the resets of the lanes and engines.
They discard every record, credit and release from before it, and sequence
numbers restart at 0. In the block ``rst_n``:

- empties every buffer, skid and queue, and returns each engine's credits to 8,
- clears the count and pending-mask macros in the 64 cycles after the reset
  ends, and clears the error bits (``ERROR[2]`` on both sides of the port, and
  ``ERROR[3]`` from revision 1.2), so every batch number is free,
- sets the expected sequence number to 0,
- resets the ``rclk`` shadows, then takes a fresh copy of the configuration
  registers, which ``rst_n`` does not change.

``STATUS[0]`` and the lanes' ``ready`` rise when the clear is done and the copy
has landed. A lane may raise ``valid`` in the first cycle after the reset ends,
and the transfer waits for ``ready``. An access started during the reset, or in
the first cycle after it, completes after the copy. An access whose ``reg_req``
is still high when the reset ends is acknowledged after the copy, also if it
was acknowledged before the reset, with a write made again and a read
returning the value after the reset. One whose ``reg_req`` falls during the
reset is not acknowledged again.

``cfg_rst_n`` alone
-------------------

- The configuration registers return to their reset values two ``cfg_clk``
  cycles after the synchronized reset asserts. By then the ``rclk`` side, which
  synchronizes ``cfg_rst_n`` itself, has stopped copying.
- The ``rclk`` side takes no copy while ``cfg_rst_n`` is asserted and keeps its
  shadows, so traffic goes on with the configuration it had.
- The next write after the reset ends copies the configuration as it then
  stands, the reset values plus whatever that write changed. A read copies
  nothing, so the datapath keeps its configuration until that write.
- ``ERROR[1:0]``, ``ERROR[3]`` and ``STATUS`` are not changed. The holds that
  ``ERROR[2]`` has collected on the ``cfg_clk`` side are cleared, and so is one
  handed over by an access that the reset cuts short. A hold that the ``rclk`` side
  has not yet handed over stays there and arrives with the next access.
- An access under way when ``cfg_rst_n`` asserts is not acknowledged. The
  datapath then holds the old or the newly written value of the register it
  wrote, never a reset value. The master drops ``reg_req`` and may start the
  access again from the first cycle after the reset ends. It is acknowledged
  once the synchronized reset has ended. A master that ``cfg_rst_n`` does not
  reset may instead hold ``reg_req``, and the access then completes once the
  synchronized reset has ended.


Test mode
=========

In ``func`` both ``test_mode`` and ``scan_en`` are low and the shift clocks are
held low. ``rclk``, ``cfg_clk`` and all four shift clocks are stopped low
whenever ``scan_en`` or ``test_mode`` changes. Otherwise a group clock mux can
switch from a low clock to a high one and add an edge. The chains, groups and
shift clocks are given in the Popayan-PD integration notes, Scan.

In ``capture`` (``test_mode`` high, ``scan_en`` low) the block works as in
``func``, except that ``rst_n`` and ``cfg_rst_n`` reach their domains without
the reset synchronizers, so each takes effect, and ends, at the first rising
edge of its clock after the port changes. The tester may pulse ``rclk`` and
``cfg_clk`` each on its own, or run both.

From revision 1.2 the two ``rclk`` flops behind ``ERROR[3]`` are in no chain, so
scan neither loads nor observes them. After scan the bit has a known value only
once ``rst_n`` has been applied.
