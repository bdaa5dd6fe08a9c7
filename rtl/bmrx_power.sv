module bmrx_power (
  input  logic             clk,
  input  logic [255:0]     word_data,
  output logic [7:0][18:0] partial_power
);

  logic [31:0][14:0] square;
  logic [7:0][16:0]  sample_power;

  // squares
  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      square[i] <= 15'(($signed(word_data[8*i +: 8]) * $signed(word_data[8*i +: 8])));
    end
  end

  // sample power, sum over the four components
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      sample_power[k] <= 17'(square[k]) + 17'(square[8 + k]) + 17'(square[16 + k]) + 17'(square[24 + k]);
    end
  end

  // running sums within each half word
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      partial_power[4*half] <= 19'(sample_power[4*half]);
      partial_power[4*half + 1] <= 19'(sample_power[4*half]) + 19'(sample_power[4*half + 1]);
      partial_power[4*half + 2] <= 19'(sample_power[4*half]) + 19'(sample_power[4*half + 1]) + 19'(sample_power[4*half + 2]);
      partial_power[4*half + 3] <= 19'(sample_power[4*half]) + 19'(sample_power[4*half + 1]) + 19'(sample_power[4*half + 2]) + 19'(sample_power[4*half + 3]);
    end
  end

endmodule
