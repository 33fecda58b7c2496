diff -ru a/rtl/cfg_shadow.sv b/rtl/cfg_shadow.sv
--- a/rtl/cfg_shadow.sv
+++ b/rtl/cfg_shadow.sv
@@ -19,6 +19,8 @@
   output logic             cfg_valid,
   input  logic             err_release,
   input  logic             err_reuse,
+  input  logic             err_credit,
+  output logic             credit_hold,
   input  logic             clear_done,
   input  logic             close_held
 );
@@ -95,6 +97,24 @@
     end
   end
 
+  // EXTRA CREDIT
+  // Two plain flops on the free-running clock, kept apart from the status
+  // bank. The capture flop changes only at a copy, so the cfg_clk side reads
+  // it under the same acknowledge as the other status bits.
+  logic credit_seen;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      credit_seen <= 1'b0;
+    end else begin
+      credit_seen <= credit_seen || err_credit;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    credit_hold <= copy ? credit_seen : credit_hold;
+  end
+
   // SHADOWS
   // A read takes no copy of the configuration, so after a cfg_clk reset alone
   // the datapath keeps its values until the next write. The first copy after
diff -ru a/rtl/engine_queue.sv b/rtl/engine_queue.sv
--- a/rtl/engine_queue.sv
+++ b/rtl/engine_queue.sv
@@ -8,11 +8,13 @@
   input  logic [63:0] in_record,
   output logic        in_take,
   input  logic        eng_credit,
+  output logic        credit_extra,      // a credit returned with all 8 held
   output logic        eng_rec_valid,
   output logic [63:0] eng_rec_data
 );
 
   logic        credit_in;                // port flop, no reset
+  logic        credit_taken;
   logic [3:0]  credits;
   logic        hold_valid;               // record in the input register
   logic        hold_write;               // it goes into the macro at the next edge
@@ -44,11 +46,17 @@
     credit_in <= eng_credit;
   end
 
+  // The count never passes 8 in a legal exchange, so bit 3 alone means all
+  // credits are held. A credit taken then is surplus: it is dropped and
+  // reported.
+  assign credit_taken = credit_in & credit_enable;
+  assign credit_extra = credit_taken & credits[3];
+
   always_ff @(posedge clk) begin
     if (rst) begin
       credits <= 4'd8;
     end else begin
-      credits <= credits - 4'(send) + 4'(credit_in & credit_enable);
+      credits <= credits - 4'(send) + 4'(credit_taken & ~credits[3]);
     end
   end
 
diff -ru a/rtl/popayan_pd.sv b/rtl/popayan_pd.sv
--- a/rtl/popayan_pd.sv
+++ b/rtl/popayan_pd.sv
@@ -143,6 +143,7 @@
   logic [5:0]             zero_valid;
   logic [5:0][8:0]        zero_batch;
   logic [5:0]             count_error;
+  logic [5:0]             credit_extra;
   logic                   reuse_error;
   logic [5:0][2:0]        record_count;
   logic [5:0][3:0][63:0]  record;
@@ -209,6 +210,7 @@
     .cfg_valid    (cfg_valid),
     .err_release  (|count_error),
     .err_reuse    (reuse_error),
+    .err_credit   (|credit_extra),
     .clear_done   (clear_done),
     .close_held   (close_held)
   );
@@ -311,6 +313,7 @@
       .in_record     (skid_record[e]),
       .in_take       (skid_take[e]),
       .eng_credit    (eng_credit[e]),
+      .credit_extra  (credit_extra[e]),
       .eng_rec_valid (eng_rec_valid[e]),
       .eng_rec_data  (eng_rec_data[e])
     );
diff -ru a/rtl/reg_port.sv b/rtl/reg_port.sv
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -18,11 +18,12 @@
   output logic             cfg_valid,
   input  logic             err_release,
   input  logic             err_reuse,
+  input  logic             err_credit,
   input  logic             clear_done,
   input  logic             close_held
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5044_0101;
+  localparam logic [31:0] ID_VALUE = 32'h5044_0102;
 
   // No register is wider than 24 bits.
   logic unused_wdata;
@@ -99,6 +100,7 @@
   logic        write;
   logic [31:0] file_rdata;
   logic [3:0]  status_hold;
+  logic        credit_hold;
   logic        close_held_seen;
   logic        close_held_read;
   logic [31:0] read_value;
@@ -106,10 +108,17 @@
   assign start = state == IDLE && running_sync && (reg_req || need_copy_sync);
   assign write = start && reg_req && reg_we;
 
+  // A reset of the rclk domain ends an acknowledge as a dropped request does,
+  // and a request still high after it starts the access again. The read data
+  // load is left as it was, because reg_rdata counts only under reg_ack.
+  logic request_live;
+
+  assign request_live = reg_req && running_sync;
+
   always_comb begin
     read_value = file_rdata;
     if (reg_addr == 6'h0a) begin
-      read_value = {29'd0, close_held_read, status_hold[1:0]};
+      read_value = {28'd0, credit_hold, close_held_read, status_hold[1:0]};
     end else if (reg_addr == 6'h0b) begin
       read_value = {31'd0, status_hold[2]};
     end else if (reg_addr == 6'h0f) begin
@@ -155,16 +164,18 @@
         end
         COPY: begin
           if (ack_sync && access) begin
+            reg_rdata <= read_value;
+          end
+          if (ack_sync && access && request_live) begin
             state     <= HOLD;
             reg_ack   <= 1'b1;
-            reg_rdata <= read_value;
           end else if (ack_sync) begin
             state     <= DROP;
             req_level <= 1'b0;
           end
         end
         HOLD: begin
-          if (!reg_req) begin
+          if (!request_live) begin
             state     <= DROP;
             req_level <= 1'b0;
             reg_ack   <= 1'b0;
@@ -218,6 +229,8 @@
     .cfg_valid      (cfg_valid),
     .err_release    (err_release),
     .err_reuse      (err_reuse),
+    .err_credit     (err_credit),
+    .credit_hold    (credit_hold),
     .clear_done     (clear_done),
     .close_held     (close_held)
   );
