--- a/tb/bmrx_tb.sv
+++ b/tb/bmrx_tb.sv
@@ -5,7 +5,7 @@
   import bmrx_tb_ref_pkg::*;
 
   localparam logic [31:0] ID_VALUE = 32'h424D5258;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;
 
   localparam logic [11:0] A_ID       = 12'h000;
   localparam logic [11:0] A_DELAY    = 12'h004;
@@ -440,7 +440,7 @@
       3:        return 32'h0000_FF7F;
       4:        return 32'h00FF_FFFF;
       5:        return 32'h000F_FFFF;
-      6:        return 32'h0000_FF77;
+      6:        return 32'h0000_FFF7;
       13, 14:   return 32'hFFFF_FFFF;
       default:  return 32'h0;
     endcase
@@ -745,7 +745,7 @@
 
   function automatic void book_slot(bmrx_tb_ref m);
     foreach (m.records[i]) expq.push_back(m.records[i]);
-    cache_model[m.src] = m.onset ? m.wb_entry : 64'h0;
+    if (!shadow[6][7]) cache_model[m.src] = m.onset ? m.wb_entry : 64'h0;
     if (m.floor_measured) shadow[4] = 32'(m.floor_new[23:0]);
     if (m.onset) cnt_bursts = (cnt_bursts < 65535) ? cnt_bursts + 1 : 65535;
     else cnt_missed = (cnt_missed < 255) ? cnt_missed + 1 : 255;
@@ -845,7 +845,7 @@
     for (longint t = wake; t < stop; t++) m.words[t - wake] = case_conv[t][256:0];
     m.run();
     foreach (m.records[i]) xq.push_back(m.records[i]);
-    cache_model[d[7:0]] = m.onset ? m.wb_entry : 64'h0;
+    if (!shadow[6][7]) cache_model[d[7:0]] = m.onset ? m.wb_entry : 64'h0;
     if (m.floor_measured) shadow[4] = 32'(m.floor_new[23:0]);
     $display("xcheck slot %h: wake %0d start %0d end %0d onset %0b n_on %0d phase %0d n_dec %0d n_end %0d entry %h",
              d[7:0], wake, start, stop, m.onset, m.n_on, m.phase, m.n_dec, m.n_end, m.wb_entry);
@@ -1273,6 +1273,7 @@
     check_counters();
 
     // a slot without an onset clears a valid entry and counts as missed
