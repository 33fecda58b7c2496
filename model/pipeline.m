-- Count-bank and pending-mask pipelines, one rule firing per rclk cycle.
--
-- Left out, so that the run ends within five minutes:
--   * Only engine 0 has the full bank pipeline and coalescer. Engine 1 applies
--     one op a cycle at once, release first, with the same finality rule.
--   * Three batches share one bank word, so word matching always hits.
--   * The flush queue has one entry and the zero-event FIFOs two.
--   * Admission takes at most one triangle a cycle, so a close and the first
--     triangle of the next batch never share a cycle. A batch has at most
--     BATCH_LIMIT triangles.
--   * A record reaches its engine the cycle after issue_accum counts it. An
--     engine holds at most HOLD records, counting its releases that the bank
--     has not yet applied. This stands for the credit round trip, which is
--     longer than a release can wait in the coalescer while its batch is open.
--   * Counts are MODULUS wide instead of 8 bits, MAX_COUNT is HOLD, and the
--     reset clear of the macros is taken as done.
--   * Deadlock is checked by draining every reachable state for DRAIN_CYCLES
--     cycles, not by a liveness property.
--
-- Read data keeps only the op's own byte lane. With word forwarding the other
-- lanes of a read word are used only when no write to the word is in flight,
-- and then they equal the macro's present contents. With forwarding matched
-- on batch they are never used.

const
  ENGINES: 2;
  MASKS: 4;                  -- 2 to the power ENGINES
  DETAILED_BANKS: 1;         -- engines below this have the full bank pipeline
  BATCHES: 3;
  FLUSH_DEPTH: 1;
  FIFO_DEPTH: 2;
  HOLD: 2;                   -- records outstanding at a pipelined bank's engine
  ABSTRACT_HOLD: 1;          -- and at the other engines
  BATCH_LIMIT: 2;            -- triangles in one batch
  DRAIN_CYCLES: 40;
  MODULUS: 4;
  MAX_COUNT: 2;

  -- Design-review fixes, each true in the design. Setting one to false brings
  -- back the plan before the review and must give a counterexample.
  FIX_FLUSH_CUT: true;           -- admission cut on a full flush queue
  FIX_WORD_FORWARD: true;        -- count forwarding matched on word, not batch
  FIX_MASK_FORWARD: true;        -- pending-mask pipeline forwards words
  FIX_RETURN_FROM_MODIFY: true;  -- empty closes return from the modify stage

  -- Zero events of one batch at several FIFO heads clear in one op
  MERGE_ZERO_EVENTS: true;

type
  engine_t: 0..ENGINES-1;
  batch_t: scalarset(BATCHES);
  code_t: 0..MASKS-1;
  count_t: 0..MODULUS-1;
  hold_t: 0..HOLD;
  engine_set_t: array[engine_t] of boolean;
  count_word_t: array[batch_t] of count_t;
  mask_word_t: array[batch_t] of engine_set_t;

  count_op_t: record
    valid: boolean;
    batch: batch_t;
    flush: boolean;
    sum: count_t;
    releases: hold_t;
    final: boolean;
    known: boolean;          -- read data is defined (s2 and s3)
    value: count_t;          -- read data of its own byte lane
  end;

  count_write_t: record
    valid: boolean;
    batch: batch_t;
    data: count_word_t;
  end;

  count_bank_t: record
    rel_valid: boolean;      -- release input register
    rel_batch: batch_t;
    held_valid: boolean;     -- coalescer
    held_batch: batch_t;
    held_count: hold_t;
    s1: count_op_t;          -- read issued
    s2: count_op_t;          -- read data register
    s3: count_op_t;          -- modify
    s4: count_write_t;       -- write
    s5: count_write_t;       -- landed one cycle ago
    s6: count_write_t;       -- landed two cycles ago
    zero_valid: boolean;
    zero_batch: batch_t;
    memory: count_word_t;
  end;

  flush_entry_t: record
    batch: batch_t;
    sum: array[engine_t] of count_t;
    wait: engine_set_t;
  end;

  fifo_t: record
    used: 0..FIFO_DEPTH;
    entry: array[0..FIFO_DEPTH-1] of batch_t;
  end;

  mask_op_t: record
    valid: boolean;
    close: boolean;
    batch: batch_t;
    bits: engine_set_t;
    known: boolean;
    field: engine_set_t;
  end;

  mask_write_t: record
    valid: boolean;
    batch: batch_t;
    data: mask_word_t;
  end;

  design_t: record
    acc_valid: boolean;      -- accepted triangle, registered in admission
    acc_batch: batch_t;
    acc_mask: engine_set_t;
    acc_last: boolean;
    open_valid: boolean;
    open_batch: batch_t;
    open_sum: array[engine_t] of count_t;
    open_touched: engine_set_t;
    flush_used: 0..FLUSH_DEPTH;
    flush: array[0..FLUSH_DEPTH-1] of flush_entry_t;
    bank: array[engine_t] of count_bank_t;
    fifo: array[engine_t] of fifo_t;
    credit: array[engine_t] of 0..FIFO_DEPTH;
    turn: engine_t;
    m1: mask_op_t;
    m2: mask_op_t;
    m3: mask_op_t;
    m4: mask_write_t;
    m5: mask_write_t;
    m6: mask_write_t;
    masks: mask_word_t;
  end;

  engine_queue_t: record
    used: 0..HOLD;
    entry: array[0..HOLD-1] of batch_t;
  end;

  batch_state_t: enum { FREE, OPEN, CLOSED };

