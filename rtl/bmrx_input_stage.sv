module bmrx_input_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic [255:0] conv_data,
  input  logic         conv_valid,
  input  logic         tag_wake,
  input  logic         tag_start,
  input  logic         tag_last,
  input  logic         tag_in,
  output logic [255:0] word_data,
  output logic         word_wake,
  output logic         word_start,
  output logic         word_last,
  output logic         word_in,
  output logic [255:0] tr_data
);

  // conv_ registers and transport
  always_ff @(posedge clk) begin
    word_data <= conv_valid ? conv_data : '0;
    tr_data <= word_data;
  end

  // word tags
  always_ff @(posedge clk) begin
    if (rst) begin
      word_wake <= 1'b0;
      word_start <= 1'b0;
      word_last <= 1'b0;
      word_in <= 1'b0;
    end else begin
      word_wake <= tag_wake;
      word_start <= tag_start;
      word_last <= tag_last;
      word_in <= tag_in;
    end
  end

endmodule
