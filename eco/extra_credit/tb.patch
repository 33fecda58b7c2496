diff -ru a/tb/popayan_pd_tb.sv b/tb/popayan_pd_tb.sv
--- a/tb/popayan_pd_tb.sv
+++ b/tb/popayan_pd_tb.sv
@@ -11,7 +11,7 @@
   localparam int LATENCY_MAX = 10;
   localparam int CLEAR_CYCLES = 64;
   localparam int ACK_CYCLES = 32;        // cfg_clk cycles from request or reset end to reg_ack
-  localparam logic [31:0] ID_VALUE = 32'h5044_0101;
+  localparam logic [31:0] ID_VALUE = 32'h5044_0102;
 
   localparam int ADDR_TILE_SIZE = 8;
   localparam int ADDR_ENABLE = 9;
@@ -335,6 +335,30 @@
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
@@ -759,6 +783,7 @@
     expected_error = 0;
     restart_versions();
     close_held_reset();
+    extra_credit_reset();
   endfunction
 
   // LANE TRANSFERS
@@ -852,6 +877,7 @@
       latency_checked++;
       if (cycle - tri_sent[index] > latency_worst) latency_worst = cycle - tri_sent[index];
     end
+    if (buffer_limit[engine] > 0 && fifo_count[INBOX + engine] > buffer_limit[engine]) engine_overrun(engine, seq);
   endfunction
 
   // BATCH RETURNS
@@ -1111,6 +1137,73 @@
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
@@ -1218,6 +1311,7 @@
       settle_versions();
       if (cycle % 64 == 0) update_floor();
 
+      if (sample_ready[0]) lanes_opened = 1'b1;
       for (int l = 0; l < LANES; l++)
         if (sample_ready[l] && cycle - rst_release_cycle < CLEAR_CYCLES)
           fail($sformatf("lane%0d_ready high %0d cycles after rst_n ended, inside the memory clear", l,
@@ -1243,8 +1337,15 @@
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
@@ -1291,6 +1392,10 @@
       end
     end
 
+    // surplus credits, in a cycle without a credit of the engine's own
+    for (int e = 0; e < ENGINES; e++)
+      if (surplus[e] > 0 && cycle >= surplus_from[e] && !credit[e]) surplus_send(e);
+
     for (int l = 0; l < LANES; l++) ready_before[l] = sample_ready[l];
 
     if (cycle > watchdog_cycles) begin
@@ -1371,10 +1476,10 @@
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
@@ -1516,6 +1621,7 @@
     $display("run %s: %0d triangles sent, %0d records, %0d batches returned, %0d latency checks (worst %0d)",
              test_name, transfers, records, batches_returned, latency_checked, latency_worst);
     $display("run %s: %0d reads of ERROR, %0d with ERROR[2] undecided", test_name, error_reads, undecided_reads);
+    $display("run %s: %0d reads of ERROR[3] compared, %0d of them 1", test_name, credit_error_reads, credit_error_ones);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", errors);
     $finish;
@@ -2141,11 +2247,13 @@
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
@@ -2183,15 +2291,19 @@
     if (reg_req && !log_req) begin
       access_open = 1'b1;
       access_request = cycle;
+      access_quiet = cycle - port_event >= QUIET_CYCLES;
       if (log_on) $display("LOG %0d reg_begin %0d %h %h", cycle, reg_we, reg_addr, reg_wdata);
     end
     if (reg_ack === 1'b1 && !log_ack) begin
       if (log_on) $display("LOG %0d reg_end %h", cycle, reg_rdata);
-      if (access_open && !reg_we && reg_addr == 6'(ADDR_ERROR))
+      if (access_open && !reg_we && reg_addr == 6'(ADDR_ERROR)) begin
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
@@ -2330,6 +2442,9 @@
       release_stall[e] = 1'b1;
       release_until[e] = -1;
       release_edge[e] = -1;
+      surplus[e] = 0;
+      surplus_cycle[e] = -1;
+      buffer_limit[e] = 0;
     end
     for (int seq = 0; seq < 256; seq++) begin
       sent_edge[seq] = -1;
@@ -2789,6 +2904,237 @@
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
   // DIRECTED TEST DISPATCH
   // Every task is called from one place only, because the simulator expands each call.
   task automatic run_directed(string name);
@@ -2800,6 +3146,11 @@
       names = {"close_held_zero_credit", "close_held_open_batch", "close_held_flush", "close_held_flush_room",
                "close_held_second_close", "close_held_room", "close_held_rst_pending", "close_held_rst_handed",
                "close_held_cfg_pending", "close_held_cfg_handed"};
+    else if (name == "extra_credit")
+      names = {"extra_credit_engine0", "extra_credit_engine1", "extra_credit_engine2", "extra_credit_engine3",
+               "extra_credit_engine4", "extra_credit_engine5", "extra_credit_send", "extra_credit_pair",
+               "extra_credit_clear", "extra_credit_outstanding", "extra_credit_overrun", "extra_credit_resets",
+               "extra_credit_copy", "extra_credit_pattern"};
     else names = {name};
     foreach (names[k]) begin
       directed_start();
@@ -2817,6 +3168,17 @@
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
         default: fail($sformatf("no directed sequence named %s", names[k]));
       endcase
       directed_end(names[k]);
@@ -2835,6 +3197,15 @@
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
@@ -2908,7 +3279,11 @@
       "cex_pipeline_word_forward", "cex_pipeline_mask_forward", "cex_pipeline_return_from_modify",
       "close_held", "close_held_zero_credit", "close_held_open_batch", "close_held_flush", "close_held_flush_room",
       "close_held_second_close", "close_held_room", "close_held_rst_pending", "close_held_rst_handed",
-      "close_held_cfg_pending", "close_held_cfg_handed":
+      "close_held_cfg_pending", "close_held_cfg_handed", "extra_credit", "extra_credit_engine0",
+      "extra_credit_engine1", "extra_credit_engine2", "extra_credit_engine3", "extra_credit_engine4",
+      "extra_credit_engine5", "extra_credit_send", "extra_credit_pair", "extra_credit_clear",
+      "extra_credit_outstanding", "extra_credit_overrun", "extra_credit_resets", "extra_credit_copy",
+      "extra_credit_pattern":
         follow_on = test_name;
       default: begin
         $display("BENCH FAIL: no test named %s", test_name);
