module bmrx_desc_fifo (
  // write half
  input  logic        clk_sched,
  input  logic        rst_write,
  input  logic [31:0] sd_data,
  input  logic        sd_valid,
  output logic        sd_ready,

  // read half
  input  logic        clk_core,
  input  logic        rst_read,
  output logic        head_valid,
  output logic [31:0] head_data,
  input  logic        pop,
  output logic [2:0]  level
);

  logic [31:0] entries [4];

  logic [2:0] write_bin;
  logic [2:0] write_gray;
  logic [2:0] write_bin_next;
  logic [2:0] write_gray_next;
  logic [2:0] read_gray_synced;
  logic       push;
  logic       full_next;

  logic [2:0] read_bin;
  logic [2:0] read_gray;
  logic [2:0] read_bin_next;
  logic [2:0] write_gray_synced;
  logic [2:0] write_bin_synced;

  // write half
  assign push = sd_valid & sd_ready;
  assign write_bin_next = write_bin + {2'b00, push};
  assign write_gray_next = write_bin_next ^ (write_bin_next >> 1);
  assign full_next = (write_gray_next == {~read_gray_synced[2:1], read_gray_synced[0]});

  always_ff @(posedge clk_sched) begin
    if (rst_write) begin
      write_bin <= '0;
      write_gray <= '0;
      sd_ready <= 1'b0;
    end else begin
      write_bin <= write_bin_next;
      write_gray <= write_gray_next;
      sd_ready <= ~full_next;
    end
  end

  // descriptor storage
  // entries take no reset, so the read half never sees one change under it
  always_ff @(posedge clk_sched) begin
    if (push) begin
      entries[write_bin[1:0]] <= sd_data;
    end
  end

  bmrx_sync #(.WIDTH(3)) u_sync_read_ptr (
    .clk (clk_sched),
    .rst (rst_write),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  // read half
  bmrx_sync #(.WIDTH(3)) u_sync_write_ptr (
    .clk (clk_core),
    .rst (rst_read),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign write_bin_synced[2] = write_gray_synced[2];
  assign write_bin_synced[1] = write_gray_synced[2] ^ write_gray_synced[1];
  assign write_bin_synced[0] = write_gray_synced[2] ^ write_gray_synced[1] ^ write_gray_synced[0];

  assign head_valid = (write_gray_synced != read_gray);
  assign level = write_bin_synced - read_bin;

  // an entry is read only after its pointer update has passed the synchronizer,
  // so it was written at least two core cycles earlier and is stable
  assign head_data = entries[read_bin[1:0]];

  assign read_bin_next = read_bin + {2'b00, pop & head_valid};

  always_ff @(posedge clk_core) begin
    if (rst_read) begin
      read_bin <= '0;
      read_gray <= '0;
    end else begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

endmodule
