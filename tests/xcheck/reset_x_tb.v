// Reset X check

`timescale 1ns/1ps

module reset_x_tb;

  reg          clk_core = 1'b0;
  reg          clk_demod = 1'b0;
  reg          hclk = 1'b0;
  reg          rst_core_n = 1'b1;
  reg          rst_demod_n = 1'b1;
  reg          hresetn = 1'b1;
  reg          hsel = 1'b0;
  reg  [15:0]  haddr = 16'h0;
  reg  [1:0]   htrans = 2'b00;
  reg          hwrite = 1'b0;
  reg  [2:0]   hsize = 3'd2;
  reg  [31:0]  hwdata = 32'h0;
  reg          pps = 1'b0;
  reg  [15:0]  smp_i = 16'h0;
  reg  [15:0]  smp_q = 16'h0;
  reg          smp_valid = 1'b0;
  reg          smp_start = 1'b0;
  reg  [139:0] pt_in = 140'h0;
  wire [31:0]  hrdata;
  wire         hreadyout;
  wire         hresp;
  wire         irq;
  wire [139:0] pt_out;
  wire [7:0]   scan_out;

  integer errors = 0;
  integer checks = 0;
  reg     skip_reset = 1'b0;
  reg     demod_reset_acted = 1'b0;

  always #6.26 clk_core = !clk_core;
  always #8.138 clk_demod = !clk_demod;
  always #10.0 hclk = !hclk;

  venosa_nta dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hreadyout),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (irq),
    .pps         (pps),
    .clk_demod   (clk_demod),
    .rst_demod_n (rst_demod_n),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_valid   (smp_valid),
    .smp_start   (smp_start),
    .pt_in       (pt_in),
    .pt_out      (pt_out),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h0),
    .scan_out    (scan_out)
  );

  // Change the pass-through input every cycle
  always @(posedge clk_demod) #1 pt_in <= {$random, $random, $random, $random, $random};

  task check_outputs;
    input [8*40-1:0] step;
    begin
      checks = checks + 1;
      if (^{hreadyout, hresp, irq} === 1'bx) begin
        if (errors < 10)
          $display("  %0s: hreadyout %b hresp %b irq %b at %0t ps", step, hreadyout, hresp, irq, $time);
        errors = errors + 1;
      end
      if (demod_reset_acted && ^pt_out === 1'bx) begin
        if (errors < 10) $display("  %0s: pt_out has unknown bits at %0t ps", step, $time);
        errors = errors + 1;
      end
    end
  endtask

  task check_cycles;
    input [8*40-1:0] step;
    input integer cycles;
    integer i;
    begin
      for (i = 0; i < cycles; i = i + 1) begin
        @(posedge hclk);
        check_outputs(step);
      end
    end
  endtask

  // Read the ID register to move the bus and the bridge through a transfer
  task read_id;
    integer waits;
    begin
      waits = 0;
      @(posedge hclk);
      #1;
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = 16'h0000;
      @(posedge hclk);
      #1;
      hsel = 1'b0;
      htrans = 2'b00;
      while (hreadyout !== 1'b1 && waits < 50) begin
        @(posedge hclk);
        check_outputs("read");
        waits = waits + 1;
      end
      checks = checks + 1;
      if (hreadyout !== 1'b1) begin
        $display("  read: hreadyout %b after %0d cycles", hreadyout, waits);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    #100000;
    $display("reset_x: FAIL (watchdog)");
    $finish;
  end

  initial begin
    if ($test$plusargs("skip_reset")) skip_reset = 1'b1;
    $display("reset_x: %0s", skip_reset ? "resets skipped, a FAIL is expected" : "resets applied");

    // Assert all three resets at their minimum lengths
    if (!skip_reset) begin
      rst_core_n = 1'b0;
      rst_demod_n = 1'b0;
      hresetn = 1'b0;
    end
    #1;
    demod_reset_acted = 1'b1;
    repeat (3) @(posedge hclk);
    check_outputs("all resets low");
    #1;
    hresetn = 1'b1;
    #45;
    rst_core_n = 1'b1;
    rst_demod_n = 1'b1;
    $display("reset_x: all resets released");
    check_cycles("after all resets", 40);
    read_id;
    check_cycles("after a read", 10);

    // Each reset alone
    if (!skip_reset) rst_core_n = 1'b0;
    #100;
    rst_core_n = 1'b1;
    check_cycles("after rst_core_n", 40);
    $display("reset_x: rst_core_n done");

    if (!skip_reset) rst_demod_n = 1'b0;
    #100;
    rst_demod_n = 1'b1;
    check_cycles("after rst_demod_n", 40);
    $display("reset_x: rst_demod_n done");

    @(posedge hclk);
    #1;
    if (!skip_reset) hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    check_outputs("hresetn low");
    #1;
    hresetn = 1'b1;
    check_cycles("after hresetn", 40);
    read_id;
    $display("reset_x: hresetn done");

    if (errors == 0) $display("reset_x: PASS (%0d checks)", checks);
    else $display("reset_x: FAIL (%0d errors in %0d checks)", errors, checks);
    $finish;
  end

endmodule
