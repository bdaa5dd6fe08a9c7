module bmrx_apb (
  // pclk half
  input  logic        pclk,
  input  logic        rst_apb_pclk,
  input  logic        rst_core_pclk,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core half
  input  logic        clk_core,
  input  logic        rst_apb_core,
  input  logic        rst_core_core,
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_word,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_strb,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  logic        rst_pclk_half;
  logic        rst_core_half;

  logic        request;
  logic        pending;
  logic        held_write;
  logic [9:0]  held_word;
  logic [31:0] held_wdata;
  logic [3:0]  held_strb;
  logic        ack_synced;
  logic        ack_seen;
  logic        ack_event;

  logic        request_synced;
  logic        request_seen;
  logic        busy;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;

  logic unused_byte_address;

  assign unused_byte_address = ^apb_paddr[1:0];

  assign rst_pclk_half = rst_apb_pclk | rst_core_pclk;
  assign rst_core_half = rst_apb_core | rst_core_core;

  // request toggle and held access
  always_ff @(posedge pclk) begin
    if (rst_pclk_half) begin
      request <= 1'b0;
      pending <= 1'b0;
      held_write <= 1'b0;
      held_word <= '0;
      held_wdata <= '0;
      held_strb <= '0;
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_synced;
      if (apb_psel && !apb_penable && !pending) begin
        request <= ~request;
        pending <= 1'b1;
        held_write <= apb_pwrite;
        held_word <= apb_paddr[11:2];
        held_wdata <= apb_pwdata;
        held_strb <= apb_pstrb;
      end else if (ack_event) begin
        pending <= 1'b0;
      end
    end
  end

  bmrx_sync u_sync_ack (
    .clk (pclk),
    .rst (rst_pclk_half),
    .d   (ack),
    .q   (ack_synced)
  );

  assign ack_event = (ack_synced != ack_seen);

  // apb response
  always_ff @(posedge pclk) begin
    if (rst_apb_pclk) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (apb_pready) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (apb_psel && apb_penable) begin
      // an access phase without a request of its own began in a reset
      if (rst_core_pclk || !pending) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (ack_event) begin
        apb_pready <= 1'b1;
        apb_pslverr <= ack_error;
        apb_prdata <= ack_rdata;
      end
    end
  end

  // core half
  bmrx_sync u_sync_request (
    .clk (clk_core),
    .rst (rst_core_half),
    .d   (request),
    .q   (request_synced)
  );

  // the held access is read only after its toggle has passed the synchronizer
  assign access_write = held_write;
  assign access_word = held_word;
  assign access_wdata = held_wdata;
  assign access_strb = held_strb;

  // a reset of this half returns an error, so an acknowledge toggled by the
  // reset can only complete a pending access with PSLVERR
  always_ff @(posedge clk_core) begin
    if (rst_core_half) begin
      request_seen <= 1'b0;
      busy <= 1'b0;
      access_valid <= 1'b0;
      ack <= 1'b0;
      ack_rdata <= '0;
      ack_error <= 1'b1;
    end else begin
      access_valid <= 1'b0;
      if (!busy && request_synced != request_seen) begin
        request_seen <= request_synced;
        busy <= 1'b1;
        access_valid <= 1'b1;
      end else if (busy && access_done) begin
        busy <= 1'b0;
        ack <= ~ack;
        ack_rdata <= access_rdata;
        ack_error <= access_error;
      end
    end
  end

endmodule
