module bmrx #(
  parameter int NUM_WINDOWS = 4
) (
  input  logic         clk_core,
  input  logic         clk_sched,
  input  logic         pclk,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_sched_n,
  input  logic         rst_apb_n,

  input  logic [255:0] conv_data,
  input  logic         conv_valid,

  output logic [255:0] eq_data,
  output logic         eq_valid,
  output logic [4:0]   eq_onset_phase,
  output logic         eq_burst_start,
  output logic         eq_burst_end,
  output logic [7:0]   eq_source_id,

  input  logic [31:0]  sd_data,
  input  logic         sd_valid,
  output logic         sd_ready,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // clocks
  logic core_clk;
  logic sched_clk;
  logic apb_clk;
  logic detect_clk;
  logic replay_clk;
  logic gain_clk;
  logic output_clk;

  // resets, named by source and domain
  logic rst_core;
  logic rst_core_sched;
  logic rst_core_pclk;
  logic rst_sched_sched;
  logic rst_sched_core;
  logic rst_apb_pclk;
  logic rst_apb_core;

  // schedule
  logic [15:0]  timer;
  logic         head_valid;
  logic [31:0]  head_data;
  logic         pop;
  logic [2:0]   fifo_level;
  logic         tag_wake;
  logic         tag_start;
  logic         tag_last;
  logic         tag_in;
  logic [7:0]   slot_src;
  logic [7:0]   slot_seed_code;
  logic [15:0]  slot_seed_power;
  logic         slot_seed_valid;
  logic [23:0]  cfg_floor;
  logic [2:0]   cfg_floor_margin;
  logic [3:0]   cfg_thr_shift;
  logic [7:0]   cfg_quiet;
  logic [2:0]   cfg_settle;
  logic [2:0]   cfg_deadband;
  logic         detect_window;
  logic         late_drop;
  logic         slot_active;
  logic         next_valid;

  // cache
  logic         cache_clearing;
  logic         seed_req;
  logic [7:0]   seed_src;
  logic         seed_grant;
  logic         seed_valid;
  logic [63:0]  seed_entry;
  logic         cache_req;
  logic         cache_write;
  logic [7:0]   cache_addr;
  logic [63:0]  cache_wdata;
  logic         cache_done;
  logic [63:0]  cache_rdata;

  // registers
  logic         access_valid;
  logic         access_write;
  logic [9:0]   access_word;
  logic [31:0]  access_wdata;
  logic [3:0]   access_strb;
  logic         access_done;
  logic [31:0]  access_rdata;
  logic         access_error;
  logic [7:0]   replay_delay;
  logic [7:0]   wake_lead;
  logic [3:0]   thr_shift;
  logic [2:0]   floor_margin;
  logic [7:0]   quiet;
  logic [23:0]  floor_level;
  logic [19:0]  gain_target;
  logic [2:0]   settle;
  logic [2:0]   deadband;
  logic [7:0]   default_gain;

  // front to back
  logic [255:0] tr_data;
  logic [7:0]   wr_addr;
  logic         onset_q;
  logic         front_busy;
  logic         floor_update;
  logic [23:0]  floor_value;
  logic         wb_req;
  logic [7:0]   wb_src;
  logic [63:0]  wb_entry;
  logic         burst_detected;
  logic         mk_start_push;
  logic [7:0]   mk_start_key;
  logic [4:0]   mk_phase;
  logic [7:0]   mk_src;
  logic         mk_end_push;
  logic [7:0]   mk_end_key;
  logic         cq_push;
  logic [7:0]   cq_key;
  logic [7:0]   cq_code;
  logic [7:0]   delay_active;
  logic         delay_pending;
  logic         replay_busy;
  logic         apply_busy;
  logic         out_busy;

  // clock roots
  bmrx_clock_mux u_mux_core (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  bmrx_clock_mux u_mux_sched (
    .clk_func  (clk_sched),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (sched_clk)
  );

  bmrx_clock_mux u_mux_pclk (
    .clk_func  (pclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (apb_clk)
  );

  // reset synchronizers
  bmrx_reset_sync u_rst_core_core (
    .clk       (core_clk),
    .rst_n     (rst_core_n),
    .rst       (rst_core)
  );

  bmrx_reset_sync u_rst_core_sched (
    .clk       (sched_clk),
    .rst_n     (rst_core_n),
    .rst       (rst_core_sched)
  );

  bmrx_reset_sync u_rst_core_pclk (
    .clk       (apb_clk),
    .rst_n     (rst_core_n),
    .rst       (rst_core_pclk)
  );

  bmrx_reset_sync u_rst_sched_sched (
    .clk       (sched_clk),
    .rst_n     (rst_sched_n),
    .rst       (rst_sched_sched)
  );

  bmrx_reset_sync u_rst_sched_core (
    .clk       (core_clk),
    .rst_n     (rst_sched_n),
    .rst       (rst_sched_core)
  );

  bmrx_reset_sync u_rst_apb_pclk (
    .clk       (apb_clk),
    .rst_n     (rst_apb_n),
    .rst       (rst_apb_pclk)
  );

  bmrx_reset_sync u_rst_apb_core (
    .clk       (core_clk),
    .rst_n     (rst_apb_n),
    .rst       (rst_apb_core)
  );

  // regional clock gates
  bmrx_clock_gate u_cg_detect (
    .clk_in      (core_clk),
    .enable      (detect_window | front_busy),
    .force_on    (rst_core),
    .test_enable (scan_en),
    .clk_out     (detect_clk)
  );

  // a new D is taken into D_ACTIVE by the replay region, so wake it for that
  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      delay_pending <= 1'b0;
    end else begin
      delay_pending <= (replay_delay != delay_active);
    end
  end

  bmrx_clock_gate u_cg_replay (
    .clk_in      (core_clk),
    .enable      (detect_window | front_busy | replay_busy | delay_pending),
    .force_on    (rst_core),
    .test_enable (scan_en),
    .clk_out     (replay_clk)
  );

  bmrx_clock_gate u_cg_gain (
    .clk_in      (core_clk),
    .enable      (onset_q | front_busy | apply_busy),
    .force_on    (rst_core),
    .test_enable (scan_en),
    .clk_out     (gain_clk)
  );

  bmrx_clock_gate u_cg_output (
    .clk_in      (core_clk),
    .enable      (onset_q | out_busy),
    .force_on    (rst_core),
    .test_enable (scan_en),
    .clk_out     (output_clk)
  );

  // descriptor crossing
  bmrx_desc_fifo u_fifo (
    .clk_sched  (sched_clk),
    .rst_write  (rst_sched_sched | rst_core_sched),
    .sd_data    (sd_data),
    .sd_valid   (sd_valid),
    .sd_ready   (sd_ready),
    .clk_core   (core_clk),
    .rst_read   (rst_sched_core | rst_core),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (pop),
    .level      (fifo_level)
  );

  // schedule
  bmrx_sched u_sched (
    .clk              (core_clk),
    .rst              (rst_core),
    .timer            (timer),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .pop              (pop),
    .cache_clearing   (cache_clearing),
    .seed_req         (seed_req),
    .seed_src         (seed_src),
    .seed_grant       (seed_grant),
    .seed_valid       (seed_valid),
    .seed_entry       (seed_entry),
    .wake_lead        (wake_lead),
    .floor_level      (floor_level),
    .floor_margin     (floor_margin),
    .thr_shift        (thr_shift),
    .quiet            (quiet),
    .settle           (settle),
    .deadband         (deadband),
    .default_gain     (default_gain),
    .tag_wake         (tag_wake),
    .tag_start        (tag_start),
    .tag_last         (tag_last),
    .tag_in           (tag_in),
    .slot_src         (slot_src),
    .slot_seed_code   (slot_seed_code),
    .slot_seed_power  (slot_seed_power),
    .slot_seed_valid  (slot_seed_valid),
    .cfg_floor        (cfg_floor),
    .cfg_floor_margin (cfg_floor_margin),
    .cfg_thr_shift    (cfg_thr_shift),
    .cfg_quiet        (cfg_quiet),
    .cfg_settle       (cfg_settle),
    .cfg_deadband     (cfg_deadband),
    .detect_window    (detect_window),
    .late_drop        (late_drop),
    .slot_active      (slot_active),
    .next_valid       (next_valid)
  );

  // apb crossing and registers
  bmrx_apb u_apb (
    .pclk          (apb_clk),
    .rst_apb_pclk  (rst_apb_pclk),
    .rst_core_pclk (rst_core_pclk),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .clk_core      (core_clk),
    .rst_apb_core  (rst_apb_core),
    .rst_core_core (rst_core),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_word   (access_word),
    .access_wdata  (access_wdata),
    .access_strb   (access_strb),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .access_error  (access_error)
  );

  bmrx_regs #(
    .NUM_WINDOWS (NUM_WINDOWS)
  ) u_regs (
    .clk             (core_clk),
    .rst             (rst_core),
    .rst_access      (rst_core | rst_apb_core),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_word     (access_word),
    .access_wdata    (access_wdata),
    .access_strb     (access_strb),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .replay_delay    (replay_delay),
    .wake_lead       (wake_lead),
    .thr_shift       (thr_shift),
    .floor_margin    (floor_margin),
    .quiet           (quiet),
    .floor_level     (floor_level),
    .gain_target     (gain_target),
    .settle          (settle),
    .deadband        (deadband),
    .default_gain    (default_gain),
    .floor_update    (floor_update),
    .floor_value     (floor_value),
    .delay_active    (delay_active),
    .slot_active     (slot_active),
    .next_valid      (next_valid),
    .burst_in_flight (replay_busy | apply_busy | out_busy),
    .cache_clearing  (cache_clearing),
    .fifo_level      (fifo_level),
    .timer           (timer),
    .burst_detected  (burst_detected),
    .late_drop       (late_drop),
    .wb_req          (wb_req),
    .wb_entry        (wb_entry),
    .cache_req       (cache_req),
    .cache_write     (cache_write),
    .cache_addr      (cache_addr),
    .cache_wdata     (cache_wdata),
    .cache_done      (cache_done),
    .cache_rdata     (cache_rdata)
  );

  // source cache
  bmrx_cache u_cache (
    .clk        (core_clk),
    .rst        (rst_core),
    .clearing   (cache_clearing),
    .wb_req     (wb_req),
    .wb_src     (wb_src),
    .wb_entry   (wb_entry),
    .seed_req   (seed_req),
    .seed_src   (seed_src),
    .seed_grant (seed_grant),
    .seed_valid (seed_valid),
    .seed_entry (seed_entry),
    .apb_req    (cache_req),
    .apb_write  (cache_write),
    .apb_addr   (cache_addr),
    .apb_wdata  (cache_wdata),
    .apb_done   (cache_done),
    .apb_rdata  (cache_rdata)
  );

  // data path
  bmrx_front #(
    .NUM_WINDOWS (NUM_WINDOWS)
  ) u_front (
    .clk_detect       (detect_clk),
    .clk_gain         (gain_clk),
    .rst              (rst_core),
    .conv_data        (conv_data),
    .conv_valid       (conv_valid),
    .tag_wake         (tag_wake),
    .tag_start        (tag_start),
    .tag_last         (tag_last),
    .tag_in           (tag_in),
    .slot_src         (slot_src),
    .slot_seed_code   (slot_seed_code),
    .slot_seed_power  (slot_seed_power),
    .slot_seed_valid  (slot_seed_valid),
    .cfg_floor        (cfg_floor),
    .cfg_floor_margin (cfg_floor_margin),
    .cfg_thr_shift    (cfg_thr_shift),
    .cfg_quiet        (cfg_quiet),
    .cfg_settle       (cfg_settle),
    .cfg_deadband     (cfg_deadband),
    .cfg_target       (gain_target),
    .wr_addr          (wr_addr),
    .tr_data          (tr_data),
    .onset_q          (onset_q),
    .front_busy       (front_busy),
    .floor_update     (floor_update),
    .floor_value      (floor_value),
    .wb_req           (wb_req),
    .wb_src           (wb_src),
    .wb_entry         (wb_entry),
    .burst_detected   (burst_detected),
    .mk_start_push    (mk_start_push),
    .mk_start_key     (mk_start_key),
    .mk_phase         (mk_phase),
    .mk_src           (mk_src),
    .mk_end_push      (mk_end_push),
    .mk_end_key       (mk_end_key),
    .cq_push          (cq_push),
    .cq_key           (cq_key),
    .cq_code          (cq_code)
  );

  bmrx_back u_back (
    .clk_replay     (replay_clk),
    .clk_gain       (gain_clk),
    .clk_output     (output_clk),
    .rst            (rst_core),
    .tr_data        (tr_data),
    .wr_addr        (wr_addr),
    .mk_start_push  (mk_start_push),
    .mk_start_key   (mk_start_key),
    .mk_phase       (mk_phase),
    .mk_src         (mk_src),
    .mk_end_push    (mk_end_push),
    .mk_end_key     (mk_end_key),
    .cq_push        (cq_push),
    .cq_key         (cq_key),
    .cq_code        (cq_code),
    .cfg_delay      (replay_delay),
    .delay_active   (delay_active),
    .replay_busy    (replay_busy),
    .apply_busy     (apply_busy),
    .out_busy       (out_busy),
    .eq_data        (eq_data),
    .eq_valid       (eq_valid),
    .eq_onset_phase (eq_onset_phase),
    .eq_burst_start (eq_burst_start),
    .eq_burst_end   (eq_burst_end),
    .eq_source_id   (eq_source_id)
  );

  // chains are stitched after placement
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, apb_pprot};
  assign scan_out = '0;

endmodule
