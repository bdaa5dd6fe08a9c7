module bmrx_marker_queue (
  input  logic       clk,
  input  logic       rst,
  input  logic       start_push,
  input  logic [7:0] start_key,
  input  logic [4:0] phase,
  input  logic [7:0] source,
  input  logic       end_push,
  input  logic [7:0] end_key,
  input  logic [7:0] read_address,
  output logic       word_valid,
  output logic       word_start,
  output logic       word_end,
  output logic       pending,
  output logic [4:0] burst_phase,
  output logic [7:0] burst_source
);

  logic [7:0] start_keys [8];
  logic [7:0] end_keys [8];
  logic [7:0] end_known;
  logic [4:0] phases [8];
  logic [7:0] sources [8];

  logic [2:0] head;
  logic [2:0] tail;
  logic [3:0] count;
  logic [3:0] count_next;
  logic       in_burst;
  logic       end_update;
  logic [2:0] newest;

  // match at the read address
  assign word_start = (count != 0) && !in_burst && (start_keys[head] == read_address);
  assign word_valid = word_start || in_burst;
  assign word_end = word_valid && end_known[head] && (end_keys[head] == read_address);

  assign count_next = count + {3'd0, start_push} - {3'd0, word_end};
  assign pending = (count_next != 0);

  // end key goes to the newest burst
  assign end_update = end_push && !start_push;
  assign newest = tail - 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      in_burst <= 1'b0;
    end else begin
      count <= count_next;
      in_burst <= word_valid && !word_end;
      if (start_push) begin
        tail <= tail + 3'd1;
      end
      if (word_end) begin
        head <= head + 3'd1;
      end
    end
  end

  // queue entries
  always_ff @(posedge clk) begin
    if (start_push) begin
      start_keys[tail] <= start_key;
      phases[tail] <= phase;
      sources[tail] <= source;
      end_keys[tail] <= end_key;
      end_known[tail] <= end_push;
    end
    if (end_update) begin
      end_keys[newest] <= end_key;
      end_known[newest] <= 1'b1;
    end
  end

  // held for the burst at the read side
  always_ff @(posedge clk) begin
    if (word_start) begin
      burst_phase <= phases[head];
      burst_source <= sources[head];
    end
  end

  a_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) start_push |-> (count != 8) || word_end);
  a_end_after_start: assert property (@(posedge clk) disable iff (rst !== 1'b0) end_update |-> (count != 0));

endmodule
