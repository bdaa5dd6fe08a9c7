--- a/rtl/bmrx_regs.sv
+++ b/rtl/bmrx_regs.sv
@@ -64,9 +64,11 @@
   localparam logic [9:0] ADDR_FLOOR = 10'h004;
   localparam logic [9:0] ADDR_GAIN_TARGET = 10'h005;
   localparam logic [9:0] ADDR_LOOP_CFG = 10'h006;
+  localparam logic [9:0] ADDR_REVISION = 10'h007;
   localparam logic [9:0] ADDR_STATUS = 10'h008;
   localparam logic [9:0] ADDR_TIMER = 10'h009;
   localparam logic [9:0] ADDR_COUNTERS = 10'h00A;
+  localparam logic [9:0] ADDR_COUNTERS_RC = 10'h00B;
   localparam logic [9:0] ADDR_CACHE_ADDR = 10'h00C;
   localparam logic [9:0] ADDR_CACHE_WDATA_LO = 10'h00D;
   localparam logic [9:0] ADDR_CACHE_WDATA_HI = 10'h00E;
@@ -75,6 +77,7 @@
   localparam logic [9:0] ADDR_CACHE_RDATA_HI = 10'h011;
 
   localparam logic [31:0] ID_VALUE = 32'h424D5258;
+  localparam logic [31:0] REVISION_VALUE = 32'h00000101;
 
   logic [31:0] strobe_mask;
   logic [31:0] current;
@@ -85,6 +88,7 @@
   logic        error;
   logic        perform_write;
   logic        cache_start;
+  logic        counters_clear;
 
   logic [15:0] bursts;
   logic [7:0]  late_drops;
@@ -112,6 +116,10 @@
       ADDR_FLOOR: current = {8'h00, floor_level};
       ADDR_GAIN_TARGET: current = {12'h000, gain_target};
       ADDR_LOOP_CFG: current = {16'h0000, default_gain, 1'b0, deadband, 1'b0, settle};
+      ADDR_REVISION: begin
+        current = REVISION_VALUE;
+        read_only = 1'b1;
+      end
       ADDR_STATUS: begin
         current = {25'h0000000, fifo_level, cache_clearing, burst_in_flight, next_valid, slot_active};
         read_only = 1'b1;
@@ -124,6 +132,10 @@
         current = {missed, late_drops, bursts};
         read_only = 1'b1;
       end
+      ADDR_COUNTERS_RC: begin
+        current = {missed, late_drops, bursts};
+        read_only = 1'b1;
+      end
       ADDR_CACHE_ADDR: current = {24'h000000, cache_addr};
       ADDR_CACHE_WDATA_LO: current = cache_wdata_lo;
       ADDR_CACHE_WDATA_HI: current = cache_wdata_hi;
@@ -145,6 +157,7 @@
   assign error = !known || (access_write && (read_only || delay_bad));
   assign perform_write = access_valid && access_write && !error;
   assign cache_start = perform_write && (access_word == ADDR_CACHE_CMD) && (merged[1:0] == 2'd1 || merged[1:0] == 2'd2);
+  assign counters_clear = access_valid && !access_write && (access_word == ADDR_COUNTERS_RC);
 
   // configuration registers
   always_ff @(posedge clk) begin
@@ -195,12 +208,17 @@
     end
   end
 
-  // saturating counters
+  // saturating counters, cleared by a COUNTERS_RC read; an event in the
+  // cycle of that read is counted into the cleared value
   always_ff @(posedge clk) begin
     if (rst) begin
       bursts <= '0;
       late_drops <= '0;
       missed <= '0;
+    end else if (counters_clear) begin
+      bursts <= {15'd0, burst_detected};
+      late_drops <= {7'd0, late_drop};
+      missed <= {7'd0, wb_req && wb_entry == 64'd0};
     end else begin
       if (burst_detected && bursts != 16'hFFFF) begin
         bursts <= bursts + 16'd1;
