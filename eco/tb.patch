--- a/tb/bmrx_tb.sv
+++ b/tb/bmrx_tb.sv
@@ -5,6 +5,7 @@
   import bmrx_tb_ref_pkg::*;
 
   localparam logic [31:0] ID_VALUE = 32'h424D5258;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;
 
   localparam logic [11:0] A_ID       = 12'h000;
   localparam logic [11:0] A_DELAY    = 12'h004;
@@ -13,9 +14,11 @@
   localparam logic [11:0] A_FLOOR    = 12'h010;
   localparam logic [11:0] A_TARGET   = 12'h014;
   localparam logic [11:0] A_LOOP     = 12'h018;
+  localparam logic [11:0] A_REVISION = 12'h01C;
   localparam logic [11:0] A_STATUS   = 12'h020;
   localparam logic [11:0] A_TIMER    = 12'h024;
   localparam logic [11:0] A_COUNTERS = 12'h028;
+  localparam logic [11:0] A_COUNTERS_RC = 12'h02C;
   localparam logic [11:0] A_CADDR    = 12'h030;
   localparam logic [11:0] A_CWLO     = 12'h034;
   localparam logic [11:0] A_CWHI     = 12'h038;
@@ -428,6 +431,7 @@
   logic [63:0] cache_model [0:255];
   bit          cache_known [0:255];
   int          cnt_bursts = 0, cnt_late = 0, cnt_missed = 0;
+  longint      events[3] = '{0, 0, 0};
   longint      end_prev = -1;
 
   function automatic logic [31:0] rw_mask(int index);
@@ -451,6 +455,7 @@
       4:       return 32'h0000_0400;
       5:       return 32'h0002_0000;
       6:       return 32'h0000_6822;
+      7:       return REVISION_VALUE;
       default: return 32'h0;
     endcase
   endfunction