var
  d: design_t;
  engine: array[engine_t] of engine_queue_t;
  batch_state: array[batch_t] of batch_state_t;
  feed_open: boolean;
  feed_batch: batch_t;
  feed_length: 0..BATCH_LIMIT;
  count_shadow: array[engine_t] of count_word_t;
  mask_shadow: mask_word_t;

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

function ReleaseBit(e: engine_t): code_t;
var value: code_t;
begin
  value := 1;
  for k: engine_t do
    if k < e then
      value := value * 2;
    endif;
  end;
  return value;
end;

function Add(a: count_t; b: count_t): count_t;
begin
  return (a + b) % MODULUS;
end;

function Sub(a: count_t; b: hold_t): count_t;
begin
  return (a + MODULUS - b) % MODULUS;
end;

function Empty(s: engine_set_t): boolean;
begin
  return forall e: engine_t do !s[e] end;
end;

function Unapplied(e: engine_t): 0..4*HOLD;
var total: 0..4*HOLD;
begin
  total := 0;
  if d.bank[e].rel_valid then total := total + 1; endif;
  if d.bank[e].held_valid then total := total + d.bank[e].held_count; endif;
  if d.bank[e].s1.valid then total := total + d.bank[e].s1.releases; endif;
  if d.bank[e].s2.valid then total := total + d.bank[e].s2.releases; endif;
  if d.bank[e].s3.valid then total := total + d.bank[e].s3.releases; endif;
  return total;
end;

-- Releases of a batch that left the engine and have not passed modify,
-- not counting the op now in modify
function UnappliedOf(e: engine_t; b: batch_t): 0..4*HOLD;
var total: 0..4*HOLD;
begin
  total := 0;
  if d.bank[e].rel_valid & d.bank[e].rel_batch = b then total := total + 1; endif;
  if d.bank[e].held_valid & d.bank[e].held_batch = b then total := total + d.bank[e].held_count; endif;
  if d.bank[e].s1.valid & d.bank[e].s1.batch = b then total := total + d.bank[e].s1.releases; endif;
  if d.bank[e].s2.valid & d.bank[e].s2.batch = b then total := total + d.bank[e].s2.releases; endif;
  return total;
end;

function HeldBy(e: engine_t; b: batch_t): 0..HOLD;
var total: 0..HOLD;
begin
  total := 0;
  for k := 0 to HOLD-1 do
    if k < engine[e].used & engine[e].entry[k] = b then total := total + 1; endif;
  end;
  return total;
end;

function Capacity(e: engine_t): 0..8*HOLD;
var total: 0..8*HOLD;
begin
  total := engine[e].used + Unapplied(e);
  if d.acc_valid & d.acc_mask[e] then total := total + 1; endif;
  return total;