+    apb_write(A_LOOP, shadow[6] & ~32'h80, 4'h1);
     write_cache(8'h44, {31'h0, 1'b1, 3'h0, 5'd9, 16'h0123, 8'h77});
     read_cache(8'h44, entry);
     if (entry !== cache_model[8'h44]) fail($sformatf("entry 44 reads %h, written %h", entry, cache_model[8'h44]));
@@ -2356,6 +2357,233 @@
     $display("FIGURE burst_count_bursts %0d", bursts_driven);
   endtask
 
+  // CACHE_HOLD in LOOP_CFG bit 7, which gates the write-back at the cache port
+  task automatic set_hold(bit on);
+    logic [31:0] v;
+    v = 32'(rnd64());
+    v[7:0] = {on, shadow[6][6:0]};
+    apb_write(A_LOOP, v, 4'h1);
+  endtask
+
+  task automatic expect_entry(logic [7:0] src, logic [63:0] value, string when);
+    logic [63:0] entry;
+    read_cache(src, entry);
+    if (entry !== value) fail($sformatf("entry %h reads %h %s, expected %h", src, entry, when, value));
+  endtask
+
+  function automatic logic [63:0] calibration();
+    return {31'h0, 1'b1, 3'h0, 5'(rnd(0, 31)), 16'(rnd(200, 2000)), 8'(rnd(8'h30, 8'hC0))};
+  endfunction
+
+  task automatic hold_slot(logic [7:0] src, bit burst, output bmrx_tb_ref m);
+    longint start;
+    start = timer + longint'(shadow[2][7:0]) + 150;
+    if (burst) m = plan_slot(src, start, 2, 8 * (start + rnd(-4, 8)) + rnd(0, 7), rnd(120, 240), rnd(30, 70), 2);
+    else m = plan_slot(src, start, 1, 0, 0, 0, 0);
+    if (m.onset != burst) fail($sformatf("bench error: slot %h has onset %0b", src, m.onset));
+    sd_push(descriptor(burst ? 2 : 1, start, src));
+    wait_timer(m.stop + d_active + 40);
+    if (expq.size() != 0) fail($sformatf("%0d expected words of slot %h not seen", expq.size(), src));
+  endtask
+
+  task automatic test_cache_hold();
+    logic [31:0] v, r;
+    logic [63:0] first, second, third, entry;
+    bmrx_tb_ref m;
+    bit err, ab, setting;
+    longint last, ts, tc;
+    int held[2][2], written[2][2], either;
+
+    // all resets, then the cache clear
+    strict = 0;
+    expq.delete();
+    reset_all(60.0);
+    shadow_reset();
+    wait_timer(300);
+    apb_expect(A_REVISION, REVISION_VALUE);
+    apb_expect(A_LOOP, reset_value(6));
+
+    // written through byte 0 only
+    for (int round = 0; round < 8; round++) begin
+      setting = round % 2 == 0;
+      set_hold(setting);
+      apb_expect(A_LOOP, shadow[6]);
+      if (shadow[6][7] != setting) fail("bench error: CACHE_HOLD not in the shadow");
+      for (int strb = 2; strb < 16; strb += 2) begin
+        v = 32'(rnd64());
+        v[7] = ~setting;
+        apb_write(A_LOOP, v, 4'(strb));
+        apb_expect(A_LOOP, shadow[6]);
+      end
+    end
+    apb_write(A_LOOP, reset_value(6));
+    apb_expect(A_LOOP, 32'h0000_6822);
+
+    // kept through the scheduler and APB resets, cleared by the core reset
+    set_hold(1);
+    pulse_reset(R_SCHED, MIN_LEN[R_SCHED]);
+    wait_core(40);
+    apb_expect(A_LOOP, shadow[6]);
+    pulse_reset(R_APB, MIN_LEN[R_APB]);
+    while (apb_port_hi() < 3) @(negedge pclk);
+    apb_expect(A_LOOP, shadow[6]);
+    pulse_reset(R_CORE, MIN_LEN[R_CORE]);
+    shadow_reset();
+    while (apb_port_hi() < 3) @(negedge pclk);
+    apb_expect(A_LOOP, reset_value(6));
+    wait_timer(300);
+    apb_expect(A_LOOP, 32'h0000_6822);
+    check_counters();
+
+    // held bursts keep the calibrated entry, which seeds every slot of its source
+    apb_write(A_DELAY, D_MIN);
+    await_delay();
+    strict = 1;
+    first = calibration();
+    second = calibration();
+    write_cache(8'h21, first);
+    write_cache(8'h44, second);
+    set_hold(1);
+    repeat (2) begin
+      hold_slot(8'h21, 1, m);
+      if (m.wb_entry === first) fail("bench error: write-back equals the calibrated entry");
+      expect_entry(8'h21, first, "after a held burst");
+    end
+
+    // a held slot without an onset leaves the entry valid
+    hold_slot(8'h44, 0, m);
+    expect_entry(8'h44, second, "after a held missed slot");
+    hold_slot(8'h44, 1, m);
+    expect_entry(8'h44, second, "after a held burst");
+
+    // an entry of the reset clear stays zero
+    hold_slot(8'h90, 1, m);
+    expect_entry(8'h90, 64'h0, "after a held burst");
+
+    // CACHE_CMD under hold, and the counters
+    third = calibration();
+    write_cache(8'h21, third);
+    expect_entry(8'h21, third, "written under hold");
+    hold_slot(8'h21, 1, m);
+    expect_entry(8'h21, third, "after a held burst");
+    sd_push(descriptor(2, timer - 3, 8'h30));
+    wait_core(60);
+    cnt_late++;
+    check_counters();
+    if (cnt_bursts != 5 || cnt_missed != 1 || cnt_late != 1)
+      fail($sformatf("bench error: %0d bursts, %0d missed, %0d late under hold", cnt_bursts, cnt_missed, cnt_late));
+
+    // cleared, the next slot end writes again
+    set_hold(0);
+    hold_slot(8'h21, 1, m);
+    expect_entry(8'h21, m.wb_entry, "after a burst with the hold cleared");
+    if (m.wb_entry === third) fail("bench error: write-back equals the calibrated entry");
+    hold_slot(8'h44, 0, m);
+    expect_entry(8'h44, 64'h0, "after a missed slot with the hold cleared");
+    check_counters();
+
+    // the bit flipped around the slot end: taken in the write-back cycle, not at the wake
+    foreach (held[i, j]) begin
+      held[i][j] = 0;
+      written[i][j] = 0;
+    end
+    either = 0;
+    for (int offset = -72; offset <= 28; offset += 4) begin
+      logic [7:0] src;
+      logic [63:0] calibrated, wb;
+      bit after_wake;
+      src = 8'(8'hA0 + (offset + 72) / 4);
+      setting = ((offset + 72) / 4) % 2 == 0;
+      calibrated = calibration();
+      write_cache(src, calibrated);
+      set_hold(!setting);
+      begin
+        longint start;
+        start = timer + longint'(shadow[2][7:0]) + 150;
+        m = plan_slot(src, start, 2, 8 * (start + rnd(-4, 4)) + rnd(0, 7), rnd(100, 300), rnd(40, 70), 2);
+        wb = m.onset ? m.wb_entry : 64'h0;
+        sd_push(descriptor(2, start, src));
+      end
+      last = m.stop - 1;
+      wait_timer(last + offset);
+      v = 32'(rnd64());
+      v[7:0] = {setting, shadow[6][6:0]};
+      apb(1, A_LOOP, v, 4'h1, 0, r, err, ab);
+      if (err) fail("LOOP_CFG write ended with PSLVERR");
+      ts = apb_timer_s;
+      tc = apb_timer_c;
+      after_wake = ts > m.wake;
+      wait_timer(m.stop + d_active + 40);
+      if (expq.size() != 0) fail($sformatf("%0d expected words of slot %h not seen", expq.size(), src));
+      read_cache(src, entry);
+
+      // a write-back equal to the calibrated entry tells nothing, so that slot is only read
+      if (wb === calibrated) begin
+        if (entry !== wb) fail($sformatf("entry %h reads %h, expected %h", src, entry, wb));
+      end else if (tc < last) begin
+        if (entry !== (setting ? calibrated : wb))
+          fail($sformatf("CACHE_HOLD written to %0b by timer %0d, before the end of slot %h at %0d: entry %h, expected %h",
+                         setting, tc, src, m.stop, entry, setting ? calibrated : wb));
+      end else if (ts > last + 17) begin
+        if (entry !== (setting ? wb : calibrated))
+          fail($sformatf("CACHE_HOLD written to %0b from timer %0d, after the end of slot %h at %0d: entry %h, expected %h",
+                         setting, ts, src, m.stop, entry, setting ? wb : calibrated));
+      end else if (entry !== calibrated && entry !== wb) begin
+        fail($sformatf("entry %h reads %h, neither the calibrated %h nor the write-back %h", src, entry, calibrated, wb));
+      end
+      if (wb !== calibrated && entry === calibrated) held[setting][after_wake]++;
+      if (wb !== calibrated && entry === wb) written[setting][after_wake]++;
+      if (tc >= last && ts <= last + 17) either++;
+      cache_model[src] = entry;
+    end
+    $display("cache_hold: set after the wake %0d held, %0d written; cleared after the wake %0d held, %0d written; %0d near the slot end",
+             held[1][1], written[1][1], held[0][1], written[0][1], either);
+    if (held[1][1] == 0 || written[1][1] == 0 || held[0][1] == 0 || written[0][1] == 0)
+      fail("the hold bit was not flipped on both sides of a write-back after the wake");
+
+    // CACHE_CMD reads and writes beside held write-backs. A round's slot starts 0 to 12 core cycles
+    // later against the APB clock than the round before, and the command follows the slot end at
+    // one of four distances, so that commands reach the port before, in and after the cycle of the
+    // write-back; a read gives the kept entry, a written entry remains
+    set_hold(1);
+    for (int round = 0; round < 52; round++) begin
+      logic [7:0] src;
+      logic [63:0] calibrated, fresh;
+      bit cmd_write;
+      src = 8'(8'hC0 + round);
+      cmd_write = round % 3 == 2;
+      calibrated = calibration();
+      fresh = calibration();
+      write_cache(src, calibrated);
+      if (cmd_write) begin
+        apb_write(A_CWLO, fresh[31:0]);
+        apb_write(A_CWHI, fresh[63:32]);
+      end
+      wait_core(round % 13);
+      begin
+        longint start;
+        start = timer + longint'(shadow[2][7:0]) + 150;
+        m = plan_slot(src, start, 2, 8 * (start + rnd(-4, 4)) + rnd(0, 7), rnd(100, 300), rnd(40, 70), 2);
+        sd_push(descriptor(2, start, src));
+      end
+      wait_timer(m.stop - 15 + 4 * (round / 13));
+      apb_write(A_CCMD, cmd_write ? 32'h2 : 32'h1);
+      if (!cmd_write) begin
+        logic [31:0] lo, hi;
+        apb_read(A_CRLO, lo);
+        apb_read(A_CRHI, hi);
+        if ({hi, lo} !== calibrated)
+          fail($sformatf("CACHE_CMD read of %h beside its held write-back gives %h, expected %h", src, {hi, lo}, calibrated));
+      end
+      wait_timer(m.stop + d_active + 40);
+      if (expq.size() != 0) fail($sformatf("%0d expected words of slot %h not seen", expq.size(), src));
+      expect_entry(src, cmd_write ? fresh : calibrated, "after a CACHE_CMD beside its held write-back");
+      cache_model[src] = cmd_write ? fresh : calibrated;
+    end
+    set_hold(0);
+    check_counters();
+  endtask
+
   // watchdog
   real watchdog_ns = 200000.0;
 
@@ -2376,6 +2604,7 @@
 
   initial begin
     int group, groups;
+    string next_test;
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
     xcheck = $test$plusargs("xcheck");
@@ -2406,9 +2635,16 @@
       "burst_count": test_burst_count();
       "counters_rc": test_counters_rc();
       "counters_rc_resets": test_counters_rc_resets();
+      "cache_hold": test_cache_hold();
       default: fail($sformatf("unknown test %s", test));
     endcase
 
+    // a second test in the same run, from a fresh reset
+    if ($value$plusargs("then=%s", next_test)) begin
+      if (next_test == "cache_hold") test_cache_hold();
+      else fail($sformatf("unknown test %s", next_test));
+    end
+
     wait_core(20);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors", errors);
