diff --git a/rtl/mcl_reg_file.sv b/rtl/mcl_reg_file.sv
index c93e22c..532d581 100644
--- a/rtl/mcl_reg_file.sv
+++ b/rtl/mcl_reg_file.sv
@@ -44,7 +44,7 @@ module mcl_reg_file
   localparam logic [7:0] ADDR_MERGE_PEAK     = 8'h2C;
 
   localparam logic [23:0] BLOCK_ID = 24'h4D_434C;   // above the revision byte
-  localparam logic [7:0]  REVISION = 8'h02;
+  localparam logic [7:0]  REVISION = 8'h03;
 
   // REVISION CELLS
   logic [7:0] revision;
@@ -57,6 +57,7 @@ module mcl_reg_file
 
   // WRITES
   logic        write_strobe;
+  logic        freeze;                     // counters take no increment
   logic        stale_pulse;
   logic [15:0] stale_releases;
 
@@ -65,11 +66,13 @@ module mcl_reg_file
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       scan_enable   <= 1'b0;
+      freeze        <= 1'b0;
       tick_div      <= 24'd1024;
       scan_interval <= 8'd64;
     end else if (write_strobe) begin
       if (access_addr == ADDR_CONTROL) begin
         scan_enable <= access_wdata[0];
+        freeze      <= access_wdata[1];
       end
       if (access_addr == ADDR_TICK_DIV) begin
         tick_div <= (access_wdata[23:4] == 20'd0) ? 24'(TICK_DIV_MIN) : access_wdata[23:0];
@@ -100,10 +103,12 @@ module mcl_reg_file
   // The reply flags and the full flag are registered before they count, so the counters hang off the
   // table's outputs and add nothing to the compare paths inside it.
   logic [3:0]  full_reply;
+  logic [3:0]  full_reply_counted;
   logic [2:0]  full_count;
   logic [32:0] full_replies_sum;
   logic [31:0] full_replies;
   logic        full_cycle;
+  logic        full_cycle_counted;
   logic [32:0] full_cycles_sum;
   logic [31:0] full_cycles;
   logic [5:0]  merge_peak;
@@ -120,11 +125,16 @@ module mcl_reg_file
     end
   end
 
-  assign full_count = 3'(full_reply[0]) + 3'(full_reply[1]) + 3'(full_reply[2]) + 3'(full_reply[3]);
+  // FREEZE
+  // Freeze gates the registered flags and the peak's load, so that all three counters stop at one edge.
+  assign full_reply_counted = full_reply & {4{~freeze}};
+  assign full_cycle_counted = full_cycle & ~freeze;
+
+  assign full_count = 3'(full_reply_counted[0]) + 3'(full_reply_counted[1]) + 3'(full_reply_counted[2]) + 3'(full_reply_counted[3]);
 
   // An add that carries out of bit 31 leaves the count at its ceiling.
   assign full_replies_sum = {1'b0, full_replies} + 33'(full_count);
-  assign full_cycles_sum  = {1'b0, full_cycles} + 33'(full_cycle);
+  assign full_cycles_sum  = {1'b0, full_cycles} + 33'(full_cycle_counted);
 
   // A write clears a count and keeps the increment of its own cycle.
   always_ff @(posedge clk) begin
@@ -143,7 +153,7 @@ module mcl_reg_file
     if (!rst_n) begin
       full_cycles <= '0;
     end else if (write_strobe && access_addr == ADDR_FULL_CYCLES) begin
-      full_cycles <= 32'(full_cycle);
+      full_cycles <= 32'(full_cycle_counted);
     end else if (full_cycles_sum[32]) begin
       full_cycles <= '1;
     end else begin
@@ -156,7 +166,7 @@ module mcl_reg_file
       merge_peak <= '0;
     end else if (write_strobe && access_addr == ADDR_MERGE_PEAK) begin
       merge_peak <= live_count;
-    end else if (live_count > merge_peak) begin
+    end else if (!freeze && live_count > merge_peak) begin
       merge_peak <= live_count;
     end
   end
@@ -166,7 +176,7 @@ module mcl_reg_file
     read_data = 32'd0;
     case (access_addr)
       ADDR_ID:             read_data = {BLOCK_ID, revision};
-      ADDR_CONTROL:        read_data[0] = scan_enable;
+      ADDR_CONTROL:        read_data[1:0] = {freeze, scan_enable};
       ADDR_TICK_DIV:       read_data[23:0] = tick_div;
       ADDR_SCAN_INTERVAL:  read_data[7:0] = scan_interval;
       ADDR_TIME:           read_data[15:0] = time_stamp;
