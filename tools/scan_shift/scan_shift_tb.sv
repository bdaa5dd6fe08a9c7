`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PATTERN_LENGTH = LONGEST_CHAIN + 64;
  localparam int CYCLES = LONGEST_CHAIN + PATTERN_LENGTH;
  localparam real PERIOD = 10.0;
  localparam int REPORTED = 12;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit pattern [CHAINS][PATTERN_LENGTH];

  // functional clocks stay low, since every clock mux passes scan_clk in scan mode
  bmrx dut (
    .clk_core       (1'b0),
    .clk_sched      (1'b0),
    .pclk           (1'b0),
    .scan_clk       (scan_clk),
    .rst_core_n     (1'b1),
    .rst_sched_n    (1'b1),
    .rst_apb_n      (1'b1),
    .conv_data      ('0),
    .conv_valid     (1'b0),
    .eq_data        (),
    .eq_valid       (),
    .eq_onset_phase (),
    .eq_burst_start (),
    .eq_burst_end   (),
    .eq_source_id   (),
    .sd_data        ('0),
    .sd_valid       (1'b0),
    .sd_ready       (),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      ('0),
    .apb_pwdata     ('0),
    .apb_pstrb      ('0),
    .apb_pprot      ('0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // xorshift32, so the pattern does not depend on the simulator's random generator
  function automatic int unsigned next_state(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    int unsigned seed;
    int unsigned state;
    int errors;
    int unknowns;
    int checked [CHAINS];
    int total;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = seed * 32'h9e3779b9 + 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN_LENGTH; bit_index++) begin
        state = next_state(state);
        pattern[chain][bit_index] = state[16];
      end
    end
    $display("scan shift: %0d chains, longest %0d flops, pattern of %0d bits, %0d cycles, seed %0d",
             CHAINS, LONGEST_CHAIN, PATTERN_LENGTH, CYCLES, seed);

    // the clock gates' latches take scan_en while scan_clk is low
    errors = 0;
    unknowns = 0;
    checked = '{default: 0};
    #(2 * PERIOD);

    // after rising edge n the last flop of a chain of L holds pattern bit n - L
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN_LENGTH ? pattern[chain][cycle] : 1'b0;
      end
      #(PERIOD / 2) scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = cycle + 1 - CHAIN_LENGTH[chain];
        if (position < 0 || position >= PATTERN_LENGTH) begin
          continue;
        end
        expected = pattern[chain][position] ^ CHAIN_INVERTING[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
            unknowns++;
          end
          if (errors < REPORTED) begin
            $display("scan shift: cycle %0d scan_out[%0d] is %b, expected %b (pattern bit %0d)",
                     cycle, chain, scan_out[chain], expected, position);
          end
          errors++;
        end
      end
    end

    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops, %s, %0d bits checked", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTING[chain] ? "inverting" : "not inverting", checked[chain]);
      total += checked[chain];
    end
    if (errors == 0 && total == CHAINS * PATTERN_LENGTH) begin
      $display("SCAN SHIFT PASS: %0d bits checked on %0d chains", total, CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d bits wrong, %0d of them unknown", errors, total, unknowns);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
