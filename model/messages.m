-- Batch, record, credit and release messages, one message a rule.
--
-- Left out, so that the run ends within five minutes:
--   * There are two lanes, two engines and two batch numbers, one slot each in
--     the skid and the port credits, a one-entry flush queue and two-entry
--     zero-event FIFOs.
--   * Coverage is a free choice of mask, and admission takes one triangle at a
--     time, so the cuts that count earlier slots of the same cycle are not
--     exercised.
--   * The coalescer is left out. A release and the flush of its own batch are
--     applied as two ops, which gives the same count as the merged op. Zero
--     events of one batch are applied one engine at a time.
--   * An engine takes a new record only while its records and its releases not
--     yet applied stay within HOLD. This stands for the credit round trip.
--   * A batch has at most BATCH_LIMIT triangles, and counts are MODULUS wide.

const
  LANES: 2;
  ENGINES: 2;
  MASKS: 4;                  -- 2 to the power ENGINES
  BATCHES: 2;
  SEQ: 4;                    -- sequence numbers wrap here
  SKID: 1;                   -- record slots per engine between admission and the port
  CREDITS: 1;                -- port credits per engine
  HOLD: 1;                   -- records an engine holds, counting unapplied releases
  FLUSH_DEPTH: 1;
  FIFO_DEPTH: 2;
  BATCH_LIMIT: 2;
  MODULUS: 8;
  MAX_COUNT: 3;              -- SKID + CREDITS + HOLD

  -- Design-review fixes, each true in the design. Setting one to false brings
  -- back the plan before the review and must give a counterexample.
  FIX_FLUSH_CUT: true;       -- admission cut on a full flush queue
  FIX_CLOSE_FIRST: true;     -- a close goes before any zero event

type
  lane_t: 0..LANES-1;
  engine_t: 0..ENGINES-1;
  batch_t: scalarset(BATCHES);
  seq_t: 0..SEQ-1;
  code_t: 0..MASKS-1;
  count_t: 0..MODULUS-1;
  engine_set_t: array[engine_t] of boolean;

  triangle_t: record
    valid: boolean;
    seq: seq_t;
    batch: batch_t;
    mask: engine_set_t;
    last: boolean;
  end;

  flush_entry_t: record
    batch: batch_t;
    sum: array[engine_t] of count_t;
    wait: engine_set_t;
  end;

  close_t: record
    batch: batch_t;
    touched: engine_set_t;
  end;

  use_t: enum { FREE, FEEDING, WAITING };

var
  -- GEOMETRY SIDE
  next_seq: seq_t;
  feed_open: boolean;
  feed_batch: batch_t;
  feed_length: 0..BATCH_LIMIT;
  use: array[batch_t] of use_t;
  lane: array[lane_t] of triangle_t;

  -- ADMISSION AND ISSUE SUMS
  expected: seq_t;
  open_valid: boolean;
  open_batch: batch_t;
  open_sum: array[engine_t] of count_t;
  open_touched: engine_set_t;
  flush_used: 0..FLUSH_DEPTH;
  flush: array[0..FLUSH_DEPTH-1] of flush_entry_t;
  skid_free: array[engine_t] of 0..SKID;

  -- RECORDS AND CREDITS
  skid_used: array[engine_t] of 0..SKID;
  skid: array[engine_t] of array[0..SKID-1] of batch_t;
  port_credit: array[engine_t] of 0..CREDITS;
  credit_return: array[engine_t] of 0..CREDITS;
  sent_used: array[engine_t] of 0..CREDITS;
  sent: array[engine_t] of array[0..CREDITS-1] of batch_t;
  held_used: array[engine_t] of 0..HOLD;
  held: array[engine_t] of array[0..HOLD-1] of batch_t;

  -- RELEASES AND COUNTS
  release_used: array[engine_t] of 0..HOLD;
  release: array[engine_t] of array[0..HOLD-1] of batch_t;
  count: array[engine_t] of array[batch_t] of count_t;

  -- ZERO EVENTS, CLOSES AND RETURNS
  zero_used: array[engine_t] of 0..FIFO_DEPTH;
  zero: array[engine_t] of array[0..FIFO_DEPTH-1] of batch_t;
  zero_credit: array[engine_t] of 0..FIFO_DEPTH;
  close_used: 0..BATCHES;
  close: array[0..BATCHES-1] of close_t;
  pending: array[batch_t] of engine_set_t;
  return_used: 0..BATCHES;
  returned: array[0..BATCHES-1] of batch_t;

  -- RECORDS OF A BATCH NOT YET RELEASED AND APPLIED
  outstanding: array[engine_t] of array[batch_t] of 0..BATCH_LIMIT;

