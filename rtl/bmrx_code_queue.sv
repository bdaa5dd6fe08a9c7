module bmrx_code_queue (
  input  logic       clk,
  input  logic       rst,
  input  logic       cq_push,
  input  logic [7:0] cq_key,
  input  logic [7:0] cq_code,
  input  logic [7:0] data_address,
  output logic [7:0] apply_code,
  output logic       pending
);

  localparam int DEPTH = 40;

  logic [7:0] keys [DEPTH];
  logic [7:0] codes [DEPTH];
  logic [5:0] head;
  logic [5:0] tail;
  logic [5:0] count;
  logic [5:0] count_next;
  logic       reached;

  assign reached = (count != 0) && (keys[head] == data_address);
  assign count_next = count + {5'd0, cq_push} - {5'd0, reached};
  assign pending = (count_next != 0);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      count <= count_next;
      if (cq_push) begin
        tail <= (tail == 6'(DEPTH - 1)) ? 6'd0 : tail + 6'd1;
      end
      if (reached) begin
        head <= (head == 6'(DEPTH - 1)) ? 6'd0 : head + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cq_push) begin
      keys[tail] <= cq_key;
      codes[tail] <= cq_code;
    end
  end

  always_ff @(posedge clk) begin
    if (reached) begin
      apply_code <= codes[head];
    end
  end

  // keys in address order from the read side
  logic [5:0] last;

  assign last = (tail == 6'd0) ? 6'(DEPTH - 1) : tail - 6'd1;

  a_no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) cq_push |-> (count != 6'(DEPTH)) || reached);
  a_key_order: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (cq_push && count != 0) |-> (8'(cq_key - data_address) > 8'(keys[last] - data_address)));

endmodule