end;

function Hold(e: engine_t): hold_t;
begin
  if e < DETAILED_BANKS then
    return HOLD;
  else
    return ABSTRACT_HOLD;
  endif;
end;

-- Admission signals, which already count the close now on acc

function AccClose(): boolean;
begin
  return d.acc_valid & d.acc_last;
end;

function AccCloseTouched(e: engine_t): boolean;
begin
  return AccClose() & (d.open_touched[e] | d.acc_mask[e]);
end;

function OpenTouchedOut(e: engine_t): boolean;
begin
  return (d.open_touched[e] & !AccClose()) | (d.acc_valid & !d.acc_last & d.acc_mask[e]);
end;

function FlushFull(): boolean;
var push: boolean;
begin
  push := exists e: engine_t do AccCloseTouched(e) end;
  return d.flush_used = FLUSH_DEPTH | (d.flush_used = FLUSH_DEPTH-1 & push);
end;

function ZeroCreditAvail(e: engine_t): boolean;
begin
  if AccCloseTouched(e) then
    return d.credit[e] > 1;
  else
    return d.credit[e] > 0;
  endif;
end;

-- A release is not final while its batch is open or waits for its flush
function FlushPending(e: engine_t; b: batch_t): boolean;
begin
  if d.open_valid & d.open_batch = b then
    return true;
  endif;
  return exists k: 0..FLUSH_DEPTH-1 do
    k < d.flush_used & d.flush[k].wait[e] & d.flush[k].batch = b
  end;
end;

function CountMatch(write_batch: batch_t; op_batch: batch_t): boolean;
begin
  return FIX_WORD_FORWARD | write_batch = op_batch;
end;

function BatchIdle(b: batch_t): boolean;
begin
  return Empty(mask_shadow[b])
    & (forall e: engine_t do
         count_shadow[e][b] = 0
         & HeldBy(e, b) = 0
         & UnappliedOf(e, b) = 0
         & !(d.bank[e].s3.valid & d.bank[e].s3.batch = b)
         & !(d.bank[e].zero_valid & d.bank[e].zero_batch = b)
         & !(exists k: 0..FIFO_DEPTH-1 do k < d.fifo[e].used & d.fifo[e].entry[k] = b end)
       end)
    & !(d.m1.valid & d.m1.batch = b)
    & !(d.m2.valid & d.m2.batch = b)
    & !(d.m3.valid & d.m3.batch = b);
end;

-- RETURN CHECK

procedure CheckReturn(b: batch_t);
begin
  if batch_state[b] != CLOSED then
    error "batch returned while not closed, or twice";
  endif;
  for e: engine_t do
    if HeldBy(e, b) != 0 | UnappliedOf(e, b) != 0 then
      error "batch returned before all its releases were applied";
    endif;
    if count_shadow[e][b] != 0
       | (exists k: 0..FLUSH_DEPTH-1 do k < d.flush_used & d.flush[k].wait[e] & d.flush[k].batch = b end)
       | (d.bank[e].s1.valid & d.bank[e].s1.batch = b)
       | (d.bank[e].s2.valid & d.bank[e].s2.batch = b) then
      error "batch returned before its counts were final and zero";
    endif;
  end;
  batch_state[b] := FREE;
end;

-- ONE RCLK CYCLE

procedure Clock(release_code: code_t);
var
  n: design_t;
  head: 0..FLUSH_DEPTH;
  flush_valid: boolean;
  forced: boolean;
  merge: boolean;
  flush_take: array[engine_t] of boolean;
  take_held: boolean;
  coalesce: boolean;
  found: boolean;
  op_batch: batch_t;
  base: count_word_t;
  old_count: count_t;
  new_count: count_t;
  close_valid: boolean;
  close_bits: engine_set_t;
  close_op: boolean;
  retire: boolean;
  zero_op: boolean;
  chosen: engine_t;
  zero_batch: batch_t;
  zero_bits: engine_set_t;
  pop: engine_set_t;
  mask_base: mask_word_t;
  old_field: engine_set_t;
  new_field: engine_set_t;
  returned: boolean;
  returns: 0..2;
