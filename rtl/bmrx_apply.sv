module bmrx_apply (
  input  logic         clk,
  input  logic         rst,
  input  logic [255:0] read_data,
  input  logic [7:0]   apply_code,
  input  logic         codes_pending,
  input  logic         read_valid,
  input  logic         word_valid,
  input  logic         word_start,
  input  logic         word_end,
  output logic [255:0] out_data,
  output logic         out_valid,
  output logic         out_start,
  output logic         out_end,
  output logic         apply_busy,
  output logic         out_busy
);

  logic [3:0] mantissa;
  logic [3:0] exponent;
  logic       product_valid;
  logic       product_start;
  logic       product_end;

  // a zero gain outside bursts gives zero samples
  assign mantissa = apply_code[3:0] & {4{word_valid}};

  always_ff @(posedge clk) begin
    exponent <= apply_code[7:4] & {4{word_valid}};
  end

  for (genvar i = 0; i < 32; i++) begin : g_unit
    bmrx_apply_unit u_unit (
      .clk      (clk),
      .sample   (read_data[8*i +: 8]),
      .mantissa (mantissa),
      .exponent (exponent),
      .result   (out_data[8*i +: 8])
    );
  end

  // marks and busy flags
  // each busy term predicts a stage that must still be clocked next cycle, and
  // out_busy lets the eq_ registers take the zeros after the end word
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_start <= 1'b0;
      product_end <= 1'b0;
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_end <= 1'b0;
      apply_busy <= 1'b0;
      out_busy <= 1'b0;
    end else begin
      product_valid <= word_valid;
      product_start <= word_start;
      product_end <= word_end;
      out_valid <= product_valid;
      out_start <= product_start;
      out_end <= product_end;
      apply_busy <= codes_pending || read_valid || word_valid || product_valid || out_valid;
      out_busy <= product_valid || out_valid;
    end
  end

endmodule
