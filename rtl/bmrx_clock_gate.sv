module bmrx_clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic force_on,
  input  logic test_enable,
  output logic clk_out
);

  logic enable_any;

  // the core reset opens the gate so gated registers take the synchronous reset
  assign enable_any = enable | force_on;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk_in),
    .ENA  (enable_any),
    .SE   (test_enable),
    .GCLK (clk_out)
  );

endmodule
