module bmrx_back (
  input  logic         clk_replay,
  input  logic         clk_gain,
  input  logic         clk_output,
  input  logic         rst,
  input  logic [255:0] tr_data,
  output logic [7:0]   wr_addr,
  input  logic         mk_start_push,
  input  logic [7:0]   mk_start_key,
  input  logic [4:0]   mk_phase,
  input  logic [7:0]   mk_src,
  input  logic         mk_end_push,
  input  logic [7:0]   mk_end_key,
  input  logic         cq_push,
  input  logic [7:0]   cq_key,
  input  logic [7:0]   cq_code,
  input  logic [7:0]   cfg_delay,
  output logic [7:0]   delay_active,
  output logic         replay_busy,
  output logic         apply_busy,
  output logic         out_busy,
  output logic [255:0] eq_data,
  output logic         eq_valid,
  output logic [4:0]   eq_onset_phase,
  output logic         eq_burst_start,
  output logic         eq_burst_end,
  output logic [7:0]   eq_source_id
);

  logic [7:0]   data_address;
  logic         read_valid;
  logic [255:0] read_data;
  logic         word_valid;
  logic         word_start;
  logic         word_end;
  logic [4:0]   burst_phase;
  logic [7:0]   burst_source;
  logic [7:0]   apply_code;
  logic         codes_pending;
  logic [255:0] out_data;
  logic         out_valid;
  logic         out_start;
  logic         out_end;

  bmrx_replay u_replay (
    .clk           (clk_replay),
    .rst           (rst),
    .tr_data       (tr_data),
    .wr_addr       (wr_addr),
    .mk_start_push (mk_start_push),
    .mk_start_key  (mk_start_key),
    .mk_phase      (mk_phase),
    .mk_src        (mk_src),
    .mk_end_push   (mk_end_push),
    .mk_end_key    (mk_end_key),
    .cfg_delay     (cfg_delay),
    .delay_active  (delay_active),
    .replay_busy   (replay_busy),
    .data_address  (data_address),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .word_valid    (word_valid),
    .word_start    (word_start),
    .word_end      (word_end),
    .burst_phase   (burst_phase),
    .burst_source  (burst_source)
  );

  bmrx_code_queue u_codeq (
    .clk          (clk_gain),
    .rst          (rst),
    .cq_push      (cq_push),
    .cq_key       (cq_key),
    .cq_code      (cq_code),
    .data_address (data_address),
    .apply_code   (apply_code),
    .pending      (codes_pending)
  );

  bmrx_apply u_apply (
    .clk           (clk_gain),
    .rst           (rst),
    .read_data     (read_data),
    .apply_code    (apply_code),
    .codes_pending (codes_pending),
    .read_valid    (read_valid),
    .word_valid    (word_valid),
    .word_start    (word_start),
    .word_end      (word_end),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_start     (out_start),
    .out_end       (out_end),
    .apply_busy    (apply_busy),
    .out_busy      (out_busy)
  );

  bmrx_output u_output (
    .clk            (clk_output),
    .rst            (rst),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_start      (out_start),
    .out_end        (out_end),
    .burst_phase    (burst_phase),
    .burst_source   (burst_source),
    .eq_data        (eq_data),
    .eq_valid       (eq_valid),
    .eq_onset_phase (eq_onset_phase),
    .eq_burst_start (eq_burst_start),
    .eq_burst_end   (eq_burst_end),
    .eq_source_id   (eq_source_id)
  );

  // gated regions must run while a burst word is in them
  a_apply_awake: assert property (@(posedge clk_replay) disable iff (rst !== 1'b0) read_valid |-> apply_busy);
  a_output_awake: assert property (@(posedge clk_gain) disable iff (rst !== 1'b0) out_valid |-> out_busy);

endmodule