begin
  n := d;
  returns := 0;

  -- COUNT BANKS
  for e: engine_t do
    alias b: d.bank[e] do
      if e < DETAILED_BANKS then
        -- modify
        if b.s3.valid then
          found := false;
          if b.s4.valid & CountMatch(b.s4.batch, b.s3.batch) then
            base := b.s4.data; found := true;
          elsif b.s5.valid & CountMatch(b.s5.batch, b.s3.batch) then
            base := b.s5.data; found := true;
          elsif b.s6.valid & CountMatch(b.s6.batch, b.s3.batch) then
            base := b.s6.data; found := true;
          endif;
          if !found then
            if !b.s3.known then
              error "count bank used read data of a word written on the read edge";
            endif;
            base := b.memory;
            base[b.s3.batch] := b.s3.value;
          endif;
          old_count := base[b.s3.batch];
          if old_count != count_shadow[e][b.s3.batch] then
            error "count bank lost an update";
          endif;
          new_count := old_count;
          if b.s3.flush then
            new_count := Add(new_count, b.s3.sum);
          endif;
          new_count := Sub(new_count, b.s3.releases);
          count_shadow[e][b.s3.batch] := new_count;
          base[b.s3.batch] := new_count;
          n.bank[e].s4.valid := true;
          n.bank[e].s4.batch := b.s3.batch;
          n.bank[e].s4.data := base;
          n.bank[e].zero_valid := false;
          undefine n.bank[e].zero_batch;
          if b.s3.final then
            if new_count != (HeldBy(e, b.s3.batch) + UnappliedOf(e, b.s3.batch)) % MODULUS then
              error "final count differs from the records outstanding";
            endif;
            if new_count > MAX_COUNT then
              error "final count above MAX_COUNT on legal traffic";
            endif;
            if new_count = 0 then
              n.bank[e].zero_valid := true;
              n.bank[e].zero_batch := b.s3.batch;
            endif;
          endif;
        else
          n.bank[e].s4.valid := false;
          undefine n.bank[e].s4.batch;
          undefine n.bank[e].s4.data;
          n.bank[e].zero_valid := false;
          undefine n.bank[e].zero_batch;
        endif;

        -- write lands, one byte lane
        if b.s4.valid then
          n.bank[e].memory[b.s4.batch] := b.s4.data[b.s4.batch];
        endif;
        n.bank[e].s5 := b.s4;
        n.bank[e].s6 := b.s5;

        -- read data register and modify stage
        n.bank[e].s3 := b.s2;
        n.bank[e].s2 := b.s1;
        if b.s1.valid then
          if b.s4.valid then
            n.bank[e].s2.known := false;
            undefine n.bank[e].s2.value;
          else
            n.bank[e].s2.known := true;
            n.bank[e].s2.value := b.memory[b.s1.batch];
          endif;
        endif;

        -- op select
        head := FLUSH_DEPTH;
        for k := FLUSH_DEPTH-1 to 0 by -1 do
          if k < d.flush_used & d.flush[k].wait[e] then
            head := k;
          endif;
        end;
        flush_valid := head < FLUSH_DEPTH;
        forced := b.rel_valid & b.held_valid & b.rel_batch != b.held_batch;
        merge := b.held_valid & flush_valid & d.flush[head].batch = b.held_batch;
        flush_take[e] := flush_valid & (!forced | merge);
        take_held := b.held_valid & (forced | merge | !flush_valid);
        coalesce := b.rel_valid & b.held_valid & !take_held & b.rel_batch = b.held_batch;

        if take_held | flush_take[e] then
          n.bank[e].s1.valid := true;
          n.bank[e].s1.known := false;
          undefine n.bank[e].s1.value;
          n.bank[e].s1.flush := flush_take[e];
          if flush_take[e] then
            n.bank[e].s1.batch := d.flush[head].batch;
            n.bank[e].s1.sum := d.flush[head].sum[e];
          else
            n.bank[e].s1.batch := b.held_batch;
            undefine n.bank[e].s1.sum;
          endif;
          if take_held then
            n.bank[e].s1.releases := b.held_count;
            n.bank[e].s1.final := flush_take[e] | !FlushPending(e, b.held_batch);
          else
            n.bank[e].s1.releases := 0;
            n.bank[e].s1.final := true;
          endif;
        else
          undefine n.bank[e].s1;
          n.bank[e].s1.valid := false;
        endif;

        -- coalescer
        if b.rel_valid then
          n.bank[e].held_valid := true;
          if coalesce then
            if b.held_count = HOLD then
              error "coalescer count overflow";
            endif;
            n.bank[e].held_count := b.held_count + 1;
          else
            n.bank[e].held_batch := b.rel_batch;
            n.bank[e].held_count := 1;
          endif;
        elsif take_held then
          n.bank[e].held_valid := false;
          undefine n.bank[e].held_batch;
          undefine n.bank[e].held_count;
        endif;

      else
        -- A bank without its pipeline: one op a cycle, applied at once
        head := FLUSH_DEPTH;
        for k := FLUSH_DEPTH-1 to 0 by -1 do
          if k < d.flush_used & d.flush[k].wait[e] then
            head := k;
          endif;
        end;
        flush_valid := head < FLUSH_DEPTH;
        merge := b.rel_valid & flush_valid & d.flush[head].batch = b.rel_batch;
        flush_take[e] := flush_valid & (!b.rel_valid | merge);
        n.bank[e].zero_valid := false;
        undefine n.bank[e].zero_batch;
        if b.rel_valid | flush_take[e] then
          if b.rel_valid then
            op_batch := b.rel_batch;
          else
            op_batch := d.flush[head].batch;
          endif;
          new_count := b.memory[op_batch];
          if flush_take[e] then
            new_count := Add(new_count, d.flush[head].sum[e]);
          endif;
          if b.rel_valid then
            new_count := Sub(new_count, 1);
          endif;
          n.bank[e].memory[op_batch] := new_count;
          count_shadow[e][op_batch] := new_count;
          if flush_take[e] | !FlushPending(e, op_batch) then
            if new_count != HeldBy(e, op_batch) then
              error "final count differs from the records outstanding";
            endif;
            if new_count = 0 then
              n.bank[e].zero_valid := true;
              n.bank[e].zero_batch := op_batch;
            endif;
          endif;
        endif;
      endif;

      -- release port
      if CodeBit(release_code, e) then
        n.bank[e].rel_valid := true;
        n.bank[e].rel_batch := engine[e].entry[0];
      else
        n.bank[e].rel_valid := false;
        undefine n.bank[e].rel_batch;
      endif;
    end;
  end;

  -- ISSUE SUMS AND FLUSH QUEUE
  close_valid := d.acc_valid & d.acc_last;
  for e: engine_t do
    close_bits[e] := AccCloseTouched(e);
  end;

  for e: engine_t do
    if flush_take[e] then
      for k := 0 to FLUSH_DEPTH-1 do
        if k < d.flush_used & d.flush[k].wait[e]
           & !(exists j: 0..FLUSH_DEPTH-1 do j < k & d.flush[j].wait[e] end) then
          n.flush[k].wait[e] := false;
        endif;
      end;
    endif;
  end;

  retire := n.flush_used > 0 & Empty(n.flush[0].wait);
  if retire then
    for k := 0 to FLUSH_DEPTH-1 do
      if k + 1 < n.flush_used then
        n.flush[k] := n.flush[k+1];
      endif;
    end;
    undefine n.flush[n.flush_used-1];
    n.flush_used := n.flush_used - 1;
  endif;

  if close_valid & !Empty(close_bits) then
    if n.flush_used = FLUSH_DEPTH then
      error "flush queue overflow: a close lost its sums";
    endif;
    n.flush[n.flush_used].batch := d.acc_batch;
    for e: engine_t do
      if d.acc_mask[e] then
        n.flush[n.flush_used].sum[e] := Add(d.open_sum[e], 1);
      else
        n.flush[n.flush_used].sum[e] := d.open_sum[e];
      endif;
    end;
    n.flush[n.flush_used].wait := close_bits;
    n.flush_used := n.flush_used + 1;
  endif;

  if d.acc_valid then
    if d.acc_last then
      n.open_valid := false;
      undefine n.open_batch;
      for e: engine_t do
        n.open_sum[e] := 0;
        n.open_touched[e] := false;
      end;
    else
      n.open_valid := true;
      n.open_batch := d.acc_batch;
      for e: engine_t do
        if d.acc_mask[e] then
          n.open_sum[e] := Add(d.open_sum[e], 1);
          n.open_touched[e] := true;
        endif;
      end;
    endif;
  endif;

  -- ZERO-EVENT OP SELECT
  zero_op := false;
  chosen := d.turn;
  for k: engine_t do
    if !zero_op & d.fifo[(d.turn + k) % ENGINES].used > 0 then
      zero_op := true;
      chosen := (d.turn + k) % ENGINES;
    endif;
  end;
  if zero_op then
    zero_batch := d.fifo[chosen].entry[0];
    for e: engine_t do
      if MERGE_ZERO_EVENTS then
        zero_bits[e] := d.fifo[e].used > 0 & d.fifo[e].entry[0] = zero_batch;
      else
        zero_bits[e] := e = chosen;
      endif;
    end;
  else
    for e: engine_t do
      zero_bits[e] := false;
    end;
  endif;
  -- Before the review, an empty close took no op and was returned at once
  close_op := close_valid & (FIX_RETURN_FROM_MODIFY | !Empty(close_bits));
  for e: engine_t do
    pop[e] := zero_bits[e] & !close_op;
  end;

  -- PENDING-MASK MODIFY
  if d.m3.valid then
    found := false;
    if FIX_MASK_FORWARD then
      if d.m4.valid then
        mask_base := d.m4.data; found := true;
      elsif d.m5.valid then
        mask_base := d.m5.data; found := true;
      elsif d.m6.valid then
        mask_base := d.m6.data; found := true;
      endif;
    endif;
    if !found then
      if !d.m3.known then
        error "mask bank used read data of a word written on the read edge";
      endif;
      mask_base := d.masks;
      mask_base[d.m3.batch] := d.m3.field;
    endif;
    old_field := mask_base[d.m3.batch];
    if old_field != mask_shadow[d.m3.batch] then
      error "mask bank lost an update";
    endif;
    for e: engine_t do
      if d.m3.close then
        new_field[e] := old_field[e] | d.m3.bits[e];
      else
        new_field[e] := old_field[e] & !d.m3.bits[e];
      endif;
    end;
    if d.m3.close then
      if !Empty(old_field) then
        error "close found its batch still pending";
      endif;
      returned := Empty(d.m3.bits) & FIX_RETURN_FROM_MODIFY;
    else
      if exists e: engine_t do d.m3.bits[e] & !old_field[e] end then
        error "zero event for an engine that is not pending";
      endif;
      returned := Empty(new_field);
    endif;
    mask_shadow[d.m3.batch] := new_field;
    mask_base[d.m3.batch] := new_field;
    n.m4.valid := true;
    n.m4.batch := d.m3.batch;
    n.m4.data := mask_base;
    if returned then
      returns := returns + 1;
      CheckReturn(d.m3.batch);
    endif;
  else
    n.m4.valid := false;
    undefine n.m4.batch;
    undefine n.m4.data;
  endif;

  if close_valid & !close_op then
    returns := returns + 1;
    CheckReturn(d.acc_batch);
  endif;
  if returns > 1 then
    error "two batch returns in one cycle";
  endif;

  if d.m4.valid then
    n.masks[d.m4.batch] := d.m4.data[d.m4.batch];
  endif;
  n.m5 := d.m4;
  n.m6 := d.m5;
  n.m3 := d.m2;
  n.m2 := d.m1;
  if d.m1.valid then
    if d.m4.valid then
      n.m2.known := false;
      undefine n.m2.field;
    else
      n.m2.known := true;
      n.m2.field := d.masks[d.m1.batch];
    endif;
  endif;

  -- PENDING-MASK OP SELECT
  if close_op then
    n.m1.valid := true;
    n.m1.close := true;
    n.m1.batch := d.acc_batch;
    n.m1.bits := close_bits;
    n.m1.known := false;
    undefine n.m1.field;
  elsif zero_op then
    n.m1.valid := true;
    n.m1.close := false;
    n.m1.batch := zero_batch;
    n.m1.bits := zero_bits;
    n.m1.known := false;
    undefine n.m1.field;
    n.turn := (chosen + 1) % ENGINES;
  else
    undefine n.m1;
    n.m1.valid := false;
  endif;

  -- ZERO-EVENT FIFOS AND CREDITS
  for e: engine_t do
    if close_valid & close_bits[e] then
      if d.credit[e] = 0 then
        error "zero-event credit underflow";
      endif;
      n.credit[e] := n.credit[e] - 1;
    endif;
    if pop[e] then
      n.credit[e] := n.credit[e] + 1;
      for k := 0 to FIFO_DEPTH-1 do
        if k + 1 < n.fifo[e].used then
          n.fifo[e].entry[k] := n.fifo[e].entry[k+1];
        endif;
      end;
      undefine n.fifo[e].entry[n.fifo[e].used-1];
      n.fifo[e].used := n.fifo[e].used - 1;
    endif;
    if d.bank[e].zero_valid then
      if n.fifo[e].used = FIFO_DEPTH then
        error "zero-event FIFO overflow";
      endif;
      n.fifo[e].entry[n.fifo[e].used] := d.bank[e].zero_batch;
      n.fifo[e].used := n.fifo[e].used + 1;
    endif;
  end;

  -- ENGINES
  for e: engine_t do
    if CodeBit(release_code, e) then
      for k := 0 to HOLD-1 do
        if k + 1 < engine[e].used then
          engine[e].entry[k] := engine[e].entry[k+1];
        endif;
      end;
      undefine engine[e].entry[engine[e].used-1];
      engine[e].used := engine[e].used - 1;
    endif;
    if d.acc_valid & d.acc_mask[e] then
      if engine[e].used = HOLD then
        error "engine record capacity exceeded";
      endif;
      engine[e].entry[engine[e].used] := d.acc_batch;
      engine[e].used := engine[e].used + 1;
    endif;
  end;

  n.acc_valid := false;
  undefine n.acc_batch;
  undefine n.acc_mask;
  undefine n.acc_last;

  d := n;
