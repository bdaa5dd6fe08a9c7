module bmrx_xprop_tb;
  timeunit 1ns;
  timeprecision 1fs;

  localparam real PERIOD_CORE = 0.8889, PERIOD_SCHED = 4.0, PERIOD_PCLK = 10.0, PERIOD_SCAN = 10.0;
  localparam real PHASE_CORE = 0.1, PHASE_SCHED = 0.37, PHASE_PCLK = 1.13, PHASE_SCAN = 2.71;

  // longest minimum reset length of the three inputs
  localparam real MIN_RESET_NS = 40.0;

  logic clk_core = 0, clk_sched = 0, pclk = 0, scan_clk = 0;
  logic rst_core_n = 0, rst_sched_n = 0, rst_apb_n = 0;

  logic [255:0] eq_data;
  logic         eq_valid;
  logic [4:0]   eq_onset_phase;
  logic         eq_burst_start;
  logic         eq_burst_end;
  logic [7:0]   eq_source_id;
  logic         sd_ready;
  logic [31:0]  apb_prdata;
  logic         apb_pready, apb_pslverr;
  logic [7:0]   scan_out;

  bmrx dut (
    .clk_core(clk_core), .clk_sched(clk_sched), .pclk(pclk), .scan_clk(scan_clk),
    .rst_core_n(rst_core_n), .rst_sched_n(rst_sched_n), .rst_apb_n(rst_apb_n),
    .conv_data(256'h0), .conv_valid(1'b0),
    .eq_data(eq_data), .eq_valid(eq_valid), .eq_onset_phase(eq_onset_phase),
    .eq_burst_start(eq_burst_start), .eq_burst_end(eq_burst_end), .eq_source_id(eq_source_id),
    .sd_data(32'h0), .sd_valid(1'b0), .sd_ready(sd_ready),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0),
    .apb_paddr(12'h0), .apb_pwdata(32'h0), .apb_pstrb(4'h0), .apb_pprot(3'h0),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(8'h0), .scan_out(scan_out)
  );

  initial begin
    #(PHASE_CORE);
    forever #(PERIOD_CORE / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(PHASE_SCHED);
    forever #(PERIOD_SCHED / 2.0) clk_sched = ~clk_sched;
  end

  initial begin
    #(PHASE_PCLK);
    forever #(PERIOD_PCLK / 2.0) pclk = ~pclk;
  end

  initial begin
    #(PHASE_SCAN);
    forever #(PERIOD_SCAN / 2.0) scan_clk = ~scan_clk;
  end

  int errors = 0;
  bit checking = 0;
  bit in_reset = 1;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 12) $display("ERROR at %0.3f ns: %s", $realtime, msg);
  endfunction

  function automatic void check_known(string name, logic [255:0] value, int width);
    for (int i = 0; i < width; i++)
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        fail($sformatf("%s is unknown", name));
        return;
      end
  endfunction

  function automatic void check_all();
    check_known("eq_valid", 256'(eq_valid), 1);
    check_known("eq_burst_start", 256'(eq_burst_start), 1);
    check_known("eq_burst_end", 256'(eq_burst_end), 1);
    check_known("eq_onset_phase", 256'(eq_onset_phase), 5);
    check_known("eq_source_id", 256'(eq_source_id), 8);
    check_known("sd_ready", 256'(sd_ready), 1);
    check_known("apb_pready", 256'(apb_pready), 1);
    check_known("apb_pslverr", 256'(apb_pslverr), 1);
    check_known("u_cg_detect enable", 256'(dut.u_cg_detect.enable), 1);
    check_known("u_cg_replay enable", 256'(dut.u_cg_replay.enable), 1);
    check_known("u_cg_gain enable", 256'(dut.u_cg_gain.enable), 1);
    check_known("u_cg_output enable", 256'(dut.u_cg_output.enable), 1);
    check_known("u_cg_detect cell enable", 256'(dut.u_cg_detect.u_cell.ENA), 1);
    check_known("u_cg_replay cell enable", 256'(dut.u_cg_replay.u_cell.ENA), 1);
    check_known("u_cg_gain cell enable", 256'(dut.u_cg_gain.u_cell.ENA), 1);
    check_known("u_cg_output cell enable", 256'(dut.u_cg_output.u_cell.ENA), 1);
    if (eq_valid !== 1'b0 || eq_burst_start !== 1'b0 || eq_burst_end !== 1'b0)
      fail($sformatf("eq_valid %b, eq_burst_start %b, eq_burst_end %b with no slot", eq_valid, eq_burst_start, eq_burst_end));

    // the gates are held open while the core is in reset
    if (in_reset && {dut.u_cg_detect.u_cell.ENA, dut.u_cg_replay.u_cell.ENA,
                     dut.u_cg_gain.u_cell.ENA, dut.u_cg_output.u_cell.ENA} !== 4'hF)
      fail("a regional clock gate is closed during the core reset");
  endfunction

  always @(negedge clk_core) if (checking) check_all();
  always @(negedge clk_sched) if (checking) check_all();
  always @(negedge pclk) if (checking) check_all();

  initial begin
    real reset_ns;
    reset_ns = MIN_RESET_NS;
    void'($value$plusargs("reset_ns=%f", reset_ns));

    // every reset from time 0, released at once, away from all clock edges
    #(reset_ns);
    rst_core_n = 1;
    rst_sched_n = 1;
    rst_apb_n = 1;
    if (reset_ns < MIN_RESET_NS) #(MIN_RESET_NS - reset_ns);
    in_reset = (reset_ns >= MIN_RESET_NS);
    check_all();
    in_reset = 0;
    checking = 1;

    // past the cache clear with no slot
    #(1000.0);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
