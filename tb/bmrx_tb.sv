module bmrx_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import bmrx_tb_ref_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h424D5258;

  localparam logic [11:0] A_ID       = 12'h000;
  localparam logic [11:0] A_DELAY    = 12'h004;
  localparam logic [11:0] A_LEAD     = 12'h008;
  localparam logic [11:0] A_DET      = 12'h00C;
  localparam logic [11:0] A_FLOOR    = 12'h010;
  localparam logic [11:0] A_TARGET   = 12'h014;
  localparam logic [11:0] A_LOOP     = 12'h018;
  localparam logic [11:0] A_STATUS   = 12'h020;
  localparam logic [11:0] A_TIMER    = 12'h024;
  localparam logic [11:0] A_COUNTERS = 12'h028;
  localparam logic [11:0] A_CADDR    = 12'h030;
  localparam logic [11:0] A_CWLO     = 12'h034;
  localparam logic [11:0] A_CWHI     = 12'h038;
  localparam logic [11:0] A_CCMD     = 12'h03C;
  localparam logic [11:0] A_CRLO     = 12'h040;
  localparam logic [11:0] A_CRHI     = 12'h044;

  // reset inputs and the domains they reach
  localparam int R_CORE = 0, R_SCHED = 1, R_APB = 2;
  localparam int D_CORE = 0, D_SCHED = 1, D_PCLK = 2;
  localparam real MIN_LEN[3] = '{40.0, 16.0, 40.0};

  // the block's default window count
  localparam int NUM_WINDOWS = 4;
  localparam int D_MIN = 88 + (16 << (NUM_WINDOWS - 1)) / 8;

  localparam int CASE_WORDS = 65536;
  localparam int CASE_RECORDS = 16384;
  localparam int CASE_OPS = 4096;

  // clocks
  localparam real PHASE_CORE = 0.1, PHASE_SCHED = 0.37, PHASE_PCLK = 1.13, PHASE_SCAN = 2.71;
  localparam real PERIOD_SCHED = 4.0, PERIOD_PCLK = 10.0, PERIOD_SCAN = 10.0;
  real period_core = 0.8889;

  logic clk_core = 0, clk_sched = 0, pclk = 0, scan_clk = 0;
  logic rst_core_n = 0, rst_sched_n = 0, rst_apb_n = 0;

  logic [255:0] conv_data = '0;
  logic         conv_valid = 0;
  logic [255:0] eq_data;
  logic         eq_valid;
  logic [4:0]   eq_onset_phase;
  logic         eq_burst_start;
  logic         eq_burst_end;
  logic [7:0]   eq_source_id;
  logic [31:0]  sd_data = '0;
  logic         sd_valid = 0;
  logic         sd_ready;
  logic         apb_psel = 0, apb_penable = 0, apb_pwrite = 0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready, apb_pslverr;
  logic         scan_mode = 0, scan_en = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  bmrx dut (
    .clk_core(clk_core), .clk_sched(clk_sched), .pclk(pclk), .scan_clk(scan_clk),
    .rst_core_n(rst_core_n), .rst_sched_n(rst_sched_n), .rst_apb_n(rst_apb_n),
    .conv_data(conv_data), .conv_valid(conv_valid),
    .eq_data(eq_data), .eq_valid(eq_valid), .eq_onset_phase(eq_onset_phase),
    .eq_burst_start(eq_burst_start), .eq_burst_end(eq_burst_end), .eq_source_id(eq_source_id),
    .sd_data(sd_data), .sd_valid(sd_valid), .sd_ready(sd_ready),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb), .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_core));
    #(PHASE_CORE);
    forever #(period_core / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(PHASE_SCHED);
    forever #(PERIOD_SCHED / 2.0) clk_sched = ~clk_sched;
  end

  initial begin
    #(PHASE_PCLK);
    forever #(PERIOD_PCLK / 2.0) pclk = ~pclk;
  end

  initial begin
    #(PHASE_SCAN);
    forever #(PERIOD_SCAN / 2.0) scan_clk = ~scan_clk;
  end

  longint rel = -1;
  longint timer = -1;

  // failures
  int errors = 0;
  string test = "regs";
  int seed = 1;

  function automatic void fail(string msg);
    errors++;
    $display("ERROR at %0.3f ns, timer %0d: %s", $realtime, timer, msg);
    if (errors >= 12) begin
      $display("BENCH FAIL %0d errors, first ones above", errors);
      $finish;
    end
  endfunction

  // random numbers, repeatable from +seed
  longint unsigned rng = 64'h2545F4914F6CDD1D;

  function automatic longint unsigned rnd64();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng;
  endfunction

  function automatic int rnd(int lo, int hi);
    return lo + int'(rnd64() % longint'(hi - lo + 1));
  endfunction

  // edges of the reset inputs are kept away from every clock edge
  function automatic bit near_grid(real t, real phase, real half);
    real x, f;
    if (t < phase) return 0;
    x = (t - phase) / half;
    f = x - real'(longint'($floor(x)));
    return f * half < 0.03 || (1.0 - f) * half < 0.03;
  endfunction

  function automatic bit near_edge(real t);
    return near_grid(t, PHASE_CORE, period_core / 2.0) || near_grid(t, PHASE_SCHED, PERIOD_SCHED / 2.0) ||
           near_grid(t, PHASE_PCLK, PERIOD_PCLK / 2.0) || near_grid(t, PHASE_SCAN, PERIOD_SCAN / 2.0);
  endfunction

  task automatic settle();
    while (near_edge($realtime)) #0.04;
  endtask

  // reset sampling seen from each domain
  int  lo_cnt[3][3];
  int  hi_cnt[3][3];
  real t_assert[3] = '{0.0, 0.0, 0.0};
  real t_release[3] = '{-1.0, -1.0, -1.0};
  real t_reset_event = 0.0;

  initial begin
    for (int d = 0; d < 3; d++)
      for (int r = 0; r < 3; r++) begin
        lo_cnt[d][r] = 0;
        hi_cnt[d][r] = 0;
      end
  end

  function automatic void sample_reset(int d, int r, logic value);
    if (value === 1'b1) begin
      hi_cnt[d][r] = (hi_cnt[d][r] < 1000) ? hi_cnt[d][r] + 1 : 1000;
      lo_cnt[d][r] = 0;
    end else begin
      lo_cnt[d][r] = (lo_cnt[d][r] < 1000) ? lo_cnt[d][r] + 1 : 1000;
      hi_cnt[d][r] = 0;
    end
  endfunction

  always @(posedge clk_core) begin
    sample_reset(D_CORE, R_CORE, rst_core_n);
    sample_reset(D_CORE, R_SCHED, rst_sched_n);
    sample_reset(D_CORE, R_APB, rst_apb_n);
  end

  always @(posedge clk_sched) begin
    sample_reset(D_SCHED, R_CORE, rst_core_n);
    sample_reset(D_SCHED, R_SCHED, rst_sched_n);
  end

  always @(posedge pclk) begin
    sample_reset(D_PCLK, R_CORE, rst_core_n);
    sample_reset(D_PCLK, R_APB, rst_apb_n);
  end

  function automatic int sd_port_hi();
    return (hi_cnt[D_SCHED][R_CORE] < hi_cnt[D_SCHED][R_SCHED]) ? hi_cnt[D_SCHED][R_CORE] : hi_cnt[D_SCHED][R_SCHED];
  endfunction

  function automatic int apb_port_hi();
    return (hi_cnt[D_PCLK][R_CORE] < hi_cnt[D_PCLK][R_APB]) ? hi_cnt[D_PCLK][R_CORE] : hi_cnt[D_PCLK][R_APB];
  endfunction

  task automatic drive_reset(int r, logic value);
    settle();
    case (r)
      R_CORE:  rst_core_n = value;
      R_SCHED: rst_sched_n = value;
      default: rst_apb_n = value;
    endcase
    if (value) t_release[r] = $realtime;
    else t_assert[r] = $realtime;
    t_reset_event = $realtime;
  endtask

  task automatic pulse_reset(int r, real len);
    drive_reset(r, 0);
    #(len);
    drive_reset(r, 1);
  endtask

  task automatic reset_all(real len);
    settle();
    rst_core_n = 0;
    rst_sched_n = 0;
    rst_apb_n = 0;
    for (int r = 0; r < 3; r++) t_assert[r] = $realtime;
    t_reset_event = $realtime;
    #(len);
    settle();
    rst_core_n = 1;
    rst_sched_n = 1;
    rst_apb_n = 1;
    for (int r = 0; r < 3; r++) t_release[r] = $realtime;
    t_reset_event = $realtime;
  endtask

  // slot timer as the interface specification defines it

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) rel = -1;
    else rel = rel + 1;
    timer = (rel >= 1) ? rel - 1 : -1;
  end

  task automatic wait_core(int n);
    repeat (n) @(negedge clk_core);
  endtask

  task automatic wait_timer(longint t);
    while (timer < t) @(negedge clk_core);
  endtask

  // input words
  logic [259:0] case_conv [0:CASE_WORDS-1];
  logic [287:0] case_expect [0:CASE_RECORDS-1];
  logic [63:0]  case_ops [0:CASE_OPS-1];
  logic [256:0] stim [0:65535];
  bit           stim_on [0:65535];
  bit           case_on = 0;
  bit           traffic_on = 0;
  int           seg_left = 0;
  int           seg_amp = 0;

  initial begin
    for (int i = 0; i < 65536; i++) begin
      stim_on[i] = 0;
      stim[i] = '0;
    end
  end

  // random calls stand in separate statements so that both simulators draw them in the same order
  function automatic logic [255:0] rnd256();
    logic [255:0] v;
    for (int i = 0; i < 4; i++) v[64*i +: 64] = rnd64();
    return v;
  endfunction

  function automatic logic [256:0] noise_word(int amp, bit valid);
    logic [256:0] w;
    w = '0;
    for (int i = 0; i < 32; i++)
      w[8*i +: 8] = (amp == 0) ? 8'd0 : 8'(rnd(-amp, amp));
    if (!valid) w[255:0] = rnd256();
    w[256] = valid;
    return w;
  endfunction

  function automatic logic [256:0] traffic_word();
    if (seg_left == 0) begin
      seg_left = rnd(8, 120);
      seg_amp = (rnd(0, 2) == 0) ? rnd(16, 90) : rnd(0, 4);
    end
    seg_left--;
    return noise_word(seg_amp, rnd(0, 40) != 0);
  endfunction

  always @(negedge clk_core) begin
    logic [256:0] w;
    w = '0;
    if (timer >= 0 && case_on) begin
      if (timer < CASE_WORDS && case_conv[timer][259:257] == 3'b000) w = case_conv[timer][256:0];
    end else if (timer >= 0 && stim_on[timer[15:0]]) begin
      w = stim[timer[15:0]];
      stim_on[timer[15:0]] = 0;
    end else if (traffic_on) begin
      w = traffic_word();
    end
    conv_valid = w[256];
    conv_data = w[255:0];
  end

  // east port: invariants, expected words and load figures
  logic [287:0] expq[$];
  bit      strict = 0;
  bit      core_acted = 0;
  bit      in_burst = 0;
  logic [7:0] burst_src = '0;
  logic [4:0] burst_phase = '0;
  longint  burst_first = 0, burst_words = 0;
  longint  best_words = 0, best_span = 0;
  real     best_first_ns = 0.0, best_last_ns = 0.0, cur_first_ns = 0.0;
  longint  words_seen = 0;

  always @(negedge clk_core) begin
    if (lo_cnt[D_CORE][R_CORE] >= 44) core_acted = 1;
    if (core_acted) begin
      if ($isunknown({eq_valid, eq_data, eq_onset_phase, eq_burst_start, eq_burst_end, eq_source_id}))
        fail("eq_ output unknown");
      else if (!eq_valid && (eq_data != '0 || eq_onset_phase != 0 || eq_burst_start || eq_burst_end || eq_source_id != 0))
        fail($sformatf("eq_ outputs not zero with eq_valid low: phase %0d start %0b end %0b source %0h data %h",
                       eq_onset_phase, eq_burst_start, eq_burst_end, eq_source_id, eq_data));
      if (lo_cnt[D_CORE][R_CORE] >= 4 && eq_valid === 1'b1) fail("eq_valid high while the core is in reset");

      if (lo_cnt[D_CORE][R_CORE] > 0) begin
        in_burst = 0;
      end else if (eq_valid === 1'b1) begin
        words_seen++;
        if (eq_burst_start) begin
          if (in_burst) fail("burst start inside a burst");
          in_burst = 1;
          burst_src = eq_source_id;
          burst_phase = eq_onset_phase;
          burst_first = timer;
          burst_words = 0;
          cur_first_ns = $realtime;
        end else if (!in_burst) begin
          fail("eq_valid high outside a burst");
        end else if (eq_source_id != burst_src || eq_onset_phase != burst_phase) begin
          fail("source or onset phase changed inside a burst");
        end
        burst_words++;
        if (eq_burst_end) begin
          in_burst = 0;
          if (burst_words > best_words) begin
            best_words = burst_words;
            best_span = timer - burst_first + 1;
            best_first_ns = cur_first_ns;
            best_last_ns = $realtime;
          end
        end
      end else if (in_burst) begin
        fail("eq_valid low inside a burst");
        in_burst = 0;
      end

      if (strict && eq_valid === 1'b1) begin
        if (expq.size() == 0) fail($sformatf("unexpected east-port word: source %0h start %0b end %0b",
                                             eq_source_id, eq_burst_start, eq_burst_end));
        else check_record(expq.pop_front());
      end
    end
  end

  function automatic void check_record(logic [287:0] rec);
    logic [287:0] seen;
    seen = {timer[15:0], eq_source_id, eq_onset_phase, eq_burst_start, eq_burst_end, 1'b1, eq_data};
    if (seen !== rec) begin
      string where;
      where = "";
      if (seen[287:272] !== rec[287:272]) where = {where, " cycle"};
      if (seen[271:264] !== rec[271:264]) where = {where, " source"};
      if (seen[263:259] !== rec[263:259]) where = {where, " phase"};
      if (seen[258:257] !== rec[258:257]) where = {where, " markers"};
      if (seen[255:0] !== rec[255:0]) where = {where, " data"};
      fail($sformatf("east-port word differs in%s: expected cycle %0d source %0h phase %0d start %0b end %0b data %h, seen cycle %0d source %0h phase %0d start %0b end %0b data %h",
                     where, rec[287:272], rec[271:264], rec[263:259], rec[258], rec[257], rec[255:0],
                     seen[287:272], seen[271:264], seen[263:259], seen[258], seen[257], seen[255:0]));
    end
  endfunction

  // descriptor port: blocked in reset, open in the first cycle after the release
  bit sd_acted = 0, sd_blocked = 0, sd_reopen = 0;
  int sd_first_checks = 0;

  always @(negedge clk_sched) begin
    if (lo_cnt[D_SCHED][R_CORE] >= 3 || lo_cnt[D_SCHED][R_SCHED] >= 3) begin
      sd_acted = 1;
      sd_blocked = 1;
    end
    if (sd_acted && $isunknown(sd_ready)) fail("sd_ready unknown");
    if (sd_blocked && sd_port_hi() >= 3) begin
      sd_blocked = 0;
      sd_reopen = 1;
      sd_first_checks++;
      if (sd_ready !== 1'b1) fail("sd_ready low in the first clk_sched cycle after the reset release");
    end else begin
      sd_reopen = 0;
    end
    if (sd_blocked && sd_ready !== 1'b0) fail("sd_ready high during a reset");
  end

  // apb port: pready and pslverr low in the APB reset
  bit apb_acted = 0, apb_blocked = 0;

  always @(negedge pclk) begin
    if (lo_cnt[D_PCLK][R_APB] >= 3) begin
      apb_acted = 1;
      apb_blocked = 1;
    end
    if (apb_blocked && hi_cnt[D_PCLK][R_APB] >= 2) apb_blocked = 0;
    if (apb_acted && $isunknown({apb_pready, apb_pslverr})) fail("apb_pready or apb_pslverr unknown");
    if (apb_blocked && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)) fail("apb_pready or apb_pslverr high during the APB reset");
  end

  // register file as the bench expects it
  logic [31:0] shadow [0:17];
  logic [31:0] alt [0:17];
  bit          alt_on [0:17];
  int          d_active = 128;
  logic [63:0] cache_model [0:255];
  bit          cache_known [0:255];
  int          cnt_bursts = 0, cnt_late = 0, cnt_missed = 0;
  longint      end_prev = -1;

  function automatic logic [31:0] rw_mask(int index);
    case (index)
      1, 2, 12: return 32'h0000_00FF;
      3:        return 32'h0000_FF7F;
      4:        return 32'h00FF_FFFF;
      5:        return 32'h000F_FFFF;
      6:        return 32'h0000_FF77;
      13, 14:   return 32'hFFFF_FFFF;
      default:  return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(int index);
    case (index)
      0:       return ID_VALUE;
      1:       return 32'h0080_0080;
      2:       return 32'h0000_0030;
      3:       return 32'h0000_0422;
      4:       return 32'h0000_0400;
      5:       return 32'h0002_0000;
      6:       return 32'h0000_6822;
      default: return 32'h0;
    endcase
  endfunction

  // 0 unmapped, 1 read-write, 2 read-only, 3 CACHE_CMD
  function automatic int reg_kind(logic [11:0] addr);
    case (int'(addr[11:2]))
      1, 2, 3, 4, 5, 6, 12, 13, 14: return 1;
      0, 8, 9, 10, 16, 17:          return 2;
      15:                           return 3;
      default:                      return 0;
    endcase
  endfunction

  function automatic logic [31:0] strobe_merge(logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] v;
    v = old;
    for (int b = 0; b < 4; b++)
      if (strb[b]) v[8*b +: 8] = data[8*b +: 8];
    return v;
  endfunction

  function automatic bit write_is_error(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    int k;
    logic [31:0] v;
    k = reg_kind(addr);
    if (k == 0 || k == 2) return 1;
    if (int'(addr[11:2]) == 1) begin
      v = strobe_merge(shadow[1], data, strb);
      if (v[7:0] < D_MIN || v[7:0] > 250) return 1;
    end
    return 0;
  endfunction

  function automatic void shadow_reset();
    for (int i = 0; i < 18; i++) begin
      shadow[i] = reset_value(i);
      alt_on[i] = 0;
    end
    shadow[1] = 32'h80;
    d_active = 128;
    for (int i = 0; i < 256; i++) begin
      cache_model[i] = '0;
      cache_known[i] = 1;
    end
    cnt_bursts = 0;
    cnt_late = 0;
    cnt_missed = 0;
    end_prev = -1;
  endfunction

  // APB master; inputs change at the falling edge of pclk
  real    apb_ts = 0.0, apb_tc = 0.0;
  longint apb_timer_s = 0, apb_timer_c = 0;
  bit     apb_busy = 0;

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                     input bit now, output logic [31:0] rdata, output bit err, output bit abandoned);
    int cycles;
    bit core_reset_hit;
    if (!now) @(negedge pclk);
    apb_busy = 1;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? data : 32'(rnd64());
    apb_pstrb = write ? strb : 4'h0;
    apb_pprot = 3'(rnd(0, 7));
    apb_ts = $realtime + PERIOD_PCLK / 2.0;
    apb_timer_s = timer;
    @(negedge pclk);
    apb_penable = 1;
    cycles = 1;
    abandoned = 0;
    rdata = '0;
    err = 0;
    forever begin
      if (lo_cnt[D_PCLK][R_APB] >= 3) begin
        abandoned = 1;
        break;
      end
      if (apb_pready === 1'b1) break;
      if (cycles > 3000) begin
        fail($sformatf("APB access to %h not completed after %0d cycles", addr, cycles));
        abandoned = 1;
        break;
      end
      @(negedge pclk);
      cycles++;
    end
    apb_tc = $realtime + PERIOD_PCLK / 2.0;
    apb_timer_c = timer;
    if (!abandoned) begin
      rdata = apb_prdata;
      err = apb_pslverr;
      if ($isunknown({rdata, err})) fail($sformatf("apb_prdata or apb_pslverr unknown at the end of an access to %h", addr));
      if ((write || err) && rdata !== '0) fail($sformatf("apb_prdata %h not zero at the end of a write or an error", rdata));
      core_reset_hit = (t_assert[R_CORE] <= apb_tc - 3.0 * PERIOD_PCLK) &&
                       (rst_core_n !== 1'b1 || t_release[R_CORE] >= apb_ts) && t_assert[R_CORE] > 0.0;
      if (core_reset_hit && !err) fail($sformatf("access to %h during the core reset ended without PSLVERR", addr));
      if (t_reset_event < apb_ts - 100.0 && cycles < 4)
        fail($sformatf("apb_pready high in access-phase cycle %0d", cycles));
      if (!err && write) note_write(addr, data, strb);
      if (!err && !write && reg_kind(addr) == 3 && rdata !== '0) fail("CACHE_CMD read not zero");
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_busy = 0;
  endtask

  function automatic void note_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    int i;
    logic [31:0] v;
    i = int'(addr[11:2]);
    if (reg_kind(addr) == 1) begin
      shadow[i] = strobe_merge(shadow[i], data, strb) & rw_mask(i);
      alt_on[i] = 0;
    end else if (reg_kind(addr) == 3) begin
      v = strobe_merge(32'h0, data, strb);
      if (v[1:0] == 2'd2) begin
        cache_model[shadow[12][7:0]] = {shadow[14], shadow[13]};
        cache_known[shadow[12][7:0]] = 1;
      end
    end
  endfunction

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    logic [31:0] r;
    bit err, ab;
    apb(1, addr, data, strb, 0, r, err, ab);
    if (err) fail($sformatf("APB write of %h to %h ended with PSLVERR", data, addr));
  endtask

  task automatic apb_write_error(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    logic [31:0] r;
    bit err, ab;
    apb(1, addr, data, strb, 0, r, err, ab);
    if (!err) fail($sformatf("APB write of %h to %h ended without PSLVERR", data, addr));
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    bit err, ab;
    apb(0, addr, '0, 4'h0, 0, data, err, ab);
    if (err) fail($sformatf("APB read of %h ended with PSLVERR", addr));
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] r;
    apb_read(addr, r);
    if ((r & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, r, value, mask));
  endtask

  // expected value of a read of a register that keeps its value
  task automatic expect_kept(int i);
    logic [31:0] r, e;
    apb_read(12'(i * 4), r);
    e = (i == 1) ? {8'h0, 8'(d_active), 8'h0, shadow[1][7:0]} : shadow[i];
    if (i == 1) begin
      r[23:16] = 8'h0;
      e[23:16] = 8'h0;
    end
    if (r !== e && !(alt_on[i] && r === alt[i]))
      fail($sformatf("register %h reads %h after the reset, kept value %h", i * 4, r, e));
    if (alt_on[i] && r === alt[i]) shadow[i] = alt[i];
    alt_on[i] = 0;
  endtask

  task automatic read_cache(logic [7:0] src, output logic [63:0] entry);
    logic [31:0] lo, hi;
    apb_write(A_CADDR, {24'h0, src});
    apb_write(A_CCMD, 32'h1);
    apb_read(A_CRLO, lo);
    apb_read(A_CRHI, hi);
    entry = {hi, lo};
  endtask

  task automatic write_cache(logic [7:0] src, logic [63:0] entry);
    apb_write(A_CADDR, {24'h0, src});
    apb_write(A_CWLO, entry[31:0]);
    apb_write(A_CWHI, entry[63:32]);
    apb_write(A_CCMD, 32'h2);
  endtask

  task automatic wait_idle();
    logic [31:0] s;
    int tries;
    tries = 0;
    forever begin
      apb_read(A_STATUS, s);
      if ((s & 32'h7F) == 0) break;
      tries++;
      if (tries > 400) begin
        fail($sformatf("STATUS stays %h", s));
        break;
      end
    end
  endtask

  task automatic check_counters();
    apb_expect(A_COUNTERS, {8'(cnt_missed), 8'(cnt_late), 16'(cnt_bursts)});
  endtask

  // descriptor master; inputs change at the falling edge of clk_sched
  int sd_taken = 0;
  longint sd_taken_timer = 0;
  real sd_taken_ns = 0.0;
  bit sd_busy = 0;

  task automatic sd_push(logic [31:0] d, bit now = 0);
    int cycles;
    if (!now) @(negedge clk_sched);
    sd_busy = 1;
    sd_valid = 1;
    sd_data = d;
    cycles = 0;
    while (sd_ready !== 1'b1) begin
      @(negedge clk_sched);
      cycles++;
      if (cycles > 20000) begin
        fail($sformatf("descriptor %h not taken", d));
        break;
      end
    end
    sd_taken++;
    sd_taken_timer = timer;
    sd_taken_ns = $realtime;
    @(negedge clk_sched);
    sd_valid = 0;
    sd_data = 32'(rnd64());
    sd_busy = 0;
  endtask

  function automatic logic [31:0] descriptor(int len, longint start, logic [7:0] src);
    return {8'(len), 16'(start), src};
  endfunction

  // slots checked against the bench's own reading of the plan
  bit verbose = 0;

  function automatic bmrx_tb_ref new_slot(logic [7:0] src, longint start, int len);
    bmrx_tb_ref m;
    longint wake, stop;
    m = new();
    m.windows = NUM_WINDOWS;
    wake = start - longint'(shadow[2][7:0]);
    if (end_prev >= 0 && end_prev + 24 > wake) wake = end_prev + 24;
    stop = start + 16 * len;

    // the wake must not depend on when the core takes the descriptor
    if (wake < timer + 60) fail($sformatf("bench error: wake %0d of slot %h planned at timer %0d", wake, src, timer));

    m.wake = wake;
    m.start = start;
    m.stop = stop;
    m.floor_f = longint'(shadow[4][23:0]);
    m.thr_shift = int'(shadow[3][3:0]);
    m.margin = int'(shadow[3][6:4]);
    m.quiet = int'(shadow[3][15:8]);
    m.settle = int'(shadow[6][2:0]);
    m.deadband = int'(shadow[6][6:4]);
    m.default_gain = shadow[6][15:8];
    m.target = longint'(shadow[5][19:0]);
    m.seed_valid = cache_model[src][32];
    m.seed_gain = cache_model[src][7:0];
    m.seed_power = cache_model[src][23:8];
    m.src = src;
    m.delay = d_active;
    if (!cache_known[src]) fail($sformatf("bench error: cache entry %h unknown", src));
    end_prev = stop;
    return m;
  endfunction

  // runs the reading on the words already placed in stim and books the results
  function automatic void finish_slot(bmrx_tb_ref m);
    m.words = new[m.stop - m.wake];
    for (longint t = m.wake; t < m.stop; t++) m.words[t - m.wake] = stim_on[t[15:0]] ? stim[t[15:0]] : '0;
    m.run();
    if (verbose)
      $display("slot %h: wake %0d start %0d end %0d onset %0b n_on %0d phase %0d n_dec %0d n_end %0d entry %h",
               m.src, m.wake, m.start, m.stop, m.onset, m.n_on, m.phase, m.n_dec, m.n_end, m.wb_entry);
    foreach (m.records[i]) expq.push_back(m.records[i]);
    cache_model[m.src] = m.onset ? m.wb_entry : 64'h0;
    if (m.floor_measured) shadow[4] = 32'(m.floor_new[23:0]);
    if (m.onset) cnt_bursts = (cnt_bursts < 65535) ? cnt_bursts + 1 : 65535;
    else cnt_missed = (cnt_missed < 255) ? cnt_missed + 1 : 255;
  endfunction

  function automatic bmrx_tb_ref plan_slot(logic [7:0] src, longint start, int len, longint burst_at, int burst_len,
                                           int amp, int noise, bit gaps = 0);
    bmrx_tb_ref m;
    m = new_slot(src, start, len);
    for (longint t = m.wake - 4; t < m.stop + 8; t++) begin
      logic [256:0] w;
      w = '0;
      w[256] = (!gaps || rnd(0, 9) != 0);
      for (int k = 0; k < 8; k++) begin
        longint s;
        int a;
        s = 8 * t + k;
        a = (s >= burst_at && s < burst_at + burst_len) ? amp : noise;
        for (int comp = 0; comp < 4; comp++) begin
          int x;
          if (a == noise) x = (a == 0) ? 0 : rnd(-a, a);
          else x = (rnd(0, 1) == 1) ? rnd(a / 2, a) : -rnd(a / 2, a);
          w[64*comp + 8*k +: 8] = 8'(x);
        end
      end
      if (!w[256]) w[255:0] = rnd256();
      stim[t[15:0]] = w;
      stim_on[t[15:0]] = 1;
    end
    finish_slot(m);
    return m;
  endfunction

  // exact stimulus: valid words of zero samples, and bursts of +-amp on every component
  function automatic void stim_zero(longint first, longint last);
    for (longint t = first; t < last; t++) begin
      stim[t[15:0]] = {1'b1, 256'h0};
      stim_on[t[15:0]] = 1;
    end
  endfunction

  function automatic void stim_burst(longint first, int count, int amp, int first_comps = 4);
    for (longint s = first; s < first + count; s++) begin
      longint t;
      int k;
      t = s >> 3;
      k = int'(s & 7);
      for (int comp = 0; comp < 4; comp++) begin
        int x;
        x = (rnd(0, 1) == 1) ? amp : -amp;
        if (s == first && comp >= first_comps) x = 0;
        stim[t[15:0]][64*comp + 8*k +: 8] = 8'(x);
      end
      stim[t[15:0]][256] = 1'b1;
      stim_on[t[15:0]] = 1;
    end
  endfunction

  // the bench's reading of the plan on a model case, compared with the case's own expectation
  logic [287:0] xq[$];
  bit xcheck = 0;

  task automatic xcheck_slot(logic [31:0] d);
    bmrx_tb_ref m;
    longint start, wake, stop;
    int len;
    len = int'(d[31:24]);
    start = (timer & ~longint'(16'hFFFF)) | longint'(d[23:8]);
    if (start < timer - 32768) start += 65536;
    if (len == 0 || start <= timer) return;
    wake = start - longint'(shadow[2][7:0]);
    if (end_prev >= 0 && end_prev + 24 > wake) wake = end_prev + 24;
    stop = start + 16 * len;
    end_prev = stop;
    wait_timer(wake - 1);
    m = new();
    m.windows = NUM_WINDOWS;
    m.wake = wake;
    m.start = start;
    m.stop = stop;
    m.floor_f = longint'(shadow[4][23:0]);
    m.thr_shift = int'(shadow[3][3:0]);
    m.margin = int'(shadow[3][6:4]);
    m.quiet = int'(shadow[3][15:8]);
    m.settle = int'(shadow[6][2:0]);
    m.deadband = int'(shadow[6][6:4]);
    m.default_gain = shadow[6][15:8];
    m.target = longint'(shadow[5][19:0]);
    m.seed_valid = cache_model[d[7:0]][32];
    m.seed_gain = cache_model[d[7:0]][7:0];
    m.seed_power = cache_model[d[7:0]][23:8];
    m.src = d[7:0];
    m.delay = int'(shadow[1][7:0]);
    m.words = new[stop - wake];
    for (longint t = wake; t < stop; t++) m.words[t - wake] = case_conv[t][256:0];
    m.run();
    foreach (m.records[i]) xq.push_back(m.records[i]);
    cache_model[d[7:0]] = m.onset ? m.wb_entry : 64'h0;
    if (m.floor_measured) shadow[4] = 32'(m.floor_new[23:0]);
    $display("xcheck slot %h: wake %0d start %0d end %0d onset %0b n_on %0d phase %0d n_dec %0d n_end %0d entry %h",
             d[7:0], wake, start, stop, m.onset, m.n_on, m.phase, m.n_dec, m.n_end, m.wb_entry);
  endtask

  // a random valid configuration for the next slots
  task automatic random_config();
    int quiet, margin, shift, gain, deadband, settle_steps;
    apb_write(A_DELAY, rnd(D_MIN, 250));
    apb_write(A_LEAD, rnd(12, 80));
    quiet = (rnd(0, 3) == 0) ? 0 : rnd(1, 12);
    margin = rnd(1, 4);
    shift = rnd(0, 4);
    apb_write(A_DET, {16'h0, 8'(quiet), 1'b0, 3'(margin), 4'(shift)});
    apb_write(A_FLOOR, rnd(128, 4096));
    apb_write(A_TARGET, rnd(16'h8000, 20'h60000));
    gain = rnd(8'h40, 8'h9F);
    deadband = rnd(1, 5);
    settle_steps = rnd(0, 7);
    apb_write(A_LOOP, {16'h0, 8'(gain), 1'b0, 3'(deadband), 1'b0, 3'(settle_steps)});
    await_delay();
  endtask

  task automatic await_delay();
    logic [31:0] r;
    int tries;
    tries = 0;
    forever begin
      apb_read(A_DELAY, r);
      if (r[7:0] !== shadow[1][7:0]) fail($sformatf("REPLAY_DELAY.D reads %0d, written %0d", r[7:0], shadow[1][7:0]));
      if (r[23:16] == shadow[1][7:0]) break;
      tries++;
      if (tries > 20) begin
        fail($sformatf("D_ACTIVE stays %0d with D %0d and no burst in the buffer", r[23:16], r[7:0]));
        break;
      end
    end
    d_active = shadow[1][7:0];
  endtask

  // one checked slot; returns when its last word has left and its entry is read back
  task automatic checked_slot(logic [7:0] src, int len, int amp, bit gaps = 0);
    bmrx_tb_ref m;
    longint start, burst_at;
    int burst_len, noise;
    logic [63:0] entry;
    start = timer + longint'(shadow[2][7:0]) + 150;
    burst_at = 8 * (start + rnd(-8, 16 * len - 8));
    burst_at += rnd(0, 7);
    burst_len = rnd(64, 16 * 8 * len);
    noise = rnd(0, 3);
    m = plan_slot(src, start, len, burst_at, burst_len, amp, noise, gaps);
    sd_push(descriptor(len, start, src));
    wait_timer(m.stop + d_active + 40);
    if (expq.size() != 0) fail($sformatf("%0d expected east-port words not seen", expq.size()));
    expq.delete();
    read_cache(src, entry);
    if (entry !== cache_model[src])
      fail($sformatf("cache entry %h reads %h after its slot, expected %h", src, entry, cache_model[src]));
  endtask

  // background traffic for a random start
  bit bg_on = 0;
  bit bg_apb_busy = 0, bg_sd_busy = 0;

  task automatic bg_apb();
    logic [31:0] r;
    bit err, ab;
    logic [11:0] addr;
    logic [31:0] v;
    int pick;
    forever begin
      wait (bg_on);
      bg_apb_busy = 1;
      pick = rnd(0, 9);
      if (pick < 5) begin
        addr = 12'(4 * rnd(0, 20));
        if (reg_kind(addr) == 3) addr = A_STATUS;
        apb(0, addr, '0, 4'h0, 0, r, err, ab);
      end else begin
        case (rnd(0, 5))
          0: begin addr = A_DELAY; v = rnd(D_MIN, 250); end
          1: begin addr = A_LEAD; v = rnd(16, 64); end
          2: begin addr = A_DET; v = 32'(rnd64()); end
          3: begin addr = A_TARGET; v = 32'(rnd64()); end
          4: begin addr = A_LOOP; v = 32'(rnd64()); end
          default: begin addr = A_CWLO; v = 32'(rnd64()); end
        endcase
        apb(1, addr, v, 4'hF, 0, r, err, ab);
        if (ab) begin
          alt[addr[11:2]] = strobe_merge(shadow[addr[11:2]], v, 4'hF) & rw_mask(addr[11:2]);
          alt_on[addr[11:2]] = 1;
        end
      end
      bg_apb_busy = 0;
      repeat (rnd(0, 3)) @(negedge pclk);
    end
  endtask

  task automatic bg_sd();
    longint start;
    int len;
    forever begin
      wait (bg_on);
      bg_sd_busy = 1;
      len = (rnd(0, 19) == 0) ? 0 : rnd(1, 4);
      start = timer + rnd(40, 200);
      if (rnd(0, 19) == 0) start = timer - rnd(1, 20);
      sd_push(descriptor(len, start, 8'(rnd(0, 63))));
      bg_sd_busy = 0;
      repeat (rnd(10, 60)) @(negedge clk_sched);
    end
  endtask

  initial fork
    bg_apb();
    bg_sd();
  join_none

  task automatic stop_background();
    bg_on = 0;
    wait (!bg_apb_busy && !bg_sd_busy);
  endtask

  // power-up: all resets held with no slot, every output known and zero
  task automatic power_up();
    shadow_reset();
    #(60.0);
    if (!core_acted || !sd_acted || !apb_acted) fail("reset did not reach the checks");
    if (eq_valid !== 1'b0 || sd_ready !== 1'b0 || apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
      fail("outputs not zero in the power-up reset");
    settle();
    rst_core_n = 1;
    rst_sched_n = 1;
    rst_apb_n = 1;
    for (int r = 0; r < 3; r++) t_release[r] = $realtime;
    t_reset_event = $realtime;
  endtask

  // model cases
  int case_records = 0;

  task automatic play_case(string name, bit workload = 0);
    string base;
    int fd, i, op_count;
    longint op_cycle, last_cycle;
    logic [31:0] r;
    bit err, ab;
    real idle_start_ns, idle_end_ns;
    base = {"tests/cases/", name};
    fd = $fopen({base, ".conv.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s.conv.hex missing", base));
      return;
    end
    $fclose(fd);
    fd = $fopen({base, ".expect.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s.expect.hex missing", base));
      return;
    end
    $fclose(fd);
    fd = $fopen({base, ".ops.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s.ops.hex missing", base));
      return;
    end
    $fclose(fd);
    for (i = 0; i < CASE_WORDS; i++) case_conv[i] = {4'hF, 256'h0};
    for (i = 0; i < CASE_RECORDS; i++) case_expect[i] = '0;
    for (i = 0; i < CASE_OPS; i++) case_ops[i] = '0;
    $readmemh({base, ".conv.hex"}, case_conv);
    $readmemh({base, ".expect.hex"}, case_expect);
    $readmemh({base, ".ops.hex"}, case_ops);

    strict = 0;
    case_on = 0;
    expq.delete();
    reset_all(60.0);
    shadow_reset();
    case_records = 0;
    for (i = 0; i < CASE_RECORDS && case_expect[i][256] === 1'b1; i++) expq.push_back(case_expect[i]);
    case_records = i;
    best_words = 0;
    case_on = 1;
    strict = 1;
    $display("case %s: %0d expected words", name, case_records);

    last_cycle = 0;
    idle_start_ns = -1.0;
    idle_end_ns = -1.0;
    for (op_count = 0; op_count < CASE_OPS; op_count++) begin
      logic [63:0] op;
      op = case_ops[op_count];
      if ($isunknown(op) || op[63:60] == 4'h0) begin
        fail($sformatf("case %s has no end record", name));
        break;
      end
      op_cycle = (last_cycle & ~longint'(16'hFFFF)) | longint'(op[59:44]);
      if (op_cycle < last_cycle) op_cycle += 65536;
      last_cycle = op_cycle;
      wait_timer(op_cycle);
      if (op[63:60] == 4'd2 && idle_end_ns < 0.0) begin
        longint wake;
        idle_end_ns = $realtime;
        if (idle_start_ns < 0.0) idle_start_ns = $realtime;
        wake = (timer & ~longint'(16'hFFFF)) | longint'(op[23:8]);
        if (wake < timer) wake += 65536;
        wake -= longint'(shadow[2][7:0]);
        fork
          begin
            wait_timer(wake);
            idle_end_ns = $realtime;
          end
        join_none
      end
      case (op[63:60])
        4'd1: begin
          apb(1, op[43:32], op[31:0], 4'hF, 0, r, err, ab);
          if (err) fail($sformatf("case %s op %0d: write of %h to %h ended with PSLVERR", name, op_count, op[31:0], op[43:32]));
        end
        4'd2: begin
          sd_push(op[31:0]);
          if (xcheck) fork
            xcheck_slot(op[31:0]);
          join_none
        end
        4'd3: begin
          apb(0, op[43:32], '0, 4'h0, 0, r, err, ab);
          if (err) fail($sformatf("case %s op %0d: read of %h ended with PSLVERR", name, op_count, op[43:32]));
          else if (r !== op[31:0]) fail($sformatf("case %s op %0d: %h reads %h, expected %h", name, op_count, op[43:32], r, op[31:0]));
        end
        4'd4: begin
          apb(1, op[43:32], op[31:0], 4'hF, 0, r, err, ab);
          if (!err) fail($sformatf("case %s op %0d: write of %h to %h ended without PSLVERR", name, op_count, op[31:0], op[43:32]));
        end
        4'd15: break;
        default: fail($sformatf("case %s op %0d: unknown kind %0d", name, op_count, op[63:60]));
      endcase
      if (op[63:60] != 4'd2 && idle_end_ns < 0.0 && timer >= 256) idle_start_ns = $realtime;
    end
    if (expq.size() != 0) fail($sformatf("case %s: %0d of %0d expected words not seen", name, expq.size(), case_records));
    if (xcheck) begin
      int diffs;
      diffs = 0;
      for (i = 0; i < case_records; i++) begin
        logic [287:0] x;
        x = (i < xq.size()) ? xq[i] : '0;
        if (x !== case_expect[i] && diffs < 6) begin
          diffs++;
          $display("xcheck %s record %0d: bench reading %h, case %h", name, i, x, case_expect[i]);
        end
      end
      $display("xcheck %s: bench reading gives %0d words, case %0d, %0d differences shown", name, xq.size(), case_records, diffs);
      xq.delete();
    end
    strict = 0;
    case_on = 0;
    expq.delete();
    if (workload) begin
      if (best_span <= 0) fail("workload: no burst seen");
      else begin
        $display("FIGURE samples_per_cycle %0.3f", 8.0 * real'(best_words) / real'(best_span));
        $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
        $display("FIGURE idle_end_ns %0.1f", idle_end_ns);
        $display("FIGURE load_start_ns %0.1f", best_first_ns);
        $display("FIGURE load_end_ns %0.1f", best_last_ns);
      end
    end
  endtask

  // registers, counters, cache port and descriptor FIFO
  task automatic test_regs();
    logic [31:0] r, v, s;
    logic [3:0] strb;
    bit err, ab;
    longint t0;
    bmrx_tb_ref m;
    logic [63:0] entry;
    int index, len, amp;
    logic [11:0] rw_regs[9];
    rw_regs = '{A_DELAY, A_LEAD, A_DET, A_FLOOR, A_TARGET, A_LOOP, A_CADDR, A_CWLO, A_CWHI};

    // first access and four descriptors during the cache clear, fifth held
    fork
      begin
        wait (sd_reopen);
        sd_push(descriptor(1, 3000, 8'h01), 1);
        sd_push(descriptor(1, 3200, 8'h02), 1);
        sd_push(descriptor(1, 3400, 8'h03), 1);
        sd_push(descriptor(1, 3600, 8'h04), 1);
        if (sd_ready !== 1'b0) fail("sd_ready high with four descriptors in the FIFO");
        sd_push(descriptor(1, 3800, 8'h05), 1);
        if (sd_taken_timer < 256) fail($sformatf("fifth descriptor taken at timer %0d, during the cache clear", sd_taken_timer));
      end
      begin
        while (apb_port_hi() != 3) @(negedge pclk);
        apb(0, A_ID, '0, 4'h0, 1, r, err, ab);
        if (err || r !== ID_VALUE) fail($sformatf("first access after the reset: ID reads %h, PSLVERR %0b", r, err));
        apb_expect(A_STATUS, 32'h48, 32'h7E);
        apb_expect(A_CRLO, 0);
        apb_expect(A_CRHI, 0);
        apb_read(A_TIMER, r);
        if (longint'(r) < (apb_timer_s & 16'hFFFF) || longint'(r) > apb_timer_c) fail($sformatf("TIMER reads %0d during timer %0d to %0d", r, apb_timer_s, apb_timer_c));
        apb_write(A_CADDR, 32'h07);
        apb_write(A_CCMD, 32'h1);
        if (apb_timer_c < 256) fail($sformatf("cache read completed at timer %0d, during the cache clear", apb_timer_c));
        apb_expect(A_CRLO, 0);
        apb_expect(A_CRHI, 0);
        apb_expect(A_CADDR, 32'h07);
        shadow[12] = 32'h0;
        apb_write(A_CADDR, 32'h0);
        for (int i = 0; i < 18; i++)
          if (reg_kind(12'(4 * i)) != 0 && i != 8 && i != 9) apb_expect(12'(4 * i), reset_value(i));
      end
    join

    // the scheduler reset keeps the current and next slot and drops the queue
    wait_timer(2600);
    apb_expect(A_STATUS, 32'h42, 32'h7B);
    m = plan_slot(8'h01, 3000, 1, 8 * 2980, 400, 60, 2);
    strict = 1;
    wait_core(rnd(0, 20));
    pulse_reset(R_SCHED, MIN_LEN[R_SCHED]);
    wait_core(40);
    apb_expect(A_STATUS, 32'h02, 32'h7A);
    for (int i = 2; i <= 5; i++) begin
      longint st;
      st = 3000 + 200 * (i - 1);
      for (longint t = st - 60; t < st + 20; t++) begin
        stim[t[15:0]] = noise_word(70, 1);
        stim_on[t[15:0]] = 1;
      end
    end
    wait_timer(4000 + 128 + 20);
    if (expq.size() != 0) fail($sformatf("%0d expected words of the kept slot not seen", expq.size()));
    check_counters();
    read_cache(8'h01, entry);
    if (entry !== cache_model[1]) fail($sformatf("entry 01 reads %h, expected %h", entry, cache_model[1]));
    wait_idle();
    apb_expect(A_STATUS, 32'h0);
    if (sd_ready !== 1'b1) fail("sd_ready low with the FIFO empty");

    // read-write registers with byte strobes
    for (int round = 0; round < 40; round++) begin
      index = rnd(0, 8);
      v = 32'(rnd64());
      strb = 4'(rnd(0, 15));
      if (rw_regs[index] == A_DELAY) begin
        v[7:0] = 8'(rnd(D_MIN, 250));
        strb[0] = 1'b1;
      end
      apb_write(rw_regs[index], v, strb);
      if (rw_regs[index] == A_DELAY) await_delay();
      else apb_expect(rw_regs[index], shadow[rw_regs[index][11:2]]);
    end
    apb_expect(A_ID + 12'h3, ID_VALUE);
    apb_expect(A_LEAD + 12'h1, shadow[2]);

    // PSLVERR cases change nothing
    apb_write_error(A_ID, 32'hFFFF_FFFF);
    apb_write_error(A_STATUS, 32'hFFFF_FFFF);
    apb_write_error(A_TIMER, 32'h0);
    apb_write_error(A_COUNTERS, 32'hFFFF_FFFF);
    apb_write_error(A_CRLO, 32'h1234_5678);
    apb_write_error(A_CRHI, 32'h1);
    for (int i = 0; i < 8; i++) begin
      logic [11:0] bad;
      bad = (i < 4) ? 12'(32'h01C + 32'h010 * i) : 12'(4 * rnd(18, 1023));
      if (i == 1) bad = 12'h02C;
      if (reg_kind(bad) != 0) bad = 12'hFFC;
      apb(0, bad, '0, 4'h0, 0, r, err, ab);
      if (!err) fail($sformatf("read of unmapped %h ended without PSLVERR", bad));
      apb_write_error(bad, 32'(rnd64()));
    end
    apb_write(A_DELAY, 32'd200);
    await_delay();
    apb_write_error(A_DELAY, 32'd0);
    apb_write_error(A_DELAY, D_MIN - 1);
    apb_write_error(A_DELAY, 32'd251);
    apb_write_error(A_DELAY, 32'hFF);
    apb_expect(A_DELAY, 32'h00C8_00C8);
    apb_write(A_DELAY, D_MIN);
    await_delay();
    apb_write(A_DELAY, 32'd250);
    await_delay();
    apb_expect(A_ID, ID_VALUE);
    apb_expect(A_COUNTERS, {8'(cnt_missed), 8'(cnt_late), 16'(cnt_bursts)});
    for (int i = 1; i < 7; i++) apb_expect(12'(4 * i), (i == 1) ? 32'h00FA_00FA : shadow[i]);

    // timer reads
    repeat (4) begin
      apb_read(A_TIMER, r);
      if (longint'(r[15:0]) < (apb_timer_s & 16'hFFFF) || longint'(r[15:0]) > (apb_timer_c & 16'hFFFF) || r[31:16] != 0)
        fail($sformatf("TIMER reads %0d during timer %0d to %0d", r, apb_timer_s, apb_timer_c));
      wait_core(rnd(1, 200));
    end

    // a slot whose wake after the gap is not before its end is dropped
    begin
      longint start;
      start = timer + longint'(shadow[2][7:0]) + 150;
      m = plan_slot(8'h36, start, 4, 8 * (start + 10), 300, 50, 2);
      sd_push(descriptor(4, start, 8'h36));
      sd_push(descriptor(1, m.stop, 8'h37));
      cnt_late = (cnt_late < 255) ? cnt_late + 1 : 255;
      wait_timer(m.stop + d_active + 40);
      if (expq.size() != 0) fail($sformatf("%0d expected words of slot 36 not seen", expq.size()));
    end
    check_counters();

    // late and empty descriptors, then LATE_DROPS saturates
    apb_write(A_DELAY, D_MIN);
    await_delay();
    sd_push(descriptor(2, timer - 3, 8'h30));
    sd_push(descriptor(0, timer + 500, 8'h31));
    wait_core(60);
    cnt_late += 2;
    check_counters();
    for (int i = 0; i < 256; i++) sd_push(descriptor(0, timer + 100, 8'(i)), 1);
    wait_core(60);
    cnt_late = 255;
    check_counters();

    // a slot without an onset clears a valid entry and counts as missed
    write_cache(8'h44, {31'h0, 1'b1, 3'h0, 5'd9, 16'h0123, 8'h77});
    read_cache(8'h44, entry);
    if (entry !== cache_model[8'h44]) fail($sformatf("entry 44 reads %h, written %h", entry, cache_model[8'h44]));
    end_prev = -1;
    m = plan_slot(8'h44, timer + longint'(shadow[2][7:0]) + 200, 1, 0, 0, 0, 0);
    sd_push(descriptor(1, m.start, 8'h44));
    wait_timer(m.stop + 40);
    if (m.onset) fail("bench error: a quiet slot has an onset");
    read_cache(8'h44, entry);
    if (entry !== 64'h0) fail($sformatf("entry 44 reads %h after a slot without an onset", entry));
    check_counters();
    apb_write(A_FLOOR, 32'h400);

    // seeded slot, then two slots of one source closer than D plus the lead
    write_cache(8'h21, {31'h0, 1'b1, 3'h0, 5'd3, 16'd900, 8'h6A});
    strict = 1;
    checked_slot(8'h21, 3, 40);
    begin
      bmrx_tb_ref a, b;
      longint start;
      start = timer + longint'(shadow[2][7:0]) + 150;
      a = plan_slot(8'h33, start, 2, 8 * (start + 4), 160, 60, 2);

      // the gap sets the second wake, with a burst already on there
      start = a.stop + 16 + longint'(shadow[2][7:0]);
      b = plan_slot(8'h33, start, 2, 8 * (a.stop + 12), 8 * (start - a.stop), 30, 2);
      sd_push(descriptor(2, a.start, 8'h33));
      sd_push(descriptor(2, b.start, 8'h33));
      wait_timer(b.stop + d_active + 40);
      if (expq.size() != 0) fail($sformatf("%0d expected words of the same-source slots not seen", expq.size()));
      read_cache(8'h33, entry);
      if (entry !== cache_model[8'h33]) fail($sformatf("entry 33 reads %h, expected %h", entry, cache_model[8'h33]));
    end
    check_counters();

    // random configurations, each slot checked end to end
    for (int i = 0; i < 4; i++) begin
      wait_idle();
      random_config();
      len = rnd(1, 6);
      amp = rnd(12, 90);
      checked_slot(8'(8'h50 + i), len, amp, i == 3);
    end
    check_counters();
    wait_idle();
    if (sd_ready !== 1'b1) fail("sd_ready low with the FIFO empty");

    // the wake keeps the WAKE_LEAD of the cycle that took the descriptor
    begin
      longint start;
      apb_write(A_DET, 32'h0422);
      apb_write(A_LEAD, 32'd48);
      start = timer + 600;
      m = plan_slot(8'h38, start, 2, 8 * (start - 40), 8 * 72, 60, 2);
      sd_push(descriptor(2, start, 8'h38));
      wait_core(20);
      apb_write(A_LEAD, 32'd16);
      wait_timer(m.stop + d_active + 40);
      if (expq.size() != 0) fail($sformatf("%0d expected words of slot 38 not seen", expq.size()));
    end
    check_counters();
  endtask

  // each reset in mid-traffic, from a random state, at each offset of an APB and a descriptor transfer
  int first_apb_checks = 0;

  task automatic reset_iteration(int which, int offset, bit exact);
    logic [31:0] r, wl_value;
    bit err, ab, core_hit, apb_hit, sched_hit, released;
    real t_reset, extra, t_taken;
    logic [63:0] entry;
    logic [7:0] src;
    int len, amp;

    core_hit = (which == 0 || which == 3);
    sched_hit = (which == 1 || which == 3);
    apb_hit = (which == 2 || which == 3);
    strict = 0;
    expq.delete();
    traffic_on = 1;
    bg_on = 1;
    wait_core(rnd(150, 450));
    stop_background();

    wl_value = rnd(16, 64);
    extra = exact ? 0.0 : real'(rnd(0, 400)) / 10.0;
    released = 0;
    @(negedge pclk);
    t_reset = $realtime + real'(offset) * PERIOD_PCLK + real'(rnd(0, 99)) / 10.0;
    fork
      // an APB write in flight, then the first access after the release
      begin
        apb(1, A_LEAD, wl_value, 4'hF, 1, r, err, ab);

        // a write cut by a reset may have reached the core before the reset did
        if (ab || err) begin
          if (!core_hit && !apb_hit) fail("WAKE_LEAD write without an APB or core reset ended with PSLVERR");
          alt[2] = wl_value;
          alt_on[2] = 1;
        end else begin
          shadow[2] = wl_value;
        end
        wait (released);
        while (apb_port_hi() < 3) @(negedge pclk);
        if (apb_port_hi() == 3 && (core_hit || apb_hit)) begin
          apb(0, A_ID, '0, 4'h0, 1, r, err, ab);
          first_apb_checks++;
        end else begin
          apb(0, A_ID, '0, 4'h0, 0, r, err, ab);
        end
        if (err || r !== ID_VALUE) fail($sformatf("first access after the reset: ID reads %h, PSLVERR %0b", r, err));
      end
      // a descriptor offered around the reset, held through it
      begin
        if (t_reset + real'(offset % 4 - 2) * PERIOD_SCHED > $realtime)
          #(t_reset + real'(offset % 4 - 2) * PERIOD_SCHED - $realtime);
        sd_push(descriptor(0, 0, 8'hEE));
        t_taken = sd_taken_ns;
        if (core_hit || sched_hit) begin
          wait (released);
          if (t_taken < t_release[core_hit ? R_CORE : R_SCHED]) begin
            while (sd_port_hi() < 3) @(negedge clk_sched);
            if (sd_port_hi() == 3) sd_push(descriptor(0, 0, 8'hEF), 1);
            else sd_push(descriptor(0, 0, 8'hEF));
          end
        end
      end
      // the reset itself
      begin
        #(t_reset - $realtime);
        settle();
        if (core_hit) rst_core_n = 0;
        if (sched_hit) rst_sched_n = 0;
        if (apb_hit) rst_apb_n = 0;
        for (int i = 0; i < 3; i++)
          if ((i == 0 && core_hit) || (i == 1 && sched_hit) || (i == 2 && apb_hit)) t_assert[i] = $realtime;
        t_reset_event = $realtime;
        fork
          if (core_hit) begin #(MIN_LEN[R_CORE] + extra); drive_reset(R_CORE, 1); end
          if (sched_hit) begin #(MIN_LEN[R_SCHED] + extra); drive_reset(R_SCHED, 1); end
          if (apb_hit) begin #(MIN_LEN[R_APB] + extra); drive_reset(R_APB, 1); end
        join
        released = 1;
      end
    join
    traffic_on = 0;

    // registers reset or kept
    if (core_hit) begin
      shadow_reset();
      for (int i = 1; i < 7; i++) if (i != 4) apb_expect(12'(4 * i), reset_value(i));
      apb_expect(A_FLOOR, reset_value(4));
      apb_expect(A_CWLO, 0);
      apb_read(A_TIMER, r);
      if (longint'(r) < apb_timer_s || longint'(r) > apb_timer_c) fail($sformatf("TIMER reads %0d during timer %0d to %0d", r, apb_timer_s, apb_timer_c));
    end else begin
      expect_kept(1);
      expect_kept(2);
      expect_kept(3);
      expect_kept(5);
      expect_kept(6);
      expect_kept(13);
      end_prev = -1;
      for (int i = 128; i < 256; i++) cache_known[i] = 1;
    end
    wait_idle();
    if (core_hit) begin
      cnt_late = 1;
      check_counters();
    end else begin
      apb_read(A_COUNTERS, r);
      cnt_bursts = r[15:0];
      cnt_late = r[23:16];
      cnt_missed = r[31:24];
    end

    // a burst checked end to end
    random_config();
    strict = 1;
    src = 8'(8'h80 + rnd(0, 127));
    len = rnd(1, 5);
    amp = rnd(16, 80);
    checked_slot(src, len, amp);
    check_counters();
    strict = 0;
  endtask

  // writes that start after the APB reset has reached the core half change nothing
  task automatic writes_in_apb_reset();
    logic [31:0] r, v;
    bit err, ab;
    logic [11:0] regs[4];
    regs = '{A_LEAD, A_DET, A_LOOP, A_CADDR};
    foreach (regs[i]) begin
      v = ~shadow[regs[i][11:2]] & rw_mask(regs[i][11:2]);
      @(negedge pclk);
      drive_reset(R_APB, 0);
      repeat (4) @(posedge clk_core);
      @(negedge pclk);
      if (lo_cnt[D_PCLK][R_APB] >= 2) fail("bench error: pclk side already in the APB reset");
      apb(1, regs[i], v, 4'hF, 1, r, err, ab);
      if (!ab && !err) fail($sformatf("write to %h started in the APB reset ended without PSLVERR", regs[i]));
      if ($realtime < t_assert[R_APB] + MIN_LEN[R_APB]) #(t_assert[R_APB] + MIN_LEN[R_APB] - $realtime);
      drive_reset(R_APB, 1);
      while (apb_port_hi() < 3) @(negedge pclk);
      apb_expect(regs[i], shadow[regs[i][11:2]]);
    end
  endtask

  task automatic test_resets(bit core_side);
    for (int i = 0; i < 16; i++) begin
      int which;
      if (core_side) which = (i % 2 == 0) ? 0 : 3;
      else which = (i % 2 == 0) ? 1 : 2;
      reset_iteration(which, i / 2, i < 8 || i % 4 < 2);
    end
    if (!core_side) writes_in_apb_reset();
    if (first_apb_checks == 0) fail("no APB access was made in the first cycle after a release");
    if (sd_first_checks < 2) fail("no descriptor was offered in the first cycle after a release");
    $display("first-cycle checks: APB %0d, descriptor %0d", first_apb_checks, sd_first_checks);
  endtask

  // an APB cache access against a write-back to the same source, at each offset
  task automatic test_cache_race();
    logic [63:0] entry, apb_entry, old_entry, wb;
    bmrx_tb_ref m;
    longint start, target_t, last, ts, tc;
    logic [31:0] r, lo, hi;
    bit err, ab, is_write;
    logic [7:0] src;
    longint burst_at;
    int burst_len, amp;
    int iterations = 0;

    wait_timer(300);
    apb_write(A_DELAY, D_MIN);
    await_delay();
    strict = 1;
    for (int offset = -72; offset <= 28; offset += 4) begin
      src = 8'(8'h40 + iterations);
      is_write = (iterations % 2 == 0);
      start = timer + 150;
      old_entry = cache_model[src];
      burst_at = 8 * (start + rnd(-4, 4));
      burst_at += rnd(0, 7);
      burst_len = rnd(100, 300);
      amp = rnd(30, 70);
      m = plan_slot(src, start, 2, burst_at, burst_len, amp, 2);
      wb = cache_model[src];
      apb_entry = {31'h0, 1'b1, 32'h0};
      apb_entry[28:24] = 5'(rnd(0, 31));
      apb_entry[23:8] = 16'(rnd(0, 65535));
      apb_entry[7:0] = 8'(rnd(0, 255));
      sd_push(descriptor(2, start, src));
      apb_write(A_CADDR, {24'h0, src});
      if (is_write) begin
        apb_write(A_CWLO, apb_entry[31:0]);
        apb_write(A_CWHI, apb_entry[63:32]);
      end
      last = m.stop - 1;
      target_t = last + offset;
      wait_timer(target_t);
      apb(1, A_CCMD, is_write ? 32'h2 : 32'h1, 4'hF, 0, r, err, ab);
      if (err) fail("CACHE_CMD write ended with PSLVERR");
      ts = apb_timer_s;
      tc = apb_timer_c;
      wait_timer(m.stop + 40);
      if (is_write) begin
        read_cache(src, entry);
        if (tc < last && entry !== wb)
          fail($sformatf("APB write to %h done at timer %0d before the write-back (slot end %0d): entry %h, expected the write-back %h", src, tc, m.stop, entry, wb));
        else if (ts > last + 17 && entry !== apb_entry)
          fail($sformatf("APB write to %h started at timer %0d after the write-back: entry %h, expected %h", src, ts, entry, apb_entry));
        else if (entry !== wb && entry !== apb_entry)
          fail($sformatf("entry %h reads %h, neither the write-back %h nor the APB entry %h", src, entry, wb, apb_entry));
        cache_model[src] = entry;
      end else begin
        apb_read(A_CRLO, lo);
        apb_read(A_CRHI, hi);
        entry = {hi, lo};
        if (tc < last && entry !== old_entry)
          fail($sformatf("APB read of %h done at timer %0d before the write-back: %h, expected %h", src, tc, entry, old_entry));
        else if (ts > last + 17 && entry !== wb)
          fail($sformatf("APB read of %h started at timer %0d after the write-back: %h, expected %h", src, ts, entry, wb));
        else if (entry !== wb && entry !== old_entry)
          fail($sformatf("APB read of %h gives %h, neither the old entry %h nor the write-back %h", src, entry, old_entry, wb));
        read_cache(src, entry);
        if (entry !== wb) fail($sformatf("entry %h reads %h, expected the write-back %h", src, entry, wb));
      end
      if (expq.size() != 0) begin
        wait_timer(m.stop + d_active + 40);
        if (expq.size() != 0) fail($sformatf("%0d expected words not seen", expq.size()));
      end
      iterations++;
    end
    check_counters();
  endtask

  // onset and end placement at the edges of the plan's rules, on exact samples
  task automatic test_detector();
    bmrx_tb_ref m;
    longint stop, word_d, first, c, gap;
    logic [63:0] entry;

    wait_timer(300);
    apb_write(A_LEAD, 32'd8);
    apb_write(A_FLOOR, 32'd896);
    strict = 1;

    // onsets in the last three words of back-to-back slots, where no crossing lies in the search range
    stop = timer + 200;
    for (int i = 0; i < 4; i++) begin
      m = new_slot(8'(8'h60 + i), stop - 16, 1);
      stim_zero(m.wake - 4, m.stop + 8);
      stim_burst(8 * (m.stop - 3) + 1 + 2 * i, 40, 32);
      finish_slot(m);
      if (!m.onset || m.crossed) fail($sformatf("bench error: slot %h has a crossing or no onset", m.src));
      stop += 48;
    end
    for (int i = 0; i < 4; i++) sd_push(descriptor(1, stop - 48 * (4 - i) - 16, 8'(8'h60 + i)));
    wait_timer(stop + d_active + 40);
    if (expq.size() != 0) fail($sformatf("%0d expected words of the late onsets not seen", expq.size()));
    check_counters();

    // a crossing at each phase whose first quarter test misses by less than 16
    wait_idle();
    apb_write(A_FLOOR, 32'd3605);
    for (int k = 0; k < 8; k++) begin
      m = new_slot(8'(8'h68 + k), timer + 120, 4);
      stim_zero(m.wake - 4, m.stop + 8);
      stim_burst(8 * (m.start + 4) + k, 8 * 30, 30, 3);
      finish_slot(m);
      c = m.crossing_at - 8 * m.wake;
      gap = 2 * (m.e16(c) - m.e16(c - 1)) - 4 * (2 * m.e16(c) - m.e16(c + 16));
      if (!m.crossed || m.crossing_at % 8 != k || m.quarter != 0 || gap != 20)
        fail($sformatf("bench error: slot %h crossing %0d quarter %0d gap %0d", m.src, m.crossing_at, m.quarter, gap));
      sd_push(descriptor(4, m.start, m.src));
      wait_timer(m.stop + d_active + 40);
      if (expq.size() != 0) fail($sformatf("%0d expected words of slot %h not seen", expq.size(), m.src));
      read_cache(m.src, entry);
      if (entry !== cache_model[m.src]) fail($sformatf("entry %h reads %h, expected %h", m.src, entry, cache_model[m.src]));
    end
    check_counters();

    // a pulse seen only in its last sample, a quiet word, then a burst placed one word after that end
    wait_idle();
    apb_write(A_FLOOR, 32'd12400);
    apb_write(A_DET, 32'h0102);
    m = new_slot(8'h70, timer + 120, 4);
    word_d = m.start + 4;
    first = 8 * word_d - 8;
    stim_zero(m.wake - 4, m.stop + 8);
    stim_burst(first, 16, 20);
    stim_burst(first + 23, 8 * 20, 40);
    finish_slot(m);
    if (!m.onset || m.n_dec != word_d + 4 || m.n_on != word_d + 2 || m.n_end != m.n_on)
      fail($sformatf("bench error: pulse slot onset %0d end %0d, detection word %0d", m.n_on, m.n_end, word_d));
    sd_push(descriptor(4, m.start, m.src));
    wait_timer(m.stop + d_active + 40);
    if (expq.size() != 0) fail($sformatf("%0d expected words of slot %h not seen", expq.size(), m.src));
    check_counters();
  endtask

  // BURSTS through bit 15 and into saturation
  localparam int BURST_PITCH = 16 + 24;
  longint bursts_driven = 0;

  task automatic expect_counters(string when);
    logic [31:0] r;
    apb_read(A_COUNTERS, r);
    if (r[15:0] != 16'(cnt_bursts))
      fail($sformatf("COUNTERS.BURSTS read %0d, expected %0d (%s)", r[15:0], cnt_bursts, when));
    if (r[23:16] != 8'(cnt_late))
      fail($sformatf("COUNTERS.LATE_DROPS read %0d, expected %0d (%s)", r[23:16], cnt_late, when));
    if (r[31:24] != 8'(cnt_missed))
      fail($sformatf("COUNTERS.MISSED read %0d, expected %0d (%s)", r[31:24], cnt_missed, when));
  endtask

  // slots of one LEN unit, each a wake gap after the last slot end, so every wake but the first falls on START
  task automatic burst_train(int count);
    bmrx_tb_ref m;
    longint start, first;
    logic [7:0] src;
    start = timer + 200;
    for (int i = 0; i < count; i++) begin
      src = 8'(bursts_driven);
      m = new_slot(src, start, 1);
      if (i > 0 && m.wake != start) fail($sformatf("bench error: slot %0d wakes at %0d, start %0d", bursts_driven, m.wake, start));
      stim_zero(m.wake - 4, m.stop + 8);
      first = 8 * start + rnd(0, 7);
      stim_burst(first, int'(8 * m.stop - first), rnd(32, 60));
      finish_slot(m);
      if (!m.onset) fail($sformatf("bench error: slot %0d has no onset", bursts_driven));
      sd_push(descriptor(1, start, src));
      bursts_driven++;
      start += BURST_PITCH;
    end
    wait_timer(m.stop + d_active + 40);
    if (expq.size() != 0) fail($sformatf("%0d expected words of the burst train not seen", expq.size()));
    wait_idle();
  endtask

  task automatic test_burst_count();
    wait_timer(300);

    // a lead shorter than the longest window, so no slot measures the floor
    apb_write(A_LEAD, 32'd8);
    strict = 1;
    expect_counters("before the first burst");

    burst_train(32767);
    expect_counters("bit 15 still clear");
    burst_train(1);
    expect_counters("bit 15 just set");
    burst_train(32767);
    expect_counters("at the limit");
    burst_train(8);
    expect_counters("saturated");

    if (cnt_bursts != 65535 || cnt_late != 0 || cnt_missed != 0)
      fail($sformatf("bench error: bench counts %0d bursts, %0d late, %0d missed", cnt_bursts, cnt_late, cnt_missed));
    $display("burst_count: %0d bursts at a pitch of %0d cycles, done at %0.1f ns", bursts_driven, BURST_PITCH, $realtime);
    $display("FIGURE burst_count_bursts %0d", bursts_driven);
  endtask

  // watchdog
  real watchdog_ns = 200000.0;

  initial begin
    string run;
    run = test;
    void'($value$plusargs("test=%s", run));
    if (run == "burst_count") watchdog_ns = 4.0e6;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    $display("BENCH FAIL watchdog: run not finished after %0.0f ns", watchdog_ns);
    $finish;
  end

  string case_names[$] = '{"basic", "dmin_dmax", "weak_long_window", "back_to_back", "gain_two_sources",
                           "onset_placement", "slot_end", "cache_valid", "floor_measure", "late_drops",
                           "register_access"};

  initial begin
    int group, groups;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    xcheck = $test$plusargs("xcheck");
    verbose = $test$plusargs("verbose");
    rng = 64'h9E3779B97F4A7C15 * longint'(seed + 1);
    void'(rnd64());
    shadow_reset();
    power_up();

    case (test)
      "workload": play_case("workload", 1);
      "cases": begin
        string only;
        group = 0;
        groups = 1;
        only = "";
        void'($value$plusargs("group=%d", group));
        void'($value$plusargs("groups=%d", groups));
        void'($value$plusargs("case=%s", only));
        foreach (case_names[i])
          if ((only == "" && i % groups == group) || only == case_names[i]) play_case(case_names[i]);
      end
      "regs": test_regs();
      "resets_core": test_resets(1);
      "resets_side": test_resets(0);
      "cache_race": test_cache_race();
      "detector": test_detector();
      "burst_count": test_burst_count();
      default: fail($sformatf("unknown test %s", test));
    endcase

    wait_core(20);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
