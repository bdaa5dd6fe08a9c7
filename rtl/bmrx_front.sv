module bmrx_front #(
  parameter int NUM_WINDOWS = 4
) (
  input  logic         clk_detect,
  input  logic         clk_gain,
  input  logic         rst,
  input  logic [255:0] conv_data,
  input  logic         conv_valid,
  input  logic         tag_wake,
  input  logic         tag_start,
  input  logic         tag_last,
  input  logic         tag_in,
  input  logic [7:0]   slot_src,
  input  logic [7:0]   slot_seed_code,
  input  logic [15:0]  slot_seed_power,
  input  logic         slot_seed_valid,
  input  logic [23:0]  cfg_floor,
  input  logic [2:0]   cfg_floor_margin,
  input  logic [3:0]   cfg_thr_shift,
  input  logic [7:0]   cfg_quiet,
  input  logic [2:0]   cfg_settle,
  input  logic [2:0]   cfg_deadband,
  input  logic [19:0]  cfg_target,
  input  logic [7:0]   wr_addr,
  output logic [255:0] tr_data,
  output logic         onset_q,
  output logic         front_busy,
  output logic         floor_update,
  output logic [23:0]  floor_value,
  output logic         wb_req,
  output logic [7:0]   wb_src,
  output logic [63:0]  wb_entry,
  output logic         burst_detected,
  output logic         mk_start_push,
  output logic [7:0]   mk_start_key,
  output logic [4:0]   mk_phase,
  output logic [7:0]   mk_src,
  output logic         mk_end_push,
  output logic [7:0]   mk_end_key,
  output logic         cq_push,
  output logic [7:0]   cq_key,
  output logic [7:0]   cq_code
);

  logic [255:0]     word_data;
  logic             word_wake;
  logic             word_start;
  logic             word_last;
  logic             word_in;
  logic [7:0][18:0] partial_power;
  logic             loop_start;
  logic             loop_present;
  logic             loop_live;
  logic [7:0]       loop_key;
  logic [22:0]      loop_sum;
  logic [7:0]       seed_code;
  logic [15:0]      seed_power;
  logic [2:0]       settle;
  logic [2:0]       deadband;
  logic             loop_done;
  logic [7:0]       loop_code;
  logic [15:0]      loop_power;

  bmrx_input_stage u_input (
    .clk        (clk_detect),
    .rst        (rst),
    .conv_data  (conv_data),
    .conv_valid (conv_valid),
    .tag_wake   (tag_wake),
    .tag_start  (tag_start),
    .tag_last   (tag_last),
    .tag_in     (tag_in),
    .word_data  (word_data),
    .word_wake  (word_wake),
    .word_start (word_start),
    .word_last  (word_last),
    .word_in    (word_in),
    .tr_data    (tr_data)
  );

  bmrx_power u_power (
    .clk           (clk_detect),
    .word_data     (word_data),
    .partial_power (partial_power)
  );

  bmrx_detector #(
    .NUM_WINDOWS (NUM_WINDOWS)
  ) u_detector (
    .clk              (clk_detect),
    .rst              (rst),
    .partial_power    (partial_power),
    .word_wake        (word_wake),
    .word_start       (word_start),
    .word_last        (word_last),
    .word_in          (word_in),
    .tag_wake         (tag_wake),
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
    .wr_addr          (wr_addr),
    .loop_done        (loop_done),
    .loop_code        (loop_code),
    .loop_power       (loop_power),
    .loop_start       (loop_start),
    .loop_present     (loop_present),
    .loop_live        (loop_live),
    .loop_key         (loop_key),
    .loop_sum         (loop_sum),
    .seed_code        (seed_code),
    .seed_power       (seed_power),
    .settle           (settle),
    .deadband         (deadband),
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
    .mk_end_key       (mk_end_key)
  );

  bmrx_gain_loop u_loop (
    .clk            (clk_gain),
    .rst            (rst),
    .onset_q        (onset_q),
    .onset_key      (mk_start_key),
    .seed_code      (seed_code),
    .seed_power     (seed_power),
    .settle         (settle),
    .deadband       (deadband),
    .target         (cfg_target),
    .word_start     (loop_start),
    .word_present   (loop_present),
    .word_live      (loop_live),
    .word_key       (loop_key),
    .interval_power (loop_sum),
    .loop_done      (loop_done),
    .loop_code      (loop_code),
    .loop_power     (loop_power),
    .cq_push        (cq_push),
    .cq_key         (cq_key),
    .cq_code        (cq_code)
  );

endmodule