end;

procedure Accept(pick: batch_t; mask_code: code_t; last: boolean);
begin
  d.acc_valid := true;
  d.acc_batch := pick;
  for e: engine_t do
    d.acc_mask[e] := CodeBit(mask_code, e);
  end;
  d.acc_last := last;
  if !feed_open then
    batch_state[pick] := OPEN;
    feed_open := true;
    feed_batch := pick;
    feed_length := 0;
  endif;
  feed_length := feed_length + 1;
  if last then
    batch_state[pick] := CLOSED;
    feed_open := false;
    undefine feed_batch;
    feed_length := 0;
  endif;
end;

-- LEGAL INPUTS

function Releasable(release_code: code_t): boolean;
begin
  return forall e: engine_t do !CodeBit(release_code, e) | engine[e].used > 0 end;
end;

function Admissible(pick: batch_t; mask_code: code_t; last: boolean): boolean;
begin
  if feed_open then
    if pick != feed_batch then return false; endif;
    if !last & feed_length + 1 >= BATCH_LIMIT then return false; endif;
  else
    if batch_state[pick] != FREE then return false; endif;
    if !last & BATCH_LIMIT = 1 then return false; endif;
  endif;
  for e: engine_t do
    if CodeBit(mask_code, e) & Capacity(e) >= Hold(e) then
      return false;
    endif;
  end;
  if last then
    if FIX_FLUSH_CUT & FlushFull() then
      return false;
    endif;
    for e: engine_t do
      if (OpenTouchedOut(e) | CodeBit(mask_code, e)) & !ZeroCreditAvail(e) then
        return false;
      endif;
    end;
  endif;
  return true;
