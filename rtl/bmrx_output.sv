module bmrx_output (
  input  logic         clk,
  input  logic         rst,
  input  logic [255:0] out_data,
  input  logic         out_valid,
  input  logic         out_start,
  input  logic         out_end,
  input  logic [4:0]   burst_phase,
  input  logic [7:0]   burst_source,
  output logic [255:0] eq_data,
  output logic         eq_valid,
  output logic [4:0]   eq_onset_phase,
  output logic         eq_burst_start,
  output logic         eq_burst_end,
  output logic [7:0]   eq_source_id
);

  // data is already zero outside bursts
  always_ff @(posedge clk) begin
    eq_data <= out_data;
    eq_onset_phase <= burst_phase & {5{out_valid}};
    eq_source_id <= burst_source & {8{out_valid}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eq_valid <= 1'b0;
      eq_burst_start <= 1'b0;
      eq_burst_end <= 1'b0;
    end else begin
      eq_valid <= out_valid;
      eq_burst_start <= out_start;
      eq_burst_end <= out_end;
    end
  end

endmodule
