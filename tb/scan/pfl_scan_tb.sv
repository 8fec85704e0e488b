// Scan shift testbench

`timescale 1ns/1ps

`ifndef SCAN_CHAINS
`define SCAN_CHAINS 4
`endif

module pfl_scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int EXTRA_BITS = 4;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Both clocks run from one source in shift, where no chain crosses between them
`ifdef SCAN_TOP
  pfl_top dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .pclk     (clk),
    .presetn  (1'b1),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  pfl_tile dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  int unsigned lengths [CHAINS];
  bit          inverted[CHAINS];
  int unsigned wrong   [CHAINS];
  int          first_wrong[CHAINS];
  bit          pattern [CHAINS][$];

  initial begin
    int unsigned cycles;
    int unsigned seed;
    int          position;
    int          value;
    bit          expected;
    bit          failed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Read each chain's length and polarity, and draw its pattern
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("scan: chain %0d has no +length or +invert", chain);
        $display("SCAN FAIL");
        $finish;
      end
      inverted[chain] = value[0];
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      for (int bit_index = 0; bit_index < lengths[chain] + EXTRA_BITS; bit_index++)
        pattern[chain].push_back(1'($urandom));
      if (2 * lengths[chain] + EXTRA_BITS > cycles)
        cycles = 2 * lengths[chain] + EXTRA_BITS;
    end
    $display("scan: shifting %0d chains for %0d cycles", CHAINS, cycles);

    // Shift: a bit enters on each rising edge and leaves a chain of L flops L-1 edges later
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < pattern[chain].size() ? pattern[chain][cycle] : 1'($urandom);
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle - int'(lengths[chain]) + 1;
        if (position >= 0 && position < pattern[chain].size()) begin
          expected = pattern[chain][position] ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0)
              first_wrong[chain] = position;
          end
        end
      end
    end

    // Report each chain
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d: %0d flops, %0s, %0d bits out, %0d wrong%0s", chain, lengths[chain],
               inverted[chain] ? "inverting" : "not inverting", lengths[chain] + EXTRA_BITS, wrong[chain],
               wrong[chain] != 0 ? $sformatf(" (first at bit %0d)", first_wrong[chain]) : "");
      if (wrong[chain] != 0)
        failed = 1'b1;
    end
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
