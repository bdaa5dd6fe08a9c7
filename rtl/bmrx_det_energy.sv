module bmrx_det_energy #(
  parameter int NUM_WINDOWS = 4
) (
  input  logic                        clk,
  input  logic [7:0][18:0]            partial_power,
  input  logic                        prefix_wake,
  input  logic                        energy_wake,
  input  logic [NUM_WINDOWS-1:0][23:0] threshold,
  output logic [7:0]                  detect,
  output logic                        present,
  output logic [7:0][20:0]            short_energy,
  output logic [NUM_WINDOWS+19:0]     long_energy,
  output logic                        lead_full,
  output logic [22:0]                 interval_power
);

  localparam int SUM_WIDTH = NUM_WINDOWS + 20;
  localparam int DEPTH = 2 << (NUM_WINDOWS - 1);
  localparam int SPAN_WIDTH = $clog2(DEPTH + 1);

  logic [7:0][SUM_WIDTH-1:0]            prefix;
  logic [DEPTH:1][7:0][SUM_WIDTH-1:0]   history;
  logic [SUM_WIDTH-1:0]                 base;
  logic [SPAN_WIDTH-1:0]                span;
  logic [SPAN_WIDTH-1:0]                words_before;
  logic [7:0][NUM_WINDOWS-1:0]          above;

  // prefix sums from the wake
  assign base = prefix_wake ? '0 : prefix[7];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      prefix[k] <= base + SUM_WIDTH'(partial_power[k]);
      prefix[k + 4] <= base + SUM_WIDTH'(partial_power[3]) + SUM_WIDTH'(partial_power[k + 4]);
    end
    history[1] <= prefix;
    for (int i = 2; i <= DEPTH; i++) begin
      history[i] <= history[i - 1];
    end
  end

  // words since the wake, saturating
  assign words_before = energy_wake ? '0 : span;

  always_ff @(posedge clk) begin
    if (energy_wake) begin
      span <= SPAN_WIDTH'(1);
    end else if (span != SPAN_WIDTH'(DEPTH)) begin
      span <= span + SPAN_WIDTH'(1);
    end
    lead_full <= (words_before >= SPAN_WIDTH'(DEPTH - 1));
  end

  // window energies and threshold compares
  for (genvar w = 0; w < NUM_WINDOWS; w++) begin : g_window
    localparam int WIDTH = 21 + w;
    localparam int DISTANCE = 2 << w;

    logic [7:0][WIDTH-1:0] energy;
    logic                  history_used;

    assign history_used = (words_before >= SPAN_WIDTH'(DISTANCE));

    always_ff @(posedge clk) begin
      for (int k = 0; k < 8; k++) begin
        energy[k] <= WIDTH'(prefix[k] - (history_used ? history[DISTANCE][k] : '0));
      end
    end

    for (genvar k = 0; k < 8; k++) begin : g_phase
      assign above[k][w] = (energy[k] > threshold[w][WIDTH-1:0]);
    end

    if (w == 0) begin : g_short
      assign short_energy = energy;
    end

    if (w == NUM_WINDOWS - 1) begin : g_long
      assign long_energy = energy[7];
    end

    // interval power, the 64 samples ending at phase 7
    if (w == 2) begin : g_interval_window
      always_ff @(posedge clk) begin
        interval_power <= energy[7];
      end
    end

    if (w == 1 && NUM_WINDOWS == 2) begin : g_interval_pair
      logic [3:0][21:0] delayed;

      always_ff @(posedge clk) begin
        delayed[0] <= energy[7];
        for (int i = 1; i < 4; i++) begin
          delayed[i] <= delayed[i - 1];
        end
        interval_power <= 23'(energy[7]) + 23'(delayed[3]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      detect[k] <= |above[k];
    end
    present <= above[7][0];
  end

endmodule
