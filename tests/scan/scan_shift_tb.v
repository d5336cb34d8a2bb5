// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.vh"

  // Shift enough bits to flush the longest chain and still compare 64 at its output.
  localparam TOTAL = LONGEST + 64;
  localparam MINIMUM_OVERLAP = 32;

  reg          clk_core = 1'b0;
  reg          clk_demod = 1'b0;
  reg          hclk = 1'b0;
  reg  [7:0]   scan_in = 8'h0;
  wire [7:0]   scan_out;
  wire [31:0]  hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;
  wire [139:0] pt_out;

  reg  [7:0]   pattern [0:TOTAL-1];
  reg  [7:0]   observed [0:TOTAL-1];
  integer      seed = 32'h5ca9_0001;
  integer      cycle;
  integer      chain;
  integer      failures = 0;
  integer      flop_failures = 0;
  integer      x_flops = 0;

  venosa_nta dut (
    .clk_core    (clk_core),
    .rst_core_n  (1'b1),
    .hclk        (hclk),
    .hresetn     (1'b1),
    .hsel        (1'b0),
    .haddr       (16'h0),
    .htrans      (2'b00),
    .hwrite      (1'b0),
    .hsize       (3'd2),
    .hwdata      (32'h0),
    .hready      (1'b1),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (irq),
    .pps         (1'b0),
    .clk_demod   (clk_demod),
    .rst_demod_n (1'b1),
    .smp_i       (16'h0),
    .smp_q       (16'h0),
    .smp_valid   (1'b0),
    .smp_start   (1'b0),
    .pt_in       (140'h0),
    .pt_out      (pt_out),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run the three clocks in phase at the shift period
  always begin
    #(PERIOD / 2);
    {clk_core, clk_demod, hclk} = 3'b111;
    #(PERIOD / 2);
    {clk_core, clk_demod, hclk} = 3'b000;
  end

  function follows;
    input integer chain;
    input integer delay;
    input         parity;
    integer       index;
    begin
      follows = 1'b1;
      for (index = delay; index < TOTAL && follows; index = index + 1)
        if (observed[index][chain] !== (pattern[index - delay][chain] ^ parity))
          follows = 1'b0;
    end
  endfunction

  task check_flop;
    input         value;
    input integer chain;
    input integer position;
    input integer delay;
    input         parity;
    input [8*200-1:0] name;
    reg           expected;
    begin
      expected = pattern[TOTAL - 1 - delay][chain] ^ parity;
      if (value !== expected) begin
        flop_failures = flop_failures + 1;
        if (value === 1'bx || value === 1'bz)
          x_flops = x_flops + 1;
        if (flop_failures <= 10)
          $display("scan: chain %0d flop %0d %0s holds %b, expected %b", chain, position, name, value, expected);
      end
    end
  endtask

  task report_chain;
    input integer chain;
    integer       wrong;
    integer       first;
    integer       index;
    integer       delay;
    integer       found;
    reg           inverted;
    reg           expected;
    begin
      wrong = 0;
      first = -1;
      for (index = chain_delay(chain); index < TOTAL; index = index + 1) begin
        expected = pattern[index - chain_delay(chain)][chain] ^ chain_parity(chain);
        if (observed[index][chain] !== expected) begin
          wrong = wrong + 1;
          if (first < 0)
            first = index;
        end
      end
      if (wrong == 0) begin
        $display("scan: chain %0d domain %0s length %0d ok", chain, chain_domain(chain), chain_length(chain));
      end else begin
        failures = failures + 1;
        $display("scan: chain %0d domain %0s length %0d FAIL, %0d of %0d bits wrong from cycle %0d",
                 chain, chain_domain(chain), chain_length(chain), wrong, TOTAL - chain_delay(chain), first);

        // Look for the length that the chain shifts as, to tell a long or short chain from a broken one.
        found = -1;
        for (delay = 0; delay <= TOTAL - MINIMUM_OVERLAP && found < 0; delay = delay + 1) begin
          if (follows(chain, delay, 1'b0)) begin
            found = delay;
            inverted = chain_parity(chain);
          end else if (follows(chain, delay, 1'b1)) begin
            found = delay;
            inverted = !chain_parity(chain);
          end
        end
        if (found < 0)
          $display("scan: chain %0d is broken, scan_out[%0d] follows scan_in[%0d] at no length", chain, chain, chain);
        else if (found > chain_delay(chain))
          $display("scan: chain %0d is too long, it shifts in %0d cycles, not %0d", chain, found, chain_delay(chain));
        else if (found < chain_delay(chain))
          $display("scan: chain %0d is too short, it shifts in %0d cycles, not %0d", chain, found, chain_delay(chain));
        if (found >= 0 && inverted)
          $display("scan: chain %0d inverts its data against the traced parity", chain);
      end
    end
  endtask

  initial begin
    // Draw the pattern, one bit a chain in every cycle
    for (cycle = 0; cycle < TOTAL; cycle = cycle + 1)
      pattern[cycle] = $random(seed);
    $display("scan: shifting %0d bits into %0d chains, longest %0d", TOTAL, CHAINS, LONGEST);

    // Shift, driving and sampling the ports 10 ns and 39 ns after each rising edge
    for (cycle = 0; cycle < TOTAL; cycle = cycle + 1) begin
      @(posedge clk_core);
      #(DRIVE_TIME) scan_in = pattern[cycle];
      #(SAMPLE_TIME - DRIVE_TIME) observed[cycle] = scan_out;
      if (cycle % 256 == 255) begin
        $display("scan: %0d of %0d cycles", cycle + 1, TOTAL);
        $fflush;
      end
    end

    // Compare every chain output with its input
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      report_chain(chain);

    // Check that every flip-flop holds its bit of the pattern
    check_flops;
    if (flop_failures == 0)
      $display("scan: all %0d scan flip-flops hold the pattern", SCAN_FLOPS);
    else
      $display("scan: %0d of %0d scan flip-flops do not hold the pattern, %0d of them at X",
               flop_failures, SCAN_FLOPS, x_flops);

    if (failures == 0 && flop_failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
