--- a/rtl/bmrx.sv
+++ b/rtl/bmrx.sv
@@ -125,6 +125,7 @@
   logic         floor_update;
   logic [23:0]  floor_value;
   logic         wb_req;
+  logic         cache_hold;
   logic [7:0]   wb_src;
   logic [63:0]  wb_entry;
   logic         burst_detected;
@@ -358,6 +359,7 @@
     .settle          (settle),
     .deadband        (deadband),
     .default_gain    (default_gain),
+    .cache_hold      (cache_hold),
     .floor_update    (floor_update),
     .floor_value     (floor_value),
     .delay_active    (delay_active),
@@ -385,6 +387,7 @@
     .rst        (rst_core),
     .clearing   (cache_clearing),
     .wb_req     (wb_req),
+    .wb_hold    (cache_hold),
     .wb_src     (wb_src),
     .wb_entry   (wb_entry),
     .seed_req   (seed_req),
--- a/rtl/bmrx_cache.sv
+++ b/rtl/bmrx_cache.sv
@@ -5,6 +5,7 @@
 
   // write-back at a slot end
   input  logic        wb_req,
+  input  logic        wb_hold,
   input  logic [7:0]  wb_src,
   input  logic [63:0] wb_entry,
 
@@ -31,6 +32,7 @@
   logic [7:0]  address;
   logic [63:0] write_data;
   logic [63:0] read_data;
+  logic        wb_write;
 
   // clear walk, one entry per cycle after the core reset
   always_ff @(posedge clk) begin
@@ -45,9 +47,12 @@
     end
   end
 
+  // a held write-back leaves the port to the seed read and apb
+  assign wb_write = wb_req && !wb_hold;
+
   // port arbiter: clear, write-back, seed, apb
-  assign seed_grant = !rst && !clearing && !wb_req && seed_req;
-  assign apb_grant = !rst && !clearing && !wb_req && !seed_req && apb_req && !apb_done;
+  assign seed_grant = !rst && !clearing && !wb_write && seed_req;
+  assign apb_grant = !rst && !clearing && !wb_write && !seed_req && apb_req && !apb_done;
 
   always_comb begin
     chip_enable = 1'b0;
@@ -61,7 +66,7 @@
       write_enable = 1'b1;
       address = clear_addr;
       write_data = '0;
-    end else if (wb_req) begin
+    end else if (wb_write) begin
       chip_enable = 1'b1;
       write_enable = 1'b1;
       address = wb_src;
--- a/rtl/bmrx_regs.sv
+++ b/rtl/bmrx_regs.sv
@@ -26,6 +26,7 @@
   output logic [2:0]  settle,
   output logic [2:0]  deadband,
   output logic [7:0]  default_gain,
+  output logic        cache_hold,
 
   // floor measurement
   input  logic        floor_update,
@@ -77,7 +78,7 @@
   localparam logic [9:0] ADDR_CACHE_RDATA_HI = 10'h011;
 
   localparam logic [31:0] ID_VALUE = 32'h424D5258;
-  localparam logic [31:0] REVISION_VALUE = 32'h00000101;
+  localparam logic [31:0] REVISION_VALUE = 32'h00000102;
 
   logic [31:0] strobe_mask;
   logic [31:0] current;
@@ -115,7 +116,7 @@
       ADDR_DET_CFG: current = {16'h0000, quiet, 1'b0, floor_margin, thr_shift};
       ADDR_FLOOR: current = {8'h00, floor_level};
       ADDR_GAIN_TARGET: current = {12'h000, gain_target};
-      ADDR_LOOP_CFG: current = {16'h0000, default_gain, 1'b0, deadband, 1'b0, settle};
+      ADDR_LOOP_CFG: current = {16'h0000, default_gain, cache_hold, deadband, 1'b0, settle};
       ADDR_REVISION: begin
         current = REVISION_VALUE;
         read_only = 1'b1;
@@ -171,6 +172,7 @@
       settle <= 3'd2;
       deadband <= 3'd2;
       default_gain <= 8'h68;
+      cache_hold <= 1'b0;
       cache_addr <= '0;
       cache_wdata_lo <= '0;
       cache_wdata_hi <= '0;
@@ -187,6 +189,7 @@
         ADDR_LOOP_CFG: begin
           settle <= merged[2:0];
           deadband <= merged[6:4];
+          cache_hold <= merged[7];
           default_gain <= merged[15:8];
         end
         ADDR_CACHE_ADDR: cache_addr <= merged[7:0];