-- FUNCTIONS AND PROCEDURES

function CodeBit(code: code_t; e: engine_t): boolean;
var value: code_t;
begin
  value := code;
  for k: engine_t do
    if k < e then
      value := value / 2;
    endif;
  end;
  return value % 2 = 1;
end;

function Empty(s: engine_set_t): boolean;
begin
  return forall e: engine_t do !s[e] end;
end;

function InFlight(e: engine_t; b: batch_t): boolean;
begin
  return (exists k: 0..SKID-1 do k < skid_used[e] & skid[e][k] = b end)
    | (exists k: 0..CREDITS-1 do k < sent_used[e] & sent[e][k] = b end)
    | (exists k: 0..HOLD-1 do k < held_used[e] & held[e][k] = b end)
    | (exists k: 0..HOLD-1 do k < release_used[e] & release[e][k] = b end)
    | (exists k: 0..FIFO_DEPTH-1 do k < zero_used[e] & zero[e][k] = b end);
end;

function BatchIdle(b: batch_t): boolean;
begin
  return Empty(pending[b])
    & (forall e: engine_t do count[e][b] = 0 & outstanding[e][b] = 0 & !InFlight(e, b) end)
    & !(exists k: 0..FLUSH_DEPTH-1 do k < flush_used & flush[k].batch = b end)
    & !(exists k: 0..BATCHES-1 do k < close_used & close[k].batch = b end)
    & !(exists k: 0..BATCHES-1 do k < return_used & returned[k] = b end);
end;

-- A release is not final while its batch is open or waits for its flush
function FlushPending(e: engine_t; b: batch_t): boolean;
begin
  return (open_valid & open_batch = b)
    | (exists k: 0..FLUSH_DEPTH-1 do k < flush_used & flush[k].wait[e] & flush[k].batch = b end);
end;

procedure ZeroEvent(e: engine_t; b: batch_t);
begin
  if zero_used[e] = FIFO_DEPTH then
    error "zero-event FIFO overflow";
  endif;
  zero[e][zero_used[e]] := b;
  zero_used[e] := zero_used[e] + 1;
end;

procedure FinalCount(e: engine_t; b: batch_t);
begin
  if count[e][b] != outstanding[e][b] % MODULUS then
    error "final count differs from the records outstanding";
  endif;
  if count[e][b] > MAX_COUNT then
    error "release error on legal traffic";
  endif;
  if count[e][b] = 0 then
    ZeroEvent(e, b);
  endif;
end;

procedure RetireFlush();
begin
  if flush_used > 0 & Empty(flush[0].wait) then
    for k := 0 to FLUSH_DEPTH-1 do
      if k + 1 < flush_used then
        flush[k] := flush[k+1];
      endif;
    end;
    undefine flush[flush_used-1];
    flush_used := flush_used - 1;
  endif;
end;

procedure SendReturn(b: batch_t);
begin
  if use[b] != WAITING then
    error "return of a batch that is not closed";
  endif;
  for e: engine_t do
    if outstanding[e][b] != 0 | count[e][b] != 0 | FlushPending(e, b) then
      error "return before every record of the batch was released";
    endif;
  end;
  returned[return_used] := b;
  return_used := return_used + 1;
end;

-- GEOMETRY SIDE

ruleset l: lane_t; b: batch_t; mask_code: code_t; last: boolean do
  rule "lane offers a triangle"
    !lane[l].valid
    & (feed_open ? b = feed_batch : use[b] = FREE)
    & (last | (feed_open ? feed_length + 1 : 1) < BATCH_LIMIT)
  ==>
  begin
    lane[l].valid := true;
    lane[l].seq := next_seq;
    lane[l].batch := b;
    for e: engine_t do
      lane[l].mask[e] := CodeBit(mask_code, e);
    end;
    lane[l].last := last;
    next_seq := (next_seq + 1) % SEQ;
    if !feed_open then
      if !BatchIdle(b) then
        error "batch reused while the block still holds state of its last use";
      endif;
      use[b] := FEEDING;
      feed_open := true;
      feed_batch := b;
      feed_length := 0;
    endif;
    feed_length := feed_length + 1;
    if last then
      use[b] := WAITING;
      feed_open := false;
      undefine feed_batch;
      feed_length := 0;
    endif;
  end;
