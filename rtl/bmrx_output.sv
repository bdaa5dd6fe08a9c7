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

  // reset clears the data too, because the stages behind it are not reset
  always_ff @(posedge clk) begin
    if (rst) begin
      eq_data <= '0;
      eq_valid <= 1'b0;
      eq_onset_phase <= '0;
      eq_burst_start <= 1'b0;
      eq_burst_end <= 1'b0;
      eq_source_id <= '0;
    end else begin
      eq_data <= out_data;
      eq_valid <= out_valid;
      eq_onset_phase <= burst_phase & {5{out_valid}};
      eq_burst_start <= out_start;
      eq_burst_end <= out_end;
      eq_source_id <= burst_source & {8{out_valid}};
    end
  end

endmodule
