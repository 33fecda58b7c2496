diff -ru a/tb/popayan_pd_tb.sv b/tb/popayan_pd_tb.sv
--- a/tb/popayan_pd_tb.sv
+++ b/tb/popayan_pd_tb.sv
@@ -11,7 +11,8 @@
   localparam int LATENCY_MAX = 10;
   localparam int CLEAR_CYCLES = 64;
   localparam int ACK_CYCLES = 32;        // cfg_clk cycles from request or reset end to reg_ack
-  localparam logic [31:0] ID_VALUE = 32'h5044_0101;
+  localparam int ACK_RESET_EDGES = 4;    // cfg_clk edges after rst_n asserts by which reg_ack is low
+  localparam logic [31:0] ID_VALUE = 32'h5044_0102;
 
   localparam int ADDR_TILE_SIZE = 8;
   localparam int ADDR_ENABLE = 9;
@@ -279,6 +280,9 @@
   int rst_low_cycles;
   int rst_release_cycle;
   realtime rst_assert_time;
+  int rst_cfg_edges;                     // cfg_clk rising edges since rst_n last asserted
+  int cfg_edges;
+  bit ack_cut;                           // rst_n may end an acknowledge whose reg_req is still high
   realtime reset_end_time;
   bit judge;
   int cfg_low_cycles;
@@ -335,6 +339,30 @@
   int done_request = -1;
   int done_ack = -1;
 
+  // EXTRA CREDITS
+  // A read of ERROR returns bit 3 as its copy found it, and the copy lands after the request and
+  // before the acknowledge. On a port that had no acknowledge and no reset in the QUIET_CYCLES before
+  // the request, the copy lands within COPY_QUIET cycles of it (4 to 5 measured at both grades). The
+  // bench refuses to judge a read whose copy may meet the bit's rise.
+  localparam int COPY_QUIET = 8;
+  localparam int QUIET_CYCLES = 100;
+  localparam int CLEAR_QUIET = 48;      // cycles after rst_n in which the macro clear surely runs
+
+  int surplus [ENGINES];                 // surplus credits still to send
+  int surplus_from [ENGINES];            // first cycle they may go
+  int surplus_cycle [ENGINES];           // cycle the last one went, or -1
+  bit credit_counted [ENGINES];          // the block takes in the credit sent in the last cycle
+  int buffer_limit [ENGINES];            // records an engine keeps untaken, or 0 for any number
+  int overruns [ENGINES];
+  int extra_seen;                        // cycle the first extra credit since rst_n was seen, or NEVER
+  int extra_credits;
+  int credit_error_reads;
+  int credit_error_ones;
+  bit credit_error_predicted;
+  bit lanes_opened;                      // lane 0 was ready since rst_n, so credits count
+  int port_event = 0;                    // last acknowledge or reset edge at the register port
+  bit access_quiet;
+
   logic [63:0] random_state;
 
   // UTILITIES
@@ -759,6 +787,7 @@
     expected_error = 0;
     restart_versions();
     close_held_reset();
+    extra_credit_reset();
   endfunction
 
   // LANE TRANSFERS
@@ -852,6 +881,7 @@
       latency_checked++;
       if (cycle - tri_sent[index] > latency_worst) latency_worst = cycle - tri_sent[index];
     end
+    if (buffer_limit[engine] > 0 && fifo_count[INBOX + engine] > buffer_limit[engine]) engine_overrun(engine, seq);
   endfunction
 
   // BATCH RETURNS
@@ -1111,6 +1141,73 @@
     access_open = 1'b0;
   endfunction
 