end;

rule "geometry takes a return"
  return_used > 0
==>
var b: batch_t;
begin
  b := returned[0];
  if use[b] != WAITING then
    error "return not expected by the geometry side";
  endif;
  use[b] := FREE;
  for k := 0 to BATCHES-1 do
    if k + 1 < return_used then
      returned[k] := returned[k+1];
    endif;
  end;
  undefine returned[return_used-1];
  return_used := return_used - 1;
end;

-- ADMISSION

function Admissible(l: lane_t): boolean;
var touched: boolean;
begin
  for e: engine_t do
    touched := open_touched[e] | lane[l].mask[e];
    if lane[l].mask[e] & skid_free[e] = 0 then
      return false;
    endif;
    if lane[l].last & touched & zero_credit[e] = 0 then
      return false;
    endif;
  end;
  return !(lane[l].last & FIX_FLUSH_CUT & flush_used = FLUSH_DEPTH);
end;

ruleset l: lane_t do
  rule "admit the lane head"
    lane[l].valid & lane[l].seq = expected & Admissible(l)
  ==>
  var touched: engine_set_t;
  begin
    for e: engine_t do
      touched[e] := open_touched[e] | lane[l].mask[e];
    end;
    if open_valid & open_batch != lane[l].batch then
      error "triangle of another batch before the last of the open one";
    endif;
    for e: engine_t do
      if lane[l].mask[e] then
        skid[e][skid_used[e]] := lane[l].batch;
        skid_used[e] := skid_used[e] + 1;
        skid_free[e] := skid_free[e] - 1;
        open_sum[e] := (open_sum[e] + 1) % MODULUS;
        outstanding[e][lane[l].batch] := outstanding[e][lane[l].batch] + 1;
      endif;
    end;
    if lane[l].last then
      if !Empty(touched) then
        if flush_used = FLUSH_DEPTH then
          error "flush queue overflow: a close lost its sums";
        endif;
        flush[flush_used].batch := lane[l].batch;
        flush[flush_used].sum := open_sum;
        flush[flush_used].wait := touched;
        flush_used := flush_used + 1;
      endif;
      close[close_used].batch := lane[l].batch;
      close[close_used].touched := touched;
      close_used := close_used + 1;
      for e: engine_t do
        if touched[e] then
          zero_credit[e] := zero_credit[e] - 1;
        endif;
        open_sum[e] := 0;
        open_touched[e] := false;
      end;
      open_valid := false;
      undefine open_batch;
    else
      open_valid := true;
      open_batch := lane[l].batch;
      open_touched := touched;
    endif;
    expected := (expected + 1) % SEQ;
    undefine lane[l];
    lane[l].valid := false;
  end;
end;

-- RECORDS AND CREDITS

ruleset e: engine_t do
  rule "record leaves for the engine"
    skid_used[e] > 0 & port_credit[e] > 0
  ==>
  begin
    sent[e][sent_used[e]] := skid[e][0];
    sent_used[e] := sent_used[e] + 1;
    port_credit[e] := port_credit[e] - 1;
    for k := 0 to SKID-1 do
      if k + 1 < skid_used[e] then
        skid[e][k] := skid[e][k+1];
      endif;
    end;
    undefine skid[e][skid_used[e]-1];
    skid_used[e] := skid_used[e] - 1;
    skid_free[e] := skid_free[e] + 1;
  end;

  rule "engine takes a record"
    sent_used[e] > 0 & held_used[e] + release_used[e] < HOLD
  ==>
  begin
    held[e][held_used[e]] := sent[e][0];
    held_used[e] := held_used[e] + 1;
    for k := 0 to CREDITS-1 do
      if k + 1 < sent_used[e] then
        sent[e][k] := sent[e][k+1];
      endif;
    end;
    undefine sent[e][sent_used[e]-1];
    sent_used[e] := sent_used[e] - 1;
    if credit_return[e] = CREDITS then
      error "more credits returned than records sent";
    endif;
    credit_return[e] := credit_return[e] + 1;
  end;

  rule "credit reaches the port"
    credit_return[e] > 0
  ==>
  begin
    credit_return[e] := credit_return[e] - 1;
    if port_credit[e] = CREDITS then
      error "port credit above its reset value";
    endif;
    port_credit[e] := port_credit[e] + 1;
  end;

  rule "engine releases its oldest record"
    held_used[e] > 0
  ==>
  begin
    release[e][release_used[e]] := held[e][0];
    release_used[e] := release_used[e] + 1;
    for k := 0 to HOLD-1 do
      if k + 1 < held_used[e] then
        held[e][k] := held[e][k+1];
      endif;
    end;
    undefine held[e][held_used[e]-1];
    held_used[e] := held_used[e] - 1;
  end;

