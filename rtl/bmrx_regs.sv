module bmrx_regs #(
  parameter int NUM_WINDOWS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_access,

  // access from the apb crossing
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_word,
  input  logic [31:0] access_wdata,
  input  logic [3:0]  access_strb,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        access_error,

  // configuration
  output logic [7:0]  replay_delay,
  output logic [7:0]  wake_lead,
  output logic [3:0]  thr_shift,
  output logic [2:0]  floor_margin,
  output logic [7:0]  quiet,
  output logic [23:0] floor_level,
  output logic [19:0] gain_target,
  output logic [2:0]  settle,
  output logic [2:0]  deadband,
  output logic [7:0]  default_gain,

  // floor measurement
  input  logic        floor_update,
  input  logic [23:0] floor_value,

  // status and counters
  input  logic [7:0]  delay_active,
  input  logic        slot_active,
  input  logic        next_valid,
  input  logic        burst_in_flight,
  input  logic        cache_clearing,
  input  logic [2:0]  fifo_level,
  input  logic [15:0] timer,
  input  logic        burst_detected,
  input  logic        late_drop,
  input  logic        wb_req,
  input  logic [63:0] wb_entry,

  // cache command
  output logic        cache_req,
  output logic        cache_write,
  output logic [7:0]  cache_addr,
  output logic [63:0] cache_wdata,
  input  logic        cache_done,
  input  logic [63:0] cache_rdata
);

  localparam int LMAX = 16 << (NUM_WINDOWS - 1);
  localparam logic [7:0] D_MIN = 8'(88 + LMAX / 8);
  localparam logic [7:0] D_MAX = 8'd250;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_REPLAY_DELAY = 10'h001;
  localparam logic [9:0] ADDR_WAKE_LEAD = 10'h002;
  localparam logic [9:0] ADDR_DET_CFG = 10'h003;
  localparam logic [9:0] ADDR_FLOOR = 10'h004;
  localparam logic [9:0] ADDR_GAIN_TARGET = 10'h005;
  localparam logic [9:0] ADDR_LOOP_CFG = 10'h006;
  localparam logic [9:0] ADDR_STATUS = 10'h008;
  localparam logic [9:0] ADDR_TIMER = 10'h009;
  localparam logic [9:0] ADDR_COUNTERS = 10'h00A;
  localparam logic [9:0] ADDR_CACHE_ADDR = 10'h00C;
  localparam logic [9:0] ADDR_CACHE_WDATA_LO = 10'h00D;
  localparam logic [9:0] ADDR_CACHE_WDATA_HI = 10'h00E;
  localparam logic [9:0] ADDR_CACHE_CMD = 10'h00F;
  localparam logic [9:0] ADDR_CACHE_RDATA_LO = 10'h010;
  localparam logic [9:0] ADDR_CACHE_RDATA_HI = 10'h011;

  localparam logic [31:0] ID_VALUE = 32'h424D5258;

  logic [31:0] strobe_mask;
  logic [31:0] current;
  logic [31:0] merged;
  logic        known;
  logic        read_only;
  logic        delay_bad;
  logic        error;
  logic        perform_write;
  logic        cache_start;

  logic [15:0] bursts;
  logic [7:0]  late_drops;
  logic [7:0]  missed;
  logic [31:0] cache_wdata_lo;
  logic [31:0] cache_wdata_hi;
  logic [63:0] cache_rdata_held;
  logic        cache_pending;

  assign strobe_mask = {{8{access_strb[3]}}, {8{access_strb[2]}}, {8{access_strb[1]}}, {8{access_strb[0]}}};

  // register read view
  always_comb begin
    current = '0;
    known = 1'b1;
    read_only = 1'b0;
    unique case (access_word)
      ADDR_ID: begin
        current = ID_VALUE;
        read_only = 1'b1;
      end
      ADDR_REPLAY_DELAY: current = {8'h00, delay_active, 8'h00, replay_delay};
      ADDR_WAKE_LEAD: current = {24'h000000, wake_lead};
      ADDR_DET_CFG: current = {16'h0000, quiet, 1'b0, floor_margin, thr_shift};
      ADDR_FLOOR: current = {8'h00, floor_level};
      ADDR_GAIN_TARGET: current = {12'h000, gain_target};
      ADDR_LOOP_CFG: current = {16'h0000, default_gain, 1'b0, deadband, 1'b0, settle};
      ADDR_STATUS: begin
        current = {25'h0000000, fifo_level, cache_clearing, burst_in_flight, next_valid, slot_active};
        read_only = 1'b1;
      end
      ADDR_TIMER: begin
        current = {16'h0000, timer};
        read_only = 1'b1;
      end
      ADDR_COUNTERS: begin
        current = {missed, late_drops, bursts};
        read_only = 1'b1;
      end
      ADDR_CACHE_ADDR: current = {24'h000000, cache_addr};
      ADDR_CACHE_WDATA_LO: current = cache_wdata_lo;
      ADDR_CACHE_WDATA_HI: current = cache_wdata_hi;
      ADDR_CACHE_CMD: current = '0;
      ADDR_CACHE_RDATA_LO: begin
        current = cache_rdata_held[31:0];
        read_only = 1'b1;
      end
      ADDR_CACHE_RDATA_HI: begin
        current = cache_rdata_held[63:32];
        read_only = 1'b1;
      end
      default: known = 1'b0;
    endcase
  end

  assign merged = (current & ~strobe_mask) | (access_wdata & strobe_mask);
  assign delay_bad = (access_word == ADDR_REPLAY_DELAY) && (merged[7:0] < D_MIN || merged[7:0] > D_MAX);
  assign error = !known || (access_write && (read_only || delay_bad));
  assign perform_write = access_valid && access_write && !error;
  assign cache_start = perform_write && (access_word == ADDR_CACHE_CMD) && (merged[1:0] == 2'd1 || merged[1:0] == 2'd2);

  // configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_delay <= 8'd128;
      wake_lead <= 8'd48;
      thr_shift <= 4'd2;
      floor_margin <= 3'd2;
      quiet <= 8'd4;
      gain_target <= 20'h20000;
      settle <= 3'd2;
      deadband <= 3'd2;
      default_gain <= 8'h68;
      cache_addr <= '0;
      cache_wdata_lo <= '0;
      cache_wdata_hi <= '0;
    end else if (perform_write) begin
      case (access_word)
        ADDR_REPLAY_DELAY: replay_delay <= merged[7:0];
        ADDR_WAKE_LEAD: wake_lead <= merged[7:0];
        ADDR_DET_CFG: begin
          thr_shift <= merged[3:0];
          floor_margin <= merged[6:4];
          quiet <= merged[15:8];
        end
        ADDR_GAIN_TARGET: gain_target <= merged[19:0];
        ADDR_LOOP_CFG: begin
          settle <= merged[2:0];
          deadband <= merged[6:4];
          default_gain <= merged[15:8];
        end
        ADDR_CACHE_ADDR: cache_addr <= merged[7:0];
        ADDR_CACHE_WDATA_LO: cache_wdata_lo <= merged;
        ADDR_CACHE_WDATA_HI: cache_wdata_hi <= merged;
        default: ;
      endcase
    end
  end

  // floor, an apb write wins over a measurement
  always_ff @(posedge clk) begin
    if (rst) begin
      floor_level <= 24'h000400;
    end else if (perform_write && access_word == ADDR_FLOOR) begin
      floor_level <= merged[23:0];
    end else if (floor_update) begin
      floor_level <= floor_value;
    end
  end

  // saturating counters
  always_ff @(posedge clk) begin
    if (rst) begin
      bursts <= '0;
      late_drops <= '0;
      missed <= '0;
    end else begin
      if (burst_detected && bursts != 16'hFFFF) begin
        bursts <= bursts + 16'd1;
      end
      if (late_drop && late_drops != 8'hFF) begin
        late_drops <= late_drops + 8'd1;
      end
      if (wb_req && wb_entry == 64'd0 && missed != 8'hFF) begin
        missed <= missed + 8'd1;
      end
    end
  end

  // cache command
  assign cache_wdata = {cache_wdata_hi, cache_wdata_lo};
  assign cache_req = cache_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      cache_rdata_held <= '0;
    end else if (cache_pending && cache_done && !cache_write) begin
      cache_rdata_held <= cache_rdata;
    end
  end

  // response, a cache command answers once the cache has served it
  always_ff @(posedge clk) begin
    if (rst_access) begin
      cache_pending <= 1'b0;
      cache_write <= 1'b0;
      access_done <= 1'b0;
      access_rdata <= '0;
      access_error <= 1'b0;
    end else begin
      access_done <= 1'b0;
      if (access_valid) begin
        if (cache_start) begin
          cache_pending <= 1'b1;
          cache_write <= (merged[1:0] == 2'd2);
        end else begin
          access_done <= 1'b1;
        end
        access_rdata <= (access_write || error) ? 32'd0 : current;
        access_error <= error;
      end else if (cache_pending && cache_done) begin
        cache_pending <= 1'b0;
        access_done <= 1'b1;
      end
    end
  end

endmodule
