module bmrx_lockstep_tb;
  timeunit 1ns;
  timeprecision 1fs;

  localparam logic [11:0] A_DELAY       = 12'h004;
  localparam logic [11:0] A_LEAD        = 12'h008;
  localparam logic [11:0] A_DET         = 12'h00C;
  localparam logic [11:0] A_FLOOR       = 12'h010;
  localparam logic [11:0] A_TARGET      = 12'h014;
  localparam logic [11:0] A_LOOP        = 12'h018;
  localparam logic [11:0] A_REVISION    = 12'h01C;
  localparam logic [11:0] A_TIMER       = 12'h024;
  localparam logic [11:0] A_COUNTERS    = 12'h028;
  localparam logic [11:0] A_COUNTERS_RC = 12'h02C;
  localparam logic [11:0] A_CADDR       = 12'h030;
  localparam logic [11:0] A_CWLO        = 12'h034;
  localparam logic [11:0] A_CWHI        = 12'h038;
  localparam logic [11:0] A_CCMD        = 12'h03C;
  localparam logic [11:0] A_CRLO        = 12'h040;
  localparam logic [11:0] A_CRHI        = 12'h044;
  localparam int LAST_WORD = 17;

  localparam int NUM_WINDOWS = 4;
  localparam int D_MIN = 88 + (16 << (NUM_WINDOWS - 1)) / 8;
  localparam int D_MAX = 250;

  localparam int R_CORE = 0, R_SCHED = 1, R_APB = 2;
  localparam string RESET_NAME[3] = '{"rst_core_n", "rst_sched_n", "rst_apb_n"};
  localparam int RESET_MIN_PS[3] = '{40000, 16000, 40000};

  // random streams, one for each kind of stimulus
  class Stream;
    longint unsigned state;

    function new(longint unsigned seed, longint unsigned stream);
      state = (seed + 1) * 64'h9E37_79B9_7F4A_7C15 ^ (stream + 1) * 64'hBF58_476D_1CE4_E5B9;
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int lo, int hi);
      if (hi <= lo) return lo;
      return lo + int'(next() % 64'(hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [31:0] word();
      return 32'(next());
    endfunction
  endclass

  int unsigned seed = 1;
  real run_us = 800.0;
  Stream clock_rng, conv_rng, slot_rng, sd_rng, apb_rng, reset_rng, scan_rng, release_rng;

  // release differences: REVISION values of both sides, LOOP_CFG bits never written as 1
  logic [31:0] revision_new = '0, revision_ref = '0;
  bit revision_check = 0;
  logic [31:0] loop_cfg_zero = '0;

  initial begin
    bit new_given, ref_given;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("run_us=%f", run_us));
    new_given = $value$plusargs("revision_new=%h", revision_new);
    ref_given = $value$plusargs("revision_ref=%h", revision_ref);
    void'($value$plusargs("loop_cfg_zero=%h", loop_cfg_zero));
    if (new_given != ref_given) begin
      $display("ERROR at %0.3f ns: +revision_new and +revision_ref must be given together", $realtime);
      $error("bad plusargs");
      $display("BENCH FAIL bad plusargs");
      $finish;
    end
    revision_check = new_given;
    if (revision_check)
      $display("REVISION reads must give %h on the new side and %h on the reference", revision_new, revision_ref);
    if (loop_cfg_zero != 0) $display("LOOP_CFG writes keep the bits %h at 0", loop_cfg_zero);
    clock_rng = new(seed, 1);
    conv_rng = new(seed, 2);
    slot_rng = new(seed, 3);
    sd_rng = new(seed, 4);
    apb_rng = new(seed, 5);
    reset_rng = new(seed, 6);
    scan_rng = new(seed, 7);
    release_rng = new(seed, 8);
  end

  // clocks
  localparam int CLOCKS = 4;
  localparam string CLOCK_NAME[CLOCKS] = '{"clk_core", "clk_sched", "pclk", "scan_clk"};
  localparam int HALF_PS[CLOCKS] = '{400, 2000, 5000, 5000};
  int phase_ps[CLOCKS];

  logic clk_core = 0, clk_sched = 0, pclk = 0, scan_clk = 0;

  function automatic int gcd(int a, int b);
    while (b != 0) begin
      int t;
      t = a % b;
      a = b;
      b = t;
    end
    return a;
  endfunction

  // edges of two clocks come no closer than 25 ps, so no two domains see an event in the same time step
  function automatic bit phases_apart();
    for (int i = 0; i < CLOCKS; i++)
      for (int j = i + 1; j < CLOCKS; j++) begin
        int step, offset;
        step = gcd(HALF_PS[i], HALF_PS[j]);
        offset = ((phase_ps[j] - phase_ps[i]) % step + step) % step;
        if (offset < 25 || step - offset < 25) return 0;
      end
    return 1;
  endfunction

  initial begin
    #0;
    do begin
      for (int c = 0; c < CLOCKS; c++) phase_ps[c] = 100 + clock_rng.range(0, 2 * HALF_PS[c] - 1);
    end while (!phases_apart());
    $display("seed %0d, clock phases %0d %0d %0d %0d ps", seed, phase_ps[0], phase_ps[1], phase_ps[2], phase_ps[3]);
    fork
      begin
        #(phase_ps[0] * 1ps);
        forever #(HALF_PS[0] * 1ps) clk_core = ~clk_core;
      end
      begin
        #(phase_ps[1] * 1ps);
        forever #(HALF_PS[1] * 1ps) clk_sched = ~clk_sched;
      end
      begin
        #(phase_ps[2] * 1ps);
        forever #(HALF_PS[2] * 1ps) pclk = ~pclk;
      end
      begin
        #(phase_ps[3] * 1ps);
        forever #(HALF_PS[3] * 1ps) scan_clk = ~scan_clk;
      end
    join_none
  end

  // reset edges are kept 30 ps away from every clock edge
  function automatic bit near_edge(longint now_ps);
    for (int c = 0; c < CLOCKS; c++) begin
      longint offset;
      if (now_ps < phase_ps[c]) continue;
      offset = (now_ps - phase_ps[c]) % HALF_PS[c];
      if (offset < 30 || HALF_PS[c] - offset < 30) return 1;
    end
    return 0;
  endfunction

  task automatic clear_of_edges();
    while (near_edge(longint'($realtime * 1000.0))) #7ps;
  endtask

  // shared inputs
  logic         rst_core_n = 0, rst_sched_n = 0, rst_apb_n = 0;
  logic [255:0] conv_data = '0;
  logic         conv_valid = 0;
  logic [31:0]  sd_data = '0;
  logic         sd_valid = 0;
  logic         apb_psel = 0, apb_penable = 0, apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic         scan_mode = 0, scan_en = 0;
  logic [7:0]   scan_in = '0;

  // outputs of each side
  typedef struct packed {
    logic [255:0] eq_data;
    logic         eq_valid;
    logic [4:0]   eq_onset_phase;
    logic         eq_burst_start;
    logic         eq_burst_end;
    logic [7:0]   eq_source_id;
    logic         sd_ready;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic [7:0]   scan_out;
  } outputs_t;

  outputs_t dut_out, ref_out;

  bmrx dut (
    .clk_core(clk_core), .clk_sched(clk_sched), .pclk(pclk), .scan_clk(scan_clk),
    .rst_core_n(rst_core_n), .rst_sched_n(rst_sched_n), .rst_apb_n(rst_apb_n),
    .conv_data(conv_data), .conv_valid(conv_valid),
    .eq_data(dut_out.eq_data), .eq_valid(dut_out.eq_valid), .eq_onset_phase(dut_out.eq_onset_phase),
    .eq_burst_start(dut_out.eq_burst_start), .eq_burst_end(dut_out.eq_burst_end),
    .eq_source_id(dut_out.eq_source_id),
    .sd_data(sd_data), .sd_valid(sd_valid), .sd_ready(dut_out.sd_ready),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb), .apb_pprot(apb_pprot),
    .apb_prdata(dut_out.apb_prdata), .apb_pready(dut_out.apb_pready), .apb_pslverr(dut_out.apb_pslverr),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(dut_out.scan_out)
  );

  ref_bmrx reference (
    .clk_core(clk_core), .clk_sched(clk_sched), .pclk(pclk), .scan_clk(scan_clk),
    .rst_core_n(rst_core_n), .rst_sched_n(rst_sched_n), .rst_apb_n(rst_apb_n),
    .conv_data(conv_data), .conv_valid(conv_valid),
    .eq_data(ref_out.eq_data), .eq_valid(ref_out.eq_valid), .eq_onset_phase(ref_out.eq_onset_phase),
    .eq_burst_start(ref_out.eq_burst_start), .eq_burst_end(ref_out.eq_burst_end),
    .eq_source_id(ref_out.eq_source_id),
    .sd_data(sd_data), .sd_valid(sd_valid), .sd_ready(ref_out.sd_ready),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb), .apb_pprot(apb_pprot),
    .apb_prdata(ref_out.apb_prdata), .apb_pready(ref_out.apb_pready), .apb_pslverr(ref_out.apb_pslverr),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(ref_out.scan_out)
  );

  // comparison
  // every output comes from a register, so the middle of each cycle of each clock shows the settled value
  bit comparing = 0;
  bit failed = 0;
  longint compared[3] = '{0, 0, 0};
  longint revision_checked = 0;
  bit revision_read = 0;

  task automatic report(string clock, string port, logic [255:0] dut_value, logic [255:0] ref_value);
    failed = 1;
    $display("ERROR at %0.3f ns, %s cycle: %s differs, dut %0h, ref %0h", $realtime, clock, port, dut_value, ref_value);
    $error("the outputs of the two releases differ");
    $display("BENCH FAIL mismatch on %s", port);
    $finish;
  endtask

  task automatic report_revision(string clock, logic [31:0] dut_value, logic [31:0] ref_value);
    failed = 1;
    $display("ERROR at %0.3f ns, %s cycle: REVISION read differs, dut %0h, ref %0h, expected dut %0h, ref %0h",
             $realtime, clock, dut_value, ref_value, revision_new, revision_ref);
    $error("the REVISION values of the two releases are not the expected ones");
    $display("BENCH FAIL mismatch on REVISION read");
    $finish;
  endtask

  task automatic compare(int clock);
    outputs_t dut_seen;
    dut_seen = dut_out;

    // the one allowed difference: prdata of a REVISION read, exact on both sides
    if (comparing && !failed && revision_check && revision_read && dut_out.apb_pready === 1'b1 &&
        ref_out.apb_pready === 1'b1 && dut_out.apb_pslverr === 1'b0 && ref_out.apb_pslverr === 1'b0) begin
      if (dut_out.apb_prdata !== revision_new || ref_out.apb_prdata !== revision_ref)
        report_revision(CLOCK_NAME[clock], dut_out.apb_prdata, ref_out.apb_prdata);
      dut_seen.apb_prdata = ref_out.apb_prdata;
      if (clock == 2) revision_checked++;
    end

    if (!comparing || failed || dut_seen === ref_out) begin
      if (comparing) compared[clock]++;
      return;
    end
    if (dut_seen.eq_data !== ref_out.eq_data) report(CLOCK_NAME[clock], "eq_data", dut_seen.eq_data, ref_out.eq_data);
    else if (dut_seen.eq_valid !== ref_out.eq_valid) report(CLOCK_NAME[clock], "eq_valid", dut_seen.eq_valid, ref_out.eq_valid);
    else if (dut_seen.eq_onset_phase !== ref_out.eq_onset_phase)
      report(CLOCK_NAME[clock], "eq_onset_phase", dut_seen.eq_onset_phase, ref_out.eq_onset_phase);
    else if (dut_seen.eq_burst_start !== ref_out.eq_burst_start)
      report(CLOCK_NAME[clock], "eq_burst_start", dut_seen.eq_burst_start, ref_out.eq_burst_start);
    else if (dut_seen.eq_burst_end !== ref_out.eq_burst_end)
      report(CLOCK_NAME[clock], "eq_burst_end", dut_seen.eq_burst_end, ref_out.eq_burst_end);
    else if (dut_seen.eq_source_id !== ref_out.eq_source_id)
      report(CLOCK_NAME[clock], "eq_source_id", dut_seen.eq_source_id, ref_out.eq_source_id);
    else if (dut_seen.sd_ready !== ref_out.sd_ready) report(CLOCK_NAME[clock], "sd_ready", dut_seen.sd_ready, ref_out.sd_ready);
    else if (dut_seen.apb_prdata !== ref_out.apb_prdata)
      report(CLOCK_NAME[clock], "apb_prdata", dut_seen.apb_prdata, ref_out.apb_prdata);
    else if (dut_seen.apb_pready !== ref_out.apb_pready)
      report(CLOCK_NAME[clock], "apb_pready", dut_seen.apb_pready, ref_out.apb_pready);
    else if (dut_seen.apb_pslverr !== ref_out.apb_pslverr)
      report(CLOCK_NAME[clock], "apb_pslverr", dut_seen.apb_pslverr, ref_out.apb_pslverr);
    else report(CLOCK_NAME[clock], "scan_out", dut_seen.scan_out, ref_out.scan_out);
  endtask

  always @(negedge clk_core) compare(0);
  always @(negedge clk_sched) compare(1);
  always @(negedge pclk) compare(2);

  // slot timer as the interface specification defines it, counted without wrap
  longint rel = -1;
  longint timer = -1;
  int core_epoch = 0;

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      if (rel >= 0) core_epoch++;
      rel = -1;
    end else begin
      rel++;
    end
    timer = (rel >= 1) ? rel - 1 : -1;
  end

  // converter traffic: bursts planned by the slot process over low noise
  typedef struct {
    longint first;
    longint last;
    int     ramp;
    int     amp;
    int     holes;
  } burst_t;

  burst_t bursts[$];
  int noise_amp = 2;
  int invalid_rate = 3;

  function automatic logic [7:0] sample(int amp);
    int x;
    x = conv_rng.range((amp + 1) / 2, amp);
    if (x > 127) x = 127;
    return conv_rng.chance(50) ? 8'(x) : 8'(-x);
  endfunction

  always @(negedge clk_core) begin
    logic [255:0] word;
    int amp[8];
    bit hole;

    while (bursts.size() > 0 && (timer < 0 || 8 * timer > bursts[0].last)) void'(bursts.pop_front());

    hole = 0;
    for (int k = 0; k < 8; k++) amp[k] = 0;
    if (timer >= 0 && bursts.size() > 0) begin
      hole = conv_rng.range(0, 99) < bursts[0].holes;
      for (int k = 0; k < 8; k++) begin
        longint s;
        s = 8 * timer + k;
        if (s >= bursts[0].first && s <= bursts[0].last) begin
          if (s - bursts[0].first < bursts[0].ramp)
            amp[k] = 1 + int'(longint'(bursts[0].amp) * (s - bursts[0].first + 1) / (bursts[0].ramp + 1));
          else
            amp[k] = bursts[0].amp;
        end
      end
    end

    for (int k = 0; k < 8; k++)
      for (int c = 0; c < 4; c++) begin
        if (amp[k] == 0 || hole) word[64*c + 8*k +: 8] = 8'(conv_rng.range(-noise_amp, noise_amp));
        else word[64*c + 8*k +: 8] = sample(amp[k]);
      end

    if (conv_rng.range(0, 99) < invalid_rate) begin
      conv_valid = 0;
      conv_data = {conv_rng.next(), conv_rng.next(), conv_rng.next(), conv_rng.next()};
    end else begin
      conv_valid = 1;
      conv_data = word;
    end
  end

  // activity
  int bursts_out = 0, words_out = 0, descriptors = 0, slots_planned = 0, bursts_planned = 0, late_planned = 0;
  int apb_done = 0, apb_errors = 0, apb_abandoned = 0;
  int reads = 0, writes = 0, counters_reads = 0, counters_rc_reads = 0, counters_rc_nonzero = 0;
  int delay_writes = 0, delay_busy_writes = 0, delay_rejected = 0, delay_applied = 0, cache_commands = 0;
  int storms = 0;
  int revision_reads = 0, loop_cfg_reads = 0, loop_cfg_writes = 0, loop_cfg_low_writes = 0, loop_cfg_cleared = 0;
  int aimed[6] = '{0, 0, 0, 0, 0, 0};
  int resets[3] = '{0, 0, 0};
  int resets_in_burst[3] = '{0, 0, 0};
  int resets_in_access[3] = '{0, 0, 0};
  int resets_in_clearing_read[3] = '{0, 0, 0};
  bit register_seen [0:LAST_WORD];
  longint last_east_timer = -1000000;
  logic [7:0] last_active = 8'd128;

  always @(negedge clk_core) begin
    if (comparing && ref_out.eq_valid === 1'b1) begin
      words_out++;
      last_east_timer = timer;
      if (ref_out.eq_burst_start === 1'b1) bursts_out++;
    end
  end

  // descriptor master; inputs change at the falling edge of clk_sched
  semaphore sd_port = new(1);
  bit sd_give_up = 0;

  task automatic sd_push(logic [31:0] descriptor);
    int cycles;
    sd_port.get(1);
    @(negedge clk_sched);
    sd_valid = 1;
    sd_data = descriptor;
    cycles = 0;
    while (ref_out.sd_ready !== 1'b1) begin
      @(negedge clk_sched);
      cycles++;
      if (sd_give_up || cycles > 100000) break;
    end
    if (ref_out.sd_ready === 1'b1) descriptors++;
    @(negedge clk_sched);
    sd_valid = 0;
    sd_data = sd_rng.word();
    sd_port.put(1);
  endtask

  always @(negedge clk_sched) if (!sd_valid) sd_data = sd_rng.word();

  // slots: single, back-to-back and queued, with late, empty and stale descriptors among them
  typedef struct {
    longint wake;
    longint start;
    longint stop;
    longint burst_word;
    int     len;
    logic [7:0] src;
    int     epoch;
  } slot_t;

  slot_t slots[$];
  longint plan_end = 0;
  int lead_setting = 48;

  function automatic longint plan_burst(longint wake, longint start, longint stop);
    burst_t b;
    int kind;
    b.first = 8 * slot_rng.range(int'(wake) - 12, int'(stop) - 3) + slot_rng.range(0, 7);
    b.last = b.first + (slot_rng.chance(20) ? slot_rng.range(8, 64) : slot_rng.range(64, int'(8 * (stop - start)) + 400));
    b.ramp = slot_rng.chance(50) ? 0 : slot_rng.range(1, 40);
    kind = slot_rng.range(0, 99);
    if (kind < 70) b.amp = slot_rng.range(20, 90);
    else if (kind < 88) b.amp = slot_rng.range(6, 19);
    else b.amp = slot_rng.range(91, 127);
    b.holes = slot_rng.chance(60) ? 0 : slot_rng.range(1, 25);
    if (bursts.size() != 0 && bursts[$].last >= b.first) return -1;
    bursts.push_back(b);
    bursts_planned++;
    return b.first / 8;
  endfunction

  task automatic wait_core_running();
    while (rst_core_n !== 1'b1 || timer < 300) @(negedge clk_core);
  endtask

  task automatic slot_process();
    forever begin
      int count, epoch;
      wait_core_running();
      epoch = core_epoch;
      if (plan_end < timer) plan_end = timer;
      count = slot_rng.chance(15) ? slot_rng.range(3, 6) : 1;
      noise_amp = slot_rng.chance(80) ? slot_rng.range(0, 3) : slot_rng.range(4, 8);
      for (int i = 0; i < count; i++) begin
        slot_t s;
        int kind;
        s.len = slot_rng.chance(70) ? slot_rng.range(1, 8) : slot_rng.range(9, 24);
        s.src = slot_rng.chance(85) ? 8'(slot_rng.range(0, 11)) : 8'(slot_rng.range(0, 255));
        kind = slot_rng.range(0, 99);
        if (kind < 35) s.start = plan_end;
        else if (kind < 60) s.start = plan_end + slot_rng.range(1, 40);
        else s.start = plan_end + slot_rng.range(41, 600);
        if (s.start < timer + 280) s.start = timer + slot_rng.range(280, 480);
        s.stop = s.start + 16 * s.len;
        s.wake = s.start - lead_setting;
        if (slots.size() != 0 && slots[$].epoch == epoch && s.wake < slots[$].stop + 24) s.wake = slots[$].stop + 24;
        s.epoch = epoch;
        if (kind >= 96) begin
          late_planned++;
          sd_push(slot_rng.chance(50) ? {8'(s.len), 16'(timer - slot_rng.range(1, 400)), s.src} : {8'd0, 16'(s.start), s.src});
        end else begin
          s.burst_word = slot_rng.chance(85) ? plan_burst(s.wake, s.start, s.stop) : -1;
          plan_end = s.stop;
          slots_planned++;
          slots.push_back(s);
          sd_push({8'(s.len), 16'(s.start), s.src});
        end
        if (core_epoch != epoch) break;
      end

      // the next batch is queued once the last slot of this one is close
      while (core_epoch == epoch && timer < plan_end - 16 * slot_rng.range(0, 40) - 300) @(negedge clk_core);
      if (slot_rng.chance(8)) repeat (slot_rng.range(500, 4000)) @(negedge clk_core);
      if (slot_rng.chance(3)) begin
        sd_push(sd_rng.word());
        repeat (slot_rng.range(200, 2000)) @(negedge clk_core);
      end
    end
  endtask

  // after a core reset the timer starts again, so planned traffic is dropped
  always @(core_epoch) begin
    bursts.delete();
    slots.delete();
    plan_end = 0;
    lead_setting = 48;
  end

  // late and empty descriptors while the APB reads COUNTERS_RC back to back
  bit clearing_storm = 0;

  task automatic late_storm_process();
    forever begin
      wait (clearing_storm);
      repeat (sd_rng.range(3, 10)) begin
        late_planned++;
        sd_push(sd_rng.chance(75) ? {8'(sd_rng.range(1, 8)), 16'(timer - sd_rng.range(1, 400)), 8'(sd_rng.next())}
                                  : {8'd0, 16'(timer + sd_rng.range(300, 900)), 8'(sd_rng.next())});
      end
      wait (!clearing_storm);
    end
  endtask

  // APB master; inputs change at the falling edge of pclk
  bit apb_drop_on_reset = 0;
  int apb_latency = 12;

  task automatic apb_idle_bus();
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = apb_rng.chance(50);
    apb_paddr = 12'(apb_rng.next());
    apb_pwdata = apb_rng.word();
    apb_pstrb = 4'(apb_rng.next());
    apb_pprot = 3'(apb_rng.next());
  endtask

  // the bus is left in the cycle after the transfer, for the next setup phase or apb_idle_bus
  task automatic apb(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb,
                     output logic [31:0] rdata, output bit error, output bit done);
    int cycles, epoch;
    longint setup_timer;
    logic [31:0] zero_bits;
    bit cleared;
    if (apb_rng.chance(10)) addr[1:0] = 2'(apb_rng.next());

    // LOOP_CFG bits are cleared in strobed bytes only, so a set bit under a clear strobe still reaches the bus
    zero_bits = loop_cfg_zero & {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    cleared = write && addr[11:2] == A_LOOP[11:2] && (data & zero_bits) != 0;
    if (write && addr[11:2] == A_LOOP[11:2]) data &= ~zero_bits;
    revision_read = !write && addr[11:2] == A_REVISION[11:2];
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? data : apb_rng.word();
    apb_pstrb = write ? strb : 4'h0;
    apb_pprot = 3'(apb_rng.next());
    setup_timer = timer;
    epoch = core_epoch;
    @(negedge pclk);
    apb_penable = 1;
    cycles = 0;
    done = 0;
    forever begin
      if (ref_out.apb_pready === 1'b1) begin
        done = 1;
        break;
      end
      if (rst_apb_n !== 1'b1 && apb_drop_on_reset) break;
      if (cycles > 20000) begin
        $display("ERROR at %0.3f ns: APB access to %h not completed after %0d cycles", $realtime, addr, cycles);
        $error("stalled APB access");
        $display("BENCH FAIL stalled APB access");
        $finish;
      end
      @(negedge pclk);
      cycles++;
    end
    rdata = ref_out.apb_prdata;
    error = ref_out.apb_pslverr;
    @(negedge pclk);
    revision_read = 0;
    if (!done) begin
      apb_abandoned++;
      return;
    end

    apb_done++;
    if (error) apb_errors++;
    if (write) writes++;
    else reads++;
    if (addr[11:2] <= LAST_WORD) register_seen[addr[11:2]] = 1;
    if (error) begin
      if (write && addr[11:2] == A_DELAY[11:2]) delay_rejected++;
      return;
    end

    // the TIMER read gives the core cycle that performs an access
    if (!write && addr[11:2] == A_TIMER[11:2] && epoch == core_epoch && setup_timer >= 0 &&
        16'(rdata[15:0] - 16'(setup_timer)) < 16'd100)
      apb_latency = int'(16'(rdata[15:0] - 16'(setup_timer)));
    if (write && addr[11:2] == A_LEAD[11:2] && strb[0]) lead_setting = int'(data[7:0]);
    if (write && addr[11:2] == A_CCMD[11:2]) cache_commands++;
    if (addr[11:2] == A_DELAY[11:2]) begin
      if (write) begin
        delay_writes++;
        if (timer - last_east_timer < 64) delay_busy_writes++;
      end else if (rdata[23:16] != last_active) begin
        delay_applied++;
        last_active = rdata[23:16];
      end
    end
    if (!write && addr[11:2] == A_COUNTERS[11:2]) counters_reads++;
    if (!write && addr[11:2] == A_REVISION[11:2]) revision_reads++;
    if (addr[11:2] == A_LOOP[11:2]) begin
      if (!write) loop_cfg_reads++;
      else loop_cfg_writes++;
      if (write && strb[0]) loop_cfg_low_writes++;
      if (cleared) loop_cfg_cleared++;
    end
    if (!write && addr[11:2] == A_COUNTERS_RC[11:2]) begin
      counters_rc_reads++;
      if (rdata != 0) counters_rc_nonzero++;
    end
  endtask

  function automatic logic [3:0] strobes();
    return apb_rng.chance(75) ? 4'hF : 4'(apb_rng.next());
  endfunction

  function automatic logic [31:0] config_value(logic [11:0] addr);
    logic [31:0] data;
    data = apb_rng.word();
    if (apb_rng.chance(15)) return data;
    case (addr)
      A_DELAY: data[7:0] = 8'(apb_rng.range(D_MIN, D_MAX));
      A_LEAD: data[7:0] = 8'(apb_rng.range(8, 120));
      A_DET: data[15:0] = {8'(apb_rng.chance(25) ? 0 : apb_rng.range(1, 12)), 1'b0, 3'(apb_rng.range(1, 4)),
                           4'(apb_rng.range(0, 4))};
      A_FLOOR: data = apb_rng.range(64, 8192);
      A_TARGET: data = apb_rng.range(32'h8000, 32'h60000);
      default: ;
    endcase
    return data;
  endfunction

  // one access at random
  task automatic random_access();
    logic [31:0] rdata, data;
    logic [11:0] addr;
    logic [3:0] strb;
    bit error, done, write;
    int pick;
    pick = apb_rng.range(0, 99);
    write = 0;
    data = apb_rng.word();
    strb = 4'hF;
    if (pick < 18) begin
      addr = 12'(4 * apb_rng.range(0, LAST_WORD));
    end else if (pick < 22) begin
      addr = 12'(apb_rng.next());
    end else if (pick < 30) begin
      addr = A_COUNTERS;
    end else if (pick < 40) begin
      addr = A_COUNTERS_RC;
    end else if (pick < 58) begin
      addr = A_DELAY;
      write = 1;
      data = config_value(A_DELAY);
      if (apb_rng.chance(10)) data[7:0] = apb_rng.chance(50) ? 8'(apb_rng.range(0, D_MIN - 1)) : 8'(apb_rng.range(D_MAX + 1, 255));
      strb = apb_rng.chance(85) ? {3'(apb_rng.next()), 1'b1} : 4'(apb_rng.next());
    end else if (pick < 64) begin
      addr = A_DELAY;
    end else if (pick < 78) begin
      case (apb_rng.range(0, 4))
        0: addr = A_LEAD;
        1: addr = A_DET;
        2: addr = A_FLOOR;
        3: addr = A_TARGET;
        default: addr = A_LOOP;
      endcase
      write = 1;
      data = config_value(addr);
      strb = strobes();
    end else if (pick < 92) begin
      case (apb_rng.range(0, 5))
        0: begin
          addr = A_CADDR;
          write = 1;
          data[7:0] = apb_rng.chance(80) ? 8'(apb_rng.range(0, 11)) : 8'(apb_rng.next());
          strb = strobes();
        end
        1, 2: begin
          addr = A_CCMD;
          write = 1;
          data[1:0] = apb_rng.chance(85) ? 2'(apb_rng.range(1, 2)) : 2'(apb_rng.next());
          strb = strobes();
        end
        3: begin
          addr = apb_rng.chance(50) ? A_CWLO : A_CWHI;
          write = 1;
          if (addr == A_CWHI && apb_rng.chance(70)) data = {31'd0, data[0]};
          if (addr == A_CWLO && apb_rng.chance(70)) data[31:24] = {3'd0, data[28:24]};
          strb = strobes();
        end
        default: addr = apb_rng.chance(50) ? A_CRLO : A_CRHI;
      endcase
    end else begin
      // writes anywhere, read-only registers and holes in the map among them
      addr = apb_rng.chance(70) ? 12'(4 * apb_rng.range(0, LAST_WORD)) : 12'(apb_rng.next());
      write = 1;
      strb = 4'(apb_rng.next());
    end
    apb(write, addr, data, strb, rdata, error, done);
  endtask

  // one access timed to meet an event of a planned slot in the same core cycle or close to it
  task automatic aimed_access();
    logic [31:0] rdata;
    bit error, done, found;
    slot_t s;
    longint target;
    int kind;
    logic [11:0] addr;

    while (slots.size() != 0 && (slots[0].epoch != core_epoch || slots[0].stop + 40 < timer)) void'(slots.pop_front());
    found = 0;
    foreach (slots[i])
      if (!found && slots[i].wake > timer + apb_latency + 200 && slots[i].wake < timer + 6000) begin
        s = slots[i];
        found = 1;
      end
    if (!found) return;

    kind = apb_rng.range(0, 5);
    if (kind >= 4 && s.burst_word < 0) kind = 3;
    // an access lands within about 13 core cycles after its target, one pclk period
    case (kind)
      0, 1: target = s.wake + apb_rng.range(-16, 2);
      2: target = s.start + apb_rng.range(-6, 8);
      3: target = s.stop + apb_rng.range(-12, 16);
      4: target = s.burst_word + apb_rng.range(0, 48);
      default: target = s.burst_word + apb_rng.range(0, 16 * s.len);
    endcase

    // seed read or write-back of the slot's own source against a cache command
    if (kind == 0 || kind == 3) begin
      apb(1, A_CADDR, {24'd0, s.src}, 4'hF, rdata, error, done);
      if (apb_rng.chance(50)) apb(1, apb_rng.chance(50) ? A_CWLO : A_CWHI, apb_rng.word(), 4'hF, rdata, error, done);
    end
    apb_idle_bus();
    while (core_epoch == s.epoch && timer + apb_latency < target) @(negedge pclk);
    if (core_epoch != s.epoch) return;

    case (kind)
      0, 3: apb(1, A_CCMD, apb_rng.range(1, 2), 4'hF, rdata, error, done);
      1: begin
        case (apb_rng.range(0, 3))
          0: addr = A_DET;
          1: addr = A_LOOP;
          2: addr = A_FLOOR;
          default: addr = A_LEAD;
        endcase
        apb(1, addr, config_value(addr), strobes(), rdata, error, done);
      end
      2: apb(1, A_FLOOR, config_value(A_FLOOR), 4'hF, rdata, error, done);
      4: apb(0, A_COUNTERS_RC, '0, 4'h0, rdata, error, done);
      default: apb(1, A_TARGET, config_value(A_TARGET), 4'hF, rdata, error, done);
    endcase
    aimed[kind]++;
  endtask

  // reads of REVISION and LOOP_CFG, and LOOP_CFG writes with bit 7 set under any strobes
  task automatic release_access();
    logic [31:0] rdata, data;
    bit error, done;
    data = release_rng.word();
    data[7] = 1'b1;
    case (release_rng.range(0, 3))
      0, 1: apb(0, A_REVISION, '0, 4'h0, rdata, error, done);
      2: apb(0, A_LOOP, '0, 4'h0, rdata, error, done);
      default: apb(1, A_LOOP, data, 4'(release_rng.next()), rdata, error, done);
    endcase
  endtask

  task automatic apb_process();
    logic [31:0] rdata;
    bit error, done;
    apb_idle_bus();
    forever begin
      int pick;
      if ((revision_check || loop_cfg_zero != 0) && release_rng.chance(4)) begin
        release_access();
        apb_idle_bus();
        repeat (release_rng.range(0, 3)) @(negedge pclk);
        continue;
      end
      pick = apb_rng.range(0, 99);
      if (pick < 30) begin
        aimed_access();
      end else if (pick < 32) begin
        // a run of clearing reads while descriptors are dropped
        storms++;
        clearing_storm = 1;
        repeat (apb_rng.range(8, 30)) apb(0, A_COUNTERS_RC, '0, 4'h0, rdata, error, done);
        clearing_storm = 0;
      end else if (pick < 35) begin
        // a REPLAY_DELAY write as a burst leaves the east port, when D_ACTIVE may next change
        apb_idle_bus();
        for (int cycles = 0; cycles < 2000 && ref_out.eq_valid !== 1'b1; cycles++) @(negedge pclk);
        repeat (apb_rng.range(0, 8)) @(negedge pclk);
        apb(1, A_DELAY, config_value(A_DELAY), 4'hF, rdata, error, done);
      end else begin
        random_access();
      end

      // back-to-back accesses keep psel high
      if (apb_rng.chance(30)) continue;
      apb_idle_bus();
      repeat (apb_rng.chance(70) ? apb_rng.range(0, 3) : apb_rng.range(4, 60)) @(negedge pclk);
    end
  endtask

  // resets, each asserted alone and held at least its minimum length, some aimed at an access or a burst
  task automatic aim_reset(int aim);
    for (int cycles = 0; cycles < 5000; cycles++) begin
      if (aim == 1 && apb_psel === 1'b1) break;
      if (aim == 2 && apb_psel === 1'b1 && apb_paddr[11:2] == A_COUNTERS_RC[11:2]) break;
      if (aim == 3 && ref_out.eq_valid === 1'b1) break;
      @(negedge pclk);
    end
    #(reset_rng.range(0, 60000) * 1ps);
  endtask

  task automatic reset_process();
    int order[3];
    forever begin
      order = '{R_CORE, R_SCHED, R_APB};
      order.shuffle();
      for (int i = 0; i < 3; i++) begin
        int r;
        longint hold_ps;
        r = reset_rng.chance(20) ? reset_rng.range(0, 2) : order[i];
        #(reset_rng.range(6000, 30000) * 1ns);
        if (!reset_rng.chance(40)) aim_reset(reset_rng.range(1, 3));
        hold_ps = RESET_MIN_PS[r] + reset_rng.range(0, 3 * RESET_MIN_PS[r]);
        apb_drop_on_reset = reset_rng.chance(50);
        sd_give_up = reset_rng.chance(50);
        clear_of_edges();
        if (ref_out.eq_valid === 1'b1) resets_in_burst[r]++;
        if (apb_psel === 1'b1) resets_in_access[r]++;
        if (apb_psel === 1'b1 && apb_paddr[11:2] == A_COUNTERS_RC[11:2] && !apb_pwrite) resets_in_clearing_read[r]++;
        case (r)
          R_CORE: rst_core_n = 0;
          R_SCHED: rst_sched_n = 0;
          default: rst_apb_n = 0;
        endcase
        resets[r]++;
        #(hold_ps * 1ps);
        clear_of_edges();
        case (r)
          R_CORE: rst_core_n = 1;
          R_SCHED: rst_sched_n = 1;
          default: rst_apb_n = 1;
        endcase
        sd_give_up = 0;
      end
    end
  endtask

  // scan stays in functional mode, with its data inputs moving
  always @(negedge scan_clk) scan_in = 8'(scan_rng.next());

  initial begin
    for (int i = 0; i <= LAST_WORD; i++) register_seen[i] = 0;

    // power-up: every reset held together, compared once each has been held its minimum length
    #(45ns);
    comparing = 1;
    #(35ns);
    clear_of_edges();
    rst_core_n = 1;
    rst_sched_n = 1;
    rst_apb_n = 1;

    fork
      slot_process();
      late_storm_process();
      apb_process();
      reset_process();
    join_none

    #(run_us * 1us);
    finish_run();
  end

  task automatic finish_run();
    int unseen;
    string missing;
    unseen = 0;
    for (int i = 0; i <= LAST_WORD; i++) if (!register_seen[i]) unseen++;
    $display("compared cycles: clk_core %0d, clk_sched %0d, pclk %0d", compared[0], compared[1], compared[2]);
    $display("slots planned %0d, bursts planned %0d, late or empty descriptors %0d, descriptors taken %0d",
             slots_planned, bursts_planned, late_planned, descriptors);
    $display("east port: bursts %0d, words %0d", bursts_out, words_out);
    $display("apb: accesses %0d (reads %0d, writes %0d), errors %0d, abandoned %0d, registers unseen %0d",
             apb_done, reads, writes, apb_errors, apb_abandoned, unseen);
    $display("apb: COUNTERS reads %0d, COUNTERS_RC reads %0d (%0d not zero), cache commands %0d",
             counters_reads, counters_rc_reads, counters_rc_nonzero, cache_commands);
    $display("apb: REPLAY_DELAY writes %0d (%0d near east-port traffic), rejected %0d, D_ACTIVE changes read %0d",
             delay_writes, delay_busy_writes, delay_rejected, delay_applied);
    $display("apb: aimed at a wake %0d (cache) %0d (configuration), a start %0d, a write-back %0d, an onset %0d, a loop %0d; clearing runs %0d",
             aimed[0], aimed[1], aimed[2], aimed[3], aimed[4], aimed[5], storms);
    for (int r = 0; r < 3; r++)
      $display("resets: %s %0d, during an east-port burst %0d, an APB access %0d, a COUNTERS_RC read %0d",
               RESET_NAME[r], resets[r], resets_in_burst[r], resets_in_access[r], resets_in_clearing_read[r]);

    if (revision_check || loop_cfg_zero != 0)
      $display("apb: REVISION reads %0d (%0d checked), LOOP_CFG reads %0d, writes %0d (%0d with byte 0, %0d with bits cleared)",
               revision_reads, revision_checked, loop_cfg_reads, loop_cfg_writes, loop_cfg_low_writes, loop_cfg_cleared);

    missing = "";
    if (bursts_out == 0) missing = {missing, " east-port bursts"};
    if (descriptors == 0) missing = {missing, " descriptors"};
    if (apb_done == 0) missing = {missing, " APB accesses"};
    if (counters_reads == 0) missing = {missing, " COUNTERS reads"};
    if (counters_rc_reads == 0) missing = {missing, " COUNTERS_RC reads"};
    if (cache_commands == 0) missing = {missing, " cache commands"};
    if (delay_busy_writes == 0) missing = {missing, " REPLAY_DELAY writes during traffic"};
    if (unseen != 0) missing = {missing, " accesses to every register"};
    for (int r = 0; r < 3; r++) if (resets[r] == 0) missing = {missing, " ", RESET_NAME[r]};
    if (revision_check && revision_checked < 3) missing = {missing, " REVISION reads"};
    if (loop_cfg_zero != 0 && (loop_cfg_reads == 0 || loop_cfg_cleared == 0 || loop_cfg_low_writes == loop_cfg_writes))
      missing = {missing, " LOOP_CFG accesses"};
    if (missing != "") begin
      $display("ERROR at %0.3f ns: the run lacks%s, so it compared too little", $realtime, missing);
      $error("too little activity");
      $display("BENCH FAIL too little activity");
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
