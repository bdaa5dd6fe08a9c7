module bmrx_cache (
  input  logic        clk,
  input  logic        rst,
  output logic        clearing,

  // write-back at a slot end
  input  logic        wb_req,
  input  logic [7:0]  wb_src,
  input  logic [63:0] wb_entry,

  // seed read before a wake
  input  logic        seed_req,
  input  logic [7:0]  seed_src,
  output logic        seed_grant,
  output logic        seed_valid,
  output logic [63:0] seed_entry,

  // apb cache command
  input  logic        apb_req,
  input  logic        apb_write,
  input  logic [7:0]  apb_addr,
  input  logic [63:0] apb_wdata,
  output logic        apb_done,
  output logic [63:0] apb_rdata
);

  logic [7:0]  clear_addr;
  logic        apb_grant;
  logic        chip_enable;
  logic        write_enable;
  logic [7:0]  address;
  logic [63:0] write_data;
  logic [63:0] read_data;

  // clear walk, one entry per cycle after the core reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  // port arbiter: clear, write-back, seed, apb
  assign seed_grant = !rst && !clearing && !wb_req && seed_req;
  assign apb_grant = !rst && !clearing && !wb_req && !seed_req && apb_req && !apb_done;

  always_comb begin
    chip_enable = 1'b0;
    write_enable = 1'b0;
    address = apb_addr;
    write_data = apb_wdata;
    if (rst) begin
      chip_enable = 1'b0;
    end else if (clearing) begin
      chip_enable = 1'b1;
      write_enable = 1'b1;
      address = clear_addr;
      write_data = '0;
    end else if (wb_req) begin
      chip_enable = 1'b1;
      write_enable = 1'b1;
      address = wb_src;
      write_data = wb_entry;
    end else if (seed_req) begin
      chip_enable = 1'b1;
      address = seed_src;
    end else if (apb_grant) begin
      chip_enable = 1'b1;
      write_enable = apb_write;
    end
  end

  bmrx_sram_256x64 u_sram (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      seed_valid <= 1'b0;
      apb_done <= 1'b0;
    end else begin
      seed_valid <= seed_grant;
      apb_done <= apb_grant;
    end
  end

  assign seed_entry = read_data;
  assign apb_rdata = read_data;

  // the wake gap keeps write-backs out of the clear and away from the seed read
  wb_outside_clear: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(wb_req && clearing));
  wb_apart_from_seed: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(wb_req && seed_req));

endmodule