-- COUNT BANKS

  rule "bank applies a release"
    release_used[e] > 0
  ==>
  var b: batch_t;
  begin
    b := release[e][0];
    for k := 0 to HOLD-1 do
      if k + 1 < release_used[e] then
        release[e][k] := release[e][k+1];
      endif;
    end;
    undefine release[e][release_used[e]-1];
    release_used[e] := release_used[e] - 1;
    if outstanding[e][b] = 0 then
      error "release of a record that was never issued";
    endif;
    outstanding[e][b] := outstanding[e][b] - 1;
    count[e][b] := (count[e][b] + MODULUS - 1) % MODULUS;
    if !FlushPending(e, b) then
      FinalCount(e, b);
    endif;
  end;

  rule "bank applies its flush"
    exists k: 0..FLUSH_DEPTH-1 do k < flush_used & flush[k].wait[e] end
  ==>
  var
    head: 0..FLUSH_DEPTH-1;
    b: batch_t;
  begin
    for k := FLUSH_DEPTH-1 to 0 by -1 do
      if k < flush_used & flush[k].wait[e] then
        head := k;
      endif;
    end;
    b := flush[head].batch;
    count[e][b] := (count[e][b] + flush[head].sum[e]) % MODULUS;
    flush[head].wait[e] := false;
    RetireFlush();
    FinalCount(e, b);
  end;

-- PENDING MASKS AND RETURNS

  rule "batch_free applies a zero event"
    zero_used[e] > 0 & (close_used = 0 | !FIX_CLOSE_FIRST)
  ==>
  var b: batch_t;
  begin
    b := zero[e][0];
    for k := 0 to FIFO_DEPTH-1 do
      if k + 1 < zero_used[e] then
        zero[e][k] := zero[e][k+1];
      endif;
    end;
    undefine zero[e][zero_used[e]-1];
    zero_used[e] := zero_used[e] - 1;
    zero_credit[e] := zero_credit[e] + 1;
    if !pending[b][e] then
      error "zero event for an engine that is not pending";
    endif;
    pending[b][e] := false;
    if Empty(pending[b]) then
      SendReturn(b);
    endif;
  end;
end;

rule "batch_free applies a close"
  close_used > 0
==>
var c: close_t;
begin
  c := close[0];
  for k := 0 to BATCHES-1 do
    if k + 1 < close_used then
      close[k] := close[k+1];
    endif;
  end;
  undefine close[close_used-1];
  close_used := close_used - 1;
  if !Empty(pending[c.batch]) then
    error "close for a batch whose last use is still pending";
  endif;
  pending[c.batch] := c.touched;
  if Empty(c.touched) then
    SendReturn(c.batch);
  endif;
end;

startstate
begin
  next_seq := 0;
  expected := 0;
  feed_open := false;
  undefine feed_batch;
  feed_length := 0;
  for l: lane_t do
    undefine lane[l];
    lane[l].valid := false;
  end;
  open_valid := false;
  undefine open_batch;
  flush_used := 0;
  undefine flush;
  close_used := 0;
  undefine close;
  return_used := 0;
  undefine returned;
  for e: engine_t do
    open_sum[e] := 0;
    open_touched[e] := false;
    skid_free[e] := SKID;
    skid_used[e] := 0;
    undefine skid[e];
    port_credit[e] := CREDITS;
    credit_return[e] := 0;
    sent_used[e] := 0;
    undefine sent[e];
    held_used[e] := 0;
    undefine held[e];
    release_used[e] := 0;
    undefine release[e];
    zero_used[e] := 0;
    undefine zero[e];
    zero_credit[e] := FIFO_DEPTH;
  end;
  for b: batch_t do
    use[b] := FREE;
    for e: engine_t do
      count[e][b] := 0;
      outstanding[e][b] := 0;
      pending[b][e] := false;
    end;
  end;
end;

-- PROPERTIES

invariant "records within the skid"
  forall e: engine_t do skid_used[e] + skid_free[e] = SKID end;

invariant "port credits conserved"
  forall e: engine_t do port_credit[e] + sent_used[e] + credit_return[e] = CREDITS end;

liveness "every batch can be returned"
  forall b: batch_t do use[b] = FREE end;
