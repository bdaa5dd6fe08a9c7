module bmrx_det_onset #(
  parameter int NUM_WINDOWS = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0][20:0] short_energy,
  input  logic [23:0]      floor_level,
  input  logic             search_wake,
  input  logic             search_in,
  input  logic             range_in,
  input  logic             more_in,
  input  logic [7:0]       word_key,
  input  logic [2:0]       detect_step,
  input  logic [2:0]       detect_phase,
  input  logic [7:0]       detect_key,
  input  logic             detect_wake,
  output logic             onset_q,
  output logic             start_push,
  output logic [7:0]       start_key,
  output logic [4:0]       onset_phase
);

  localparam int DEPTH = 2 << (NUM_WINDOWS - 1);
  localparam int AGE_WIDTH = $clog2(DEPTH + 1);

  logic [7:0][20:0] energy_d1;
  logic [7:0][20:0] energy_d2;
  logic [7:0][20:0] energy_d3;
  logic [17:0]      energy_d4;
  logic [7:0][24:0] later_sum;
  logic [7:0][17:0] slope;
  logic [7:0][25:0] excess;
  logic [7:0]       half;
  logic [7:0][1:0]  quarter;

  // short window up to three words back
  always_ff @(posedge clk) begin
    energy_d1 <= short_energy;
    energy_d2 <= energy_d1;
    energy_d3 <= energy_d2;
    energy_d4 <= energy_d3[7][17:0];
  end

  // level sixteen samples later
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      later_sum[k] <= 25'(short_energy[k]) + 25'(floor_level);
    end
  end

  // excess of twice the level over the later level, and slope
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      excess[k] <= {4'd0, energy_d3[k], 1'b0} - {1'b0, later_sum[k]};
      if (k == 0) begin
        slope[k] <= energy_d3[0][17:0] - energy_d4;
      end else begin
        slope[k] <= 18'(energy_d3[k] - energy_d3[k - 1]);
      end
    end
  end

  // half-value test and quarter count
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      logic signed [27:0] twice;
      logic signed [27:0] once;
      logic signed [27:0] slope_x1;
      logic signed [27:0] slope_x2;

      twice = {excess[k][25], excess[k], 1'b0};
      once = {{2{excess[k][25]}}, excess[k]};
      slope_x1 = {{10{slope[k][17]}}, slope[k]};
      slope_x2 = {{9{slope[k][17]}}, slope[k], 1'b0};
      half[k] <= !excess[k][25];
      quarter[k] <= 2'(twice >= slope_x1) + 2'(once >= slope_x1) + 2'(twice - slope_x2 >= slope_x1);
    end
  end

  // last rising crossing in the search range
  logic [7:0]           rise;
  logic                 any_rise;
  logic [2:0]           rise_phase;
  logic                 previous_half;
  logic                 decided;
  logic                 decided_now;
  logic                 in_range;
  logic                 final_word;
  logic                 cand_valid;
  logic [2:0]           cand_phase;
  logic [1:0]           cand_quarter;
  logic [7:0]           cand_key;
  logic                 cand_wake;
  logic [AGE_WIDTH-1:0] cand_age;
  logic                 decide;

  assign decided_now = decided && !search_wake;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic allowed;
      logic prior;

      allowed = search_in && range_in && !decided_now;
      if (k == 0 && search_wake) begin
        allowed = 1'b0;
      end
      if (detect_step[2] && 3'(k) > detect_phase) begin
        allowed = 1'b0;
      end
      prior = (k == 0) ? previous_half : half[k - 1];
      rise[k] = half[k] && !prior && allowed;
    end
  end

  always_comb begin
    rise_phase = '0;
    for (int k = 0; k < 8; k++) begin
      if (rise[k]) begin
        rise_phase = 3'(k);
      end
    end
  end

  assign any_rise = |rise;
  assign in_range = (cand_age < AGE_WIDTH'(DEPTH - 1)) || ((cand_age == AGE_WIDTH'(DEPTH - 1)) && (cand_phase >= detect_phase));
  assign final_word = !decided_now && (detect_step[2] || ((detect_step[0] || detect_step[1]) && !more_in));

  always_ff @(posedge clk) begin
    previous_half <= half[7];
    if (any_rise) begin
      cand_phase <= rise_phase;
      cand_quarter <= quarter[rise_phase];
      cand_key <= word_key;
      cand_wake <= search_wake;
      cand_age <= '0;
    end else if (cand_age != AGE_WIDTH'(DEPTH)) begin
      cand_age <= cand_age + AGE_WIDTH'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
      decided <= 1'b0;
      decide <= 1'b0;
    end else begin
      if (any_rise) begin
        cand_valid <= 1'b1;
      end else if (!decided_now) begin
        cand_valid <= cand_valid && !search_wake && !(detect_step[0] && !in_range);
      end
      decided <= decided_now || final_word;
      decide <= final_word;
    end
  end

  // onset position from the crossing
  logic [2:0] pick_phase;
  logic [1:0] pick_quarter;
  logic [7:0] pick_key;
  logic       pick_wake;
  logic [5:0] offset;
  logic       before_word;

  assign pick_phase = cand_valid ? cand_phase : detect_phase;
  assign pick_quarter = cand_valid ? cand_quarter : 2'd0;
  assign pick_key = cand_valid ? cand_key : detect_key;
  assign pick_wake = cand_valid ? cand_wake : detect_wake;
  assign offset = {1'b0, pick_phase, 2'b00} - 6'd28 - {4'd0, pick_quarter};
  assign before_word = offset[5];

  // the gate enable has its own register because it is due early at the clock gates
  always_ff @(posedge clk) begin
    if (rst) begin
      onset_q <= 1'b0;
      start_push <= 1'b0;
    end else begin
      onset_q <= decide;
      start_push <= decide;
    end
  end

  // clamped to the wake word
  always_ff @(posedge clk) begin
    if (decide) begin
      start_key <= (before_word && !pick_wake) ? pick_key - 8'd1 : pick_key;
      onset_phase <= (before_word && pick_wake) ? 5'd0 : offset[4:0];
    end
  end

endmodule
