module bmrx_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic scan_mode_n;

  // scan_mode is static in every mode, so a plain and-or selects without glitches
  INVx1_ASAP7_75t_R u_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk_scan),
    .A2 (scan_mode),
    .B1 (clk_func),
    .B2 (scan_mode_n),
    .Y  (clk_out)
  );

endmodule
