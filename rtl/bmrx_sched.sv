module bmrx_sched (
  input  logic        clk,
  input  logic        rst,
  output logic [15:0] timer,

  // descriptor fifo head
  input  logic        head_valid,
  input  logic [31:0] head_data,
  output logic        pop,
  input  logic        cache_clearing,

  // seed read
  output logic        seed_req,
  output logic [7:0]  seed_src,
  input  logic        seed_grant,
  input  logic        seed_valid,
  input  logic [63:0] seed_entry,

  // configuration
  input  logic [7:0]  wake_lead,
  input  logic [23:0] floor_level,
  input  logic [2:0]  floor_margin,
  input  logic [3:0]  thr_shift,
  input  logic [7:0]  quiet,
  input  logic [2:0]  settle,
  input  logic [2:0]  deadband,
  input  logic [7:0]  default_gain,

  // word tags and slot parameters
  output logic        tag_wake,
  output logic        tag_start,
  output logic        tag_last,
  output logic        tag_in,
  output logic [7:0]  slot_src,
  output logic [7:0]  slot_seed_code,
  output logic [15:0] slot_seed_power,
  output logic        slot_seed_valid,
  output logic [23:0] cfg_floor,
  output logic [2:0]  cfg_floor_margin,
  output logic [3:0]  cfg_thr_shift,
  output logic [7:0]  cfg_quiet,
  output logic [2:0]  cfg_settle,
  output logic [2:0]  cfg_deadband,

  // gating and status
  output logic        detect_window,
  output logic        late_drop,
  output logic        slot_active,
  output logic        next_valid
);

  localparam logic [4:0] DRAIN_CYCLES = 5'd24;

  typedef enum logic [1:0] {
    NEXT_EMPTY,
    NEXT_WAITING,
    NEXT_WAKING
  } next_state_t;

  next_state_t next_state;

  // descriptor fields
  logic [7:0]  desc_len;
  logic [15:0] desc_start;
  logic [7:0]  desc_src;
  logic [15:0] desc_end;
  logic        take;
  logic        take_drop;

  // next slot
  logic [7:0]  next_src;
  logic [15:0] next_start_m1;
  logic [15:0] next_start_m3;
  logic [15:0] next_last_m1;
  logic [15:0] next_gap_m3;

  // wake word less three
  logic [15:0] lead_m3;
  logic [7:0]  next_lead;
  logic [15:0] gap_m3;
  logic        have_prev;
  logic [15:0] gap_over_lead;
  logic [15:0] wake_m3;
  logic [1:0]  wake_age;
  logic        seed_due;

  // current slot
  logic [7:0]  cur_src;
  logic [15:0] cur_start_m1;
  logic [15:0] cur_last_m1;
  logic [15:0] cur_gap_m3;
  logic        last_reachable;
  logic        wake_fire;
  logic        empty_drop;
  logic        tag_armed;
  logic        tag_in_next;
  logic [4:0]  drain;
  logic [4:0]  drain_next;

  // slot timer
  always_ff @(posedge clk) begin
    if (rst) begin
      timer <= '0;
    end else begin
      timer <= timer + 16'd1;
    end
  end

  // descriptor take
  assign desc_len = head_data[31:24];
  assign desc_start = head_data[23:8];
  assign desc_src = head_data[7:0];
  assign desc_end = desc_start + {4'h0, desc_len, 4'h0};

  assign take = (next_state == NEXT_EMPTY) && head_valid && !cache_clearing;
  assign take_drop = take && (desc_len == 8'd0 || 16'(timer - desc_start) < 16'h8000);
  assign pop = take;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_src <= '0;
      next_start_m1 <= '0;
      next_start_m3 <= '0;
      next_last_m1 <= '0;
      next_gap_m3 <= '0;
      next_lead <= '0;
    end else if (take && !take_drop) begin
      next_src <= desc_src;
      next_start_m1 <= desc_start - 16'd1;
      next_start_m3 <= desc_start - 16'd3;
      next_last_m1 <= desc_end - 16'd2;
      next_gap_m3 <= desc_end + 16'd21;
      next_lead <= wake_lead;
    end
  end

  // wake word, two register stages behind the next slot
  assign gap_over_lead = gap_m3 - lead_m3;

  always_ff @(posedge clk) begin
    if (rst) begin
      lead_m3 <= '0;
      wake_m3 <= '0;
    end else begin
      lead_m3 <= next_start_m3 - {8'h00, next_lead};
      if (have_prev && !gap_over_lead[15] && gap_over_lead != 16'd0) begin
        wake_m3 <= gap_m3;
      end else begin
        wake_m3 <= lead_m3;
      end
    end
  end

  assign seed_due = (next_state == NEXT_WAITING) && (wake_age == 2'd2) && 16'(timer - wake_m3) < 16'h8000;
  assign seed_src = next_src;

  // a slot that cannot reach its last word after the wake is dropped
  assign last_reachable = 16'(cur_last_m1 - timer) < 16'h8000;
  assign wake_fire = seed_valid && last_reachable;
  assign empty_drop = seed_valid && !last_reachable;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_state <= NEXT_EMPTY;
      wake_age <= '0;
      seed_req <= 1'b0;
      have_prev <= 1'b0;
      gap_m3 <= '0;
      late_drop <= 1'b0;
    end else begin
      late_drop <= take_drop || empty_drop;
      if (wake_age != 2'd2) begin
        wake_age <= wake_age + 2'd1;
      end
      if (seed_grant) begin
        seed_req <= 1'b0;
      end
      if (wake_fire) begin
        have_prev <= 1'b1;
        gap_m3 <= cur_gap_m3;
      end
      unique case (next_state)
        NEXT_EMPTY: begin
          if (take && !take_drop) begin
            next_state <= NEXT_WAITING;
            wake_age <= '0;
          end
        end
        NEXT_WAITING: begin
          if (seed_due) begin
            next_state <= NEXT_WAKING;
            seed_req <= 1'b1;
          end
        end
        NEXT_WAKING: begin
          if (tag_wake || empty_drop) begin
            next_state <= NEXT_EMPTY;
          end
        end
        default: next_state <= NEXT_EMPTY;
      endcase
    end
  end

  // current slot, loaded when its seed read is served
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_src <= '0;
      cur_start_m1 <= '0;
      cur_last_m1 <= '0;
      cur_gap_m3 <= '0;
    end else if (seed_grant) begin
      cur_src <= next_src;
      cur_start_m1 <= next_start_m1;
      cur_last_m1 <= next_last_m1;
      cur_gap_m3 <= next_gap_m3;
    end
  end

  // word tags, each high in the timer cycle it names
  assign tag_armed = wake_fire || tag_in;
  assign tag_in_next = wake_fire || (tag_in && !tag_last);
  assign drain_next = tag_last ? DRAIN_CYCLES : (drain != 5'd0 ? drain - 5'd1 : 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_wake <= 1'b0;
      tag_start <= 1'b0;
      tag_last <= 1'b0;
      tag_in <= 1'b0;
      drain <= '0;
      detect_window <= 1'b0;
    end else begin
      tag_wake <= wake_fire;
      tag_start <= tag_armed && (timer == cur_start_m1);
      tag_last <= tag_armed && (timer == cur_last_m1);
      tag_in <= tag_in_next;
      drain <= drain_next;
      detect_window <= tag_in_next || (drain_next != 5'd0);
    end
  end

  // slot parameters, latched in the cycle before the wake
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_src <= '0;
      slot_seed_code <= '0;
      slot_seed_power <= '0;
      slot_seed_valid <= 1'b0;
      cfg_floor <= '0;
      cfg_floor_margin <= '0;
      cfg_thr_shift <= '0;
      cfg_quiet <= '0;
      cfg_settle <= '0;
      cfg_deadband <= '0;
    end else if (wake_fire) begin
      slot_src <= cur_src;
      slot_seed_valid <= seed_entry[32];
      slot_seed_code <= seed_entry[32] ? seed_entry[7:0] : default_gain;
      slot_seed_power <= seed_entry[32] ? seed_entry[23:8] : 16'd0;
      cfg_floor <= floor_level;
      cfg_floor_margin <= floor_margin;
      cfg_thr_shift <= thr_shift;
      cfg_quiet <= quiet;
      cfg_settle <= settle;
      cfg_deadband <= deadband;
    end
  end

  assign slot_active = tag_in;

  logic unused_entry;

  assign unused_entry = ^{seed_entry[63:33], seed_entry[31:24]};
  assign next_valid = (next_state != NEXT_EMPTY);

endmodule
