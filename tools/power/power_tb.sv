module power_tb;
  timeunit 1ns;
  timeprecision 1fs;

  bmrx_tb bench ();

  string vcd;
  real from_ns;
  real to_ns;

  // dump the design's activity over one window of the bench's run, then stop
  initial begin
    if ($value$plusargs("power_vcd=%s", vcd)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)) begin
        $display("POWER FAIL no window given");
        $finish;
      end
      $dumpfile(vcd);
      #(from_ns);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER window %0.1f to %0.1f ns dumped", from_ns, to_ns);
      $finish;
    end
  end
endmodule
