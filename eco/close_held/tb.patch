diff -ru a/tb/popayan_pd_tb.sv b/tb/popayan_pd_tb.sv
--- a/tb/popayan_pd_tb.sv
+++ b/tb/popayan_pd_tb.sv
@@ -11,7 +11,7 @@
   localparam int LATENCY_MAX = 10;
   localparam int CLEAR_CYCLES = 64;
   localparam int ACK_CYCLES = 32;        // cfg_clk cycles from request or reset end to reg_ack
-  localparam logic [31:0] ID_VALUE = 32'h5044_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5044_0101;
 
   localparam int ADDR_TILE_SIZE = 8;
   localparam int ADDR_ENABLE = 9;
@@ -293,6 +293,48 @@
   int latency_checked;
   int latency_worst;
 
+  // CLOSE HELD
+  // ERROR[2] is predicted as must be 1, must be 0 or undecided, because the ports do not show the
+  // flush queue or the zero-event credits exactly.
+  localparam int FLUSH_ENTRIES = 4;
+  localparam int ZERO_CREDITS = 32;
+  localparam int CALM_CYCLES = 12;
+  localparam int COPY_SLACK = 3;
+
+  int close_seq [$];
+  int close_batch [$];
+  int close_first_sent [$];
+  int close_accepted [$];                // cycle acceptance was seen at the ports, or -1
+  int close_returned [$];
+  int close_possible [$];                // last cycle the close may have been held, or -1
+  bit close_done [$];                    // its flush has surely run at every engine
+  logic [5:0] close_touched [$];
+  logic [191:0] close_calm [$];          // calm cycles of each engine when acceptance was seen
+  logic [17:0] close_need [$];           // calm cycles each engine then still owed the flush queue
+  logic [5:0] batch_touch [BATCHES];
+  int batch_first_sent [BATCHES];
+  int accepted_upto;
+  int last_release [ENGINES];
+  int forced_until [ENGINES];
+  int calm_count [ENGINES];
+  int calm_past [ENGINES][8];
+
+  int hold_possible_last;
+  int hold_from;                         // first cycle whose hold may reach the next read of ERROR
+  int held_low [$];                      // holds that surely happened, as cycle ranges
+  int held_high [$];
+  int error_ack;
+  int error_reads;
+  int undecided_reads;
+  bit error_read_decided;
+  bit error_read_predicted;
+  bit close_held_never;
+
+  bit access_open;
+  int access_request;
+  int done_request = -1;
+  int done_ack = -1;
+
   logic [63:0] random_state;
 
   // UTILITIES
@@ -636,6 +678,7 @@
       gen_batch = batch;
       gen_batch_left = batch_length();
       batch_state[batch] = OPEN;
+      batch_open(batch);
       batch_first[batch] = gen_seq;
     end
     if (gen_budget > 0 && gen_budget < gen_batch_left) gen_batch_left = gen_budget;
@@ -715,6 +758,7 @@
     latency_watch.delete();
     expected_error = 0;
     restart_versions();
+    close_held_reset();
   endfunction
 
   // LANE TRANSFERS
@@ -740,6 +784,7 @@
                             version_enable[settled_version]);
     transfers++;
     mask_records += ones(tri_mask[index]);
+    close_transfer(seq);
     if (trace) $display("cycle %0d: seq %0d sent, mask %b, box %h", cycle, seq, tri_mask[index], tri_box[index]);
   endfunction
 