@@ -459,7 +464,7 @@
   function automatic int reg_kind(logic [11:0] addr);
     case (int'(addr[11:2]))
       1, 2, 3, 4, 5, 6, 12, 13, 14: return 1;
-      0, 8, 9, 10, 16, 17:          return 2;
+      0, 7, 8, 9, 10, 11, 16, 17:   return 2;
       15:                           return 3;
       default:                      return 0;
     endcase
@@ -735,11 +740,17 @@
     if (verbose)
       $display("slot %h: wake %0d start %0d end %0d onset %0b n_on %0d phase %0d n_dec %0d n_end %0d entry %h",
                m.src, m.wake, m.start, m.stop, m.onset, m.n_on, m.phase, m.n_dec, m.n_end, m.wb_entry);
+    book_slot(m);
+  endfunction
+
+  function automatic void book_slot(bmrx_tb_ref m);
     foreach (m.records[i]) expq.push_back(m.records[i]);
     cache_model[m.src] = m.onset ? m.wb_entry : 64'h0;
     if (m.floor_measured) shadow[4] = 32'(m.floor_new[23:0]);
     if (m.onset) cnt_bursts = (cnt_bursts < 65535) ? cnt_bursts + 1 : 65535;
     else cnt_missed = (cnt_missed < 255) ? cnt_missed + 1 : 255;
+    if (m.onset) events[0]++;
+    else events[2]++;
   endfunction
 
   function automatic bmrx_tb_ref plan_slot(logic [7:0] src, longint start, int len, longint burst_at, int burst_len,
@@ -1199,12 +1210,13 @@
     apb_write_error(A_STATUS, 32'hFFFF_FFFF);
     apb_write_error(A_TIMER, 32'h0);
     apb_write_error(A_COUNTERS, 32'hFFFF_FFFF);
+    apb_write_error(A_REVISION, 32'hFFFF_FFFF);
+    apb_write_error(A_COUNTERS_RC, 32'hFFFF_FFFF);
     apb_write_error(A_CRLO, 32'h1234_5678);
     apb_write_error(A_CRHI, 32'h1);
     for (int i = 0; i < 8; i++) begin
       logic [11:0] bad;
-      bad = (i < 4) ? 12'(32'h01C + 32'h010 * i) : 12'(4 * rnd(18, 1023));
-      if (i == 1) bad = 12'h02C;
+      bad = (i < 4) ? 12'(32'h048 + 32'h004 * i) : 12'(4 * rnd(18, 1023));
       if (reg_kind(bad) != 0) bad = 12'hFFC;
       apb(0, bad, '0, 4'h0, 0, r, err, ab);
       if (!err) fail($sformatf("read of unmapped %h ended without PSLVERR", bad));
@@ -1222,6 +1234,7 @@
     apb_write(A_DELAY, 32'd250);
     await_delay();
     apb_expect(A_ID, ID_VALUE);
+    apb_expect(A_REVISION, REVISION_VALUE);
     apb_expect(A_COUNTERS, {8'(cnt_missed), 8'(cnt_late), 16'(cnt_bursts)});
     for (int i = 1; i < 7; i++) apb_expect(12'(4 * i), (i == 1) ? 32'h00FA_00FA : shadow[i]);
 
@@ -1623,6 +1636,655 @@
     check_counters();
   endtask
 
+  // counter fields of COUNTERS and COUNTERS_RC
+  localparam int F_BURSTS = 0, F_LATE = 1, F_MISSED = 2;
+
+  function automatic string field_name(int f);
+    case (f)
+      F_BURSTS: return "BURSTS";
+      F_LATE:   return "LATE_DROPS";
+      default:  return "MISSED";
+    endcase
+  endfunction
+
+  function automatic int field_of(logic [31:0] value, int f);
+    case (f)
+      F_BURSTS: return int'(value[15:0]);
+      F_LATE:   return int'(value[23:16]);
+      default:  return int'(value[31:24]);
+    endcase
+  endfunction
+
+  function automatic int saturate(int f, longint value);
+    longint top;
+    top = (f == F_BURSTS) ? 65535 : 255;
+    return int'((value > top) ? top : value);
+  endfunction
+
+  function automatic logic [31:0] add_count(logic [31:0] value, int f, int n);
+    int x;
+    x = saturate(f, field_of(value, f) + n);
+    case (f)
+      F_BURSTS: value[15:0] = 16'(x);
+      F_LATE:   value[23:16] = 8'(x);
+      default:  value[31:24] = 8'(x);
+    endcase
+    return value;
+  endfunction
+
+  function automatic logic [31:0] add_counts(logic [31:0] a, logic [31:0] b);
+    for (int f = 0; f < 3; f++) a = add_count(a, f, field_of(b, f));
+    return a;
+  endfunction
+
+  function automatic logic [31:0] counts_now();
+    return {8'(cnt_missed), 8'(cnt_late), 16'(cnt_bursts)};
+  endfunction
+
+  function automatic void set_counts(logic [31:0] value);
+    cnt_bursts = field_of(value, F_BURSTS);
+    cnt_late = field_of(value, F_LATE);
+    cnt_missed = field_of(value, F_MISSED);
+  endfunction
+
+  function automatic void book_drops(int count);
+    cnt_late = saturate(F_LATE, cnt_late + count);
+    events[F_LATE] += count;
+  endfunction
+
+  // a slot on exact samples, read but not booked yet, so that it can still be moved
+  function automatic bmrx_tb_ref exact_slot(logic [7:0] src, longint start, int len, bit burst, int first, int amp);
+    bmrx_tb_ref m;
+    longint saved;
+    saved = end_prev;
+    m = new_slot(src, start, len);
+    end_prev = saved;
+    stim_zero(m.wake - 4, m.stop + 8);
+    if (burst) stim_burst(8 * start + first, int'(8 * (m.stop - start) - first), amp);
+    m.words = new[m.stop - m.wake];
+    for (longint t = m.wake; t < m.stop; t++) m.words[t - m.wake] = stim[t[15:0]];
+    m.run();
+    if (m.onset != burst) fail($sformatf("bench error: exact slot %h at %0d has onset %0b", src, start, m.onset));
+    return m;
+  endfunction
+
+  function automatic void place_slot(bmrx_tb_ref m);
+    end_prev = m.stop;
+    book_slot(m);
+  endfunction
+
+  function automatic void drop_stim(bmrx_tb_ref m);
+    for (longint t = m.wake - 4; t < m.stop + 8; t++) stim_on[t[15:0]] = 0;
+  endfunction
+
+  // timed reads: 4 pclk cycles are 45 clk_core cycles less 0.5 ps, so a read started 4k pclk
+  // cycles after a TIMER read is performed 45k cycles after it, or one cycle earlier where the
+  // drift crosses a clk_core edge; a second TIMER read 4k pclk cycles later tells which
+  localparam int LEAD_GROUPS = 6;
+  longint timed_edge = 0, timed_cycle = 0;
+  int     timed_repeats = 0;
+
+  function automatic longint pclk_fall();
+    return longint'($floor(($realtime - PHASE_PCLK - PERIOD_PCLK) / PERIOD_PCLK + 0.5));
+  endfunction
+
+  function automatic int group_cycles();
+    return int'(4.0 * PERIOD_PCLK / period_core + 0.5);
+  endfunction
+
+  function automatic longint timer_of(logic [31:0] value, longint near);
+    longint t;
+    t = (near & ~longint'(16'hFFFF)) | longint'(value[15:0]);
+    if (t < near - 32768) t += 65536;
+    else if (t > near + 32768) t -= 65536;
+    return t;
+  endfunction
+
+  task automatic wait_pclk_fall(longint fall);
+    @(negedge pclk);
+    while (pclk_fall() < fall) @(negedge pclk);
+    if (pclk_fall() != fall) fail($sformatf("bench error: pclk edge %0d already passed", fall));
+  endtask
+
+  task automatic timer_read_at(longint fall, output longint cycle);
+    logic [31:0] r;
+    bit err, ab;
+    wait_pclk_fall(fall);
+    apb(0, A_TIMER, '0, 4'h0, 1, r, err, ab);
+    if (err || ab) fail("TIMER read of a timed read ended with PSLVERR or was abandoned");
+    cycle = timer_of(r, apb_timer_s);
+  endtask
+
+  task automatic plan_timed_read();
+    longint cycle;
+    real drift;
+    drift = real'(group_cycles()) * period_core - 4.0 * PERIOD_PCLK;
+    if (drift < 0.0 || drift > 0.01) fail($sformatf("bench error: timed reads need 4 pclk cycles just below %0d clk_core cycles", group_cycles()));
+    @(negedge pclk);
+    timed_edge = pclk_fall() + 1 + 4 * LEAD_GROUPS;
+    timer_read_at(timed_edge - 4 * LEAD_GROUPS, cycle);
+    timed_cycle = cycle + group_cycles() * LEAD_GROUPS;
+  endtask
+
+  // exact is 0 when the read may have been performed in timed_cycle - 1
+  task automatic timed_read(logic [11:0] addr, output logic [31:0] value, output bit exact);
+    longint check;
+    bit err, ab;
+    wait_pclk_fall(timed_edge);
+    apb(0, addr, '0, 4'h0, 1, value, err, ab);
+    if (err || ab) fail($sformatf("timed read of %h ended with PSLVERR or was abandoned", addr));
+    timer_read_at(timed_edge + 4 * LEAD_GROUPS, check);
+    check -= timed_cycle + group_cycles() * LEAD_GROUPS;
+    exact = (check == 0);
+    if (check < -2 || check > 0) fail($sformatf("bench error: TIMER read %0d cycles off the timed read", check));
+    if (!exact) timed_repeats++;
+  endtask
+
+  // event cycle less its anchor, for each field, found from COUNTERS reads
+  int event_delay[3] = '{0, 0, 0};
+  bit delay_known[3] = '{0, 0, 0};
+  int trial_count = 0;
+
+  // one event of field f and a read performed lag cycles after the event's anchor, which is the
+  // decision word of a burst (BURSTS), the wake of a slot holding an empty descriptor back in the
+  // FIFO (LATE_DROPS) or the end of a slot without an onset (MISSED)
+  task automatic counter_trial(int f, int lag, bit clearing, output bit included, output bit exact);
+    bmrx_tb_ref m;
+    logic [31:0] prior, later, value, after, want_value, want_after;
+    longint anchor;
+    logic [7:0] src;
+    int first, amp, hit;
+    string name;
+
+    prior = counts_now();
+    later = '0;
+    src = 8'(8'hA0 + trial_count % 32);
+    trial_count++;
+    plan_timed_read();
+    anchor = timed_cycle - lag;
+    case (f)
+      F_BURSTS: begin
+        first = rnd(0, 7);
+        amp = rnd(40, 60);
+        m = exact_slot(src, anchor - 12, 1, 1, first, amp);
+        if (m.n_dec != anchor) begin
+          longint start;
+          start = m.start + anchor - m.n_dec;
+          drop_stim(m);
+          m = exact_slot(src, start, 1, 1, first, amp);
+        end
+        if (m.n_dec != anchor) fail($sformatf("bench error: burst of slot %h decided at %0d, planned %0d", src, m.n_dec, anchor));
+      end
+      F_LATE: begin
+        m = exact_slot(src, anchor + longint'(shadow[2][7:0]), 2, 0, 0, 0);
+        if (m.wake != anchor) fail($sformatf("bench error: slot %h wakes at %0d, planned %0d", src, m.wake, anchor));
+        later = add_count(later, F_MISSED, 1);
+      end
+      default: begin
+        m = exact_slot(src, anchor - 16, 1, 0, 0, 0);
+      end
+    endcase
+    place_slot(m);
+    sd_push(descriptor(int'((m.stop - m.start) / 16), m.start, src));
+    if (f == F_LATE) begin
+      sd_push(descriptor(0, timer + 1000, src));
+      book_drops(1);
+    end
+
+    timed_read(clearing ? A_COUNTERS_RC : A_COUNTERS, value, exact);
+    wait_timer(m.stop + (m.onset ? d_active + 40 : 40));
+    if (expq.size() != 0) fail($sformatf("%0d expected words of slot %h not seen", expq.size(), src));
+    apb_read(A_COUNTERS, after);
+
+    // the event is in the value when the read is performed after the event's cycle
+    hit = -1;
+    for (int inc = 0; inc < 2; inc++) begin
+      bit allowed;
+      if (!delay_known[f]) allowed = 1;
+      else allowed = (inc == (lag > event_delay[f])) || (!exact && inc == (lag - 1 > event_delay[f]));
+      want_value = inc ? add_count(prior, f, 1) : prior;
+      want_after = clearing ? add_count(later, f, 1 - inc) : add_counts(add_count(prior, f, 1), later);
+      if (allowed && value === want_value && after === want_after) hit = inc;
+    end
+    if (hit < 0) begin
+      bit inc;
+      inc = delay_known[f] ? (lag > event_delay[f]) : (field_of(value, f) != field_of(prior, f));
+      want_value = inc ? add_count(prior, f, 1) : prior;
+      want_after = clearing ? add_count(later, f, 1 - inc) : add_counts(add_count(prior, f, 1), later);
+      name = clearing ? "COUNTERS_RC" : "COUNTERS";
+      if (delay_known[f])
+        fail($sformatf("%s read %0d cycles after the %s event returned %h and left %h, expected %h and %h",
+                       name, lag - event_delay[f], field_name(f), value, after, want_value, want_after));
+      else
+        fail($sformatf("%s read %0d cycles after the %s anchor returned %h and left %h, expected %h and %h",
+                       name, lag, field_name(f), value, after, want_value, want_after));
+      included = inc;
+    end else begin
+      included = (hit == 1);
+    end
+    set_counts(after);
+  endtask
+
+  task automatic repeat_trial(int f, int lag, bit clearing, output bit included);
+    bit exact;
+    for (int i = 0; i < 4; i++) begin
+      counter_trial(f, lag, clearing, included, exact);
+      if (exact) return;
+    end
+    fail("bench error: four timed reads in a row not performed in a known cycle");
+  endtask
+
+  // the cycle in which a field changes, by bisection with COUNTERS reads, then a clearing read
+  // at each offset from -3 to +3 cycles around it; one call site keeps the build small
+  task automatic field_trials(int f);
+    int lo, hi, lag, offset, step;
+    bit inc, clearing;
+    lo = -16;
+    hi = 16;
+    offset = -4;
+    step = 0;
+    forever begin
+      clearing = 0;
+      if (step == 0) lag = lo;
+      else if (step == 1) lag = hi;
+      else if (hi - lo > 1) lag = lo + (hi - lo) / 2;
+      else begin
+        if (!delay_known[f]) begin
+          event_delay[f] = lo;
+          delay_known[f] = 1;
+          $display("%s event in the cycle %0d after its anchor", field_name(f), lo);
+        end
+        offset++;
+        if (offset > 3) break;
+        lag = lo + offset;
+        clearing = 1;
+      end
+      repeat_trial(f, lag, clearing, inc);
+      if (step == 0 && inc) fail($sformatf("%s event more than 16 cycles before its anchor", field_name(f)));
+      if (step == 1 && !inc) fail($sformatf("%s event more than 16 cycles after its anchor", field_name(f)));
+      if (step >= 2 && !clearing) begin
+        if (inc) hi = lag;
+        else lo = lag;
+      end
+      step++;
+    end
+  endtask
+
+  // saturated fields return their maximum and clear, alone and with an event in and around the read cycle
+  task automatic saturated_trials();
+    bit inc;
+    for (int k = 0; k < 5; k++) begin
+      if (k < 4) saturate_late_drops();
+      else saturate_missed();
+      if (k == 0) begin
+        apb_expect(A_COUNTERS_RC, counts_now());
+        set_counts(0);
+        check_counters();
+      end else begin
+        repeat_trial((k < 4) ? F_LATE : F_MISSED, (k < 4) ? event_delay[F_LATE] + k - 2 : event_delay[F_MISSED], 1, inc);
+      end
+    end
+  endtask
+
+  // known counts of all three fields
+  task automatic some_events(int drops);
+    bmrx_tb_ref a, b;
+    a = exact_slot(8'h9E, timer + 150, 1, 1, rnd(0, 7), rnd(40, 60));
+    place_slot(a);
+    b = exact_slot(8'h9F, a.stop + 40, 1, 0, 0, 0);
+    place_slot(b);
+    sd_push(descriptor(1, a.start, a.src));
+    sd_push(descriptor(1, b.start, b.src));
+    for (int i = 0; i < drops; i++) sd_push(descriptor(0, timer + 500, 8'h9D));
+    book_drops(drops);
+    wait_timer(b.stop + d_active + 40);
+    if (expq.size() != 0) fail($sformatf("%0d expected words of slot %h not seen", expq.size(), a.src));
+  endtask
+
+  task automatic saturate_late_drops();
+    sd_push(descriptor(0, timer + 100, 8'h00));
+    for (int i = 1; i < 256; i++) sd_push(descriptor(0, timer + 100, 8'(i)), 1);
+    wait_core(60);
+    book_drops(256);
+    check_counters();
+  endtask
+
+  // slots without an onset at a pitch of 40 cycles until MISSED saturates
+  task automatic saturate_missed();
+    bmrx_tb_ref m;
+    longint start, first;
+    first = timer + 200;
+    start = first;
+    for (int i = 0; i < 256; i++) begin
+      m = exact_slot(8'(8'hC0 + i % 32), start, 1, 0, 0, 0);
+      place_slot(m);
+      start += 40;
+    end
+    for (int i = 0; i < 256; i++) sd_push(descriptor(1, first + 40 * i, 8'(8'hC0 + i % 32)));
+    wait_timer(m.stop + 40);
+    check_counters();
+  endtask
+
+  // clearing reads at random intervals while slots, bursts and drops follow each other
+  bit     sustained_on = 0, sustained_busy = 0;
+  longint returned[3];
+  int     clearing_reads = 0, plain_reads = 0;
+
+  task automatic sustained_reader();
+    logic [31:0] r;
+    int last[3];
+    for (int f = 0; f < 3; f++) last[f] = 0;
+    while (sustained_on) begin
+      repeat (rnd(0, 24)) @(negedge pclk);
+      if (rnd(0, 3) != 0) begin
+        apb_read(A_COUNTERS_RC, r);
+        clearing_reads++;
+        for (int f = 0; f < 3; f++) begin
+          if (field_of(r, f) < last[f])
+            fail($sformatf("COUNTERS_RC.%s returned %0d after COUNTERS read %0d", field_name(f), field_of(r, f), last[f]));
+          if (field_of(r, f) == saturate(f, 65535)) fail($sformatf("bench error: %s saturated between clearing reads", field_name(f)));
+          returned[f] += field_of(r, f);
+          last[f] = 0;
+        end
+      end else begin
+        apb_read(A_COUNTERS, r);
+        plain_reads++;
+        for (int f = 0; f < 3; f++) begin
+          if (field_of(r, f) < last[f])
+            fail($sformatf("COUNTERS.%s fell from %0d to %0d without a clearing read", field_name(f), last[f], field_of(r, f)));
+          last[f] = field_of(r, f);
+        end
+      end
+    end
+    sustained_busy = 0;
+  endtask
+
+  task automatic sustained_clearing(int count);
+    bmrx_tb_ref m;
+    logic [31:0] descriptors[$];
+    logic [31:0] r;
+    longint start, base[3], total;
+    int len, drops;
+    bit burst;
+
+    apb_expect(A_COUNTERS_RC, counts_now());
+    set_counts(0);
+    for (int f = 0; f < 3; f++) begin
+      base[f] = events[f];
+      returned[f] = 0;
+    end
+
+    // slots back to back, each woken by the wake gap or up to 8 cycles before its start
+    start = timer + 200;
+    for (int i = 0; i < count; i++) begin
+      len = rnd(1, 3);
+      burst = (rnd(0, 3) != 0);
+      m = exact_slot(8'(8'hD0 + i % 48), start, len, burst, rnd(0, 7), rnd(40, 60));
+      place_slot(m);
+      descriptors.push_back(descriptor(len, start, m.src));
+      drops = (rnd(0, 2) == 0) ? rnd(1, 3) : 0;
+      for (int k = 0; k < drops; k++) begin
+        if (rnd(0, 1) == 0) descriptors.push_back(descriptor(0, start + 500, 8'hCF));
+        else descriptors.push_back(descriptor(rnd(1, 4), start - rnd(40, 2000), 8'hCF));
+      end
+      book_drops(drops);
+      start = m.stop + 24 + rnd(0, 8);
+    end
+
+    sustained_on = 1;
+    sustained_busy = 1;
+    fork
+      sustained_reader();
+    join_none
+    foreach (descriptors[i]) sd_push(descriptors[i]);
+    wait_timer(m.stop + d_active + 40);
+    sustained_on = 0;
+    wait (!sustained_busy);
+    if (expq.size() != 0) fail($sformatf("%0d expected words of the sustained stretch not seen", expq.size()));
+
+    // returned values plus a final COUNTERS read against the events
+    apb_read(A_COUNTERS, r);
+    for (int f = 0; f < 3; f++) begin
+      total = events[f] - base[f];
+      if (total == 0) fail($sformatf("bench error: no %s event in the sustained stretch", field_name(f)));
+      if (returned[f] == 0) fail($sformatf("no clearing read returned a %s count", field_name(f)));
+      if (returned[f] + field_of(r, f) != total)
+        fail($sformatf("%s: clearing reads returned %0d and COUNTERS reads %0d, for %0d events",
+                       field_name(f), returned[f], field_of(r, f), total));
+    end
+    set_counts(r);
+    $display("sustained stretch: %0d slots, %0d clearing and %0d COUNTERS reads, %0d bursts, %0d drops, %0d missed",
+             count, clearing_reads, plain_reads, events[F_BURSTS] - base[F_BURSTS], events[F_LATE] - base[F_LATE],
+             events[F_MISSED] - base[F_MISSED]);
+  endtask
+
+  task automatic test_counters_rc();
+    int order[3];
+    order = '{F_MISSED, F_BURSTS, F_LATE};
+
+    // reset values
+    wait_timer(300);
+    apb_expect(A_REVISION, REVISION_VALUE);
+    apb_expect(A_REVISION + 12'h3, REVISION_VALUE);
+    apb_expect(A_COUNTERS_RC, 32'h0);
+    check_counters();
+
+    // a lead shorter than the longest window, so no slot measures the floor
+    apb_write(A_LEAD, 32'd8);
+    strict = 1;
+    some_events(3);
+    check_counters();
+    check_counters();
+
+    // writes to both registers end with PSLVERR and change nothing
+    apb_write_error(A_COUNTERS_RC, 32'(rnd64()));
+    apb_write_error(A_COUNTERS_RC, 32'h0, 4'(rnd(1, 15)));
+    apb_write_error(A_REVISION, 32'(rnd64()));
+    apb_write_error(A_REVISION, 32'h0);
+    check_counters();
+    apb_expect(A_REVISION, REVISION_VALUE);
+    for (int i = 1; i < 7; i++) expect_kept(i);
+    for (int i = 12; i < 15; i++) expect_kept(i);
+
+    // COUNTERS grows without a side effect, then a clearing read returns the same and clears
+    sd_push(descriptor(0, timer + 500, 8'h9D));
+    book_drops(1);
+    wait_core(60);
+    check_counters();
+    check_counters();
+    apb_expect(A_COUNTERS_RC, counts_now());
+    set_counts(0);
+    check_counters();
+    apb_expect(A_COUNTERS_RC, 32'h0);
+
+    // a clearing read at each offset around an event of each field
+    foreach (order[i]) field_trials(order[i]);
+    saturated_trials();
+
+    sustained_clearing(rnd(240, 280));
+    check_counters();
+    $display("counters_rc: %0d timed reads, %0d repeated for an unknown cycle", trial_count, timed_repeats);
+  endtask
+
+  // a clearing read in progress when each reset is asserted
+  int rc_endings[4][3];
+  int late_start_endings[3] = '{0, 0, 0};
+  int apb_cleared = 0, apb_kept = 0;
+
+  initial begin
+    for (int i = 0; i < 4; i++)
+      for (int k = 0; k < 3; k++) rc_endings[i][k] = 0;
+  end
+
+  // which: 0 rst_core_n, 1 rst_sched_n, 2 rst_apb_n, 3 all three
+  task automatic rc_reset_iteration(int which, real offset, bit start_in_reset);
+    bmrx_tb_ref hold, late_slot;
+    logic [31:0] prior, later, kept, r, after;
+    bit err, ab, core_hit, sched_hit, apb_hit, released;
+    real t_reset, extra;
+    int queued, ending;
+
+    core_hit = (which == 0 || which == 3);
+    sched_hit = (which == 1 || which == 3);
+    apb_hit = (which == 2 || which == 3);
+
+    // known counts, then a held slot with empty descriptors queued behind it
+    some_events(rnd(1, 3));
+    check_counters();
+    prior = counts_now();
+    hold = exact_slot(8'h9C, timer + 800, 1, 0, 0, 0);
+    place_slot(hold);
+    sd_push(descriptor(1, hold.start, hold.src));
+    wait_core(40);
+    queued = rnd(1, 4);
+    for (int i = 0; i < queued; i++) sd_push(descriptor(0, timer + 2000, 8'h9B));
+    wait_core(40);
+    apb_expect(A_STATUS, {25'h0, 3'(queued), 4'b0010}, 32'h72);
+
+    // the read and the reset
+    extra = real'(rnd(0, 400)) / 10.0;
+    released = 0;
+    traffic_on = 1;
+    @(negedge pclk);
+    if (start_in_reset) begin
+      // setup phase in the last pclk cycle of the APB reset, access phase after its release
+      pulse_reset(R_APB, MIN_LEN[R_APB] + extra);
+      do @(negedge pclk); while (hi_cnt[D_PCLK][R_APB] < 1);
+      if (hi_cnt[D_PCLK][R_APB] != 1) fail("bench error: read not started in the last cycle of the APB reset");
+      apb(0, A_COUNTERS_RC, '0, 4'h0, 1, r, err, ab);
+      released = 1;
+    end else begin
+      t_reset = $realtime + PERIOD_PCLK + offset;
+      fork
+        begin
+          @(negedge pclk);
+          apb(0, A_COUNTERS_RC, '0, 4'h0, 1, r, err, ab);
+        end
+        begin
+          #(t_reset - $realtime);
+          settle();
+          if (core_hit) rst_core_n = 0;
+          if (sched_hit) rst_sched_n = 0;
+          if (apb_hit) rst_apb_n = 0;
+          if (core_hit) t_assert[R_CORE] = $realtime;
+          if (sched_hit) t_assert[R_SCHED] = $realtime;
+          if (apb_hit) t_assert[R_APB] = $realtime;
+          t_reset_event = $realtime;
+          fork
+            if (core_hit) begin #(MIN_LEN[R_CORE] + extra); drive_reset(R_CORE, 1); end
+            if (sched_hit) begin #(MIN_LEN[R_SCHED] + extra); drive_reset(R_SCHED, 1); end
+            if (apb_hit) begin #(MIN_LEN[R_APB] + extra); drive_reset(R_APB, 1); end
+          join
+          released = 1;
+        end
+      join
+    end
+    wait (released);
+    while (apb_port_hi() < 3) @(negedge pclk);
+    while (sd_port_hi() < 3) @(negedge clk_sched);
+    traffic_on = 0;
+
+    // how the read ended; a read that completes has returned what it cleared
+    ending = ab ? 2 : (err ? 1 : 0);
+    rc_endings[which][ending]++;
+    if (start_in_reset) late_start_endings[ending]++;
+    if (ending == 0 && r !== prior)
+      fail($sformatf("COUNTERS_RC read that completed with reset %0d returned %h, expected %h", which, r, prior));
+    if (which == 1 && ending != 0) fail("COUNTERS_RC read during rst_sched_n ended with PSLVERR or was abandoned");
+    if (which == 0 && ending != 1 && t_assert[R_CORE] < apb_tc - 3.0 * PERIOD_PCLK)
+      fail("COUNTERS_RC read during rst_core_n ended without PSLVERR");
+
+    if (core_hit) begin
+      // 0 after the release, then only later events
+      shadow_reset();
+      drop_stim(hold);
+      apb_expect(A_COUNTERS, 32'h0);
+      apb_expect(A_REVISION, REVISION_VALUE);
+      apb_write(A_LEAD, 32'd8);
+      queued = rnd(1, 3);
+      for (int i = 0; i < queued; i++) sd_push(descriptor(0, timer + 2000, 8'h9B));
+      book_drops(queued);
+      late_slot = exact_slot(8'h9C, timer + 400, 1, 0, 0, 0);
+      place_slot(late_slot);
+      sd_push(descriptor(1, late_slot.start, late_slot.src));
+      wait_timer(late_slot.stop + 40);
+      check_counters();
+    end else begin
+      // the held slot runs; its empty descriptors are counted unless the scheduler reset removed them
+      later = add_count(32'h0, F_MISSED, 1);
+      if (!sched_hit) later = add_count(later, F_LATE, queued);
+      kept = add_counts(prior, later);
+      wait_timer(hold.stop + 40);
+      apb_read(A_COUNTERS, after);
+      if (which == 1) begin
+        if (after !== later)
+          fail($sformatf("fields read %h after a clearing read with rst_sched_n, expected %h", after, later));
+      end else if (after === later) begin
+        apb_cleared++;
+      end else if (after === kept && ending != 0) begin
+        apb_kept++;
+      end else begin
+        fail($sformatf("fields read %h after a clearing read with rst_apb_n (ending %0d), expected %h if it was performed, else %h",
+                       after, ending, later, kept));
+      end
+      set_counts(after);
+    end
+
+    // the next interval starts with a clearing read
+    apb_expect(A_COUNTERS_RC, counts_now());
+    set_counts(0);
+  endtask
+
+  task automatic test_counters_rc_resets();
+    logic [31:0] r;
+
+    // a random start, then an idle block and cleared counters
+    traffic_on = 1;
+    bg_on = 1;
+    wait_core(rnd(300, 600));
+    stop_background();
+    traffic_on = 0;
+    wait_idle();
+    wait_core(40);
+    random_config();
+    apb_write(A_LEAD, 32'd8);
+    end_prev = -1;
+    for (int i = 0; i < 64; i++) cache_known[i] = 0;
+    apb_read(A_COUNTERS_RC, r);
+    set_counts(0);
+    check_counters();
+    strict = 1;
+
+    // the reset asserted from one pclk cycle before the read to the end of its access phase, six
+    // times for rst_core_n, four for rst_sched_n, eight for rst_apb_n and four for all three; the
+    // last two rst_apb_n reads start in the last cycle of that reset instead
+    for (int i = 0; i < 24; i++) begin
+      int which, index, count;
+      which = (i < 6) ? 0 : (i < 10) ? 1 : (i < 20) ? 2 : 3;
+      index = (i < 6) ? i : (i < 10) ? i - 6 : (i < 20) ? i - 10 : i - 20;
+      count = (which == 0) ? 6 : (which == 2) ? 8 : 4;
+      rc_reset_iteration(which, -PERIOD_PCLK + real'(index) * 5.0 * PERIOD_PCLK / real'(count) +
+                         real'(rnd(0, 50 * 10 / count - 1)) / 10.0, index >= count);
+    end
+
+    $display("clearing reads with rst_core_n: %0d completed, %0d PSLVERR, %0d abandoned",
+             rc_endings[0][0], rc_endings[0][1], rc_endings[0][2]);
+    $display("clearing reads with rst_sched_n: %0d completed, %0d PSLVERR, %0d abandoned",
+             rc_endings[1][0], rc_endings[1][1], rc_endings[1][2]);
+    $display("clearing reads with rst_apb_n: %0d completed, %0d PSLVERR, %0d abandoned, %0d had cleared, %0d had not",
+             rc_endings[2][0], rc_endings[2][1], rc_endings[2][2], apb_cleared, apb_kept);
+    $display("of these, started in the last cycle of the APB reset: %0d completed, %0d PSLVERR, %0d abandoned",
+             late_start_endings[0], late_start_endings[1], late_start_endings[2]);
+    $display("clearing reads with all resets: %0d completed, %0d PSLVERR, %0d abandoned",
+             rc_endings[3][0], rc_endings[3][1], rc_endings[3][2]);
+    if (rc_endings[0][1] == 0) fail("no clearing read with rst_core_n ended with PSLVERR");
+    if (rc_endings[2][1] == 0) fail("no clearing read with rst_apb_n ended with PSLVERR");
+    if (rc_endings[2][2] == 0) fail("no clearing read with rst_apb_n was abandoned");
+    if (apb_cleared == 0) fail("no clearing read cut by rst_apb_n had cleared the fields");
+    if (apb_kept == 0) fail("no clearing read cut by rst_apb_n had left the fields");
+    if (rc_endings[3][1] + rc_endings[3][2] == 0) fail("no clearing read with all resets ended with PSLVERR or was abandoned");
+  endtask
+
   // BURSTS through bit 15 and into saturation
   localparam int BURST_PITCH = 16 + 24;
   longint bursts_driven = 0;
@@ -1663,6 +2325,7 @@
   endtask
 
   task automatic test_burst_count();
+    logic [31:0] r;
     wait_timer(300);
 
     // a lead shorter than the longest window, so no slot measures the floor
@@ -1681,6 +2344,14 @@
 
     if (cnt_bursts != 65535 || cnt_late != 0 || cnt_missed != 0)
       fail($sformatf("bench error: bench counts %0d bursts, %0d late, %0d missed", cnt_bursts, cnt_late, cnt_missed));
+
+    // a clearing read of the saturated count
+    apb_read(A_COUNTERS_RC, r);
+    if (r !== 32'h0000_FFFF) fail($sformatf("COUNTERS_RC read %h with BURSTS saturated, expected 0000ffff", r));
+    cnt_bursts = 0;
+    expect_counters("after the clearing read");
+    burst_train(1);
+    expect_counters("one burst after the clearing read");
     $display("burst_count: %0d bursts at a pitch of %0d cycles, done at %0.1f ns", bursts_driven, BURST_PITCH, $realtime);
     $display("FIGURE burst_count_bursts %0d", bursts_driven);
   endtask
@@ -1733,6 +2404,8 @@
       "cache_race": test_cache_race();
       "detector": test_detector();
       "burst_count": test_burst_count();
+      "counters_rc": test_counters_rc();
+      "counters_rc_resets": test_counters_rc_resets();
       default: fail($sformatf("unknown test %s", test));
     endcase
 