end;

-- Deadlock check as a safety property. From the current state, release every
-- record and close the open batch with an empty triangle. Every batch must be
-- returned within DRAIN_CYCLES cycles. The state is restored afterwards, so
-- this rule adds no states.
rule "drain"
  DRAIN_CYCLES > 0
==>
var
  saved_d: design_t;
  saved_engine: array[engine_t] of engine_queue_t;
  saved_batch_state: array[batch_t] of batch_state_t;
  saved_feed_open: boolean;
  saved_feed_batch: batch_t;
  saved_feed_length: 0..BATCH_LIMIT;
  saved_count_shadow: array[engine_t] of count_word_t;
  saved_mask_shadow: mask_word_t;
  release_code: code_t;
  cycles: 0..DRAIN_CYCLES;
begin
  saved_d := d;
  saved_engine := engine;
  saved_batch_state := batch_state;
  saved_feed_open := feed_open;
  saved_feed_length := feed_length;
  if feed_open then
    saved_feed_batch := feed_batch;
  endif;
  saved_count_shadow := count_shadow;
  saved_mask_shadow := mask_shadow;

  cycles := 0;
  while cycles < DRAIN_CYCLES & !(forall b: batch_t do batch_state[b] = FREE end) do
    release_code := 0;
    for e: engine_t do
      if engine[e].used > 0 then
        release_code := release_code + ReleaseBit(e);
      endif;
    end;
    if feed_open & Admissible(feed_batch, 0, true) then
      Clock(release_code);
      Accept(feed_batch, 0, true);
    else
      Clock(release_code);
    endif;
    cycles := cycles + 1;
  end;
  if !(forall b: batch_t do batch_state[b] = FREE end) then
    error "deadlock: batches not returned after draining";
  endif;

  d := saved_d;
  engine := saved_engine;
  batch_state := saved_batch_state;
  feed_open := saved_feed_open;
  feed_length := saved_feed_length;
  if feed_open then
    feed_batch := saved_feed_batch;
  else
    undefine feed_batch;
  endif;
  count_shadow := saved_count_shadow;
  mask_shadow := saved_mask_shadow;
