`timescale 1ns/1ps

module scan_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 10.0;
  // random bits past the longest chain; a path one flop shorter or longer misses about half of them
  localparam int MARGIN = 64;

  logic                  scan_clk = 1'b0;
  logic                  scan_en = 1'b1;
  logic                  test_mode = 1'b1;
  logic [SCAN_PAIRS-1:0] scan_in = '0;
  wire  [SCAN_PAIRS-1:0] scan_out;

  `SCAN_TOP dut (
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  function automatic int longest();
    int result = 0;
    foreach (CHAIN_LENGTH[pair]) begin
      if (CHAIN_LENGTH[pair] > result) result = CHAIN_LENGTH[pair];
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + MARGIN;

  logic [SCAN_PAIRS-1:0] sent [CYCLES];
  logic [SCAN_PAIRS-1:0] seen [CYCLES];
  int errors [SCAN_PAIRS];
  int seed = 1;

  // each cycle starts at a falling edge of scan_clk: scan_in changes after it, so falling-edge
  // flops at the head of a chain take a bit a whole cycle later, and scan_out is sampled before
  // the rising edge
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("scan_tb: %0d scan port pairs, %0d shift cycles, seed %0d", SCAN_PAIRS, CYCLES, seed);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(0.1 * PERIOD);
      for (int pair = 0; pair < SCAN_PAIRS; pair++) sent[cycle][pair] = $urandom_range(1);
      scan_in = sent[cycle];
      #(0.3 * PERIOD);
      seen[cycle] = scan_out;
      #(0.6 * PERIOD);
    end

    for (int pair = 0; pair < SCAN_PAIRS; pair++) begin
      automatic int length = CHAIN_LENGTH[pair];
      errors[pair] = 0;
      for (int cycle = length; cycle < CYCLES; cycle++) begin
        if (seen[cycle][pair] !== (sent[cycle - length][pair] ^ CHAIN_INVERTS[pair])) errors[pair]++;
      end
      $display("scan_tb: chain %0d length %0d inverts %0d: %0d of %0d bits wrong%s", pair, length,
               CHAIN_INVERTS[pair], errors[pair], CYCLES - length, errors[pair] ? "  FAIL" : "");
    end

    begin
      automatic int failed = 0;
      foreach (errors[pair]) if (errors[pair]) failed++;
      $display("%0d passed, %0d failed", SCAN_PAIRS - failed, failed);
      if (failed) $error("scan_tb: %0d chains do not shift their pattern through", failed);
    end
    $finish;
  end

endmodule
