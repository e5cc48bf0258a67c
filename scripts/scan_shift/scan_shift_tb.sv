`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MARGIN = 256;
  localparam int DEPTH = 65536;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [DEPTH];
  logic [CHAINS-1:0] seen [DEPTH];
  int                expected [2 * CHAINS];

  scan_shift_dut u_dut (
    .clk       (clk),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // shift clock, 10 ns
  always #5 clk = ~clk;

  // smallest delay and polarity at which a chain's output repeats its input
  function automatic void measure(int chain, int cycles, output int length, output int inverted);
    length = -1;
    inverted = 0;
    for (int lag = 0; lag + MARGIN <= cycles && length < 0; lag++) begin
      for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
        bit match;
        match = 1'b1;
        for (int t = lag; t < cycles && match; t++)
          if (seen[t][chain] !== (sent[t - lag][chain] ^ polarity[0]))
            match = 1'b0;
        if (match) begin
          length = lag;
          inverted = polarity;
        end
      end
    end
  endfunction

  initial begin
    string       expect_file;
    int          longest;
    int          cycles;
    int          passed;
    int          failed;
    int unsigned state;

    if (!$value$plusargs("expect=%s", expect_file))
      $fatal(1, "no +expect=FILE with each chain's length and inversion");
    $readmemh(expect_file, expected);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = expected[2 * chain] > longest ? expected[2 * chain] : longest;
    cycles = longest + 2 * MARGIN;
    if (cycles > DEPTH)
      $fatal(1, "chains of %0d flip-flops exceed the bench", longest);

    // inputs change at the falling edge and the output is sampled there too
    state = 32'h1;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        scan_in[chain] = state[7];
      end
      sent[t] = scan_in;
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int inverted;
      measure(chain, cycles, length, inverted);
      if (length == expected[2 * chain] && inverted == expected[2 * chain + 1]) begin
        passed++;
        $display("chain %0d length %0d inverted %0d pass", chain, length, inverted);
      end else begin
        failed++;
        $display("chain %0d length %0d inverted %0d FAIL, expected length %0d inverted %0d",
                 chain, length, inverted, expected[2 * chain], expected[2 * chain + 1]);
      end
    end
    $display("shift: %0d cycles at 10 ns", cycles);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "scan shift failed");
    $finish;
  end

endmodule