+  // EXTRA-CREDIT PREDICTION
+  function automatic void extra_credit_reset();
+    for (int e = 0; e < ENGINES; e++) begin
+      credit_counted[e] = 1'b0;
+      overruns[e] = 0;
+    end
+    extra_seen = NEVER;
+    extra_credits = 0;
+    lanes_opened = 1'b0;
+  endfunction
+
+  // The block takes in a credit on the edge after the port flop holds it, so it is judged one
+  // cycle after it was sent, once the records that the block sent before that edge are counted.
+  // A credit that finds all 8 in the block is dropped and sets ERROR[3] from the next edge.
+  function automatic void credit_judge(int engine);
+    credit_counted[engine] = 1'b0;
+    if (dut_credit[engine] <= CREDITS) return;
+    dut_credit[engine] = CREDITS;
+    extra_credits++;
+    if (extra_seen == NEVER) extra_seen = cycle;
+    if (trace) $display("cycle %0d: extra credit at engine %0d", cycle, engine);
+  endfunction
+
+  // A surplus credit counts only once the lanes are open after rst_n. One inside rst_n or early
+  // in the macro clear is dropped, and the bench sends none in between.
+  function automatic void surplus_send(int engine);
+    credit[engine] = 1'b1;
+    surplus[engine]--;
+    surplus_cycle[engine] = cycle;
+    if (rst_n && judge && lanes_opened) begin
+      dut_credit[engine]++;
+      credit_counted[engine] = 1'b1;
+    end
+    else if (rst_n && cycle - rst_release_cycle >= CLEAR_QUIET)
+      fail($sformatf("surplus credit to engine %0d at the end of the macro clear, where the bench cannot judge it",
+                     engine));
+    if (trace) $display("cycle %0d: surplus credit to engine %0d", cycle, engine);
+  endfunction
+
+  function automatic void credit_error_read(logic value, int request, int acknowledge);
+    bit set = extra_seen <= request;
+    bit clear = extra_seen >= acknowledge || (access_quiet && extra_seen > request + COPY_QUIET);
+    credit_error_reads++;
+    if ($isunknown(value)) fail("ERROR[3] is unknown");
+    else if (!set && !clear)
+      fail($sformatf("ERROR read in cycle %0d, too close to the extra credit of cycle %0d to judge bit 3", request,
+                     extra_seen));
+    else if (value != set)
+      fail(set ? $sformatf("ERROR[3] read 0, but an extra credit was taken in cycle %0d", extra_seen)
+             : extra_seen == NEVER ? "ERROR[3] read 1, but no extra credit was taken since rst_n"
+             : $sformatf("ERROR[3] read 1, but its copy came before the extra credit of cycle %0d", extra_seen));
+    credit_error_predicted = set;
+    if (value === 1'b1) credit_error_ones++;
+    if (trace) $display("cycle %0d: ERROR[3] read %b, predicted %b", cycle, value, set);
+  endfunction
+
+  // An engine with a buffer limit loses a record that arrives when the buffer is full. It returns no
+  // credit for it and releases it at once, so that its batch still comes back.
+  function automatic void engine_overrun(int engine, int seq);
+    int index = slot(seq);
+    fifo_count[INBOX + engine]--;
+    overruns[engine]++;
+    tri_released[index][engine] = 1'b1;
+    push(INJECT + engine, tri_batch[index]);
+    if (trace) $display("cycle %0d: engine %0d lost the record of seq %0d", cycle, engine, seq);
+  endfunction
+
   // ENGINE MODEL
   function automatic void engine_step(int engine);
     int seq;
@@ -1174,6 +1271,7 @@
     if (rst_request == 1) begin
       rst_n = 1'b0;
       rst_assert_time = $realtime;
+      rst_cfg_edges = 0;
       rst_request = 0;
       rst_low_cycles = 0;
       bench_reset();
@@ -1218,6 +1316,7 @@
       settle_versions();
       if (cycle % 64 == 0) update_floor();
 
+      if (sample_ready[0]) lanes_opened = 1'b1;
       for (int l = 0; l < LANES; l++)
         if (sample_ready[l] && cycle - rst_release_cycle < CLEAR_CYCLES)
           fail($sformatf("lane%0d_ready high %0d cycles after rst_n ended, inside the memory clear", l,
@@ -1243,8 +1342,15 @@
       for (int e = 0; e < ENGINES; e++)
         if (sample_valid[e]) record_arrival(e, sample_data[e]);
       if (sample_return) batch_return(int'(sample_batch));
+      for (int e = 0; e < ENGINES; e++) if (credit_counted[e]) credit_judge(e);
 
       for (int e = 0; e < ENGINES; e++) engine_step(e);
+      for (int e = 0; e < ENGINES; e++) begin
+        credit_counted[e] = credit[e];
+        if (fifo_count[INBOX + e] + fifo_count[CREDIT_DUE + e] > CREDITS)
+          fail($sformatf("engine %0d holds %0d records whose credits it has not returned", e,
+                         fifo_count[INBOX + e] + fifo_count[CREDIT_DUE + e]));
+      end
 
       // credits and releases during the macro clear must be ignored
       if (clear_noise && cycle - rst_release_cycle >= 4 && cycle - rst_release_cycle < 40)
@@ -1291,6 +1397,10 @@
       end
     end
 
+    // surplus credits, in a cycle without a credit of the engine's own
+    for (int e = 0; e < ENGINES; e++)
+      if (surplus[e] > 0 && cycle >= surplus_from[e] && !credit[e]) surplus_send(e);
+
     for (int l = 0; l < LANES; l++) ready_before[l] = sample_ready[l];
 
     if (cycle > watchdog_cycles) begin
@@ -1301,18 +1411,30 @@
   end
 
   // REGISTER PORT CHECKS
+  // An edge in the time step of the assertion is not counted, whichever block runs first.
+  always @(posedge cfg_clk) begin : reset_edges
+    cfg_edges++;
+    if ($realtime > rst_assert_time) rst_cfg_edges++;
+  end
+
+  // reg_ack is low from the fourth cfg_clk edge after rst_n asserts, also when a short pulse has
+  // ended before it. A fall from then until the access is acknowledged again is no handshake fault.
   always @(negedge cfg_clk) begin : cfg_step
     if (!cfg_rst_n) cfg_low_cycles++;
     else cfg_low_cycles = 0;
     if (cfg_low_cycles >= 3) cfg_judge = 1'b1;
+    if (!rst_n) ack_cut = 1'b1;
     if (cfg_judge && $isunknown(reg_ack)) fail("reg_ack is unknown");
     if (cfg_low_cycles >= 3 && reg_ack !== 1'b0) fail("reg_ack high during cfg_rst_n");
     if (cfg_judge && cfg_rst_n && reg_ack === 1'b1 && !ack_before && !req_before)
       fail("reg_ack rose without a request");
-    if (cfg_judge && !rst_n && $realtime - rst_assert_time > 15.0 && reg_ack !== 1'b0)
-      fail("reg_ack high during rst_n");
-    if (cfg_judge && cfg_rst_n && reg_ack === 1'b0 && ack_before && req_before)
+    if (cfg_judge && rst_cfg_edges >= ACK_RESET_EDGES && (!rst_n || rst_cfg_edges == ACK_RESET_EDGES) &&
+        reg_ack !== 1'b0)
+      fail($sformatf("reg_ack high after cfg_clk edge %0d of rst_n, where it must be low from edge %0d", rst_cfg_edges,
+                     ACK_RESET_EDGES));
+    if (cfg_judge && cfg_rst_n && !ack_cut && reg_ack === 1'b0 && ack_before && req_before)
       fail("reg_ack fell while reg_req was still high");
+    if (rst_n && (reg_ack === 1'b1 && !ack_before || reg_req !== 1'b1)) ack_cut = 1'b0;
     ack_before = reg_ack === 1'b1;
     req_before = reg_req === 1'b1;
   end
@@ -1371,10 +1493,10 @@
     reg_access(1'b1, address, data, ignored);
   endtask
 
-  // ERROR[2] is judged at the port, for every read of ERROR.
+  // ERROR[2] and ERROR[3] are judged at the port, for every read of ERROR.
   task automatic reg_expect(int address, logic [31:0] expected, string what);
     logic [31:0] value;
-    logic [31:0] care = address == ADDR_ERROR ? 32'hffff_fffb : 32'hffff_ffff;
+    logic [31:0] care = address == ADDR_ERROR ? 32'hffff_fff3 : 32'hffff_ffff;
     reg_access(1'b0, address, 32'd0, value);
     if ((value & care) !== (expected & care))
       fail($sformatf("%s: register 0x%02h read 0x%08h, expected 0x%08h", what, address, value, expected));
@@ -1516,6 +1638,7 @@
     $display("run %s: %0d triangles sent, %0d records, %0d batches returned, %0d latency checks (worst %0d)",
              test_name, transfers, records, batches_returned, latency_checked, latency_worst);
     $display("run %s: %0d reads of ERROR, %0d with ERROR[2] undecided", test_name, error_reads, undecided_reads);
+    $display("run %s: %0d reads of ERROR[3] compared, %0d of them 1", test_name, credit_error_reads, credit_error_ones);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", errors);
     $finish;
@@ -2141,11 +2264,13 @@
   always @(posedge rclk) begin : port_log
     int seq;
     if (rst_n !== log_rst_n) begin
+      port_event = cycle;
       log_rst_n = rst_n;
       if (log_on) $display("LOG %0d rst_n %0d", cycle, rst_n);
       if (!rst_n) log_ready = 1'b0;
     end
     if (cfg_rst_n !== log_cfg_rst_n) begin
+      port_event = cycle;
       log_cfg_rst_n = cfg_rst_n;
       if (log_on) $display("LOG %0d cfg_rst_n %0d", cycle, cfg_rst_n);
       if (!cfg_rst_n) close_held_cfg_reset();
@@ -2183,15 +2308,21 @@
     if (reg_req && !log_req) begin
       access_open = 1'b1;
       access_request = cycle;
+      access_quiet = cycle - port_event >= QUIET_CYCLES;
       if (log_on) $display("LOG %0d reg_begin %0d %h %h", cycle, reg_we, reg_addr, reg_wdata);
     end
     if (reg_ack === 1'b1 && !log_ack) begin
       if (log_on) $display("LOG %0d reg_end %h", cycle, reg_rdata);
-      if (access_open && !reg_we && reg_addr == 6'(ADDR_ERROR))
+      // An acknowledge that rises inside rst_n carries a copy from before the reset, which cleared
+      // the predictions. The sequence that makes it checks the value itself.
+      if (access_open && !reg_we && reg_addr == 6'(ADDR_ERROR) && rst_n) begin
         close_held_read(reg_rdata[2], access_request, cycle);
+        credit_error_read(reg_rdata[3], access_request, cycle);
+      end
       access_open = 1'b0;
       done_request = access_request;
       done_ack = cycle;
+      port_event = cycle;
     end
     log_req = reg_req;
     log_ack = reg_ack === 1'b1;
@@ -2330,6 +2461,9 @@
       release_stall[e] = 1'b1;
       release_until[e] = -1;
       release_edge[e] = -1;
+      surplus[e] = 0;
+      surplus_cycle[e] = -1;
+      buffer_limit[e] = 0;
     end
     for (int seq = 0; seq < 256; seq++) begin
       sent_edge[seq] = -1;
@@ -2789,6 +2923,434 @@
     close_held_expect(1'b0, "after a close waited only for room");
   endtask
 
+  // EXTRA CREDITS
+  // Each sequence starts with every engine idle and all its credits in the block. ERROR[3] is
+  // judged at the port, and each read here must also be decided the way the sequence intends.
+  function automatic void surplus_credit(logic [5:0] engines, int from);
+    for (int e = 0; e < ENGINES; e++)
+      if (engines[e]) begin
+        surplus[e]++;
+        surplus_from[e] = from;
+      end
+  endfunction
+
+  task automatic extra_credit_expect(bit set, string what);
+    int reads = credit_error_reads;
+    reg_check(ADDR_ERROR, $sformatf("ERROR %s", what));
+    if (credit_error_reads != reads + 1) fail($sformatf("the read of ERROR %s was not seen at the port", what));
+    else if (credit_error_predicted != set)
+      fail($sformatf("ERROR[3] %s: the bench predicts %0d where the sequence needs %0d", what, credit_error_predicted,
+                     set));
+  endtask
+
+  function automatic void extra_credit_count(int count, string what);
+    if (extra_credits != count)
+      fail($sformatf("the run no longer reaches its case: %0d extra credits seen %s, planned %0d", extra_credits, what,
+                     count));
+  endfunction
+
+  // With the engines stalled, each of them gets nine more records and must end up with exactly
+  // the eight untaken that its credits allow. The rest go once the engine takes.
+  task automatic extra_credit_full(logic [5:0] engines, int batch);
+    int start = cycle + 2;
+    int held [ENGINES];
+    for (int e = 0; e < ENGINES; e++)
+      if (engines[e]) begin
+        held[e] = fifo_count[HELD + e] + fifo_count[INBOX + e];
+        take_stall[e] = 1'b1;
+        for (int k = 0; k <= CREDITS; k++) void'(plan_offer(start, k % LANES, batch + e, k == CREDITS, 6'(1 << e)));
+      end
+    until_edge(start + 80);
+    for (int e = 0; e < ENGINES; e++)
+      if (engines[e]) begin
+        if (fifo_count[INBOX + e] != CREDITS)
+          fail($sformatf("engine %0d got %0d records while stalled, expected its %0d credits' worth", e,
+                         fifo_count[INBOX + e], CREDITS));
+        take_stall[e] = 1'b0;
+      end
+    wait_cycles(40);
+    for (int e = 0; e < ENGINES; e++)
+      if (engines[e] && fifo_count[HELD + e] != held[e] + CREDITS + 1)
+        fail($sformatf("engine %0d holds %0d records, expected %0d", e, fifo_count[HELD + e], held[e] + CREDITS + 1));
+  endtask
+
+  // ONE EXTRA CREDIT AT AN ENGINE WITH ALL ITS CREDITS
+  task automatic extra_credit_engine(int engine);
+    extra_credit_expect(1'b0, "before the extra credit");
+    surplus_credit(6'(1 << engine), cycle + 2);
+    wait_cycles(20);
+    extra_credit_count(1, $sformatf("at engine %0d", engine));
+    extra_credit_expect(1'b1, $sformatf("after an extra credit at engine %0d", engine));
+    extra_credit_full(6'(1 << engine), 40);
+    extra_credit_expect(1'b1, "on a later read");
+  endtask
+
+  // EXTRA CREDIT IN THE CYCLE OF A SEND
+  // The credit is in the port flop in the cycle that the block sends engine 1 its record, so the
+  // count goes from 8 to 7 and the credit is reported. The engine keeps that record untaken, so
+  // the block must then send it only seven more.
+  task automatic extra_credit_send();
+    int start = cycle + 2;
+    int seq = plan_offer(start, 0, 50, 1'b1, 6'b000010);
+    take_stall[1] = 1'b1;
+    surplus_credit(6'b000010, start + SENT_TO_RECORD - 2);
+    until_edge(start + 30);
+    expect_edge(record_edge[seq][1], start + SENT_TO_RECORD, "the record sent beside the extra credit");
+    expect_edge(surplus_cycle[1], start + SENT_TO_RECORD - 2, "the extra credit");
+    extra_credit_count(1, "beside a send");
+    extra_credit_expect(1'b1, "after an extra credit in the cycle of a send");
+    extra_credit_full(6'b000010, 60);
+  endtask
+
+  // EXTRA CREDITS AT TWO ENGINES IN ONE CYCLE
+  task automatic extra_credit_pair();
+    surplus_credit(6'b100100, cycle + 2);
+    wait_cycles(20);
+    expect_edge(surplus_cycle[5], surplus_cycle[2], "the extra credit of engine 5, beside that of engine 2");
+    extra_credit_count(2, "at engines 2 and 5");
+    extra_credit_expect(1'b1, "after extra credits at two engines in one cycle");
+    extra_credit_full(6'b100100, 70);
+  endtask
+
+  // EXTRA CREDITS WHILE CREDITS ARE OFF
+  // Engine 0 sends one in the cycle before rst_n takes effect, engine 1 one inside rst_n, and
+  // engines 2 to 5 one each early in the macro clear. None is reported, and one sent once the
+  // lanes are open is.
+  task automatic extra_credit_clear();
+    surplus_credit(6'b000001, cycle + 1);
+    surplus_credit(6'b000010, cycle + 4);
+    reset_rclk_pulse(12);
+    wait_cycles(1);
+    expect_edge(surplus_cycle[0], rst_release_cycle - 13, "the extra credit of engine 0, before rst_n");
+    if (surplus_cycle[1] < rst_release_cycle - 12 || surplus_cycle[1] >= rst_release_cycle)
+      fail($sformatf("the run no longer reaches its case: the extra credit of engine 1 went in cycle %0d, outside rst_n",
+                     surplus_cycle[1]));
+    for (int e = 2; e < ENGINES; e++) surplus_credit(6'(1 << e), rst_release_cycle + 4 + 6 * e);
+    wait_ready();
+    for (int e = 2; e < ENGINES; e++)
+      if (surplus_cycle[e] < rst_release_cycle || surplus_cycle[e] - rst_release_cycle >= CLEAR_QUIET)
+        fail($sformatf("the run no longer reaches its case: the extra credit of engine %0d went outside the clear", e));
+    extra_credit_count(0, "around rst_n and in the macro clear");
+    extra_credit_expect(1'b0, "after extra credits around rst_n and in the macro clear");
+    surplus_credit(6'b000001, cycle + 2);
+    wait_cycles(20);
+    extra_credit_count(1, "once the lanes are open");
+    extra_credit_expect(1'b1, "after an extra credit once the lanes are open");
+  endtask
+
+  // SURPLUS CREDIT WITH RECORDS OUTSTANDING
+  // Engine 2 holds two records untaken when the surplus credit comes, so the block counts it.
+  // The engine then takes both, and the second credit finds the count at 8.
+  task automatic extra_credit_outstanding();
+    int start = cycle + 2;
+    take_stall[2] = 1'b1;
+    void'(plan_offer(start, 0, 80, 1'b0, 6'b000100));
+    void'(plan_offer(start, 1, 80, 1'b1, 6'b000100));
+    until_edge(start + 30);
+    if (fifo_count[INBOX + 2] != 2)
+      fail($sformatf("the run no longer reaches its case: engine 2 has %0d records waiting, not 2", fifo_count[INBOX + 2]));
+    surplus_credit(6'b000100, cycle + 2);
+    wait_cycles(20);
+    extra_credit_count(0, "with two records outstanding");
+    extra_credit_expect(1'b0, "after a surplus credit with two records outstanding");
+    take_stall[2] = 1'b0;
+    wait_cycles(20);
+    extra_credit_count(1, "once the engine took its records");
+    extra_credit_expect(1'b1, "after the credits of the outstanding records");
+    extra_credit_full(6'b000100, 90);
+  endtask
+
+  // SURPLUS CREDIT SPENT ON AN OVERRUN
+  // Engine 3 keeps at most eight records untaken. It holds one when the surplus credit comes, and
+  // the block then sends eight more, so the last is lost. The count and the engine agree again,
+  // the surplus is never reported, and the engine again gets exactly eight records while stalled.
+  task automatic extra_credit_overrun();
+    int start = cycle + 2;
+    buffer_limit[3] = CREDITS;
+    take_stall[3] = 1'b1;
+    void'(plan_offer(start, 0, 100, 1'b0, 6'b001000));
+    until_edge(start + 30);
+    surplus_credit(6'b001000, cycle + 2);
+    wait_cycles(10);
+    start = cycle + 2;
+    for (int k = 0; k < CREDITS; k++) void'(plan_offer(start, k % LANES, 100, k == CREDITS - 1, 6'b001000));
+    until_edge(start + 40);
+    if (overruns[3] != 1 || fifo_count[INBOX + 3] != CREDITS || dut_credit[3] != 0)
+      fail($sformatf("the run no longer reaches its case: engine 3 lost %0d records, holds %0d untaken, %0d credits left",
+                     overruns[3], fifo_count[INBOX + 3], dut_credit[3]));
+    take_stall[3] = 1'b0;
+    wait_cycles(30);
+    extra_credit_count(0, "after the overrun");
+    extra_credit_expect(1'b0, "after a surplus credit spent on an overrun");
+    extra_credit_full(6'b001000, 110);
+    if (overruns[3] != 1) fail($sformatf("engine 3 lost %0d records, not 1", overruns[3]));
+    extra_credit_expect(1'b0, "after eight records more");
+  endtask
+
+  // EACH RESET ALONE AFTER AN EXTRA CREDIT
+  // cfg_rst_n leaves the bit set, and rst_n clears it. Each reset is followed in its first cycle
+  // by a read of ERROR, and once more by a read of ID.
+  task automatic extra_credit_resets();
+    surplus_credit(6'b010000, cycle + 2);
+    wait_cycles(20);
+    extra_credit_count(1, "at engine 4");
+    extra_credit_expect(1'b1, "after an extra credit");
+    extra_credit_expect(1'b1, "on the next read");
+    cfg_reset_pulse(8);
+    extra_credit_expect(1'b1, "in the first cycle after cfg_rst_n");
+    reg_check(ADDR_ID, "identification after cfg_rst_n");
+    cfg_reset_pulse(8);
+    reg_check(ADDR_ID, "identification in the first cycle after cfg_rst_n");
+    extra_credit_expect(1'b1, "after the second cfg_rst_n");
+    reset_rclk_pulse(12);
+    extra_credit_expect(1'b0, "in the first cycle after rst_n");
+    reg_check(ADDR_ID, "identification after rst_n");
+    wait_ready();
+    surplus_credit(6'b010000, cycle + 2);
+    wait_cycles(20);
+    extra_credit_expect(1'b1, "after an extra credit following rst_n");
+    reset_rclk_pulse(12);
+    reg_check(ADDR_ID, "identification in the first cycle after rst_n");
+    extra_credit_expect(1'b0, "after the second rst_n");
+    wait_ready();
+  endtask
+
+  // EXTRA CREDIT AFTER THE COPY OF A READ
+  // The credit comes once the read's copy has landed and before its acknowledge, so that read
+  // returns 0 and the next one 1.
+  task automatic extra_credit_copy();
+    wait_cycles(QUIET_CYCLES);
+    fork
+      extra_credit_expect(1'b0, "whose copy came before the extra credit");
+      begin
+        wait (reg_req === 1'b1);
+        surplus_credit(6'b010000, cycle + COPY_QUIET + 1);
+      end
+    join
+    if (!access_quiet) fail("the run no longer reaches its case: the read did not find the register port quiet");
+    extra_credit_count(1, "during the read");
+    if (extra_seen + 3 > done_ack)
+      fail($sformatf("the run no longer reaches its case: the extra credit of cycle %0d came too late for the read acknowledged in cycle %0d",
+                     extra_seen, done_ack));
+    extra_credit_expect(1'b1, "on the next read");
+  endtask
+
+  // PRODUCTION PATTERN
+  // The functional pattern for ERROR[3] at each engine in turn: both resets, a read of ERROR, one
+  // credit with no record sent, and reads of ERROR and ID.
+  task automatic extra_credit_pattern();
+    for (int e = 0; e < ENGINES; e++) begin
+      fork
+        cfg_reset_pulse(8);
+        reset_rclk_pulse(12);
+      join
+      wait_ready();
+      extra_credit_expect(1'b0, $sformatf("after both resets, before the credit at engine %0d", e));
+      surplus_credit(6'(1 << e), cycle + 2);
+      wait_cycles(20);
+      extra_credit_count(1, $sformatf("at engine %0d", e));
+      extra_credit_expect(1'b1, $sformatf("after one extra credit at engine %0d", e));
+      reg_check(ADDR_ID, "identification after the extra credit");
+    end
+  endtask
+
+  // REGISTER ACCESS ACROSS RST_N
+  // rst_n, with the lanes and engines, asserts a given number of rclk edges after a request and
+  // lasts 30 ns. Over the sweep it meets every cfg_clk edge of the copy handshake and the held
+  // acknowledge. A held access is acknowledged again after the reset, with the value read then,
+  // and the master keeps reg_req 10 to 20 cycles more. One dropped inside the reset never is.
+  localparam real ACCESS_RESET_NS = 30.0;
+  // 40 steps reach 33 ns at 1.2 GHz, two cfg_clk edges past an acknowledge at edge 4 or 5.
+  localparam int ACCESS_STEPS = 40;      // rclk edges from the request to rst_n, 0 to 39
+  localparam int ACCESS_PHASES = 16;
+
+  int access_phase_hits [ACCESS_PHASES];   // by cfg_clk edges from the request to rst_n
+  int access_ack_first;                  // cfg_clk edges from a request to an acknowledge before rst_n
+  int access_ack_last;
+  int access_cut;                        // acknowledge high when rst_n asserts
+  int access_inside;                     // acknowledge rose inside rst_n
+  int access_before_copy;                // no acknowledge before the reset
+  int access_again;                      // acknowledged again after the reset
+  int access_fall_first;                 // cfg_clk edge of rst_n at which a held acknowledge fell
+  int access_fall_last;
+
+  task automatic reset_access(bit write, int address, logic [31:0] data, logic [31:0] old_value,
+                              logic [31:0] new_value, int offset, bit drop, int drop_edge);
+    int reset_cycles = int'(ACCESS_RESET_NS / period_ns);
+    realtime request_time;
+    int request_edge;
+    int version = -1;
+    int waited = 0;
+    int linger = -1;
+    int late = 0;
+    bit high = 1'b0;
+    bit reset_seen = 1'b0;
+    bit cut = 1'b0;
+    bit early = 1'b0;
+    bit fallen = 1'b0;
+    int phase;
+    logic [31:0] value;
+
+    @(negedge cfg_clk);
+    request_time = $realtime;
+    request_edge = cfg_edges;
+    reg_busy = 1'b1;
+    reg_req = 1'b1;
+    reg_we = write;
+    reg_addr = 6'(address);
+    reg_wdata = data;
+    if (write) begin
+      cfg_write(address, data);
+      version = add_version(cycle - 1, 1'b0);
+    end
+
+    fork
+      // reset
+      begin
+        repeat (offset) @(posedge rclk);
+        rst_request = 1;
+        wait_cycles(reset_cycles);
+        rst_request = 2;
+        @(negedge rclk);
+      end
+
+      // master
+      begin
+        while (waited < REG_TIMEOUT && (reg_req || reg_ack !== 1'b0 || !reset_seen || !rst_n ||
+               drop && $realtime - reset_end_time <= ACK_CYCLES * 5.0 + 2.5)) begin
+          @(negedge cfg_clk);
+          waited++;
+          // an acknowledge that rose at an edge before the assertion was held at it
+          if (rst_assert_time > request_time && !reset_seen) begin
+            reset_seen = 1'b1;
+            cut = high || reg_ack === 1'b1 && rst_cfg_edges == 0;
+          end
+          if (reg_ack === 1'b1 && !high) begin
+            if (!reg_req) fail($sformatf("reg_ack rose for an access to 0x%02h dropped inside rst_n", address));
+            else if (reset_seen && rst_n) begin
+              late++;
+              linger = between(10, 20);
+              value = reg_rdata;
+              if ($realtime - reset_end_time > ACK_CYCLES * 5.0 + 2.5)
+                fail($sformatf("access to 0x%02h acknowledged again %0.1f ns after rst_n ended", address,
+                               $realtime - reset_end_time));
+              if (!write && address == ADDR_STATUS && sample_ready[0])
+                fail("the run no longer reaches its case: the lanes were ready before the read of STATUS after rst_n");
+              if (!write && value !== new_value)
+                fail($sformatf("read of 0x%02h acknowledged after rst_n returned 0x%08h, expected 0x%08h", address,
+                               value, new_value));
+            end
+            else begin
+              early = 1'b1;
+              if (reset_seen && rst_cfg_edges > 0) access_inside++;
+              else begin
+                if (cfg_edges - request_edge < access_ack_first) access_ack_first = cfg_edges - request_edge;
+                if (cfg_edges - request_edge > access_ack_last) access_ack_last = cfg_edges - request_edge;
+                if (version >= 0) version_high[version] = cycle + 1;
+              end
+              value = reg_rdata;
+              if (!write && value !== old_value)
+                fail($sformatf("read of 0x%02h acknowledged %s rst_n returned 0x%08h, expected 0x%08h", address,
+                               reset_seen ? "inside" : "before", value, old_value));
+            end
+          end
+          else if (reg_ack === 1'b1 && !write && reg_rdata !== value)
+            fail($sformatf("reg_rdata of 0x%02h changed from %h to %h while reg_ack was high", address, value,
+                           reg_rdata));
+          if (reg_ack !== 1'b1 && high && reg_req && reset_seen && !fallen) begin
+            fallen = 1'b1;
+            if (rst_cfg_edges < access_fall_first) access_fall_first = rst_cfg_edges;
+            if (rst_cfg_edges > access_fall_last) access_fall_last = rst_cfg_edges;
+          end
+          high = reg_ack === 1'b1;
+          if (drop && reset_seen && !rst_n && rst_cfg_edges >= drop_edge) reg_req = 1'b0;
+          if (!drop && late > 0 && high) begin
+            if (linger == 0) reg_req = 1'b0;
+            linger--;
+          end
+        end
+        if (waited >= REG_TIMEOUT)
+          fail($sformatf("%s of 0x%02h with rst_n at rclk edge %0d after the request did not end in %0d cfg_clk cycles",
+                         write ? "write" : "read", address, offset, REG_TIMEOUT));
+      end
+    join
+
+    phase = cfg_edges - rst_cfg_edges - request_edge;
+    if (phase < ACCESS_PHASES) access_phase_hits[phase]++;
+    if (cut) access_cut++;
+    if (!early) access_before_copy++;
+    access_again += late;
+    if (trace)
+      $display("cycle %0d: %s 0x%02h, rst_n %0d rclk edges after the request, after its cfg_clk edge %0d, acknowledged %s%0d times after",
+               cycle, write ? "write" : "read", address, offset, phase, early ? "before and " : "", late);
+    if (!drop && late != 1)
+      fail($sformatf("%s of 0x%02h still requested after rst_n was acknowledged %0d times after it", write ? "write" : "read",
+                     address, late));
+    if (drop && late != 0)
+      fail($sformatf("%s of 0x%02h dropped inside rst_n was acknowledged after it", write ? "write" : "read", address));
+    reg_busy = 1'b0;
+  endtask
+
+  // Reads take ERROR, with ERROR[3] set before the request, and STATUS in turn, which read 8 and 1
+  // before rst_n and 0 after it, because rst_n clears the bit and the copy comes before the clear
+  // is done. Writes change ENGINE_ENABLE, and traffic after each shows that the fresh copy took it.
+  task automatic reset_access_sweep(string name);
+    bit write = name == "reset_access_write" || name == "reset_access_drop_write";
+    bit drop = name == "reset_access_drop_read" || name == "reset_access_drop_write";
+    int address;
+    logic [31:0] data;
+    logic [31:0] old_value;
+    string missing = "";
+    int phase_last = 0;
+
+    foreach (access_phase_hits[k]) access_phase_hits[k] = 0;
+    access_ack_first = NEVER;
+    access_ack_last = 0;
+    access_cut = 0;
+    access_inside = 0;
+    access_before_copy = 0;
+    access_again = 0;
+    access_fall_first = NEVER;
+    access_fall_last = 0;
+    for (int e = 0; e < ENGINES; e++) release_stall[e] = 1'b0;
+
+    for (int offset = 0; offset < ACCESS_STEPS; offset++) begin
+      address = write ? ADDR_ENABLE : offset % 2 == 0 ? ADDR_ERROR : ADDR_STATUS;
+      data = write ? 32'(6'h3f ^ 6'(1 << (offset % ENGINES))) : 32'd0;
+      old_value = address == ADDR_ERROR ? 32'h8 : 32'h1;
+      if (address == ADDR_ERROR) begin
+        surplus_credit(6'b000001, cycle + 2);
+        wait_cycles(8);
+        extra_credit_count(1, "before the read of ERROR");
+      end
+      reset_access(write, address, data, old_value, 32'd0, offset, drop, 1 + offset % 5);
+      wait_ready();
+      if (write) begin
+        generation(GEN_SPREAD, 12);
+        while (gen_budget != 0) wait_cycles(1);
+        drain(1000);
+      end
+
+      // the port is back in its idle state before the next request
+      repeat (6) @(negedge cfg_clk);
+    end
+    if (write) reg_check(ADDR_ENABLE, "enables after the last write across rst_n");
+
+    for (int k = 0; k < ACCESS_PHASES; k++) begin
+      if (access_phase_hits[k] > 0) phase_last = k;
+      else if (k <= access_ack_last + 1) missing = {missing, $sformatf(" %0d", k)};
+    end
+    if (access_ack_last == 0) fail("the run no longer reaches its case: no access was acknowledged before rst_n");
+    else if (missing != "")
+      fail($sformatf("the run no longer reaches its case: rst_n never came after cfg_clk edge%s of the request", missing));
+    if (access_cut == 0 || access_inside == 0 || access_before_copy == 0)
+      fail($sformatf("the run no longer reaches its case: %0d acknowledges cut, %0d rose inside rst_n, %0d accesses met rst_n before any acknowledge",
+                     access_cut, access_inside, access_before_copy));
+    $display("%s: acknowledge at cfg_clk edge %0d to %0d of the request, rst_n after edge 0 to %0d, %0d acknowledges cut falling at edge %0d to %0d of rst_n, %0d rose inside it, %0d accesses with none before it, %0d acknowledged again",
+             name, access_ack_first, access_ack_last, phase_last, access_cut, access_fall_first, access_fall_last,
+             access_inside, access_before_copy, access_again);
+  endtask
+
   // DIRECTED TEST DISPATCH
   // Every task is called from one place only, because the simulator expands each call.
   task automatic run_directed(string name);
@@ -2800,6 +3362,13 @@
       names = {"close_held_zero_credit", "close_held_open_batch", "close_held_flush", "close_held_flush_room",
                "close_held_second_close", "close_held_room", "close_held_rst_pending", "close_held_rst_handed",
                "close_held_cfg_pending", "close_held_cfg_handed"};
+    else if (name == "extra_credit")
+      names = {"extra_credit_engine0", "extra_credit_engine1", "extra_credit_engine2", "extra_credit_engine3",
+               "extra_credit_engine4", "extra_credit_engine5", "extra_credit_send", "extra_credit_pair",
+               "extra_credit_clear", "extra_credit_outstanding", "extra_credit_overrun", "extra_credit_resets",
+               "extra_credit_copy", "extra_credit_pattern"};
+    else if (name == "reset_access") names = {"reset_access_read", "reset_access_write"};
+    else if (name == "reset_access_drop") names = {"reset_access_drop_read", "reset_access_drop_write"};
     else names = {name};
     foreach (names[k]) begin
       directed_start();
@@ -2817,6 +3386,19 @@
         "close_held_flush", "close_held_flush_room": close_held_flush(names[k]);
         "close_held_second_close": close_held_second_close();
         "close_held_room": close_held_room();
+        "extra_credit_engine0", "extra_credit_engine1", "extra_credit_engine2", "extra_credit_engine3",
+        "extra_credit_engine4", "extra_credit_engine5":
+          extra_credit_engine(names[k].substr(names[k].len() - 1, names[k].len() - 1).atoi());
+        "extra_credit_send": extra_credit_send();
+        "extra_credit_pair": extra_credit_pair();
+        "extra_credit_clear": extra_credit_clear();
+        "extra_credit_outstanding": extra_credit_outstanding();
+        "extra_credit_overrun": extra_credit_overrun();
+        "extra_credit_resets": extra_credit_resets();
+        "extra_credit_copy": extra_credit_copy();
+        "extra_credit_pattern": extra_credit_pattern();
+        "reset_access_read", "reset_access_write", "reset_access_drop_read", "reset_access_drop_write":
+          reset_access_sweep(names[k]);
         default: fail($sformatf("no directed sequence named %s", names[k]));
       endcase
       directed_end(names[k]);
@@ -2835,12 +3417,24 @@
     latency_worst = 0;
     error_reads = 0;
     undecided_reads = 0;
+    credit_error_reads = 0;
+    credit_error_ones = 0;
+    for (int e = 0; e < ENGINES; e++) begin
+      surplus[e] = 0;
+      surplus_from[e] = 0;
+      surplus_cycle[e] = -1;
+      buffer_limit[e] = 0;
+    end
+    extra_credit_reset();
     close_held_never = 1'b0;
     access_open = 1'b0;
     rst_request = 0;
     rst_low_cycles = 0;
     rst_release_cycle = 0;
     rst_assert_time = 0.0;
+    rst_cfg_edges = 0;
+    cfg_edges = 0;
+    ack_cut = 1'b0;
     reset_end_time = 0.0;
     judge = 1'b0;
     cfg_low_cycles = 0;
@@ -2908,7 +3502,12 @@
       "cex_pipeline_word_forward", "cex_pipeline_mask_forward", "cex_pipeline_return_from_modify",
       "close_held", "close_held_zero_credit", "close_held_open_batch", "close_held_flush", "close_held_flush_room",
       "close_held_second_close", "close_held_room", "close_held_rst_pending", "close_held_rst_handed",
-      "close_held_cfg_pending", "close_held_cfg_handed":
+      "close_held_cfg_pending", "close_held_cfg_handed", "extra_credit", "extra_credit_engine0",
+      "extra_credit_engine1", "extra_credit_engine2", "extra_credit_engine3", "extra_credit_engine4",
+      "extra_credit_engine5", "extra_credit_send", "extra_credit_pair", "extra_credit_clear",
+      "extra_credit_outstanding", "extra_credit_overrun", "extra_credit_resets", "extra_credit_copy",
+      "extra_credit_pattern", "reset_access", "reset_access_read", "reset_access_write", "reset_access_drop",
+      "reset_access_drop_read", "reset_access_drop_write":
         follow_on = test_name;
       default: begin
         $display("BENCH FAIL: no test named %s", test_name);
