diff -ru a/rtl/cfg_shadow.sv b/rtl/cfg_shadow.sv
--- a/rtl/cfg_shadow.sv
+++ b/rtl/cfg_shadow.sv
@@ -12,14 +12,15 @@
   output logic             ack_level,
   output logic             need_copy,
   output logic             running,
-  output logic [2:0]       status_hold,    // ready, reuse error, release error
+  output logic [3:0]       status_hold,    // close held, ready, reuse error, release error
   output logic [1:0]       tile_size,
   output logic [5:0][63:0] map_plane,
   output logic [5:0]       eng_enable,
   output logic             cfg_valid,
   input  logic             err_release,
   input  logic             err_reuse,
-  input  logic             clear_done
+  input  logic             clear_done,
+  input  logic             close_held
 );
 
   // SYNCHRONIZERS
@@ -71,7 +72,26 @@
   // clear_done alone because this copy makes cfg_valid true.
   always_ff @(posedge clk) begin
     if (copy) begin
-      status_hold <= {clear_done, error_reuse, error_release};
+      status_hold[2:0] <= {clear_done, error_reuse, error_release};
+    end
+  end
+
+  // CLOSE HELD
+  // Each copy hands the pending bit to the cfg_clk side. A hold in the copy
+  // cycle stays pending for the next access.
+  logic close_held_pending;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      close_held_pending <= 1'b0;
+    end else begin
+      close_held_pending <= close_held || (close_held_pending && !copy);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (copy) begin
+      status_hold[3] <= close_held_pending;
     end
   end
 
diff -ru a/rtl/order_merge.sv b/rtl/order_merge.sv
--- a/rtl/order_merge.sv
+++ b/rtl/order_merge.sv
@@ -17,7 +17,8 @@
   output logic [3:0][5:0]  acc_mask,
   output logic [3:0][8:0]  acc_batch,
   output logic [3:0]       acc_last,
-  output logic [3:0][63:0] acc_handle
+  output logic [3:0][63:0] acc_handle,
+  output logic             close_held    // slot 0 close held in the cycle before
 );
 
   logic [3:0][14:0]              expected;        // expected + slot
@@ -173,6 +174,22 @@
     end
   end
 
+  // CLOSE HELD
+  // Slot 0 only, and without the room clause, so that the term taps signals
+  // the admission cut already has. It is registered before any use.
+  logic held_term;
+
+  assign held_term = present[0] && slot_last[0]
+                     && (flush_full || (|((open_touched | slot_mask[0]) & ~zc_avail)));
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      close_held <= 1'b0;
+    end else begin
+      close_held <= held_term;
+    end
+  end
+
   // ACCEPTED GROUP
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ru a/rtl/popayan_pd.sv b/rtl/popayan_pd.sv
--- a/rtl/popayan_pd.sv
+++ b/rtl/popayan_pd.sv
@@ -112,6 +112,7 @@
   logic [5:0]             bank_clear_done;
   logic                   free_clear_done;
   logic                   clear_done;
+  logic                   close_held;
   logic                   lanes_open;
   logic [3:0]             buffer_valid;
   logic [3:0][103:0]      buffer_data;
@@ -208,7 +209,8 @@
     .cfg_valid    (cfg_valid),
     .err_release  (|count_error),
     .err_reuse    (reuse_error),
-    .clear_done   (clear_done)
+    .clear_done   (clear_done),
+    .close_held   (close_held)
   );
 
   // Lanes stay closed until every macro is cleared and the first
@@ -267,7 +269,8 @@
     .acc_mask     (acc_mask),
     .acc_batch    (acc_batch),
     .acc_last     (acc_last),
-    .acc_handle   (acc_handle)
+    .acc_handle   (acc_handle),
+    .close_held   (close_held)
   );
 
   // ENGINES
diff -ru a/rtl/reg_port.sv b/rtl/reg_port.sv
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -18,10 +18,11 @@
   output logic             cfg_valid,
   input  logic             err_release,
   input  logic             err_reuse,
-  input  logic             clear_done
+  input  logic             clear_done,
+  input  logic             close_held
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5044_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5044_0101;
 
   // No register is wider than 24 bits.
   logic unused_wdata;
@@ -97,7 +98,9 @@
   logic        start;
   logic        write;
   logic [31:0] file_rdata;
-  logic [2:0]  status_hold;
+  logic [3:0]  status_hold;
+  logic        close_held_seen;
+  logic        close_held_read;
   logic [31:0] read_value;
 
   assign start = state == IDLE && running_sync && (reg_req || need_copy_sync);
@@ -106,7 +109,7 @@
   always_comb begin
     read_value = file_rdata;
     if (reg_addr == 6'h0a) begin
-      read_value = {30'd0, status_hold[1:0]};
+      read_value = {29'd0, close_held_read, status_hold[1:0]};
     end else if (reg_addr == 6'h0b) begin
       read_value = {31'd0, status_hold[2]};
     end else if (reg_addr == 6'h0f) begin
@@ -114,6 +117,24 @@
     end
   end
 
+  // CLOSE HELD
+  // Holds handed over at each copy are kept here until a read of ERROR
+  // returns them. The rclk side in reset clears them too.
+  logic copy_done;
+  logic error_read;
+
+  assign close_held_read = close_held_seen || status_hold[3];
+  assign copy_done       = state == COPY && ack_sync;
+  assign error_read      = copy_done && access && !reg_we && reg_addr == 6'h0a;
+
+  always_ff @(posedge cfg_clk) begin
+    if (port_rst || !running_sync || error_read) begin
+      close_held_seen <= 1'b0;
+    end else if (copy_done) begin
+      close_held_seen <= close_held_read;
+    end
+  end
+
   always_ff @(posedge cfg_clk) begin
     if (port_rst) begin
       state     <= IDLE;
@@ -197,7 +218,8 @@
     .cfg_valid      (cfg_valid),
     .err_release    (err_release),
     .err_reuse      (err_reuse),
-    .clear_done     (clear_done)
+    .clear_done     (clear_done),
+    .close_held     (close_held)
   );
 
 endmodule