@@ -769,6 +814,7 @@
     seq = next_seq[engine] + ((int'(handle[14:0]) - next_seq[engine]) & 32'h7fff);
     index = slot(seq);
     records++;
+    if (seq > accepted_upto) accepted_upto = seq;
     if (trace) $display("cycle %0d: engine %0d record seq %0d", cycle, engine, handle[14:0]);
     dut_credit[engine]--;
     if (dut_credit[engine] < 0) begin
@@ -814,6 +860,7 @@
     int index;
     batches_returned++;
     if (trace) $display("cycle %0d: batch %0d returned", cycle, batch);
+    close_return(batch);
     if (batch_retired[batch]) begin
       retired_returns[batch]++;
       return;
@@ -840,6 +887,230 @@
     last_returned_batch = batch;
   endfunction
 
+  // CLOSE-HELD PREDICTION
+  function automatic void close_held_reset();
+    close_seq.delete();
+    close_batch.delete();
+    close_first_sent.delete();
+    close_accepted.delete();
+    close_returned.delete();
+    close_possible.delete();
+    close_done.delete();
+    close_touched.delete();
+    close_calm.delete();
+    close_need.delete();
+    for (int b = 0; b < BATCHES; b++) begin
+      batch_touch[b] = '0;
+      batch_first_sent[b] = -1;
+    end
+    for (int e = 0; e < ENGINES; e++) begin
+      last_release[e] = -1;
+      forced_until[e] = -NEVER;
+      calm_count[e] = 0;
+      for (int k = 0; k < 8; k++) calm_past[e][k] = 0;
+    end
+    accepted_upto = -1;
+    hold_possible_last = -NEVER;
+    hold_from = cycle;
+    error_ack = cycle;
+    held_low.delete();
+    held_high.delete();
+  endfunction
+
+  // A configuration write near the batch's transfers may have widened any mask.
+  function automatic logic [5:0] touch_now(logic [5:0] touched, int first_sent);
+    if (first_sent < 0 || last_version_cycle >= first_sent - RESIDENCE - 2) return '1;
+    return touched;
+  endfunction
+
+  function automatic void batch_open(int batch);
+    batch_touch[batch] = '0;
+    batch_first_sent[batch] = -1;
+  endfunction
+
+  function automatic void close_transfer(int seq);
+    int index = slot(seq);
+    int batch = tri_batch[index];
+    int k = close_seq.size();
+    batch_touch[batch] |= any_of(allowed(seq, cycle));
+    if (batch_first_sent[batch] < 0) batch_first_sent[batch] = cycle;
+    if (!tri_handle[index][15]) return;
+    while (k > 0 && close_seq[k - 1] > seq) k--;
+    close_seq.insert(k, seq);
+    close_batch.insert(k, batch);
+    close_first_sent.insert(k, batch_first_sent[batch]);
+    close_accepted.insert(k, -1);
+    close_returned.insert(k, -1);
+    close_possible.insert(k, -1);
+    close_done.insert(k, 1'b0);
+    close_touched.insert(k, batch_touch[batch]);
+    close_calm.insert(k, '0);
+    close_need.insert(k, '0);
+  endfunction
+
+  function automatic void close_return(int batch);
+    for (int k = 0; k < close_seq.size(); k++)
+      if (close_batch[k] == batch && close_returned[k] < 0) begin
+        close_returned[k] = cycle;
+        if (close_seq[k] > accepted_upto) accepted_upto = close_seq[k];
+        return;
+      end
+  endfunction
+
+  // A flush waits only while its engine's release stream changes batch, and each calm cycle of the
+  // engine runs the oldest flush waiting there. Entries leave the flush queue in order.
+  function automatic void close_step();
+    int waiting_from;
+    int flush_ahead = 0;
+    int credits_held [ENGINES];
+    int owed [ENGINES];
+    int latest_change = -NEVER;
+    logic [191:0] snapshot;
+    logic [17:0] need;
+    logic [5:0] touched;
+    bit quiet;
+    bit taken;
+    bit possible;
+
+    // calm engines
+    for (int e = 0; e < ENGINES; e++) begin
+      if (rel_valid[e]) begin
+        if (int'(rel_batch[e]) != last_release[e]) forced_until[e] = cycle + 2;
+        last_release[e] = int'(rel_batch[e]);
+      end
+      if (cycle > forced_until[e]) calm_count[e]++;
+      calm_past[e][cycle % 8] = calm_count[e];
+      if (forced_until[e] > latest_change) latest_change = forced_until[e];
+      credits_held[e] = 0;
+      owed[e] = 0;
+    end
+    quiet = cycle - latest_change >= CALM_CYCLES;
+
+    // acceptance and flushes
+    waiting_from = close_seq.size();
+    for (int k = 0; k < close_seq.size(); k++) begin
+      touched = touch_now(close_touched[k], close_first_sent[k]);
+      if (close_accepted[k] < 0 && close_seq[k] <= accepted_upto) begin
+        close_accepted[k] = cycle;
+        for (int e = 0; e < ENGINES; e++) begin
+          snapshot[32 * e +: 32] = calm_count[e];
+          need[3 * e +: 3] = 3'(owed[e] + 1);
+        end
+        close_calm[k] = snapshot;
+        close_need[k] = need;
+      end
+      if (!close_done[k]) begin
+        if (close_returned[k] >= 0 && cycle - close_returned[k] >= 8) close_done[k] = 1'b1;
+        else if (close_accepted[k] >= 0) begin
+          snapshot = close_calm[k];
+          need = close_need[k];
+          taken = 1'b1;
+          for (int e = 0; e < ENGINES; e++)
+            if (touched[e] && calm_past[e][(cycle + 4) % 8] - int'(snapshot[32 * e +: 32]) <
+                              int'(need[3 * e +: 3]))
+              taken = 1'b0;
+          close_done[k] = taken;
+        end
+      end
+      if (!close_done[k]) begin
+        if (waiting_from == close_seq.size()) waiting_from = k;
+        for (int e = 0; e < ENGINES; e++) if (touched[e] && owed[e] < FLUSH_ENTRIES) owed[e]++;
+      end
+    end
+
+    // entries out of the queue and returned
+    for (int k = waiting_from - 1; k >= 0; k--)
+      if (close_returned[k] >= 0) begin
+        close_seq.delete(k);
+        close_batch.delete(k);
+        close_first_sent.delete(k);
+        close_accepted.delete(k);
+        close_returned.delete(k);
+        close_possible.delete(k);
+        close_done.delete(k);
+        close_touched.delete(k);
+        close_calm.delete(k);
+        close_need.delete(k);
+        waiting_from--;
+      end
+
+    // closes that may wait at admission
+    for (int k = 0; k < close_seq.size(); k++) begin
+      if (close_accepted[k] < 0) begin
+        possible = !quiet && flush_ahead >= FLUSH_ENTRIES;
+        touched = touch_now(batch_touch[close_batch[k]], batch_first_sent[close_batch[k]]);
+        for (int e = 0; e < ENGINES; e++)
+          if (touched[e] && credits_held[e] >= ZERO_CREDITS) possible = 1'b1;
+        if (possible) begin
+          hold_possible_last = cycle;
+          close_possible[k] = cycle;
+        end
+      end
+      if (k >= waiting_from) flush_ahead++;
+      if (close_returned[k] < 0) begin
+        touched = touch_now(close_touched[k], close_first_sent[k]);
+        for (int e = 0; e < ENGINES; e++) if (touched[e]) credits_held[e]++;
+      end
+    end
+  endfunction
+
+  // A watched triangle may miss the latency bound only where its close or one ahead of it may have
+  // been held since its transfer, and then a close was held.
+  function automatic bit close_excused(int seq);
+    int index = slot(seq);
+    for (int k = 0; k < close_seq.size() && close_seq[k] <= seq; k++)
+      if (close_possible[k] >= tri_sent[index]) begin
+        held_low.push_back(tri_sent[index]);
+        held_high.push_back(tri_deadline[index]);
+        tri_deadline[index] = 0;
+        return 1'b1;
+      end
+    return 1'b0;
+  endfunction
+
+  // A hold goes to the first read of ERROR whose copy comes more than two cycles after it, and a
+  // copy falls between the request and the acknowledge.
+  function automatic void close_held_read(logic value, int request, int acknowledge);
+    int sure = -1;
+    bit must;
+    bit may = hold_possible_last >= hold_from;
+    foreach (held_low[k])
+      if (held_low[k] >= error_ack + COPY_SLACK && held_high[k] <= request - COPY_SLACK) sure = k;
+    must = sure >= 0;
+    error_reads++;
+    error_read_decided = must || !may;
+    error_read_predicted = must;
+    if ($isunknown(value)) fail("ERROR[2] is unknown");
+    else if (must && !value)
+      fail($sformatf("ERROR[2] read 0, but a close was held between cycles %0d and %0d, after the last read",
+                     held_low[sure], held_high[sure]));
+    else if (!may && value)
+      fail($sformatf("ERROR[2] read 1, but no close can have been held since cycle %0d", hold_from));
+    else if (close_held_never && value) fail("ERROR[2] read 1 in a run whose closes must never be held");
+    if (!error_read_decided) undecided_reads++;
+    if (trace)
+      $display("cycle %0d: ERROR[2] read %b, predicted %s", cycle, value,
+               !error_read_decided ? "undecided" : must ? "1" : "0");
+    hold_from = request - COPY_SLACK;
+    error_ack = acknowledge;
+    for (int k = held_low.size() - 1; k >= 0; k--)
+      if (held_low[k] < acknowledge + COPY_SLACK) begin
+        held_low.delete(k);
+        held_high.delete(k);
+      end
+  endfunction
+
+  // cfg_rst_n drops the holds that an access has handed over.
+  function automatic void close_held_cfg_reset();
+    if (done_request >= 0 && done_request - COPY_SLACK > hold_from) hold_from = done_request - COPY_SLACK;
+    for (int k = held_low.size() - 1; k >= 0; k--)
+      if (access_open || done_ack >= held_low[k] - COPY_SLACK) begin
+        held_low.delete(k);
+        held_high.delete(k);
+      end
+    access_open = 1'b0;
+  endfunction
+
   // ENGINE MODEL
   function automatic void engine_step(int engine);
     int seq;
@@ -982,16 +1253,17 @@
           rel_valid[e] = 1'b1;
           rel_batch[e] = 9'(cycle);
         end
+      close_step();
 
       // contention-free latency bound
       for (int k = latency_watch.size() - 1; k >= 0; k--) begin
         index = slot(latency_watch[k]);
         if ((tri_got[index] & tri_mask[index]) == tri_mask[index]) latency_watch.delete(k);
-        else begin
-          assert (cycle <= tri_deadline[index])
-          else $error("seq %0d sent in cycle %0d has not reached engines %b within %0d cycles",
-                      latency_watch[k], tri_sent[index], tri_mask[index] & ~tri_got[index], LATENCY_MAX);
-          if (cycle > tri_deadline[index]) latency_watch.delete(k);
+        else if (cycle > tri_deadline[index]) begin
+          if (!close_excused(latency_watch[k]))
+            $error("seq %0d sent in cycle %0d has not reached engines %b within %0d cycles",
+                   latency_watch[k], tri_sent[index], tri_mask[index] & ~tri_got[index], LATENCY_MAX);
+          latency_watch.delete(k);
         end
       end
 
@@ -1099,10 +1371,12 @@
     reg_access(1'b1, address, data, ignored);
   endtask
 
+  // ERROR[2] is judged at the port, for every read of ERROR.
   task automatic reg_expect(int address, logic [31:0] expected, string what);
     logic [31:0] value;
+    logic [31:0] care = address == ADDR_ERROR ? 32'hffff_fffb : 32'hffff_ffff;
     reg_access(1'b0, address, 32'd0, value);
-    if (value !== expected)
+    if ((value & care) !== (expected & care))
       fail($sformatf("%s: register 0x%02h read 0x%08h, expected 0x%08h", what, address, value, expected));
   endtask
 
@@ -1241,6 +1515,7 @@
     $display("FIGURE cycles %0d", cycle);
     $display("run %s: %0d triangles sent, %0d records, %0d batches returned, %0d latency checks (worst %0d)",
              test_name, transfers, records, batches_returned, latency_checked, latency_worst);
+    $display("run %s: %0d reads of ERROR, %0d with ERROR[2] undecided", test_name, error_reads, undecided_reads);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", errors);
     $finish;
@@ -1250,6 +1525,7 @@
   task automatic test_workload();
     int window_start;
     int window_transfers;
+    close_held_never = 1'b1;
     start_up();
     engines_prompt();
     release_min = 8;
@@ -1872,6 +2148,7 @@
     if (cfg_rst_n !== log_cfg_rst_n) begin
       log_cfg_rst_n = cfg_rst_n;
       if (log_on) $display("LOG %0d cfg_rst_n %0d", cycle, cfg_rst_n);
+      if (!cfg_rst_n) close_held_cfg_reset();
     end
     if (rst_n) begin
       for (int e = 0; e < ENGINES; e++)
@@ -1903,8 +2180,19 @@
         if (credit[e] && log_on) $display("LOG %0d credit %0d", cycle, e);
       end
     end
-    if (reg_req && !log_req && log_on) $display("LOG %0d reg_begin %0d %h %h", cycle, reg_we, reg_addr, reg_wdata);
-    if (reg_ack === 1'b1 && !log_ack && log_on) $display("LOG %0d reg_end %h", cycle, reg_rdata);
+    if (reg_req && !log_req) begin
+      access_open = 1'b1;
+      access_request = cycle;
+      if (log_on) $display("LOG %0d reg_begin %0d %h %h", cycle, reg_we, reg_addr, reg_wdata);
+    end
+    if (reg_ack === 1'b1 && !log_ack) begin
+      if (log_on) $display("LOG %0d reg_end %h", cycle, reg_rdata);
+      if (access_open && !reg_we && reg_addr == 6'(ADDR_ERROR))
+        close_held_read(reg_rdata[2], access_request, cycle);
+      access_open = 1'b0;
+      done_request = access_request;
+      done_ack = cycle;
+    end
     log_req = reg_req;
     log_ack = reg_ack === 1'b1;
   end
@@ -1978,6 +2266,7 @@
     if (batch_state[batch] != OPEN) begin
       batch_state[batch] = OPEN;
       batch_first[batch] = seq;
+      batch_open(batch);
     end
     if (last) begin
       batch_state[batch] = CLOSED;
@@ -2303,6 +2592,203 @@
     end
   endtask
 
+  // CLOSE HELD
+  task automatic close_held_expect(bit held, string what);
+    int reads = error_reads;
+    reg_check(ADDR_ERROR, $sformatf("ERROR %s", what));
+    if (error_reads != reads + 1) fail($sformatf("the read of ERROR %s was not seen at the port", what));
+    else if (!error_read_decided) fail($sformatf("ERROR[2] %s: the bench cannot decide the read", what));
+    else if (error_read_predicted != held)
+      fail($sformatf("ERROR[2] %s: the bench predicts %0d where the sequence needs %0d", what, error_read_predicted,
+                     held));
+  endtask
+
+  function automatic void close_held_latency(int seq, int engine, string what);
+    int latency = record_edge[seq][engine] - sent_edge[seq];
+    if (sent_edge[seq] < 0 || record_edge[seq][engine] < 0)
+      fail($sformatf("%s did not reach engine %0d", what, engine));
+    else if (latency <= LATENCY_MAX + 1)
+      fail($sformatf("the run no longer reaches its case: %s reached engine %0d %0d edges after its transfer",
+                     what, engine, latency));
+    else $display("close held: %s reached engine %0d %0d edges after its transfer", what, engine, latency);
+  endfunction
+
+  // ZERO-EVENT CREDIT HOLD
+  // Engine 0 holds a record of each of 32 closed batches, so the close of batch 300 waits for a
+  // zero-event credit until engine 0 releases one. In the open-batch variant the close touches
+  // nothing and the batch's first triangle touched engine 0, and batch 301 shows the hold. The
+  // reset variants find the hold still pending on the rclk side or handed over by a read of ID.
+  task automatic close_held_hold(string name);
+    int start = cycle + 2;
+    int held;
+    int engine = 0;
+
+    // batches that use up the credits
+    for (int k = 0; k < ZERO_CREDITS; k++) void'(plan_offer(start, k % LANES, 200 + k, 1'b1, 6'b000001));
+    until_edge(start + 2 * RESIDENCE);
+    close_held_expect(1'b0, "before the hold");
+
+    // hold
+    start = cycle + 2;
+    if (name == "close_held_open_batch") begin
+      void'(plan_offer(start, 0, 300, 1'b0, 6'b000001));
+      void'(plan_offer(start, 1, 300, 1'b1, 6'b000000));
+      held = plan_offer(start + 14, 2, 301, 1'b1, 6'b000010);
+      engine = 1;
+    end
+    else held = plan_offer(start, 0, 300, 1'b1, 6'b000001);
+    plan_release(start + 40, 6'b000001);
+    until_edge(start + 80);
+    close_held_latency(held, engine, $sformatf("the last of batch %0d", engine == 0 ? 300 : 301));
+
+    // reads after it
+    case (name)
+      "close_held_zero_credit", "close_held_open_batch": begin
+        reg_write(ADDR_ERROR, 32'hffff_ffff);
+        reg_check(ADDR_ID, "identification after the hold");
+        close_held_expect(1'b1, "after the hold and other accesses");
+        close_held_expect(1'b0, "on the next read");
+      end
+      "close_held_rst_pending": begin
+        reset_rclk_pulse(12);
+        close_held_expect(1'b0, "in the first cycle after rst_n, which found the hold pending");
+        reg_check(ADDR_ID, "identification after rst_n");
+        return;
+      end
+      "close_held_rst_handed": begin
+        reg_check(ADDR_ID, "identification after the hold");
+        reset_rclk_pulse(12);
+        reg_check(ADDR_ID, "identification in the first cycle after rst_n");
+        close_held_expect(1'b0, "after rst_n, which found the hold handed over");
+        return;
+      end
+      "close_held_cfg_pending": begin
+        cfg_reset_pulse(8);
+        close_held_expect(1'b1, "in the first cycle after cfg_rst_n, which found the hold pending");
+        close_held_expect(1'b0, "on the next read");
+      end
+      default: begin
+        reg_check(ADDR_ID, "identification after the hold");
+        cfg_reset_pulse(8);
+        reg_check(ADDR_ID, "identification in the first cycle after cfg_rst_n");
+        close_held_expect(1'b0, "after cfg_rst_n, which found the hold handed over");
+      end
+    endcase
+
+    // every batch comes back once
+    start = cycle + 2;
+    plan_release(start, 6'b000011, ZERO_CREDITS + 1);
+    until_edge(start + ZERO_CREDITS + 40);
+    for (int k = 0; k < ZERO_CREDITS; k++) expect_returns(200 + k, 1, "after its release");
+    expect_returns(300, 1, "after its release");
+    if (engine == 1) expect_returns(301, 1, "after its release");
+  endtask
+
+  // FLUSH-QUEUE HOLD
+  // Engine 0 releases 27 one-record batches one a cycle, so each release forces the one before it
+  // out of the coalescer and the flushes of batches 1 to 4 wait. The close of batch 0 finds the
+  // queue full. In the room variant batch 6 first fills engine 3, which takes nothing, so batch 5
+  // waits for room behind the full queue. Batch 7's record shows that batch 6's close was accepted.
+  task automatic close_held_flush(string name);
+    int start = cycle + 2;
+    int held = -1;
+    int first = -1;
+    int sent = 0;
+
+    // batches to release
+    for (int k = 0; k < 27; k++) void'(plan_offer(start, k % LANES, 100 + k, 1'b1, 6'b000001));
+    if (name == "close_held_flush_room") begin
+      take_quota[3] = 0;
+      for (int k = 0; k < 140; k++) void'(plan_offer(start, k % LANES, 6, k == 139, 6'b001000));
+      void'(plan_offer(start, 0, 7, 1'b1, 6'b000010));
+    end
+    until_edge(start + 240);
+    close_held_expect(1'b0, "before the hold");
+
+    // full queue
+    start = cycle + 2;
+    plan_release(start + 1, 6'b000001, 40);
+    for (int k = 0; k < 4; k++) begin
+      void'(plan_offer(start + 2, 0, 1 + k, 1'b0, 6'b000001));
+      void'(plan_offer(start + 2, 1, 1 + k, 1'b1, 6'b000000));
+    end
+    if (name == "close_held_flush") held = plan_offer(start + 18, 2, 0, 1'b1, 6'b000010);
+    else begin
+      first = plan_offer(start + 2, 2, 5, 1'b0, 6'b001000);
+      for (int k = 1; k < 30; k++) void'(plan_offer(start + 2, 2 + k % 2, 5, 1'b0, 6'b001000));
+    end
+    until_edge(start + 70);
+
+    if (held >= 0) begin
+      close_held_latency(held, 1, "the close of batch 0");
+      close_held_expect(1'b1, "after the hold");
+    end
+    else begin
+      for (int seq = first; seq < first + 30; seq++)
+        if (sent_edge[seq] >= 0 && sent_edge[seq] <= start + 20) sent++;
+      if (sent < 8)
+        fail($sformatf("the run no longer reaches its case: %0d triangles of batch 5 sent while the queue was full",
+                       sent));
+      close_held_expect(1'b0, "after triangles without last waited for room behind a full flush queue");
+      start = cycle + 2;
+      take_quota[3] = -1;
+      plan_release(start, 6'b001000, 200);
+      void'(plan_offer(start + 1, 2, 5, 1'b1, 6'b001000));
+      until_edge(start + 240);
+      expect_returns(6, 1, "after its release");
+    end
+    close_held_expect(1'b0, "on the next read");
+
+    // every batch comes back once
+    start = cycle + 2;
+    plan_release(start, 6'b001011, 40);
+    until_edge(start + 80);
+    for (int k = 0; k < 27; k++) expect_returns(100 + k, 1, "after its release");
+    for (int b = 1; b <= 4; b++) expect_returns(b, 1, "after its release");
+    expect_returns(held >= 0 ? 0 : 5, 1, "after its release");
+    if (held < 0) expect_returns(7, 1, "after its release");
+  endtask
+
+  // TWO CLOSES IN ONE GROUP
+  task automatic close_held_second_close();
+    int start = cycle + 2;
+    int seq [4];
+    seq[0] = plan_offer(start, 0, 10, 1'b0, 6'b000001);
+    seq[1] = plan_offer(start, 1, 10, 1'b1, 6'b000010);
+    seq[2] = plan_offer(start, 2, 11, 1'b1, 6'b000100);
+    seq[3] = plan_offer(start, 3, 12, 1'b1, 6'b001000);
+    plan_release(start + 30, 6'b001111);
+    until_edge(start + 60);
+    for (int k = 0; k < 4; k++)
+      expect_edge(sent_edge[seq[k]], start, $sformatf("the transfer of seq %0d", seq[k]));
+    for (int b = 10; b <= 12; b++) expect_returns(b, 1, "after its release");
+    close_held_expect(1'b0, "after two closes in one group");
+  endtask
+
+  // CLOSE WAITING ONLY FOR ROOM
+  // Batch 20 is longer than engine 2's credits, queue and skid. The engine takes nothing at first
+  // and then one record every 12 cycles, so its close waits in slot 0 for room.
+  task automatic close_held_room();
+    int start = cycle + 2;
+    int closing;
+    take_quota[2] = 0;
+    for (int k = 0; k < 159; k++) void'(plan_offer(start, k % LANES, 20, 1'b0, 6'b000100));
+    closing = plan_offer(start, 159 % LANES, 20, 1'b1, 6'b000100);
+    until_edge(start + 100);
+    for (int step = 0; step < 30; step++) begin
+      take_quota[2] = 1;
+      wait_cycles(12);
+    end
+    if (record_edge[closing][2] >= 0)
+      fail("the run no longer reaches its case: the close of batch 20 reached engine 2 before the engine took");
+    take_quota[2] = -1;
+    start = cycle + 2;
+    plan_release(start, 6'b000100, 200);
+    until_edge(start + 240);
+    expect_returns(20, 1, "after its release");
+    close_held_expect(1'b0, "after a close waited only for room");
+  endtask
+
   // DIRECTED TEST DISPATCH
   // Every task is called from one place only, because the simulator expands each call.
   task automatic run_directed(string name);
@@ -2310,6 +2796,10 @@
     if (name == "directed")
       names = {"empty_reuse", "cex_messages_flush_cut", "cex_messages_close_first", "cex_pipeline_flush_cut",
                "cex_pipeline_word_forward", "cex_pipeline_mask_forward", "cex_pipeline_return_from_modify"};
+    else if (name == "close_held")
+      names = {"close_held_zero_credit", "close_held_open_batch", "close_held_flush", "close_held_flush_room",
+               "close_held_second_close", "close_held_room", "close_held_rst_pending", "close_held_rst_handed",
+               "close_held_cfg_pending", "close_held_cfg_handed"};
     else names = {name};
     foreach (names[k]) begin
       directed_start();
@@ -2321,6 +2811,12 @@
         "cex_pipeline_word_forward": cex_pipeline_word_forward();
         "cex_pipeline_mask_forward": cex_pipeline_mask_forward();
         "cex_pipeline_return_from_modify": cex_pipeline_return_from_modify();
+        "close_held_zero_credit", "close_held_open_batch", "close_held_rst_pending", "close_held_rst_handed",
+        "close_held_cfg_pending", "close_held_cfg_handed":
+          close_held_hold(names[k]);
+        "close_held_flush", "close_held_flush_room": close_held_flush(names[k]);
+        "close_held_second_close": close_held_second_close();
+        "close_held_room": close_held_room();
         default: fail($sformatf("no directed sequence named %s", names[k]));
       endcase
       directed_end(names[k]);
@@ -2337,6 +2833,10 @@
     last_returned_batch = 0;
     latency_checked = 0;
     latency_worst = 0;
+    error_reads = 0;
+    undecided_reads = 0;
+    close_held_never = 1'b0;
+    access_open = 1'b0;
     rst_request = 0;
     rst_low_cycles = 0;
     rst_release_cycle = 0;
@@ -2405,7 +2905,10 @@
       "latency": test_latency();
       "capture": test_capture();
       "directed", "empty_reuse", "cex_messages_flush_cut", "cex_messages_close_first", "cex_pipeline_flush_cut",
-      "cex_pipeline_word_forward", "cex_pipeline_mask_forward", "cex_pipeline_return_from_modify":
+      "cex_pipeline_word_forward", "cex_pipeline_mask_forward", "cex_pipeline_return_from_modify",
+      "close_held", "close_held_zero_credit", "close_held_open_batch", "close_held_flush", "close_held_flush_room",
+      "close_held_second_close", "close_held_room", "close_held_rst_pending", "close_held_rst_handed",
+      "close_held_cfg_pending", "close_held_cfg_handed":
         follow_on = test_name;
       default: begin
         $display("BENCH FAIL: no test named %s", test_name);
