module bmrx_apply_unit (
  input  logic       clk,
  input  logic [7:0] sample,
  input  logic [3:0] mantissa,
  input  logic [3:0] exponent,
  output logic [7:0] result
);

  logic signed [11:0] term [4];
  logic signed [11:0] product;
  logic signed [18:0] halves;
  logic signed [18:0] rounded;

  // shift and add
  for (genvar i = 0; i < 4; i++) begin : g_term
    assign term[i] = (12'(signed'(sample)) <<< i) & {12{mantissa[i]}};
  end

  always_ff @(posedge clk) begin
    product <= term[0] + term[1] + term[2] + term[3];
  end

  // exponent, round, saturate
  assign halves = 19'((27'(product) <<< exponent) >>> 8);
  assign rounded = (halves + 19'sd1) >>> 1;

  always_ff @(posedge clk) begin
    if (rounded > 19'sd127) begin
      result <= 8'h7f;
    end else if (rounded < -19'sd128) begin
      result <= 8'h80;
    end else begin
      result <= rounded[7:0];
    end
  end

endmodule