end;

ruleset release_code: code_t do
  rule "cycle without a triangle"
    Releasable(release_code)
  ==>
  begin
    Clock(release_code);
  end;
end;

ruleset pick: batch_t; mask_code: code_t; last: boolean; release_code: code_t do
  rule "cycle with a triangle"
    (feed_open ? pick = feed_batch : batch_state[pick] = FREE)
    & Admissible(pick, mask_code, last)
    & Releasable(release_code)
  ==>
  var reused: boolean;
  begin
    reused := !feed_open & !BatchIdle(pick);
    Clock(release_code);
    if reused then
      error "batch reused while the block still holds state of its last use";
    endif;
    Accept(pick, mask_code, last);
  end;
end;

startstate
begin
  undefine d;
  d.acc_valid := false;
  d.open_valid := false;
  d.flush_used := 0;
  d.turn := 0;
  d.m1.valid := false;
  d.m2.valid := false;
  d.m3.valid := false;
  d.m4.valid := false;
  d.m5.valid := false;
  d.m6.valid := false;
  for e: engine_t do
    d.open_sum[e] := 0;
    d.open_touched[e] := false;
    d.credit[e] := FIFO_DEPTH;
    d.fifo[e].used := 0;
    d.bank[e].rel_valid := false;
    d.bank[e].held_valid := false;
    d.bank[e].s1.valid := false;
    d.bank[e].s2.valid := false;
    d.bank[e].s3.valid := false;
    d.bank[e].s4.valid := false;
    d.bank[e].s5.valid := false;
    d.bank[e].s6.valid := false;
    d.bank[e].zero_valid := false;
    undefine engine[e];
    engine[e].used := 0;
    for b: batch_t do
      d.bank[e].memory[b] := 0;
      count_shadow[e][b] := 0;
      d.masks[b][e] := false;
      mask_shadow[b][e] := false;
    end;
  end;
  for b: batch_t do
    batch_state[b] := FREE;
  end;
  feed_open := false;
  undefine feed_batch;
  feed_length := 0;
end;

-- PROPERTIES

invariant "zero-event credits cover the FIFO"
  forall e: engine_t do d.credit[e] + d.fifo[e].used <= FIFO_DEPTH end;

