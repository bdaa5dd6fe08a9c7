module bmrx_replay (
  input  logic         clk,
  input  logic         rst,
  input  logic [255:0] tr_data,
  output logic [7:0]   wr_addr,
  input  logic         mk_start_push,
  input  logic [7:0]   mk_start_key,
  input  logic [4:0]   mk_phase,
  input  logic [7:0]   mk_src,
  input  logic         mk_end_push,
  input  logic [7:0]   mk_end_key,
  input  logic [7:0]   cfg_delay,
  output logic [7:0]   delay_active,
  output logic         replay_busy,
  output logic [7:0]   data_address,
  output logic         read_valid,
  output logic [255:0] read_data,
  output logic         word_valid,
  output logic         word_start,
  output logic         word_end,
  output logic [4:0]   burst_phase,
  output logic [7:0]   burst_source
);

  logic [7:0]  rd_addr;
  logic        delay_load;
  logic [7:0]  delay_next;
  logic        match_valid;
  logic        match_start;
  logic        match_end;
  logic        markers_pending;
  logic        read_start;
  logic        read_end;
  logic [63:0] bank_data [4][2];

  // addresses and delay
  assign delay_load = !replay_busy && !mk_start_push && !mk_end_push;
  assign delay_next = delay_load ? cfg_delay : delay_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_addr <= 8'd0;
      rd_addr <= 8'd128;
      delay_active <= 8'd128;
    end else begin
      wr_addr <= wr_addr + 8'd1;
      rd_addr <= wr_addr + 8'd1 - delay_next;
      delay_active <= delay_next;
    end
  end

  always_ff @(posedge clk) begin
    data_address <= rd_addr;
  end

  bmrx_marker_queue u_markers (
    .clk          (clk),
    .rst          (rst),
    .start_push   (mk_start_push),
    .start_key    (mk_start_key),
    .phase        (mk_phase),
    .source       (mk_src),
    .end_push     (mk_end_push),
    .end_key      (mk_end_key),
    .read_address (rd_addr),
    .word_valid   (match_valid),
    .word_start   (match_start),
    .word_end     (match_end),
    .pending      (markers_pending),
    .burst_phase  (burst_phase),
    .burst_source (burst_source)
  );

  // marks beside the read
  // busy stays up until the end word's marks reach the read-data stage, so a
  // stopped clock never leaves a stale mark behind
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_start <= 1'b0;
      read_end <= 1'b0;
      word_valid <= 1'b0;
      word_start <= 1'b0;
      word_end <= 1'b0;
      replay_busy <= 1'b0;
    end else begin
      read_valid <= match_valid;
      read_start <= match_start;
      read_end <= match_end;
      word_valid <= read_valid;
      word_start <= read_start;
      word_end <= read_end;
      replay_busy <= markers_pending || match_valid || read_valid;
    end
  end

  // banks
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic [63:0] write_slice;

    assign write_slice = {tr_data[192 + 16*s +: 16], tr_data[128 + 16*s +: 16],
                          tr_data[64 + 16*s +: 16], tr_data[16*s +: 16]};

    for (genvar h = 0; h < 2; h++) begin : g_half
      bmrx_regfile_128x64 u_bank (
        .clk           (clk),
        .read_enable   (rd_addr[7] == 1'(h)),
        .read_address  (rd_addr[6:0]),
        .read_data     (bank_data[s][h]),
        .write_enable  (wr_addr[7] == 1'(h)),
        .write_address (wr_addr[6:0]),
        .write_data    (write_slice)
      );
    end

    // read-data registers
    always_ff @(posedge clk) begin
      for (int c = 0; c < 4; c++) begin
        read_data[64*c + 16*s +: 16] <= bank_data[s][data_address[7]][16*c +: 16];
      end
    end
  end

  a_read_not_write: assert property (@(posedge clk) disable iff (rst !== 1'b0) rd_addr != wr_addr);

endmodule
