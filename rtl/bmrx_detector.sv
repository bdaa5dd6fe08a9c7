module bmrx_detector #(
  parameter int NUM_WINDOWS = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0][18:0] partial_power,
  input  logic             word_wake,
  input  logic             word_start,
  input  logic             word_last,
  input  logic             word_in,
  input  logic             tag_wake,
  input  logic [7:0]       slot_src,
  input  logic [7:0]       slot_seed_code,
  input  logic [15:0]      slot_seed_power,
  input  logic             slot_seed_valid,
  input  logic [23:0]      cfg_floor,
  input  logic [2:0]       cfg_floor_margin,
  input  logic [3:0]       cfg_thr_shift,
  input  logic [7:0]       cfg_quiet,
  input  logic [2:0]       cfg_settle,
  input  logic [2:0]       cfg_deadband,
  input  logic [7:0]       wr_addr,
  input  logic             loop_done,
  input  logic [7:0]       loop_code,
  input  logic [15:0]      loop_power,
  output logic             loop_start,
  output logic             loop_present,
  output logic             loop_live,
  output logic [7:0]       loop_key,
  output logic [22:0]      loop_sum,
  output logic [7:0]       seed_code,
  output logic [15:0]      seed_power,
  output logic [2:0]       settle,
  output logic [2:0]       deadband,
  output logic             onset_q,
  output logic             front_busy,
  output logic             floor_update,
  output logic [23:0]      floor_value,
  output logic             wb_req,
  output logic [7:0]       wb_src,
  output logic [63:0]      wb_entry,
  output logic             burst_detected,
  output logic             mk_start_push,
  output logic [7:0]       mk_start_key,
  output logic [4:0]       mk_phase,
  output logic [7:0]       mk_src,
  output logic             mk_end_push,
  output logic [7:0]       mk_end_key
);

  localparam int LONG_WIDTH = NUM_WINDOWS + 20;

  // slot parameters, latched at the wake
  logic [7:0]  source;
  logic [23:0] floor_level;
  logic [2:0]  floor_margin;
  logic [3:0]  thr_shift;
  logic [7:0]  quiet;

  always_ff @(posedge clk) begin
    if (tag_wake) begin
      source <= slot_src;
      seed_code <= slot_seed_code;
      seed_power <= slot_seed_valid ? slot_seed_power : 16'd0;
      floor_level <= cfg_floor;
      floor_margin <= cfg_floor_margin;
      thr_shift <= cfg_thr_shift;
      quiet <= cfg_quiet;
      settle <= cfg_settle;
      deadband <= cfg_deadband;
    end
  end

  assign mk_src = source;
  assign wb_src = source;

  // thresholds per window
  logic [NUM_WINDOWS-1:0][23:0] threshold;
  logic [19:0]                  power_part;

  always_ff @(posedge clk) begin
    power_part <= 20'({seed_power, 4'd0} >> thr_shift);
  end

  for (genvar w = 0; w < NUM_WINDOWS; w++) begin : g_threshold
    localparam int WIDTH = 21 + w;

    logic [31:0]      floor_sum;
    logic [WIDTH-1:0] floor_part;

    assign floor_sum = (32'(floor_level) << w) + (32'(floor_level) << floor_margin);

    always_ff @(posedge clk) begin
      floor_part <= (|floor_sum[31:WIDTH]) ? '1 : floor_sum[WIDTH-1:0];
      threshold[w] <= 24'((floor_part > WIDTH'(power_part)) ? floor_part : WIDTH'(power_part));
    end
  end

  // word tags by cycle offset
  logic [11:1] wake_at;
  logic [11:1] in_at;
  logic [6:1]  start_at;
  logic [7:1]  last_at;

  assign wake_at[1] = word_wake;
  assign in_at[1] = word_in;
  assign start_at[1] = word_start;
  assign last_at[1] = word_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      wake_at[11:2] <= '0;
      in_at[11:2] <= '0;
      start_at[6:2] <= '0;
      last_at[7:2] <= '0;
    end else begin
      wake_at[11:2] <= wake_at[10:1];
      in_at[11:2] <= in_at[10:1];
      start_at[6:2] <= start_at[5:1];
      last_at[7:2] <= last_at[6:1];
    end
  end

  // window energies
  logic [7:0]            detect;
  logic                  present;
  logic [7:0][20:0]      short_energy;
  logic [LONG_WIDTH-1:0] long_energy;
  logic                  lead_full;

  bmrx_det_energy #(
    .NUM_WINDOWS (NUM_WINDOWS)
  ) u_energy (
    .clk            (clk),
    .partial_power  (partial_power),
    .prefix_wake    (wake_at[4]),
    .energy_wake    (wake_at[5]),
    .threshold      (threshold),
    .detect         (detect),
    .present        (present),
    .short_energy   (short_energy),
    .long_energy    (long_energy),
    .lead_full      (lead_full),
    .interval_power (loop_sum)
  );

  // key of the word in the word stage
  always_ff @(posedge clk) begin
    loop_key <= wr_addr - 8'd4;
  end

  // word stage
  logic       active;
  logic [2:0] first_phase;
  logic       found;
  logic       found_now;
  logic       open_now;
  logic       first_now;
  logic       quiet_hit;
  logic       end_now;
  logic [7:0] quiet_count;
  logic [7:0] detect_step;
  logic [2:0] detect_phase;
  logic [7:0] detect_key;
  logic       detect_wake;

  assign active = |detect;

  always_comb begin
    first_phase = '0;
    for (int k = 7; k >= 0; k--) begin
      if (detect[k]) begin
        first_phase = 3'(k);
      end
    end
  end

  assign found_now = found && !wake_at[7];
  assign open_now = loop_live && !wake_at[7];
  assign first_now = !found_now && in_at[7] && active;
  assign quiet_hit = open_now && !active && (quiet != 8'd0) && (quiet_count == quiet - 8'd1);
  assign end_now = (open_now || first_now) && (last_at[7] || quiet_hit);
  assign loop_present = present;
  assign loop_start = detect_step[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      found <= 1'b0;
      loop_live <= 1'b0;
      detect_step <= '0;
    end else begin
      found <= found_now || first_now;
      loop_live <= (open_now || first_now) && !end_now;
      detect_step <= {detect_step[6:0], first_now};
    end
  end

  always_ff @(posedge clk) begin
    if (open_now && active) begin
      quiet_count <= '0;
    end else if (open_now) begin
      quiet_count <= quiet_count + 8'd1;
    end else begin
      quiet_count <= '0;
    end
    if (first_now) begin
      detect_phase <= first_phase;
      detect_key <= loop_key;
      detect_wake <= wake_at[7];
    end
  end

  // onset placement
  bmrx_det_onset #(
    .NUM_WINDOWS (NUM_WINDOWS)
  ) u_onset (
    .clk          (clk),
    .rst          (rst),
    .short_energy (short_energy),
    .floor_level  (floor_level),
    .search_wake  (wake_at[11]),
    .search_in    (in_at[11]),
    .range_in     (in_at[9]),
    .more_in      (in_at[8]),
    .word_key     (loop_key - 8'd4),
    .detect_step  (detect_step[5:3]),
    .detect_phase (detect_phase),
    .detect_key   (detect_key),
    .detect_wake  (detect_wake),
    .onset_q      (onset_q),
    .start_push   (mk_start_push),
    .start_key    (mk_start_key),
    .onset_phase  (mk_phase)
  );

  assign burst_detected = mk_start_push;

  // burst end marker, one cycle after the start at the earliest
  logic       end_pending;
  logic       start_done;
  logic [7:0] end_key;
  logic       end_early;
  logic       end_fire;

  assign end_fire = end_pending && (start_done || mk_start_push);

  always_ff @(posedge clk) begin
    if (rst) begin
      end_pending <= 1'b0;
      start_done <= 1'b0;
      mk_end_push <= 1'b0;
    end else begin
      end_pending <= (end_pending && !end_fire && !wake_at[7]) || end_now;
      start_done <= (start_done && !wake_at[7]) || mk_start_push;
      mk_end_push <= end_fire;
    end
  end

  // a burst that ends in the word after its detection can have its onset one word later
  always_ff @(posedge clk) begin
    if (end_now) begin
      end_key <= loop_key;
      end_early <= detect_step[0];
    end
    if (end_fire) begin
      mk_end_key <= (end_early && (mk_start_key == end_key + 8'd1)) ? mk_start_key : end_key;
    end
  end

  a_end_after_start: assert property (@(posedge clk) disable iff (rst !== 1'b0) mk_end_push |-> start_done);

  // floor at the slot start
  logic lead_full_d;

  always_ff @(posedge clk) begin
    lead_full_d <= lead_full;
    if (start_at[5]) begin
      floor_value <= 24'(long_energy >> (NUM_WINDOWS - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      floor_update <= 1'b0;
    end else begin
      floor_update <= in_at[7] && start_at[6] && lead_full_d && !found_now && !active;
    end
  end

  // write-back and busy
  logic wb_due;
  logic wb_fire;

  assign wb_fire = wb_due && (!found || (start_done && loop_done));

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_due <= 1'b0;
      wb_req <= 1'b0;
      front_busy <= 1'b0;
    end else begin
      wb_due <= (wb_due && !wb_fire) || (in_at[7] && last_at[7]);
      wb_req <= wb_fire;
      front_busy <= (found && !start_done) || (start_done && !loop_done) || wb_due;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_fire) begin
      wb_entry <= found ? {31'd0, 1'b1, 3'd0, mk_phase, loop_power, loop_code} : 64'd0;
    end
  end

endmodule
