module bmrx_gain_loop (
  input  logic        clk,
  input  logic        rst,
  input  logic        onset_q,
  input  logic [7:0]  onset_key,
  input  logic [7:0]  seed_code,
  input  logic [15:0] seed_power,
  input  logic [2:0]  settle,
  input  logic [2:0]  deadband,
  input  logic [19:0] target,
  input  logic        word_start,
  input  logic        word_present,
  input  logic        word_live,
  input  logic [7:0]  word_key,
  input  logic [22:0] interval_power,
  output logic        loop_done,
  output logic [7:0]  loop_code,
  output logic [15:0] loop_power,
  output logic        cq_push,
  output logic [7:0]  cq_key,
  output logic [7:0]  cq_code
);

  logic [3:0] exponent;
  logic [3:0] mantissa;

  assign exponent = loop_code[7:4];
  assign mantissa = loop_code[3:0];

  // intervals of eight words from the first loop word
  logic [2:0] position;
  logic [2:0] position_now;
  logic       all_present;
  logic       all_present_now;
  logic       interval_last;
  logic [7:0] next_key;
  logic       next_live;

  assign position_now = word_start ? 3'd0 : position;
  assign all_present_now = ((position_now == 3'd0) || all_present) && word_present;
  assign interval_last = (position_now == 3'd7);

  always_ff @(posedge clk) begin
    position <= position_now + 3'd1;
    all_present <= all_present_now;
    if (position_now == 3'd0) begin
      next_key <= word_key;
      next_live <= word_live;
    end
  end

  // corrected power, S * m * m * 2^(2x), against the band times 2^18
  logic [26:0] sum_m;
  logic [42:0] corrected;
  logic [41:0] upper_limit;
  logic [41:0] lower_limit;
  logic [15:0] power_field;
  logic        evaluate_1;
  logic        evaluate_2;
  logic        interval_1;
  logic        interval_2;
  logic [3:0]  left_shift;
  logic [4:0]  right_shift;
  logic [22:0] target8;
  logic [22:0] band;
  logic [23:0] upper_band;
  logic [22:0] lower_band;
  logic [30:0] sum_mm;

  assign left_shift = (exponent >= 4'd9) ? 4'({exponent - 4'd9, 1'b0}) : 4'd0;
  assign right_shift = (exponent < 4'd9) ? 5'({4'd9 - exponent, 1'b0}) : 5'd0;
  assign target8 = {target, 3'd0};
  assign band = target8 >> deadband;
  assign upper_band = 24'(target8) + 24'(band);
  assign lower_band = target8 - band;
  assign sum_mm = (mantissa[0] ? 31'(sum_m) : 31'd0)
                + (mantissa[1] ? {3'd0, sum_m, 1'b0} : 31'd0)
                + (mantissa[2] ? {2'd0, sum_m, 2'd0} : 31'd0)
                + (mantissa[3] ? {1'd0, sum_m, 3'd0} : 31'd0);

  always_ff @(posedge clk) begin
    if (interval_last) begin
      sum_m <= (mantissa[0] ? 27'(interval_power) : 27'd0)
             + (mantissa[1] ? {3'd0, interval_power, 1'b0} : 27'd0)
             + (mantissa[2] ? {2'd0, interval_power, 2'd0} : 27'd0)
             + (mantissa[3] ? {1'd0, interval_power, 3'd0} : 27'd0);
      evaluate_1 <= all_present_now && word_live;
      power_field <= interval_power[22] ? 16'hffff : interval_power[21:6];
    end
    corrected <= 43'(sum_mm) << left_shift;
    upper_limit <= 42'(upper_band) << right_shift;
    lower_limit <= 42'(lower_band) << right_shift;
    evaluate_2 <= evaluate_1;
  end

  // code step
  logic       step_down;
  logic       step_up;
  logic [7:0] stepped;
  logic [7:0] code_next;

  assign step_down = (corrected > 43'(upper_limit));
  assign step_up = (corrected < 43'(lower_limit));

  always_comb begin
    stepped = loop_code;
    if (step_down) begin
      if (mantissa > 4'd8) begin
        stepped = {exponent, mantissa - 4'd1};
      end else if (exponent != 4'd0) begin
        stepped = {exponent - 4'd1, 4'd15};
      end else if (mantissa != 4'd0) begin
        stepped = {4'd0, mantissa - 4'd1};
      end
    end else if (step_up) begin
      if (mantissa != 4'd15) begin
        stepped = {exponent, mantissa + 4'd1};
      end else if (exponent != 4'd15) begin
        stepped = {exponent + 4'd1, 4'd8};
      end
    end
  end

  assign code_next = (interval_2 && evaluate_2) ? stepped : loop_code;

  // loop control and code queue pushes
  logic       running;
  logic       started;
  logic       end_seen;
  logic       first_pushed;
  logic [2:0] remaining;
  logic       push_first;
  logic       push_next;

  assign push_first = !first_pushed && ((interval_2 && (remaining == 3'd1)) || end_seen);
  assign push_next = first_pushed && interval_2 && (remaining == 3'd0) && next_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      started <= 1'b0;
      loop_done <= 1'b1;
      end_seen <= 1'b0;
      first_pushed <= 1'b0;
      interval_1 <= 1'b0;
      interval_2 <= 1'b0;
      cq_push <= 1'b0;
    end else if (onset_q) begin
      running <= word_live;
      started <= word_start;
      loop_done <= !word_live;
      end_seen <= 1'b0;
      first_pushed <= (settle == 3'd0) || !word_live;
      interval_1 <= 1'b0;
      interval_2 <= 1'b0;
      cq_push <= (settle == 3'd0) || !word_live;
    end else begin
      started <= started || word_start;
      end_seen <= running && !word_live;
      interval_1 <= running && started && interval_last;
      interval_2 <= running && interval_1;
      cq_push <= running && (push_first || push_next);
      if (running && push_first) begin
        first_pushed <= 1'b1;
      end
      if (running && end_seen) begin
        running <= 1'b0;
        loop_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (onset_q) begin
      loop_code <= seed_code;
      loop_power <= seed_power;
      remaining <= settle;
      cq_key <= onset_key;
      cq_code <= seed_code;
    end else if (running) begin
      loop_code <= code_next;
      if (interval_2 && evaluate_2) begin
        loop_power <= power_field;
      end
      if (interval_2 && (remaining != 3'd0)) begin
        remaining <= remaining - 3'd1;
      end
      if (push_first || push_next) begin
        cq_key <= push_first ? onset_key : next_key;
        cq_code <= code_next;
      end
    end
  end

  // pushes in write address order
  a_key_order: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    running && !onset_q && push_next |-> ((next_key - cq_key) inside {[8'd1 : 8'd127]}));

endmodule
