// Venosa-NTA top-level testbench

`timescale 1ns/1ps

module venosa_nta_tb;

  // Register map
  localparam bit [15:0] REG_ID               = 16'h0000;
  localparam bit [15:0] REG_CONTROL          = 16'h0004;
  localparam bit [15:0] REG_STATUS           = 16'h0008;
  localparam bit [15:0] REG_IRQ_ENABLE       = 16'h000C;
  localparam bit [15:0] REG_CONFIG           = 16'h0010;
  localparam bit [15:0] REG_THRESHOLD        = 16'h0014;
  localparam bit [15:0] REG_STAMP            = 16'h0018;
  localparam bit [15:0] REG_PPS_INTERVAL     = 16'h001C;
  localparam bit [15:0] REG_FORWARD_EXPONENT = 16'h0020;
  localparam bit [15:0] REG_RESULT_COUNT     = 16'h0024;
  localparam bit [15:0] REG_FORWARD_CYCLES   = 16'h0028;
  localparam bit [15:0] REG_ENERGY           = 16'h002C;
  localparam bit [15:0] REG_ARRIVAL          = 16'h0100;
  localparam bit [15:0] REG_REFERENCE        = 16'h1000;
  localparam int        REFERENCE_WORDS      = 750;

  localparam bit [31:0] CONTROL_ARM      = 32'h1;
  localparam bit [31:0] CONTROL_ABORT    = 32'h2;
  localparam bit [31:0] STATUS_BUSY      = 32'h01;
  localparam bit [31:0] STATUS_DONE      = 32'h02;
  localparam bit [31:0] STATUS_ABORTED   = 32'h04;
  localparam bit [31:0] STATUS_LOST      = 32'h08;
  localparam bit [31:0] STATUS_SATURATED = 32'h10;
  localparam bit [31:0] STATUS_EVENTS    = 32'h0E;
  localparam bit [31:0] NO_PPS_STAMP     = 32'h83FF_FFFF;
  localparam bit [31:0] CASE_MAGIC       = 32'h4E54_4341;

  localparam bit [1:0] TRANS_IDLE   = 2'b00;
  localparam bit [1:0] TRANS_BUSY   = 2'b01;
  localparam bit [1:0] TRANS_NONSEQ = 2'b10;
  localparam bit [1:0] TRANS_SEQ    = 2'b11;

  localparam real DRIVE_DELAY    = 1.0;
  localparam real LATENCY_MIN_NS = 150.0;
  localparam real LATENCY_MAX_NS = 350.0;
  localparam int  BUS_WAIT_LIMIT = 200;
  localparam int  SAMPLES        = 2048;

  // Ports
  logic         clk_core = 1'b0;
  logic         clk_demod = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_demod_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = TRANS_IDLE;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  wire          irq;
  logic         pps = 1'b0;
  logic [15:0]  smp_i = '0;
  logic [15:0]  smp_q = '0;
  logic         smp_valid = 1'b0;
  logic         smp_start = 1'b0;
  logic [139:0] pt_in = '0;
  wire  [139:0] pt_out;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  // Another slave on the same bus drives hready while it owns the data phase
  logic other_data_phase = 1'b0;
  logic other_ready = 1'b1;
  int   other_wait_count = 0;
  assign hready = other_data_phase ? other_ready : hreadyout;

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
    .hready      (hready),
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
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run state
  string     test_name = "workload";
  string     cases_dir = "tests/cases";
  string     quick_case = "random_1";
  int        seed = 1;
  int        zoom_lanes = 0;
  bit        bench_done = 1'b0;
  longint    watchdog_us = 0;

  // Clocks
  real       core_period = 12.52;
  real       demod_period = 16.276;
  real       bus_period = 20.0;
  real       core_phase;
  real       demod_phase;
  real       bus_phase;
  longint    demod_edges = 0;
  realtime   demod_rise_time = 0;
  bit        demod_reset_event = 1'b0;

  // A reset pulse between two edges counts as a reset at the next edge
  always @(negedge rst_demod_n) demod_reset_event = 1'b1;

  // Outputs as seen just before each rising edge
  logic         seen_hreadyout;
  logic         seen_hresp;
  logic [31:0]  seen_hrdata;
  logic         seen_irq;
  logic         seen_hready;
  logic         seen_hresetn;
  logic         seen_rst_core_n;
  logic         seen_hsel;
  logic [1:0]   seen_htrans;
  logic [139:0] seen_pt_out;
  logic [139:0] seen_pt_in;
  logic         seen_rst_demod_n;
  logic         seen_pps;
  logic         seen_smp_valid;

  // Report the first failure only, because the failing process runs on until it next waits.
  bit failed = 1'b0;

  function automatic void fail(string message);
    if (!failed) $display("BENCH FAIL %s (at %0.3f us)", message, $realtime / 1000.0);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%9.3f us] %s", $realtime / 1000.0, message);
  endfunction

  task automatic run_core_clock();
    realtime next_edge = core_phase;
    while (!bench_done) begin
      #(next_edge - $realtime);
      clk_core = !clk_core;
      next_edge += core_period / 2.0;
    end
  endtask

  // Outputs are sampled just before each rising edge, so the checkers see what the design's registers see.
  task automatic run_demod_clock();
    realtime next_edge = demod_phase;
    while (!bench_done) begin
      #(next_edge - $realtime);
      if (!clk_demod) begin
        demod_edges++;
        seen_pt_out = pt_out;
        seen_pt_in = pt_in;
        seen_rst_demod_n = rst_demod_n && !demod_reset_event;
        demod_reset_event = 1'b0;
        seen_pps = pps;
        seen_smp_valid = smp_valid;
        demod_rise_time = $realtime;
      end
      clk_demod = !clk_demod;
      next_edge += demod_period / 2.0;
    end
  endtask

  task automatic run_bus_clock();
    realtime next_edge = bus_phase;
    while (!bench_done) begin
      #(next_edge - $realtime);
      if (!hclk) begin
        seen_hreadyout = hreadyout;
        seen_hresp = hresp;
        seen_hrdata = hrdata;
        seen_irq = irq;
        seen_hready = hready;
        seen_hresetn = hresetn;
        seen_rst_core_n = rst_core_n;
        seen_hsel = hsel;
        seen_htrans = htrans;
      end
      hclk = !hclk;
      next_edge += bus_period / 2.0;
    end
  endtask

  task automatic wait_bus_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic wait_demod_cycles(input int count);
    repeat (count) @(posedge clk_demod);
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Wait for the edge that takes an address phase. The monitor's flags change at that same edge, so a waiting
  // process cannot rely on them.
  task automatic wait_address_phase();
    do @(posedge hclk); while (!(seen_hsel && seen_hready && seen_htrans[1]));
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite master

  typedef struct packed {
    logic        other;
    logic [3:0]  other_waits;
    logic        late_wdata;
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [15:0] addr;
    logic [31:0] wdata;
  } bus_op_t;

  localparam int BUS_QUEUE = 1024;
  bus_op_t     bus_op    [0:BUS_QUEUE-1];
  logic        bus_error [0:BUS_QUEUE-1];
  logic        bus_cut   [0:BUS_QUEUE-1];
  logic [31:0] bus_rdata [0:BUS_QUEUE-1];
  int          bus_waits [0:BUS_QUEUE-1];
  int          bus_count = 0;

  function automatic bus_op_t make_op(input bit write, input bit [15:0] address, input bit [31:0] data,
                                      input bit [2:0] size = 3'd2, input bit [1:0] trans = TRANS_NONSEQ,
                                      input bit sel = 1'b1);
    bus_op_t op;
    op = '0;
    op.sel = sel;
    op.trans = trans;
    op.write = write;
    op.size = size;
    op.addr = address;
    op.wdata = data;
    return op;
  endfunction

  function automatic void bus_clear();
    bus_count = 0;
  endfunction

  function automatic void bus_add(input bus_op_t op);
    if (bus_count >= BUS_QUEUE) fail("bench bus queue overflow");
    bus_op[bus_count] = op;
    bus_count++;
  endfunction

  function automatic void bus_add_write(input bit [15:0] address, input bit [31:0] data);
    bus_add(make_op(1'b1, address, data));
  endfunction

  function automatic void bus_add_read(input bit [15:0] address);
    bus_add(make_op(1'b0, address, 32'h0));
  endfunction

  function automatic void bus_add_idle();
    bus_add(make_op(1'b0, 16'h0, 32'h0, 3'd2, TRANS_IDLE));
  endfunction

  function automatic void bus_add_other(input int waits);
    bus_op_t op;
    op = make_op(1'b0, 16'h0, 32'h0, 3'd2, TRANS_NONSEQ, 1'b0);
    op.other = 1'b1;
    op.other_waits = 4'(waits);
    bus_add(op);
  endfunction

  // Drive the idle bus with random address and control, which the slave must ignore.
  function automatic void bus_drive_address(input int index);
    if (index < bus_count) begin
      hsel = bus_op[index].sel;
      htrans = bus_op[index].trans;
      hwrite = bus_op[index].write;
      hsize = bus_op[index].size;
      haddr = bus_op[index].addr;
    end else begin
      hsel = 1'b0;
      htrans = TRANS_IDLE;
      hwrite = 1'($urandom);
      hsize = 3'($urandom);
      haddr = 16'($urandom);
    end
  endfunction

  // Run the queued transfers back to back. With immediate set, the first address phase is driven at once, so
  // that the caller can place it in a chosen cycle. A low hresetn ends the run and marks the rest as cut.
  task automatic bus_run(input bit immediate = 1'b0);
    int  address_index;
    int  data_index;
    int  waits;
    bit  ready;
    for (int i = 0; i < bus_count; i++) begin
      bus_error[i] = 1'b0;
      bus_cut[i] = 1'b0;
      bus_rdata[i] = 32'h0;
      bus_waits[i] = 0;
    end
    address_index = 0;
    data_index = -1;
    waits = 0;
    if (!immediate) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
    end
    bus_drive_address(0);
    forever begin
      @(posedge hclk);
      if (!seen_hresetn) begin
        for (int i = (data_index >= 0) ? data_index : address_index; i < bus_count; i++) bus_cut[i] = 1'b1;
        #(DRIVE_DELAY);
        other_data_phase = 1'b0;
        bus_drive_address(bus_count);
        return;
      end
      ready = seen_hready;
      if (ready) begin
        if (data_index >= 0) begin
          bus_error[data_index] = seen_hresp;
          bus_rdata[data_index] = seen_hrdata;
          bus_waits[data_index] = waits;
        end
        data_index = (address_index < bus_count) ? address_index : -1;
        address_index++;
        waits = 0;
      end else begin
        waits++;
        if (waits > BUS_WAIT_LIMIT)
          fail($sformatf("transfer to 0x%04h still waiting after %0d hclk cycles", bus_op[data_index].addr, waits));
      end
      if (data_index < 0) break;
      #(DRIVE_DELAY);
      if (ready) begin
        hwdata = bus_op[data_index].write ? bus_op[data_index].wdata : $urandom;
        other_data_phase = bus_op[data_index].other;
        other_wait_count = int'(bus_op[data_index].other_waits);
        other_ready = (other_wait_count == 0);
        bus_drive_address(address_index);
      end else begin
        if (other_data_phase && other_wait_count > 0) begin
          other_wait_count--;
          other_ready = (other_wait_count == 0);
        end
        if (bus_op[data_index].late_wdata && waits == 1) hwdata = ~hwdata;
      end
    end
    other_data_phase = 1'b0;
  endtask

  function automatic string register_name(input bit [15:0] address);
    case (address)
      REG_ID:               return "ID";
      REG_CONTROL:          return "CONTROL";
      REG_STATUS:           return "STATUS";
      REG_IRQ_ENABLE:       return "IRQ_ENABLE";
      REG_CONFIG:           return "CONFIG";
      REG_THRESHOLD:        return "THRESHOLD";
      REG_STAMP:            return "STAMP";
      REG_PPS_INTERVAL:     return "PPS_INTERVAL";
      REG_FORWARD_EXPONENT: return "FORWARD_EXPONENT";
      REG_RESULT_COUNT:     return "RESULT_COUNT";
      REG_FORWARD_CYCLES:   return "FORWARD_CYCLES";
      REG_ENERGY:           return "ENERGY";
      default: begin
        if (int'(address) >= int'(REG_REFERENCE) && int'(address) < int'(REG_REFERENCE) + 4 * REFERENCE_WORDS)
          return $sformatf("REFERENCE%0d", (address - REG_REFERENCE) / 4);
        if (address >= REG_ARRIVAL && address < REG_ARRIVAL + 16'h80) begin
          case (address[3:2])
            2'd0: return $sformatf("LAG%0d", address[6:4]);
            2'd1: return $sformatf("AMPLITUDE%0d", address[6:4]);
            2'd2: return $sformatf("PEAK%0d", address[6:4]);
            default: return $sformatf("INFO%0d", address[6:4]);
          endcase
        end
        return $sformatf("0x%04h", address);
      end
    endcase
  endfunction

  function automatic void expect_okay(input int index, input string what);
    if (bus_cut[index]) fail($sformatf("%s: transfer to %s cut by hresetn", what, register_name(bus_op[index].addr)));
    if (bus_error[index])
      fail($sformatf("%s: %s of %s got ERROR", what, bus_op[index].write ? "write" : "read",
                     register_name(bus_op[index].addr)));
  endfunction

  function automatic void expect_error_response(input int index, input string what);
    if (!bus_error[index])
      fail($sformatf("%s: %s of 0x%04h (size %0d) got OKAY, expected ERROR", what,
                     bus_op[index].write ? "write" : "read", bus_op[index].addr, bus_op[index].size));
  endfunction

  function automatic void expect_value(input int index, input bit [31:0] expected, input string what);
    expect_okay(index, what);
    if (bus_rdata[index] !== expected)
      fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h", what, register_name(bus_op[index].addr),
                     bus_rdata[index], expected));
  endfunction

  task automatic write_register(input bit [15:0] address, input bit [31:0] value);
    bus_clear();
    bus_add_write(address, value);
    bus_run();
    expect_okay(0, "write");
  endtask

  task automatic read_register(input bit [15:0] address, output bit [31:0] value);
    bus_clear();
    bus_add_read(address);
    bus_run();
    expect_okay(0, "read");
    value = bus_rdata[0];
  endtask

  task automatic expect_register(input bit [15:0] address, input bit [31:0] expected, input string what);
    bus_clear();
    bus_add_read(address);
    bus_run();
    expect_value(0, expected, what);
  endtask

  // Protocol monitor
  bit monitor_enable = 1'b0;
  bit monitor_data_phase = 1'b0;
  bit monitor_error_first = 1'b0;
  bit monitor_window_owed = 1'b0;

  // rst_core_n as counted in hclk edges
  bit     core_reset_fell = 1'b0;
  bit     core_reset_rose = 1'b0;
  bit     core_reset_spans_edge = 1'b0;
  int     core_fall_edges = 0;
  int     core_release_edges = 0;
  bit     core_window = 1'b0;
  bit     core_reset_error_owed = 1'b0;
  longint core_reset_waiting = 0;
  longint core_reset_answered = 0;
  longint core_window_errors = 0;

  always @(negedge rst_core_n) core_reset_fell = 1'b1;
  always @(posedge rst_core_n) core_reset_rose = 1'b1;

  // The bus side refuses every access from the fourth edge after the fall through the fourth edge after the
  // release. The rules on rst_core_n hold only for a pulse that spans an hclk edge, because a shorter one need
  // not stop a transfer.
  function automatic void count_core_reset_edges();
    if (core_reset_fell) begin
      core_fall_edges = 1;
      core_release_edges = 0;
      core_reset_spans_edge = (seen_rst_core_n === 1'b0);
    end else if (core_fall_edges > 0 && core_fall_edges < 100) begin
      core_fall_edges++;
    end
    if (core_reset_rose) core_release_edges = 1;
    else if (core_release_edges > 0 && core_release_edges < 100) core_release_edges++;
    core_window = core_reset_spans_edge && core_fall_edges >= 4 && core_release_edges <= 4;
  endfunction

  always @(posedge hclk) begin
    count_core_reset_edges();
    if (monitor_enable) begin
      if (seen_hresetn !== 1'b1) begin
        if (seen_hreadyout !== 1'b1 || seen_hresp !== 1'b0 || seen_hrdata !== 32'h0)
          fail($sformatf("during hresetn hreadyout %b hresp %b hrdata 0x%08h, expected 1, 0, 0",
                         seen_hreadyout, seen_hresp, seen_hrdata));
        monitor_data_phase = 1'b0;
        monitor_error_first = 1'b0;
        monitor_window_owed = 1'b0;
        core_reset_error_owed = 1'b0;
      end else begin
        // A transfer that the core has not answered by the third edge after rst_core_n falls is owed ERROR,
        // and its first ERROR cycle comes at the fourth.
        if (core_reset_spans_edge && core_fall_edges == 3 && monitor_data_phase && seen_hreadyout === 1'b0 &&
            seen_hresp === 1'b0) begin
          core_reset_error_owed = 1'b1;
          core_reset_waiting++;
        end
        if (core_reset_error_owed && core_fall_edges == 4 && (seen_hreadyout !== 1'b0 || seen_hresp !== 1'b1))
          fail("ERROR for a transfer waiting at rst_core_n did not start at the fourth hclk edge");
        if (monitor_data_phase) begin
          if (seen_hreadyout === 1'b0) begin
            if (seen_hresp === 1'b1) begin
              if (monitor_error_first) fail("ERROR response held hreadyout low for more than one cycle");
              monitor_error_first = 1'b1;
            end else if (seen_hresp !== 1'b0) begin
              fail("hresp unknown in a data phase");
            end else if (monitor_error_first) begin
              fail("ERROR response dropped hresp before its second cycle");
            end
          end else if (seen_hreadyout === 1'b1) begin
            if (seen_hresp === 1'b1 && !monitor_error_first) fail("one-cycle ERROR response");
            if (seen_hresp !== 1'b1 && monitor_error_first) fail("ERROR response ended with OKAY");
            if (seen_hresp !== 1'b1 && core_reset_error_owed)
              fail("transfer waiting when rst_core_n fell ended with OKAY, expected ERROR");
            if (seen_hresp !== 1'b1 && monitor_window_owed)
              fail("transfer in the ERROR window of rst_core_n ended with OKAY");
            if (seen_hresp !== 1'b1 && core_reset_spans_edge && core_fall_edges >= 1 && core_fall_edges <= 3)
              core_reset_answered++;
            if (seen_hresp === 1'b1 && monitor_window_owed) core_window_errors++;
            monitor_data_phase = 1'b0;
            monitor_window_owed = 1'b0;
            core_reset_error_owed = 1'b0;
          end else begin
            fail("hreadyout unknown in a data phase");
          end
        end else if (seen_hreadyout !== 1'b1 || seen_hresp !== 1'b0) begin
          fail($sformatf("outside a transfer hreadyout %b hresp %b, expected a zero-wait OKAY",
                         seen_hreadyout, seen_hresp));
        end
        if (seen_hsel && seen_hready && seen_htrans[1]) begin
          monitor_data_phase = 1'b1;
          monitor_error_first = 1'b0;
          monitor_window_owed = core_window;
        end
      end
    end
    core_reset_fell = 1'b0;
    core_reset_rose = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Resets

  longint core_reset_count = 0;
  longint demod_reset_count = 0;
  longint bus_reset_count = 0;

  task automatic pulse_core_reset(input real length_ns = 100.0);
    rst_core_n = 1'b0;
    core_reset_count++;
    forget_results();
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  // Check that the pass-through clears as soon as its reset asserts.
  task automatic pulse_demod_reset(input real length_ns = 100.0);
    rst_demod_n = 1'b0;
    demod_reset_count++;
    #(length_ns < 1.0 ? length_ns : 1.0);
    if (pt_out !== 140'h0) fail("pt_out not cleared when rst_demod_n asserted");
    if (length_ns > 1.0) #(length_ns - 1.0);
    rst_demod_n = 1'b1;
  endtask

  // hresetn is released synchronously, a little after an edge like every other bus input.
  task automatic pulse_bus_reset(input int cycles = 3);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b0;
    bus_reset_count++;
    repeat (cycles) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
  endtask

  // Assert the resets after time zero, so that every asynchronous reset sees an edge.
  task automatic power_on_reset();
    #(1.0);
    rst_core_n = 1'b0;
    rst_demod_n = 1'b0;
    hresetn = 1'b0;
    forget_results();
    wait_bus_cycles(2);
    monitor_enable = 1'b1;
    #(150.0 + ($urandom % 50));
    rst_demod_n = 1'b1;
    #($urandom % 30);
    rst_core_n = 1'b1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    wait_bus_cycles(6);
  endtask

  // ---------------------------------------------------------------------------
  // Pass-through checker

  localparam int PT_SETTLE = 6;
  logic [139:0] pt_previous1 = '0;
  logic [139:0] pt_previous2 = '0;
  int           pt_edges_since_release = 0;
  bit           pt_in_reset = 1'b1;
  bit           pt_matched = 1'b0;
  longint       pt_checked = 0;

  always @(posedge clk_demod) begin
    if (seen_rst_demod_n !== 1'b1) begin
      if (seen_pt_out !== 140'h0 && demod_edges > 2) fail("pt_out not zero while rst_demod_n is low");
      pt_in_reset = 1'b1;
    end else begin
      if (pt_in_reset) begin
        pt_in_reset = 1'b0;
        pt_edges_since_release = 0;
        pt_matched = 1'b0;
      end
      pt_edges_since_release++;
      if (pt_edges_since_release <= PT_SETTLE) begin
        if (seen_pt_out === pt_previous2 && pt_previous2 !== 140'h0) pt_matched = 1'b1;
        else if (seen_pt_out !== 140'h0 || pt_matched)
          fail($sformatf("pt_out %0d cycles after rst_demod_n release is neither zero nor pt_in two cycles earlier",
                         pt_edges_since_release));
      end else begin
        if (seen_pt_out !== pt_previous2) begin
          if (seen_pt_out === pt_previous1) fail("pt_out follows pt_in after one cycle, expected two");
          fail($sformatf("pt_out 0x%035h, expected pt_in of two cycles earlier 0x%035h", seen_pt_out, pt_previous2));
        end
        pt_checked++;
      end
    end
    pt_previous2 = pt_previous1;
    pt_previous1 = seen_pt_in;
  end

  // Drive random pass-through data
  always @(posedge clk_demod) begin
    #(DRIVE_DELAY);
    pt_in = {$urandom, $urandom, $urandom, $urandom, 12'($urandom)};
  end

  // ---------------------------------------------------------------------------
  // PPS source and its model

  bit     pps_enable = 1'b0;
  real    pps_low_us = 3.0;
  real    pps_jitter_us = 2.0;
  real    pps_high_ns = 100.0;
  realtime pps_rise_time = 0;
  longint pps_edges[$];
  bit     pps_known = 1'b1;
  bit     pps_interval_known = 1'b1;
  int     pps_clean_edges = 0;
  int     pps_release_guard = 0;
  bit     pps_previous = 1'b0;

  // Sample 0 and the stamp expected for it
  longint      sample0_edge = -1;
  bit          sample0_pending = 1'b0;
  bit          sample0_stamp_known = 1'b1;
  bit [31:0]   sample0_stamp = NO_PPS_STAMP;
  bit          sample0_interval_known = 1'b1;
  bit [31:0]   sample0_interval = 32'h0;

  // Raise pps at least 2 ns away from a demodulator edge, so the edge that samples it is known exactly.
  task automatic raise_pps(input bit forced = 1'b0);
    realtime since_edge;
    since_edge = $realtime - demod_rise_time;
    if (since_edge < 2.0 || since_edge > demod_period - 2.0) begin
      @(posedge clk_demod);
      #(demod_period / 2.0);
    end
    if (!forced && !pps_enable) return;
    pps = 1'b1;
    pps_rise_time = $realtime;
    #(pps_high_ns);
    pps = 1'b0;
  endtask

  task automatic run_pps();
    while (!bench_done) begin
      #(1000.0 * (pps_low_us + pps_jitter_us * ($urandom % 1000) / 1000.0));
      if (pps_enable && !bench_done) raise_pps();
    end
  endtask

  // Track the edges the design must have seen. An edge near a demodulator reset release is uncertain, so
  // the stamp is not compared until a clean edge and the interval until two.
  always @(posedge clk_demod) begin
    if (seen_rst_demod_n !== 1'b1) begin
      pps_edges.delete();
      pps_known = 1'b1;
      pps_interval_known = 1'b1;
      pps_clean_edges = 0;
      pps_release_guard = 6;
    end else if (pps_release_guard > 0) begin
      pps_release_guard--;
      if (seen_pps) begin
        pps_known = 1'b0;
        pps_interval_known = 1'b0;
        pps_clean_edges = 0;
      end
    end else if (seen_pps && !pps_previous) begin
      if (!pps_known) pps_edges.delete();
      pps_edges.push_back(demod_edges);
      pps_known = 1'b1;
      pps_clean_edges++;
      if (pps_clean_edges >= 2) pps_interval_known = 1'b1;
    end
    pps_previous = seen_pps;
    if (sample0_pending && demod_edges == sample0_edge) begin
      expected_stamp(sample0_edge, sample0_stamp_known, sample0_stamp, sample0_interval_known, sample0_interval);
      sample0_pending = 1'b0;
    end
  end

  // Expected STAMP and PPS_INTERVAL for a sample 0 taken at a given edge
  function automatic void expected_stamp(input longint sample_edge, output bit stamp_known, output bit [31:0] stamp,
                                         output bit interval_known, output bit [31:0] interval);
    longint last_edge = -1;
    longint previous_edge = -1;
    foreach (pps_edges[i]) begin
      if (pps_edges[i] <= sample_edge) begin
        previous_edge = last_edge;
        last_edge = pps_edges[i];
      end
    end
    stamp_known = pps_known;
    interval_known = pps_interval_known;
    if (last_edge < 0) stamp = NO_PPS_STAMP;
    else if (sample_edge - last_edge > 64'h3FF_FFFF) stamp = 32'h03FF_FFFF;
    else stamp = 32'(sample_edge - last_edge);
    if (previous_edge < 0) interval = 32'h0;
    else interval = 32'h8000_0000 | 32'(last_edge - previous_edge);
  endfunction

  // ---------------------------------------------------------------------------
  // Sample stream

  logic [31:0] case_words [0:3135];
  bit          stream_on = 1'b0;
  bit          stream_first_start = 1'b0;
  bit          stream_noise = 1'b0;
  int          stream_period_min = 10;
  int          stream_period_max = 10;
  bit          case_request = 1'b0;
  bit          case_active = 1'b0;
  int          case_position = 0;
  int          case_preroll = 0;
  int          stream_gap = 0;
  longint      last_sample_edge = -1;
  realtime     last_sample_time = 0;
  longint      resets_at_last_sample = 0;
  realtime     irq_rise_time = 0;
  bit          valid_previous = 1'b0;

  // The expected stamp is worked out at the edge that takes sample 0, because a PPS edge at that same edge
  // counts (stamp 0) and a later demodulator reset clears the edge list.
  function automatic void mark_sample0();
    sample0_edge = demod_edges + 1;
    sample0_pending = 1'b1;
  endfunction

  function automatic int pick_gap();
    int period;
    period = stream_period_min + $urandom % (stream_period_max - stream_period_min + 1);
    return period - 1;
  endfunction

  // Outside valid cycles the sample lines carry noise, and with stream_noise smp_start pulses too, which the
  // design must ignore.
  always @(posedge clk_demod) begin
    logic [31:0] word;
    #(DRIVE_DELAY);
    smp_valid = 1'b0;
    smp_start = stream_noise && ($urandom % 4 == 0);
    smp_i = 16'($urandom);
    smp_q = 16'($urandom);
    if (case_request) begin
      case_request = 1'b0;
      case_active = 1'b1;
      case_position = 0;
      case_preroll = int'(case_words[7]);
    end
    if (stream_gap > 0) begin
      stream_gap--;
    end else if (case_active) begin
      if (case_position < case_preroll) word = case_words['hC00 + case_position];
      else word = case_words['h400 + case_position - case_preroll];
      smp_valid = 1'b1;
      smp_i = word[31:16];
      smp_q = word[15:0];
      smp_start = (case_position == case_preroll) ||
                  (stream_noise && case_position > case_preroll && $urandom % 64 == 0);
      if (case_position == case_preroll) mark_sample0();
      case_position++;
      if (case_position == case_preroll + SAMPLES) begin
        case_active = 1'b0;
        last_sample_edge = demod_edges + 1;
        last_sample_time = $realtime;
        resets_at_last_sample = core_reset_count + bus_reset_count;
      end
      stream_gap = pick_gap();
    end else if (stream_on) begin
      smp_valid = 1'b1;
      smp_start = stream_first_start;
      if (stream_first_start) mark_sample0();
      stream_first_start = 1'b0;
      stream_gap = pick_gap();
    end
  end

  always @(posedge clk_demod) begin
    if (seen_smp_valid && valid_previous) fail("bench drove smp_valid in two cycles in a row");
    valid_previous = seen_smp_valid;
  end

  task automatic drive_case(input int period_min, input int period_max);
    stream_period_min = period_min;
    stream_period_max = period_max;
    case_request = 1'b1;
    @(posedge clk_demod);
    while (case_request || case_active) @(posedge clk_demod);
  endtask

  task automatic start_case(input int period_min, input int period_max);
    stream_period_min = period_min;
    stream_period_max = period_max;
    case_request = 1'b1;
    @(posedge clk_demod);
    while (case_request) @(posedge clk_demod);
  endtask

  task automatic wait_case_sent();
    while (case_request || case_active) @(posedge clk_demod);
  endtask

  // ---------------------------------------------------------------------------
  // Case files and expected results

  logic [31:0] reference_loaded [0:REFERENCE_WORDS-1];
  bit          reference_known = 1'b0;
  logic [31:0] shadow [0:31];
  bit          shadow_known [0:7];
  int          figure_forward_cycles = 0;
  int          figure_arrival_cycles = 0;
  bit          print_figures = 1'b0;

  // Arrival registers keep their values across sequences, so the bench tracks what they hold.
  function automatic void forget_results();
    for (int i = 0; i < 32; i++) shadow[i] = 32'h0;
    for (int i = 0; i < 8; i++) shadow_known[i] = 1'b1;
  endfunction

  function automatic void results_unknown();
    for (int i = 0; i < 8; i++) shadow_known[i] = 1'b0;
  endfunction

  task automatic load_case(input string name);
    string path;
    int    handle;
    path = {cases_dir, "/", name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", path));
      return;
    end
    $fclose(handle);
    for (int i = 0; i < 3136; i++) case_words[i] = 32'h0;
    $readmemh(path, case_words);
    if (case_words[0] !== CASE_MAGIC) fail($sformatf("case file %s has no magic word", path));
    if (case_words[7] > 64) fail($sformatf("case file %s has a pre-roll of %0d", path, case_words[7]));
  endtask

  task automatic load_reference(input bit force_load = 1'b0);
    bit same;
    same = reference_known;
    for (int w = 0; w < REFERENCE_WORDS; w++)
      if (reference_loaded[w] !== case_words['h040 + w]) same = 1'b0;
    if (same && !force_load) return;
    bus_clear();
    for (int w = 0; w < REFERENCE_WORDS; w++) bus_add_write(REG_REFERENCE + 16'(4 * w), case_words['h040 + w]);
    bus_run();
    for (int w = 0; w < REFERENCE_WORDS; w++) begin
      expect_okay(w, "reference load");
      reference_loaded[w] = case_words['h040 + w];
    end
    reference_known = 1'b1;
  endtask

  task automatic check_reference_sample(input string what);
    int words[$] = '{0, 1, 2, 255, 511, 512, 513, 600, 748, 749};
    bus_clear();
    foreach (words[i]) bus_add_read(REG_REFERENCE + 16'(4 * words[i]));
    bus_run();
    foreach (words[i]) expect_value(i, reference_loaded[words[i]], what);
  endtask

  task automatic check_reference(input string what);
    bus_clear();
    for (int w = 0; w < REFERENCE_WORDS; w++) bus_add_read(REG_REFERENCE + 16'(4 * w));
    bus_run();
    for (int w = 0; w < REFERENCE_WORDS; w++) expect_value(w, reference_loaded[w], what);
  endtask

  function automatic int arrival_budget();
    return 13000 + 24000 / zoom_lanes;
  endfunction

  function automatic bit [31:0] done_status();
    return STATUS_DONE | (case_words[6] != 0 ? STATUS_SATURATED : 32'h0);
  endfunction

  // Compare every result register of the loaded case. INFO is compared in bits [4:0] only.
  task automatic check_results(input bit [31:0] status_expected, input int count_expected, input string what);
    int       mismatches;
    int       arrivals;
    bit       stamp_known;
    bit       interval_known;
    bit [31:0] stamp;
    bit [31:0] interval;
    bit [31:0] expected;
    bit [31:0] mask;
    int       index;
    longint   counted;
    real      latency_ns;
    mismatches = 0;
    bus_clear();
    bus_add_read(REG_STATUS);
    bus_add_read(REG_FORWARD_EXPONENT);
    bus_add_read(REG_ENERGY);
    bus_add_read(REG_RESULT_COUNT);
    bus_add_read(REG_FORWARD_CYCLES);
    bus_add_read(REG_STAMP);
    bus_add_read(REG_PPS_INTERVAL);
    for (int i = 0; i < 32; i++) bus_add_read(REG_ARRIVAL + 16'(4 * i));
    bus_run();
    for (int i = 0; i < bus_count; i++) expect_okay(i, what);

    if (bus_rdata[0] !== status_expected) begin
      $display("  %s: STATUS 0x%08h, expected 0x%08h", what, bus_rdata[0], status_expected);
      mismatches++;
    end
    if (bus_rdata[1] !== case_words[3]) begin
      $display("  %s: FORWARD_EXPONENT %0d, expected %0d", what, bus_rdata[1], case_words[3]);
      mismatches++;
    end
    if (bus_rdata[2] !== case_words[4]) begin
      $display("  %s: ENERGY %0d, expected %0d", what, bus_rdata[2], case_words[4]);
      mismatches++;
    end
    if (bus_rdata[3] !== 32'(count_expected)) begin
      $display("  %s: RESULT_COUNT %0d, expected %0d", what, bus_rdata[3], count_expected);
      mismatches++;
    end
    figure_forward_cycles = int'(bus_rdata[4]);
    if (bus_rdata[4][31:16] !== 16'h0 || bus_rdata[4] == 0 || bus_rdata[4] > 13000) begin
      $display("  %s: FORWARD_CYCLES %0d, limit 13000", what, bus_rdata[4]);
      mismatches++;
    end
    stamp_known = sample0_stamp_known;
    stamp = sample0_stamp;
    interval_known = sample0_interval_known;
    interval = sample0_interval;
    if (stamp_known && bus_rdata[5] !== stamp) begin
      $display("  %s: STAMP 0x%08h, expected 0x%08h", what, bus_rdata[5], stamp);
      mismatches++;
    end
    if (interval_known && (bus_rdata[6][31] !== interval[31] || (interval[31] && bus_rdata[6] !== interval))) begin
      $display("  %s: PPS_INTERVAL 0x%08h, expected 0x%08h", what, bus_rdata[6], interval);
      mismatches++;
    end

    figure_arrival_cycles = 0;
    counted = longint'(bus_rdata[4][15:0]);
    arrivals = (count_expected > 8) ? 8 : count_expected;
    for (int i = 0; i < 8; i++) begin
      for (int field = 0; field < 4; field++) begin
        index = 4 * i + field;
        mask = (field == 3) ? 32'h0000_001F : 32'hFFFF_FFFF;
        if (i < arrivals) expected = case_words['h010 + index];
        else if (shadow_known[i]) expected = shadow[index];
        else continue;
        if ((bus_rdata[7 + index] & mask) !== (expected & mask)) begin
          $display("  %s: %s 0x%08h, expected 0x%08h", what, register_name(REG_ARRIVAL + 16'(4 * index)),
                   bus_rdata[7 + index] & mask, expected & mask);
          mismatches++;
        end
      end
      if (i < arrivals) begin
        int cycles;
        cycles = int'(bus_rdata[7 + 4 * i + 3][31:16]);
        counted += cycles;
        if (cycles > figure_arrival_cycles) figure_arrival_cycles = cycles;
        if (cycles == 0 || cycles > arrival_budget()) begin
          $display("  %s: arrival %0d took %0d cycles, limit %0d", what, i, cycles, arrival_budget());
          mismatches++;
        end
      end
    end
    // FORWARD_CYCLES and the arrival counts follow each other, and each arrival count leaves out the cycle in
    // which it restarts. Together they cover the time from the last sample to irq, less the sample path into
    // the core (about 5 clk_demod and 7 clk_core cycles) and the irq synchronizer (2 to 3 hclk cycles).
    if (status_expected[1] && count_expected == int'(case_words[1] & 7) + 1 && irq_rise_time > last_sample_time &&
        core_reset_count + bus_reset_count == resets_at_last_sample) begin
      counted += arrivals;
      latency_ns = (irq_rise_time - last_sample_time) - counted * core_period;
      if (latency_ns < LATENCY_MIN_NS || latency_ns > LATENCY_MAX_NS) begin
        $display("  %s: irq %0.1f ns after the last sample, %0d counted cycles leave %0.1f ns, expected %0.0f to %0.0f",
                 what, irq_rise_time - last_sample_time, counted, latency_ns, LATENCY_MIN_NS, LATENCY_MAX_NS);
        mismatches++;
      end
      $display("  %s: cycle counts agree with irq, %0.1f ns left for the sample path and irq", what, latency_ns);
    end
    if (print_figures) begin
      $display("FIGURE forward_cycles %0d", figure_forward_cycles);
      $display("FIGURE arrival_cycles %0d", figure_arrival_cycles);
      $display("FIGURE zoom_lanes %0d", zoom_lanes);
    end
    if (mismatches > 0) fail($sformatf("%s: %0d result registers differ from the model", what, mismatches));

    for (int i = 0; i < arrivals; i++) begin
      for (int field = 0; field < 4; field++) shadow[4 * i + field] = case_words['h010 + 4 * i + field];
      shadow[4 * i + 3][31:5] = 27'h0;
      shadow_known[i] = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequences

  task automatic read_lanes();
    bit [31:0] id;
    read_register(REG_ID, id);
    if (id[31:4] !== 28'h4E5_4010) fail($sformatf("ID 0x%08h, expected 0x4E54010n", id));
    zoom_lanes = int'(id[3:0]);
    if (zoom_lanes < 1 || zoom_lanes > 4) fail($sformatf("ID gives %0d zoom lanes, expected 1 to 4", zoom_lanes));
  endtask

  task automatic wait_irq(input real timeout_ns, input string what);
    realtime limit;
    limit = $realtime + timeout_ns;
    while (seen_irq !== 1'b1) begin
      @(posedge hclk);
      if ($realtime > limit) fail($sformatf("%s: no interrupt within %0.1f us", what, timeout_ns / 1000.0));
    end
    irq_rise_time = $realtime;
  endtask

  task automatic expect_irq_low(input int cycles, input string what);
    repeat (cycles) begin
      @(posedge hclk);
      if (seen_irq !== 1'b0) fail($sformatf("%s: irq high", what));
    end
  endtask

  // irq passes a two-stage synchronizer, so allow a few cycles after the write completes.
  task automatic expect_irq_falls(input string what);
    for (int i = 0; i < 6; i++) begin
      @(posedge hclk);
      if (seen_irq === 1'b0) return;
    end
    fail($sformatf("%s: irq still high after the clearing write", what));
  endtask

  task automatic expect_irq_rises(input string what);
    for (int i = 0; i < 6; i++) begin
      @(posedge hclk);
      if (seen_irq === 1'b1) return;
    end
    fail($sformatf("%s: irq did not rise", what));
  endtask

  task automatic wait_idle(input string what, output bit [31:0] status);
    for (int i = 0; i < 200; i++) begin
      read_register(REG_STATUS, status);
      if (!status[0]) return;
    end
    fail($sformatf("%s: STATUS.BUSY still set", what));
  endtask

  function automatic real processing_ns(input int arrivals);
    return (13000.0 + arrivals * arrival_budget()) * core_period * 1.25 + 20000.0;
  endfunction

  task automatic configure_case(input bit [31:0] irq_enable);
    bus_clear();
    bus_add_write(REG_STATUS, STATUS_EVENTS);
    bus_add_write(REG_CONFIG, case_words[1]);
    bus_add_write(REG_THRESHOLD, case_words[2]);
    bus_add_write(REG_IRQ_ENABLE, irq_enable);
    bus_add_read(REG_CONFIG);
    bus_add_read(REG_THRESHOLD);
    bus_add_read(REG_STATUS);
    bus_run();
    for (int i = 0; i < 4; i++) expect_okay(i, "configure");
    expect_value(4, case_words[1] & 32'h7, "configure");
    expect_value(5, case_words[2] & 32'h007F_FFFF, "configure");
    if ((bus_rdata[6] & (STATUS_EVENTS | STATUS_BUSY)) != 0)
      fail($sformatf("STATUS 0x%08h before arming", bus_rdata[6]));
  endtask

  // The arm request waits 31 core cycles after the last handshake went low and then crosses to the front end,
  // so sample 0 follows the ARM write by 64 demodulator cycles.
  task automatic arm(input string what);
    bus_clear();
    bus_add_write(REG_CONTROL, CONTROL_ARM);
    bus_add_read(REG_STATUS);
    bus_run();
    expect_okay(0, what);
    expect_okay(1, what);
    if ((bus_rdata[1] & (STATUS_BUSY | STATUS_DONE)) !== STATUS_BUSY)
      fail($sformatf("%s: STATUS 0x%08h after ARM, expected BUSY", what, bus_rdata[1]));
    wait_demod_cycles(64);
  endtask

  task automatic finish_case(input string what);
    bus_clear();
    bus_add_write(REG_STATUS, STATUS_DONE);
    bus_add_read(REG_STATUS);
    bus_run();
    expect_okay(0, what);
    expect_value(1, case_words[6] != 0 ? STATUS_SATURATED : 32'h0, what);
    expect_irq_falls(what);
  endtask

  // Run one model case through the whole sequence and compare it bit for bit.
  task automatic run_case(input string name, input int period_min, input int period_max);
    string what;
    int    count;
    what = $sformatf("case %s", name);
    load_case(name);
    note($sformatf("%s: %0d arrivals programmed, samples every %0d to %0d demodulator cycles",
                   what, (case_words[1] & 7) + 1, period_min, period_max));
    load_reference();
    configure_case(32'h1);
    arm(what);
    drive_case(period_min, period_max);
    wait_irq(processing_ns((case_words[1] & 7) + 1), what);
    count = int'(case_words[5]);
    check_results(done_status(), count, what);
    finish_case(what);
    note($sformatf("%s: %0d arrivals match, forward %0d cycles, slowest arrival %0d cycles",
                   what, count, figure_forward_cycles, figure_arrival_cycles));
  endtask

  // A sequence that the threshold stops at the first peak gives DONE quickly and writes no arrival. The
  // threshold stops it whatever the reference memory holds, so no reference is loaded.
  task automatic run_threshold_stop(input bit [31:0] irq_enable, input int period, input string what);
    load_case(quick_case);
    bus_clear();
    bus_add_write(REG_STATUS, STATUS_EVENTS);
    bus_add_write(REG_CONFIG, 32'h7);
    bus_add_write(REG_THRESHOLD, 32'h007F_FFFF);
    bus_add_write(REG_IRQ_ENABLE, irq_enable);
    bus_run();
    for (int i = 0; i < 4; i++) expect_okay(i, what);
    arm(what);
    drive_case(period, period);
  endtask

  task automatic wait_done(input string what, output bit [31:0] status);
    realtime limit;
    limit = $realtime + processing_ns(1);
    forever begin
      read_register(REG_STATUS, status);
      if (!status[0]) return;
      wait_bus_cycles(20);
      if ($realtime > limit) fail($sformatf("%s: sequence did not end", what));
    end
  endtask

  // ARM while busy is ignored. Wait until the given number of arrivals is stored, write ARM and check that
  // neither RESULT_COUNT nor SATURATED clears. The caller then checks that no capture follows the end.
  task automatic arm_while_busy(input int stored, input string what);
    bit [31:0] count;
    realtime   limit;
    limit = $realtime + processing_ns(stored);
    do begin
      wait_bus_cycles(50);
      read_register(REG_RESULT_COUNT, count);
      if ($realtime > limit) fail($sformatf("%s: RESULT_COUNT %0d, expected %0d", what, count, stored));
    end while (count < 32'(stored));
    bus_clear();
    bus_add_read(REG_STATUS);
    bus_add_write(REG_CONTROL, CONTROL_ARM);
    bus_add_read(REG_STATUS);
    bus_add_read(REG_RESULT_COUNT);
    bus_run();
    for (int i = 0; i < 4; i++) expect_okay(i, {what, ", ARM while busy"});
    if ((bus_rdata[0] & 32'h0F) !== STATUS_BUSY || (bus_rdata[2] & 32'h0F) !== STATUS_BUSY)
      fail($sformatf("%s: STATUS 0x%08h before and 0x%08h after ARM while busy, expected BUSY", what, bus_rdata[0],
                     bus_rdata[2]));
    if (bus_rdata[0][4] && !bus_rdata[2][4]) fail($sformatf("%s: ARM while busy cleared SATURATED", what));
    expect_value(3, 32'(stored), {what, ", ARM while busy"});
    note($sformatf("%s: ARM with %0d arrivals stored is ignored", what, stored));
  endtask

  // Arm and start a capture of random samples, then wait for its stamp word. An uncertain stamp is only
  // required to change.
  task automatic capture_stamp(input string what, input bit [31:0] old_stamp, input int period_min = 2,
                               input int period_max = 3);
    bit arrived;
    arm(what);
    stream_period_min = period_min;
    stream_period_max = period_max;
    stream_first_start = 1'b1;
    stream_on = 1'b1;
    while (stream_first_start || sample0_pending) @(posedge clk_demod);

    arrived = 1'b0;
    for (int poll = 0; poll < 40 && !arrived; poll++) begin
      bus_clear();
      bus_add_read(REG_STAMP);
      bus_add_read(REG_PPS_INTERVAL);
      bus_run();
      expect_okay(0, what);
      expect_okay(1, what);
      if (sample0_stamp_known) arrived = (bus_rdata[0] === sample0_stamp);
      else arrived = (bus_rdata[0] !== old_stamp);
    end
    if (!arrived)
      fail($sformatf("%s: STAMP 0x%08h after sample 0, expected 0x%08h", what, bus_rdata[0], sample0_stamp));
    if (sample0_stamp_known && sample0_interval_known &&
        (bus_rdata[1][31] !== sample0_interval[31] || (sample0_interval[31] && bus_rdata[1] !== sample0_interval)))
      fail($sformatf("%s: PPS_INTERVAL 0x%08h, expected 0x%08h", what, bus_rdata[1], sample0_interval));
  endtask

  // Quick proof that the bus, the arm handshake and the sample path work: registers, a capture whose stamp
  // word must arrive, and an abort.
  task automatic check_alive(input string what);
    bit [31:0] threshold;
    bit [31:0] config_value;
    bit [31:0] old_stamp;
    bit [31:0] status;

    threshold = $urandom & 32'h007F_FFFF;
    config_value = $urandom & 32'h7;
    bus_clear();
    bus_add_write(REG_THRESHOLD, threshold);
    bus_add_write(REG_CONFIG, config_value);
    bus_add_write(REG_IRQ_ENABLE, 32'h0);
    bus_add_write(REG_STATUS, STATUS_EVENTS);
    bus_add_read(REG_THRESHOLD);
    bus_add_read(REG_CONFIG);
    bus_add_read(REG_ID);
    bus_add_read(REG_STATUS);
    bus_add_read(REG_STAMP);
    bus_run();
    for (int i = 0; i < 4; i++) expect_okay(i, what);
    expect_value(4, threshold, what);
    expect_value(5, config_value, what);
    expect_value(6, 32'h4E54_0100 | 32'(zoom_lanes), what);
    expect_okay(7, what);
    if ((bus_rdata[7] & 32'h0F) != 0) fail($sformatf("%s: STATUS 0x%08h, expected idle", what, bus_rdata[7]));
    old_stamp = bus_rdata[8];

    capture_stamp(what, old_stamp);

    write_register(REG_CONTROL, CONTROL_ABORT);
    wait_idle(what, status);
    stream_on = 1'b0;
    if ((status & 32'h0F) !== STATUS_ABORTED)
      fail($sformatf("%s: STATUS 0x%08h after ABORT, expected ABORTED", what, status));
    bus_clear();
    bus_add_write(REG_STATUS, STATUS_ABORTED);
    bus_add_read(REG_STATUS);
    bus_run();
    expect_okay(0, what);
    expect_value(1, 32'h0, what);
    results_unknown();
  endtask

  // Bring the block back to idle after a disturbance: abort a capture that is still armed, then clear the events.
  task automatic settle(input string what);
    bit [31:0] status;
    stream_on = 1'b0;
    wait_bus_cycles(12);
    read_register(REG_STATUS, status);
    if (status[0]) begin
      write_register(REG_CONTROL, CONTROL_ABORT);
      wait_idle(what, status);
    end
    write_register(REG_STATUS, STATUS_EVENTS);
    results_unknown();
  endtask

  task automatic check_reset_values(input string what);
    bus_clear();
    for (int address = 0; address <= 16'h2C; address += 4) bus_add_read(16'(address));
    for (int i = 0; i < 32; i++) bus_add_read(REG_ARRIVAL + 16'(4 * i));
    bus_run();
    for (int i = 0; i < bus_count; i++) begin
      if (bus_op[i].addr == REG_ID) expect_value(i, 32'h4E54_0100 | 32'(zoom_lanes), what);
      else expect_value(i, 32'h0, what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  function automatic longint watchdog_limit(input string name);
    case (name)
      "workload":    return 8000;
      "cases":       return 30000;
      "ahb":         return 3000;
      "reset_core":  return 8000;
      "reset_demod": return 4000;
      "reset_arm":   return 20000;
      "reset_bus":   return 4000;
      "reset_min":   return 4000;
      "abort":       return 8000;
      "pps":         return 5000;
      "passthrough": return 300;
      "irq":         return 4000;
      default:       return 10;
    endcase
  endfunction

  task automatic run_test();
    case (test_name)
      "workload":    test_workload();
      "cases":       test_cases();
      "ahb":         test_ahb();
      "reset_core":  test_reset_core();
      "reset_demod": test_reset_demod();
      "reset_arm":   test_reset_arm();
      "reset_bus":   test_reset_bus();
      "reset_min":   test_reset_min();
      "abort":       test_abort();
      "pps":         test_pps();
      "passthrough": test_passthrough();
      "irq":         test_irq();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    pass();
  endtask

  // ---------------------------------------------------------------------------
  // Throughput

  task automatic test_workload();
    power_on_reset();
    read_lanes();
    print_figures = 1'b1;
    run_case("workload", 10, 10);
  endtask

  // ---------------------------------------------------------------------------
  // Model cases

  task automatic test_cases();
    string list;
    string names[$];
    int    start;

    // Every case already runs once in the other runs, so this run is for use by hand, with +cases=NAME,NAME.
    list = "all";
    void'($value$plusargs("cases=%s", list));
    if (list == "all")
      list = {"single_fraction,threshold_stop,random_3,random_5,bfp_overflow,clipped,full_scale,random_1,",
              "amplitude_saturation,zero_reference,fit_boundary,periodic_profile,workload"};
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start) names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end

    power_on_reset();
    read_lanes();
    stream_noise = 1'b1;
    foreach (names[i]) begin
      case (i % 4)
        0: run_case(names[i], 2, 2);
        1: run_case(names[i], 2, 5);
        2: run_case(names[i], 3, 3);
        default: run_case(names[i], 2, 6);
      endcase
    end
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite slave

  task automatic test_ahb();
    bus_op_t   op;
    bit [31:0] status;
    bit [15:0] unmapped[$];

    power_on_reset();
    read_lanes();

    // Check reset values
    check_reset_values("reset values");

    // Load and read back the whole reference window
    for (int w = 0; w < REFERENCE_WORDS; w++) case_words['h040 + w] = $urandom;
    reference_known = 1'b0;
    load_reference(1'b1);
    check_reference("reference read-back");
    note("reference window written and read back");

    // Check writable fields and unlisted bits
    bus_clear();
    bus_add_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    bus_add_read(REG_IRQ_ENABLE);
    bus_add_write(REG_CONFIG, 32'hFFFF_FFFF);
    bus_add_read(REG_CONFIG);
    bus_add_write(REG_THRESHOLD, 32'hFFFF_FFFF);
    bus_add_read(REG_THRESHOLD);
    bus_add_write(REG_CONFIG, 32'h5A5A_5A5A);
    bus_add_read(REG_CONFIG);
    bus_add_write(REG_THRESHOLD, 32'h1234_5678);
    bus_add_read(REG_THRESHOLD);
    bus_add_write(REG_IRQ_ENABLE, 32'h0000_0002);
    bus_add_read(REG_IRQ_ENABLE);
    bus_add_read(REG_CONTROL);
    bus_add_read(REG_STATUS);
    bus_run();
    expect_value(1, 32'h3, "register fields");
    expect_value(3, 32'h7, "register fields");
    expect_value(5, 32'h007F_FFFF, "register fields");
    expect_value(7, 32'h2, "register fields");
    expect_value(9, 32'h0034_5678, "register fields");
    expect_value(11, 32'h2, "register fields");
    expect_value(12, 32'h0, "register fields");
    expect_value(13, 32'h0, "register fields");

    // Write read-only registers, which must complete with OKAY and change nothing
    bus_clear();
    bus_add_write(REG_ID, 32'hFFFF_FFFF);
    bus_add_write(REG_STATUS, STATUS_BUSY | STATUS_SATURATED);
    for (int address = int'(REG_STAMP); address <= int'(REG_ENERGY); address += 4)
      bus_add_write(16'(address), 32'hFFFF_FFFF);
    for (int i = 0; i < 32; i++) bus_add_write(REG_ARRIVAL + 16'(4 * i), 32'hFFFF_FFFF);
    bus_add_write(REG_CONTROL, 32'h0);
    bus_add_write(REG_CONFIG, 32'h0);
    bus_add_write(REG_THRESHOLD, 32'h0);
    bus_add_write(REG_IRQ_ENABLE, 32'h0);
    bus_run();
    for (int i = 0; i < bus_count; i++) expect_okay(i, "read-only write");
    check_reset_values("after read-only writes");
    note("register fields, unlisted bits and read-only rules hold");

    // Give every ERROR case. None may change a register or the reference.
    write_register(REG_THRESHOLD, 32'h002B_CDEF);
    bus_clear();
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      bus_add(make_op(1'b1, REG_THRESHOLD, 32'h0011_1111, 3'(size)));
      bus_add(make_op(1'b0, REG_ID, 32'h0, 3'(size)));
      bus_add(make_op(1'b1, REG_REFERENCE, 32'h1111_1111, 3'(size)));
    end
    for (int offset = 1; offset < 4; offset++) begin
      bus_add(make_op(1'b1, REG_THRESHOLD + 16'(offset), 32'h0022_2222));
      bus_add(make_op(1'b0, REG_ID + 16'(offset), 32'h0));
      bus_add(make_op(1'b1, REG_REFERENCE + 16'(4 * 749 + offset), 32'h2222_2222));
    end
    unmapped = '{16'h0030, 16'h0034, 16'h0040, 16'h0054, 16'h0094, 16'h00FC, 16'h0180, 16'h01FC, 16'h0200,
                 16'h0214, 16'h0414, 16'h0814, 16'h0FFC, 16'h1BB8, 16'h1BBC, 16'h1FFC, 16'h2000, 16'h2014,
                 16'h3000, 16'h4014, 16'h8014, 16'h9000, 16'hFFFC};
    foreach (unmapped[i]) begin
      bus_add_write(unmapped[i], 32'h0033_3333);
      bus_add_read(unmapped[i]);
    end
    bus_run();
    for (int i = 0; i < bus_count; i++) expect_error_response(i, "ERROR case");
    bus_clear();
    bus_add_read(REG_THRESHOLD);
    bus_add_read(REG_CONFIG);
    bus_add_read(REG_IRQ_ENABLE);
    bus_add_read(REG_STATUS);
    bus_run();
    expect_value(0, 32'h002B_CDEF, "after ERROR writes");
    expect_value(1, 32'h0, "after ERROR writes");
    expect_value(2, 32'h0, "after ERROR writes");
    expect_value(3, 32'h0, "after ERROR writes");
    check_reference_sample("reference after ERROR writes");
    note("size, alignment and address ERROR cases hold");

    // Give ERROR to configuration and reference accesses while busy
    write_register(REG_CONFIG, 32'h3);
    write_register(REG_THRESHOLD, 32'h0000_1234);
    write_register(REG_CONTROL, CONTROL_ARM);
    bus_clear();
    bus_add_read(REG_STATUS);
    bus_add_write(REG_CONFIG, 32'h5);
    bus_add_write(REG_THRESHOLD, 32'h0000_0777);
    bus_add_write(REG_REFERENCE, 32'h4444_4444);
    bus_add_write(REG_REFERENCE + 16'(4 * 600), 32'h4444_4444);
    bus_add_read(REG_REFERENCE);
    bus_add_read(REG_REFERENCE + 16'(4 * 749));
    bus_add_read(REG_CONFIG);
    bus_add_read(REG_THRESHOLD);
    bus_add_write(REG_CONTROL, CONTROL_ARM);
    bus_add_write(REG_IRQ_ENABLE, 32'h0);
    bus_add_read(REG_STATUS);
    bus_run();
    expect_value(0, STATUS_BUSY, "busy");
    for (int i = 1; i <= 6; i++) expect_error_response(i, "access while busy");
    expect_value(7, 32'h3, "busy");
    expect_value(8, 32'h0000_1234, "busy");
    expect_okay(9, "ARM while busy");
    expect_okay(10, "busy");
    expect_value(11, STATUS_BUSY, "ARM while busy");

    write_register(REG_CONTROL, CONTROL_ABORT);
    wait_idle("abort", status);
    if (status !== STATUS_ABORTED) fail($sformatf("STATUS 0x%08h after ABORT, expected ABORTED", status));
    check_reference_sample("reference after busy writes");
    bus_clear();
    bus_add_read(REG_CONFIG);
    bus_add_read(REG_THRESHOLD);
    bus_add_write(REG_STATUS, STATUS_ABORTED);
    bus_add_read(REG_STATUS);
    bus_run();
    expect_value(0, 32'h3, "after busy writes");
    expect_value(1, 32'h0000_1234, "after busy writes");
    expect_value(3, 32'h0, "W1C of ABORTED");

    // ABORT while idle is ignored, both bits arm when idle and abort when busy
    bus_clear();
    bus_add_write(REG_CONTROL, CONTROL_ABORT);
    bus_add_read(REG_STATUS);
    bus_add_write(REG_CONTROL, CONTROL_ARM | CONTROL_ABORT);
    bus_add_read(REG_STATUS);
    bus_add_write(REG_CONTROL, CONTROL_ARM | CONTROL_ABORT);
    bus_run();
    expect_value(1, 32'h0, "ABORT while idle");
    expect_value(3, STATUS_BUSY, "ARM and ABORT while idle");
    expect_okay(4, "ARM and ABORT while busy");
    wait_idle("ARM and ABORT while busy", status);
    if (status !== STATUS_ABORTED)
      fail($sformatf("STATUS 0x%08h after ARM and ABORT while busy, expected ABORTED", status));
    write_register(REG_STATUS, STATUS_ABORTED);

    // Abort an acknowledged capture and arm again at once. The new arm request then waits for the old
    // handshake to settle, and the second ABORT must end the sequence in that wait.
    bus_clear();
    bus_add_write(REG_CONTROL, CONTROL_ARM);
    bus_add_read(REG_STATUS);
    bus_add_write(REG_CONTROL, CONTROL_ABORT);
    bus_add_write(REG_CONTROL, CONTROL_ARM);
    bus_add_write(REG_CONTROL, CONTROL_ABORT);
    bus_add_read(REG_STATUS);
    bus_add_write(REG_STATUS, STATUS_ABORTED);
    bus_add_read(REG_STATUS);
    bus_run();
    for (int i = 0; i < bus_count; i++) expect_okay(i, "ABORT right after ARM");
    expect_value(1, STATUS_BUSY, "ARM after an abort");
    expect_value(5, STATUS_ABORTED, "ABORT right after ARM");
    expect_value(7, 32'h0, "ABORT right after ARM");
    note("busy ERROR cases and CONTROL rules hold");

    // Give zero-wait OKAY to IDLE, BUSY and unselected transfers, which change nothing
    write_register(REG_THRESHOLD, 32'h0000_0055);
    write_register(REG_CONFIG, 32'h1);
    bus_clear();
    bus_add(make_op(1'b1, REG_THRESHOLD, 32'h0000_0066, 3'd2, TRANS_IDLE));
    bus_add(make_op(1'b0, REG_ARRIVAL, 32'h0, 3'd2, TRANS_NONSEQ));
    bus_add(make_op(1'b0, REG_ARRIVAL + 16'h4, 32'h0, 3'd2, TRANS_BUSY));
    bus_add(make_op(1'b0, REG_ARRIVAL + 16'h4, 32'h0, 3'd2, TRANS_SEQ));
    bus_add(make_op(1'b0, REG_ARRIVAL + 16'h8, 32'h0, 3'd2, TRANS_SEQ));
    bus_add(make_op(1'b1, REG_CONFIG, 32'h6, 3'd2, TRANS_IDLE));
    bus_add(make_op(1'b1, REG_THRESHOLD, 32'h0000_0077, 3'd2, TRANS_NONSEQ, 1'b0));
    bus_add(make_op(1'b1, REG_CONFIG, 32'h5, 3'd2, TRANS_BUSY));
    bus_add_read(REG_THRESHOLD);
    bus_add_read(REG_CONFIG);
    bus_run();
    for (int i = 0; i < bus_count; i++) begin
      expect_okay(i, "IDLE and BUSY");
      if ((i == 0 || i == 2 || i == 5 || i == 6 || i == 7) && bus_waits[i] != 0)
        fail($sformatf("IDLE, BUSY or unselected transfer %0d had %0d wait states", i, bus_waits[i]));
    end
    expect_value(8, 32'h0000_0055, "after IDLE and BUSY writes");
    expect_value(9, 32'h1, "after IDLE and BUSY writes");

    // Run transfers back to back, with reads right after writes and after ERROR
    bus_clear();
    bus_add_write(REG_THRESHOLD, 32'h0012_3456);
    bus_add_read(REG_THRESHOLD);
    bus_add_write(REG_CONFIG, 32'h4);
    bus_add_read(REG_CONFIG);
    bus_add_write(REG_IRQ_ENABLE, 32'h1);
    bus_add_read(REG_IRQ_ENABLE);
    bus_add_write(REG_IRQ_ENABLE, 32'h0);
    bus_add_read(REG_CONTROL + 16'h2C);
    bus_add_read(REG_ID);
    bus_add_write(16'h0034, 32'h0000_0001);
    bus_add_write(REG_THRESHOLD, 32'h0065_4321);
    bus_add_read(REG_THRESHOLD);
    bus_add_write(REG_REFERENCE + 16'd20, 32'hA5A5_0F0F);
    bus_add_read(REG_REFERENCE + 16'd20);
    bus_add_write(REG_REFERENCE + 16'd24, 32'h5A5A_F0F0);
    bus_add_read(REG_REFERENCE + 16'd20);
    bus_add_read(REG_REFERENCE + 16'd24);
    bus_add(make_op(1'b0, REG_ID, 32'h0, 3'd2, TRANS_NONSEQ));
    for (int address = 4; address <= 16'h2C; address += 4)
      bus_add(make_op(1'b0, 16'(address), 32'h0, 3'd2, TRANS_SEQ));
    bus_run();
    expect_value(1, 32'h0012_3456, "back to back");
    expect_value(3, 32'h4, "back to back");
    expect_value(5, 32'h1, "back to back");
    expect_okay(6, "back to back");
    expect_error_response(7, "back to back");
    expect_value(8, 32'h4E54_0100 | 32'(zoom_lanes), "read after ERROR");
    expect_error_response(9, "back to back");
    expect_okay(10, "write after ERROR");
    expect_value(11, 32'h0065_4321, "write after ERROR");
    expect_value(13, 32'hA5A5_0F0F, "reference back to back");
    expect_value(15, 32'hA5A5_0F0F, "reference back to back");
    expect_value(16, 32'h5A5A_F0F0, "reference back to back");
    expect_value(17, 32'h4E54_0100 | 32'(zoom_lanes), "burst");
    expect_value(18, 32'h0, "burst");
    expect_value(19, 32'h0, "burst");
    expect_value(20, 32'h0, "burst");
    expect_value(21, 32'h4, "burst");
    expect_value(22, 32'h0065_4321, "burst");
    for (int i = 23; i < bus_count; i++) expect_value(i, 32'h0, "burst");
    reference_loaded[5] = 32'hA5A5_0F0F;
    reference_loaded[6] = 32'h5A5A_F0F0;
    note("IDLE, BUSY and back-to-back transfers hold");

    // Hold hready low from another slave while the next address phase selects this one
    bus_clear();
    bus_add_other(5);
    bus_add_write(REG_THRESHOLD, 32'h0000_0D0D);
    bus_add_other(3);
    bus_add_read(REG_THRESHOLD);
    bus_add_other(0);
    bus_add_read(16'h0030);
    bus_add_other(4);
    bus_add_read(REG_ID);
    bus_add_other(2);
    bus_run();
    expect_okay(1, "after another slave");
    expect_value(3, 32'h0000_0D0D, "after another slave");
    expect_error_response(5, "after another slave");
    expect_value(7, 32'h4E54_0100 | 32'(zoom_lanes), "after another slave");

    // Change hwdata after the first data cycle, which the slave must not see
    op = make_op(1'b1, REG_THRESHOLD, 32'h0042_4242);
    op.late_wdata = 1'b1;
    bus_clear();
    bus_add(op);
    bus_add_read(REG_THRESHOLD);
    bus_run();
    expect_value(1, 32'h0042_4242, "hwdata taken in the first data cycle");
    note("hready from another slave and hwdata timing hold");

    // Set DONE with a zero reference, whose energy of zero gives a zero amplitude, then test W1C
    load_case("zero_reference");
    load_reference();
    configure_case(32'h0);
    arm("zero reference");
    drive_case(2, 2);
    wait_done("zero reference", status);
    check_results(done_status(), int'(case_words[5]), "zero reference");
    note("zero reference gives a zero amplitude");
    bus_clear();
    bus_add_write(REG_STATUS, 32'h0);
    bus_add_read(REG_STATUS);
    bus_add_write(REG_STATUS, ~STATUS_DONE);
    bus_add_read(REG_STATUS);
    bus_add_read(REG_RESULT_COUNT);
    bus_add_write(REG_STATUS, STATUS_DONE);
    bus_add_read(REG_STATUS);
    bus_run();
    expect_value(1, STATUS_DONE, "writing 0 to STATUS");
    expect_value(3, STATUS_DONE, "writing 1 to the other STATUS bits");
    expect_value(4, 32'h1, "W1C");
    expect_value(6, 32'h0, "writing 1 to DONE");
    note("W1C rules hold");

    // Take the smallest lag of four equal peaks, from a reference on every fourth bin
    run_case("periodic_profile", 2, 2);
  endtask

  // ---------------------------------------------------------------------------
  // One-sided reset with words in the sample FIFO

  // Samples come every second demodulator cycle, so the FIFO holds unread words for most of a capture. Until
  // eight more words are written, its memory also still holds the flagged stamp word, which a core side that
  // kept or reread stale words would take as the start of the next capture. The next capture is armed as soon
  // as the bus allows, and a forced PPS edge gives it a stamp that differs from every earlier one.
  task automatic reset_with_words_queued(input bit core, input int offset, input string next_case,
                                         input string what, input int period_min = 2, input int period_max = 2);
    bit [31:0] status;

    // Start a capture and reset one side after sample 0
    arm(what);
    stream_period_min = 2;
    stream_period_max = 2;
    stream_first_start = 1'b1;
    stream_on = 1'b1;
    while (stream_first_start || sample0_pending) @(posedge clk_demod);
    repeat (offset) @(posedge clk_demod);
    #(1.0 + ($urandom % 1000) * (demod_period - 2.0) / 1000.0);
    if (core) pulse_core_reset(100.0 + $urandom % 50);
    else pulse_demod_reset(100.0 + $urandom % 50);
    stream_on = 1'b0;

    // Wait for LOST, or for the end of the ERROR window
    if (core) begin
      wait_bus_cycles(3);
    end else begin
      status = 32'h0;
      for (int poll = 0; poll < 20 && !status[3]; poll++) read_register(REG_STATUS, status);
      if ((status & 32'h0F) !== STATUS_LOST)
        fail($sformatf("%s: STATUS 0x%08h after rst_demod_n, expected LOST", what, status));
    end

    fork
      begin
        wait_demod_cycles(10);
        raise_pps(1'b1);
      end
    join_none

    // Arm the next capture and check its stamp, or all of its results
    if (next_case != "") begin
      run_case(next_case, period_min, period_max);
      return;
    end
    capture_stamp(what, 32'h0, 2, 2);
    if (!sample0_stamp_known) fail($sformatf("%s: bench error: stamp unknown after a forced PPS edge", what));
    write_register(REG_CONTROL, CONTROL_ABORT);
    wait_idle(what, status);
    stream_on = 1'b0;
    if ((status & 32'h0F) !== (core ? STATUS_ABORTED : STATUS_ABORTED | STATUS_LOST))
      fail($sformatf("%s: STATUS 0x%08h after ABORT", what, status));
    write_register(REG_STATUS, STATUS_EVENTS);
  endtask

  task automatic reset_sweep(input bit core, input string next_case, input int period_min, input int period_max);
    string name;
    int    exact_offset;
    name = core ? "rst_core_n" : "rst_demod_n";
    exact_offset = $urandom % 8;
    pps_enable = 1'b0;
    while (pps) @(posedge clk_demod);
    for (int offset = 0; offset < 12; offset++)
      reset_with_words_queued(core, offset, "", $sformatf("%s %0d cycles after sample 0", name, offset));
    reset_with_words_queued(core, 600 + $urandom % 400, "", $sformatf("%s in mid-capture", name));
    note($sformatf("%s with words in the FIFO: every next stamp exact", name));
    reset_with_words_queued(core, exact_offset, next_case,
                            $sformatf("%s %0d cycles after sample 0, next capture", name, exact_offset), period_min,
                            period_max);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone

  // Release the reset in the middle of an hclk cycle, then place the first access at the last edge of the ERROR
  // window or at the first edge after it.
  task automatic core_reset_then_access(input string what, input bit window_edge, input real length_ns = 100.0);
    @(posedge hclk);
    #(3.0 + ($urandom % 10));
    rst_core_n = 1'b0;
    core_reset_count++;
    forget_results();
    #(length_ns);
    rst_core_n = 1'b1;
    first_access_after_core_reset(what, window_edge);
  endtask

  // Called in the cycle of the release. Idle transfers fill the edges before the first access, because the
  // first address phase is driven at once.
  task automatic first_access_after_core_reset(input string what, input bit window_edge);
    int first;
    first = window_edge ? 3 : 4;
    bus_clear();
    repeat (first) bus_add_idle();
    bus_add_read(REG_STATUS);
    bus_add_read(REG_STATUS);
    bus_add_read(REG_ID);
    bus_run(1'b1);
    if (window_edge) begin
      expect_error_response(first, {what, ", fourth hclk edge after rst_core_n"});
    end else begin
      expect_value(first, 32'h0, {what, ", fifth hclk edge after rst_core_n"});
    end
    expect_value(first + 1, 32'h0, {what, ", after rst_core_n"});
    expect_value(first + 2, 32'h4E54_0100 | 32'(zoom_lanes), {what, ", after rst_core_n"});
    check_reset_values({what, ", after rst_core_n"});
  endtask

  // rst_core_n in each cycle of a waiting read. A read that the core answered before the status reached the
  // bus side ends with OKAY and its value, every other with ERROR, and the sweep must see both.
  task automatic core_reset_in_read();
    bit [31:0] value;
    realtime   fall_time;
    realtime   end_time;
    int        answered;
    int        refused;
    answered = 0;
    refused = 0;
    for (int offset = 0; offset < 8; offset++) begin
      value = $urandom & 32'h007F_FFFF;
      write_register(REG_THRESHOLD, value);
      fork
        begin
          bus_clear();
          bus_add_read(REG_THRESHOLD);
          bus_run();
          end_time = $realtime;
        end
        begin
          wait_address_phase();
          repeat (offset) @(posedge hclk);
          #(2.0 + ($urandom % 1600) / 100.0);
          fall_time = $realtime;
          pulse_core_reset(100.0);
        end
      join
      if (bus_error[0]) begin
        refused++;
      end else begin
        expect_value(0, value, $sformatf("read with rst_core_n %0d cycles after its address phase", offset));
        if (end_time > fall_time) answered++;
      end
      wait_bus_cycles(6);
    end
    if (answered == 0 || refused == 0)
      fail($sformatf("rst_core_n in a waiting read: %0d answered, %0d refused, expected both", answered, refused));
    note($sformatf("rst_core_n in each cycle of a waiting read: %0d answered with their value, %0d refused",
                   answered, refused));
  endtask

  task automatic test_reset_core();
    bit [31:0] status;
    realtime   error_time;
    realtime   release_time;

    power_on_reset();
    read_lanes();
    load_case(quick_case);
    load_reference();
    stream_noise = 1'b1;

    // Reset during a capture
    configure_case(32'h3);
    arm("capture");
    start_case(2, 3);
    wait_demod_cycles(600 + $urandom % 400);
    note("rst_core_n during a capture");
    core_reset_then_access("capture", 1'b1);
    wait_case_sent();
    expect_irq_low(50, "after rst_core_n during a capture");

    // The reference is not loaded again, so this also shows that the memory kept it.
    // review O1: block floating point overflow
    run_case("bfp_overflow", 2, 3);

    // Reset during processing
    load_case(quick_case);
    configure_case(32'h3);
    arm("processing");
    drive_case(2, 3);
    wait_core_cycles(3000 + $urandom % 12000);
    note("rst_core_n during processing");
    core_reset_then_access("processing", 1'b0);
    expect_irq_low(100, "after rst_core_n during processing");
    check_reset_values("after rst_core_n during processing");

    // Reset with the first words of a capture in the FIFO, then a whole case
    reset_sweep(1'b1, "random_5", 2, 6);

    // Reset during a waiting read, released after its ERROR
    note("rst_core_n during a waiting read");
    write_register(REG_THRESHOLD, 32'h0000_5555);
    fork
      begin
        bus_clear();
        bus_add_read(REG_THRESHOLD);
        bus_run();
        error_time = $realtime;
      end
      begin
        wait_address_phase();
        @(posedge hclk);
        #(3.0 + ($urandom % 10));
        rst_core_n = 1'b0;
        core_reset_count++;
        forget_results();
        #(100.0);
        rst_core_n = 1'b1;
        release_time = $realtime;
      end
    join
    expect_error_response(0, "read waiting at rst_core_n");
    if (error_time > release_time) fail("ERROR for the waiting read came after rst_core_n was released");
    first_access_after_core_reset("waiting read", 1'b1);

    // Reset during a waiting write, with another access while the core is still in reset
    note("rst_core_n during a waiting write");
    write_register(REG_THRESHOLD, 32'h0000_6666);
    fork
      begin
        bus_clear();
        bus_add_write(REG_THRESHOLD, 32'h0000_7777);
        bus_run();
        expect_error_response(0, "write waiting at rst_core_n");
        bus_clear();
        bus_add_read(REG_ID);
        bus_add_write(REG_CONFIG, 32'h2);
        bus_run();
        expect_error_response(0, "read while the core is in reset");
        expect_error_response(1, "write while the core is in reset");
        error_time = $realtime;
      end
      begin
        wait_address_phase();
        @(posedge hclk);
        #(3.0 + ($urandom % 10));
        rst_core_n = 1'b0;
        core_reset_count++;
        forget_results();
        #(600.0);
        rst_core_n = 1'b1;
        release_time = $realtime;
      end
    join
    if (error_time > release_time) fail("accesses during rst_core_n were not answered before its release");
    first_access_after_core_reset("waiting write", 1'b0);
    core_reset_in_read();
    note($sformatf("rst_core_n: %0d waiting transfers got ERROR, %0d answered in its first three cycles, %0d %s",
                   core_reset_waiting, core_reset_answered, core_window_errors, "refused in its window"));
  endtask

  // ---------------------------------------------------------------------------
  // Demodulator reset alone

  task automatic test_reset_demod();
    bit [31:0] status;

    power_on_reset();
    read_lanes();
    load_case(quick_case);
    load_reference();
    stream_noise = 1'b1;
    pps_enable = 1'b1;
    wait_demod_cycles(1000);

    // review L2: demodulator reset in mid-capture
    configure_case(32'h2);
    arm("capture");
    start_case(2, 3);
    wait_demod_cycles(500 + $urandom % 500);
    pps_enable = 1'b0;
    while (pps) @(posedge clk_demod);
    note("rst_demod_n during a capture");
    pulse_demod_reset(100.0 + $urandom % 50);
    wait_case_sent();
    wait_idle("rst_demod_n during a capture", status);
    if (status !== STATUS_LOST)
      fail($sformatf("STATUS 0x%08h after rst_demod_n in a capture, expected LOST", status));
    expect_irq_rises("LOST");
    expect_register(REG_RESULT_COUNT, 32'h0, "after LOST");
    bus_clear();
    bus_add_write(REG_STATUS, STATUS_LOST);
    bus_add_read(REG_STATUS);
    bus_run();
    expect_value(1, 32'h0, "W1C of LOST");
    expect_irq_falls("LOST cleared");

    // Reset while idle sets nothing
    pulse_demod_reset(100.0 + $urandom % 50);
    wait_bus_cycles(20);
    expect_register(REG_STATUS, 32'h0, "rst_demod_n while idle");

    // Reset with the first words of a capture in the FIFO
    reset_sweep(1'b0, quick_case, 2, 2);

    // The first capture after LOST is exact, and a reset during its processing changes no result
    pps_enable = 1'b1;
    wait_demod_cycles(1000);
    while (pps_edges.size() < 2) @(posedge clk_demod);
    note("rst_demod_n during processing");
    // review O1: clipped full-scale capture
    load_case("clipped");
    configure_case(32'h1);
    arm("processing");
    drive_case(2, 5);
    wait_core_cycles(2000 + $urandom % 10000);
    pulse_demod_reset(100.0 + $urandom % 50);
    wait_irq(processing_ns((case_words[1] & 7) + 1), "rst_demod_n during processing");
    check_results(done_status(), int'(case_words[5]), "rst_demod_n during processing");
    finish_case("rst_demod_n during processing");
    if (sample0_stamp === NO_PPS_STAMP || !sample0_interval[31]) fail("bench error: no PPS edges before the capture");
    note($sformatf("case clipped: %0d arrivals match after LOST and rst_demod_n", int'(case_words[5])));
  endtask

  // ---------------------------------------------------------------------------
  // Demodulator reset around an arm

  typedef enum int {RESET_AFTER_ARM, RESET_IN_ARM, ARM_IN_RESET} arm_reset_t;

  int arm_reset_lost = 0;
  int arm_reset_done = 0;

  // Write ARM with rst_demod_n placed against it, then send the case. The reset falls delay_ns after the edge
  // that completes the write (RESET_AFTER_ARM) or after the edge that takes its address phase (RESET_IN_ARM).
  // For ARM_IN_RESET the address phase is taken at hclk edge arm_edge, counted from the last edge before the
  // release, so that zero and below put it inside the reset. The case is configured once by the caller.
  task automatic arm_near_demod_reset(input arm_reset_t place, input real delay_ns, input int arm_edge,
                                      input real length_ns, input string what);
    bit [31:0] status;
    bit        written;
    bit        waiting;
    bit        sending;
    realtime   arm_time;
    realtime   limit;
    real       fall_ns;
    int        address_edge;

    // Check that the block is idle, then wait out the arm request's 31 cycles. The random part varies the
    // ARM's phase against clk_core and clk_demod.
    read_register(REG_STATUS, status);
    if ((status & (STATUS_EVENTS | STATUS_BUSY)) != 0)
      fail($sformatf("%s: STATUS 0x%08h before arming", what, status));
    wait_core_cycles(32 + $urandom % 100);

    // Write ARM and pulse the reset
    written = 1'b0;
    waiting = 1'b0;
    fall_ns = 2.0 + ($urandom % 1600) / 100.0;
    address_edge = int'($floor((fall_ns + length_ns) / bus_period)) + arm_edge;
    if (place == ARM_IN_RESET && address_edge < 1)
      fail($sformatf("%s: bench error: address phase at edge %0d", what, arm_edge));
    fork
      begin
        if (place == ARM_IN_RESET) begin
          @(posedge hclk);
          repeat (address_edge - 1) @(posedge hclk);
          #(DRIVE_DELAY);
        end
        bus_clear();
        bus_add_write(REG_CONTROL, CONTROL_ARM);
        bus_run(place == ARM_IN_RESET);
        expect_okay(0, what);
        written = 1'b1;
        arm_time = $realtime;
      end
      begin
        if (place == ARM_IN_RESET) begin
          @(posedge hclk);
          #(fall_ns);
        end else begin
          wait_address_phase();
          if (place == RESET_AFTER_ARM) do @(posedge hclk); while (!seen_hready);
          if (delay_ns > 0.0) #(delay_ns);
        end
        waiting = !written;
        pulse_demod_reset(length_ns);

        // Raise pps twice once the front end samples it again, at random spacings, so that sample 0 gets a
        // stamp and an interval from edges seen after the reset, and their values vary from offset to offset.
        wait_demod_cycles(10 + $urandom % 32);
        raise_pps(1'b1);
        wait_demod_cycles(20 + $urandom % 32);
        raise_pps(1'b1);
      end
    join
    if (place == RESET_IN_ARM) what = {what, waiting ? " (write waiting)" : " (write already done)"};

    // Send the case 64 demodulator cycles after both the write and the release, as arm() does
    wait_demod_cycles(64);
    start_case(2, 2);
    while (case_request || (case_active && case_position <= case_preroll) || sample0_pending)
      @(posedge clk_demod);

    // Poll STATUS while the case is sent. Stop sending once the sequence has ended with LOST, since the rest of
    // the case cannot change the outcome. BUSY that outlasts a whole sequence after the last sample means the
    // sequencer hangs.
    limit = $realtime + processing_ns(1);
    forever begin
      read_register(REG_STATUS, status);
      sending = case_request || case_active;
      if (!status[0] && (status[3] || !sending)) break;
      if (sending) limit = $realtime + processing_ns(1);
      else if ($realtime > limit)
        fail($sformatf("%s: sequencer hangs, STATUS 0x%08h (BUSY) %0.1f us after the ARM, no LOST and no result",
                       what, status, ($realtime - arm_time) / 1000.0));
      wait_bus_cycles(20);
    end
    case_active = 1'b0;

    // LOST with its interrupt, or DONE with the exact results
    if ((status & 32'h0F) == STATUS_LOST) begin
      expect_irq_rises({what, ", LOST"});
      bus_clear();
      bus_add_read(REG_RESULT_COUNT);
      bus_add_write(REG_STATUS, STATUS_LOST);
      bus_add_read(REG_STATUS);
      bus_run();
      expect_value(0, 32'h0, {what, ", LOST"});
      expect_okay(1, what);
      expect_value(2, 32'h0, {what, ", W1C of LOST"});
      expect_irq_falls({what, ", LOST cleared"});
      arm_reset_lost++;
      note($sformatf("%s: LOST", what));
    end else if ((status & 32'h0F) == STATUS_DONE) begin
      expect_irq_low(4, {what, ", DONE with IRQ_ENABLE 2"});
      check_results(done_status(), int'(case_words[5]), what);
      finish_case(what);
      arm_reset_done++;
      note($sformatf("%s: DONE, results exact", what));
    end else begin
      fail($sformatf("%s: STATUS 0x%08h at the end of the sequence, expected LOST or DONE", what, status));
    end
  endtask

  task automatic test_reset_arm();
    real delay;
    real length;
    int  arm_edge;
    int  low_edges;

    power_on_reset();
    read_lanes();
    load_case("random_1");
    load_reference();
    configure_case(32'h2);

    // PPS every 1,000 demodulator cycles
    pps_low_us = (1000.0 * demod_period - pps_high_ns) / 1000.0;
    pps_jitter_us = 0.0;
    pps_enable = 1'b1;

    // Reset after the write completes, in fine steps across the handshake
    for (int step = 0; step <= 42; step++) begin
      delay = (step <= 24) ? 0.5 * step : 12.0 + (step - 24);
      arm_near_demod_reset(RESET_AFTER_ARM, delay, 0, 100.0,
                           $sformatf("rst_demod_n %0.1f ns after the ARM write completes", delay));
    end

    // Reset while the write waits for the core
    for (int cycle = 0; cycle < 8; cycle++) begin
      for (int half = 0; half < 2; half++) begin
        delay = cycle * bus_period + half * bus_period / 2.0 + 1.0 + ($urandom % 800) / 100.0;
        length = 100.0 + $urandom % 51;
        arm_near_demod_reset(RESET_IN_ARM, delay, 0, length,
                             $sformatf("rst_demod_n of %0.0f ns %0.2f ns after the ARM address phase", length, delay));
      end
    end

    // ARM written while rst_demod_n is low
    for (int step = 0; step <= 6; step++) begin
      length = 100.0 + 50.0 * step;
      low_edges = int'($floor((2.0 + length) / bus_period));
      arm_edge = -int'($urandom % low_edges);
      arm_near_demod_reset(ARM_IN_RESET, 0.0, arm_edge, length,
                           $sformatf("ARM address phase %0d hclk edges before the end of a %0.0f ns rst_demod_n",
                                     -arm_edge, length));
    end

    // ARM written around the release
    for (arm_edge = -1; arm_edge <= 4; arm_edge++)
      arm_near_demod_reset(ARM_IN_RESET, 0.0, arm_edge, 100.0,
                           $sformatf("ARM address phase at hclk edge %0d from the release of rst_demod_n", arm_edge));

    note($sformatf("rst_demod_n around an ARM: %0d LOST, %0d DONE", arm_reset_lost, arm_reset_done));
  endtask

  // ---------------------------------------------------------------------------
  // Bus reset alone

  // Hold hresetn low for three cycles from data-phase cycle two of an access, then start the next access in the
  // first cycle after the release.
  task automatic bus_reset_in_access(input bit write, input bit [31:0] value);
    fork
      begin
        bus_clear();
        if (write) bus_add_write(REG_THRESHOLD, value);
        else bus_add_read(REG_THRESHOLD);
        bus_run();
      end
      begin
        wait_address_phase();
        @(posedge hclk);
        #(DRIVE_DELAY);
        hresetn = 1'b0;
        bus_reset_count++;
        repeat (3) @(posedge hclk);
        #(DRIVE_DELAY);
        hresetn = 1'b1;
      end
    join
    if (!bus_cut[0] && bus_error[0]) fail("access cut by hresetn ended with ERROR");
  endtask

  task automatic test_reset_bus();
    bit [31:0] status;

    power_on_reset();
    read_lanes();

    // review L3: access in the first cycle after hresetn
    note("hresetn during a waiting write");
    write_register(REG_THRESHOLD, 32'h0000_1111);
    bus_reset_in_access(1'b1, 32'h0000_2222);
    bus_clear();
    bus_add_read(REG_THRESHOLD);
    bus_add_write(REG_THRESHOLD, 32'h0000_3333);
    bus_add_read(REG_THRESHOLD);
    bus_run(1'b1);
    expect_okay(0, "first cycle after hresetn");
    if (bus_rdata[0] !== 32'h0000_1111 && bus_rdata[0] !== 32'h0000_2222)
      fail($sformatf("THRESHOLD 0x%08h after a write cut by hresetn, expected the old or the new value",
                     bus_rdata[0]));
    expect_okay(1, "after hresetn");
    expect_value(2, 32'h0000_3333, "after hresetn");

    note("hresetn during a waiting read");
    bus_reset_in_access(1'b0, 32'h0);
    bus_clear();
    bus_add_write(REG_THRESHOLD, 32'h0000_4444);
    bus_add_read(REG_THRESHOLD);
    bus_run(1'b1);
    expect_okay(0, "first cycle after hresetn");
    expect_value(1, 32'h0000_4444, "after hresetn");

    note("hresetn while idle");
    pulse_bus_reset(3);
    bus_clear();
    bus_add_write(REG_CONFIG, 32'h5);
    bus_add_read(REG_CONFIG);
    bus_run(1'b1);
    expect_okay(0, "first cycle after hresetn");
    expect_value(1, 32'h5, "after hresetn");

    // The core keeps computing through a bus reset
    note("hresetn during processing");
    load_case("amplitude_saturation");
    load_reference();
    configure_case(32'h1);
    arm("processing");
    drive_case(2, 3);
    wait_core_cycles(2000 + $urandom % 10000);
    pulse_bus_reset(3);
    wait_bus_cycles(2);
    wait_irq(processing_ns((case_words[1] & 7) + 1), "hresetn during processing");
    check_results(done_status(), int'(case_words[5]), "hresetn during processing");

    // irq is low in reset and returns after the synchronizer
    note("hresetn with irq high");
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b0;
    bus_reset_count++;
    repeat (3) begin
      @(posedge hclk);
      if (seen_irq !== 1'b0) fail("irq high while hresetn is low");
    end
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    expect_irq_rises("after hresetn with DONE set");
    finish_case("after hresetn");
  endtask

  // ---------------------------------------------------------------------------
  // Resets at their minimum lengths

  typedef enum int {KIND_CORE, KIND_BUS, KIND_DEMOD, KIND_ALL, KIND_CORE_SHORT, KIND_DEMOD_SHORT} reset_kind_t;

  function automatic string kind_name(input reset_kind_t kind);
    case (kind)
      KIND_CORE:        return "rst_core_n";
      KIND_BUS:         return "hresetn";
      KIND_DEMOD:       return "rst_demod_n";
      KIND_ALL:         return "all resets";
      KIND_CORE_SHORT:  return "5 ns rst_core_n";
      default:          return "5 ns rst_demod_n";
    endcase
  endfunction

  // All three together start at an hclk edge, because hresetn is a synchronous input.
  task automatic apply_reset(input reset_kind_t kind);
    case (kind)
      KIND_CORE:        pulse_core_reset(100.0);
      KIND_BUS:         pulse_bus_reset(3);
      KIND_DEMOD:       pulse_demod_reset(100.0);
      KIND_CORE_SHORT:  pulse_core_reset(5.0);
      KIND_DEMOD_SHORT: pulse_demod_reset(5.0);
      default: begin
        fork
          pulse_bus_reset(3);
          begin
            @(posedge hclk);
            #(DRIVE_DELAY);
            pulse_core_reset(100.0);
          end
          begin
            @(posedge hclk);
            #(DRIVE_DELAY);
            pulse_demod_reset(100.0);
          end
        join
      end
    endcase
  endtask

  bit traffic_stop = 1'b0;

  // Random register traffic, arms, aborts and samples, to leave the block in an arbitrary state.
  task automatic random_traffic();
    int action;
    while (!traffic_stop) begin
      action = $urandom % 10;
      bus_clear();
      case (action)
        0: bus_add_write(REG_THRESHOLD, $urandom);
        1: bus_add_write(REG_CONFIG, $urandom);
        2: bus_add_write(REG_IRQ_ENABLE, $urandom);
        3: bus_add_write(REG_STATUS, $urandom);
        4: bus_add_write(REG_CONTROL, CONTROL_ARM);
        5: bus_add_write(REG_CONTROL, CONTROL_ABORT);
        6: begin
          bus_add_write(REG_REFERENCE + 16'(4 * ($urandom % REFERENCE_WORDS)), $urandom);
          reference_known = 1'b0;
        end
        7: begin
          stream_period_min = 2;
          stream_period_max = 4;
          stream_first_start = 1'b1;
          stream_on = 1'b1;
        end
        8: stream_on = 1'b0;
        default: bus_add_read(16'($urandom % 16'h30) & 16'hFFFC);
      endcase
      if (bus_count > 0) bus_run();
      else wait_bus_cycles(1 + $urandom % 8);
    end
  endtask

  task automatic after_reset(input reset_kind_t kind, input string what);
    wait_bus_cycles(8);
    settle(what);
    check_alive(what);
  endtask

  task automatic test_reset_min();
    bit [31:0] status;
    bit [31:0] old_value;
    bit [31:0] new_value;
    string     what;
    reset_kind_t bridge_kinds[4] = '{KIND_CORE, KIND_BUS, KIND_ALL, KIND_CORE_SHORT};
    reset_kind_t arm_kinds[5] = '{KIND_CORE, KIND_DEMOD, KIND_ALL, KIND_CORE_SHORT, KIND_DEMOD_SHORT};

    // All three at their minimum lengths from the power-up state
    #(1.0);
    rst_core_n = 1'b0;
    rst_demod_n = 1'b0;
    hresetn = 1'b0;
    forget_results();
    fork
      begin
        repeat (2) @(posedge hclk);
        monitor_enable = 1'b1;
        @(posedge hclk);
        #(DRIVE_DELAY);
        hresetn = 1'b1;
      end
      begin
        #(100.0 + $urandom % 10);
        rst_core_n = 1'b1;
      end
      begin
        #(100.0 + $urandom % 10);
        rst_demod_n = 1'b1;
      end
    join
    wait_bus_cycles(6);
    read_lanes();
    pps_enable = 1'b1;
    pps_low_us = 1.5;
    pps_jitter_us = 1.0;
    check_alive("after minimum resets from power-up");
    note("minimum resets from power-up");

    // review L1: each reset at each cycle of a bridge access
    for (int offset = 0; offset < 12; offset++) begin
      foreach (bridge_kinds[k]) begin
        what = $sformatf("%s in cycle %0d of a bridge access", kind_name(bridge_kinds[k]), offset);
        old_value = $urandom & 32'h007F_FFFF;
        new_value = $urandom & 32'h007F_FFFF;
        write_register(REG_THRESHOLD, old_value);
        fork
          begin
            bus_clear();
            bus_add_write(REG_THRESHOLD, new_value);
            bus_add_read(REG_THRESHOLD);
            bus_run();
          end
          begin
            @(posedge hclk);
            repeat (offset) @(posedge hclk);
            // At odd offsets rst_core_n falls less than 1 ns before an hclk edge, so the core-in-reset status
            // changes just ahead of the edge that takes it into the bus side's stages.
            if (bridge_kinds[k] == KIND_CORE && offset % 2 == 1)
              #(bus_period - 0.05 - ($urandom % 900) / 1000.0);
            else if (bridge_kinds[k] != KIND_BUS && bridge_kinds[k] != KIND_ALL)
              #(2.0 + $urandom % 16);
            apply_reset(bridge_kinds[k]);
          end
        join
        if (!bus_cut[0] && !bus_error[0] && !bus_cut[1] && !bus_error[1] && bus_rdata[1] !== new_value &&
            (bridge_kinds[k] == KIND_BUS || bus_rdata[1] !== 32'h0))
          fail($sformatf("%s: read of THRESHOLD after an OKAY write got 0x%08h, expected 0x%08h%s", what,
                         bus_rdata[1], new_value, bridge_kinds[k] == KIND_BUS ? "" : " or 0"));
        wait_bus_cycles(8);
        read_register(REG_THRESHOLD, status);
        if (bridge_kinds[k] == KIND_BUS) begin
          if (status !== old_value && status !== new_value)
            fail($sformatf("%s: THRESHOLD 0x%08h, expected 0x%08h or 0x%08h", what, status, old_value, new_value));
        end else if (bridge_kinds[k] == KIND_CORE_SHORT) begin
          // A pulse with no hclk edge in it need not stop a waiting write, which then lands after the reset.
          if (status !== 32'h0 && status !== new_value)
            fail($sformatf("%s: THRESHOLD 0x%08h, expected 0 or 0x%08h", what, status, new_value));
        end else if (status !== 32'h0) begin
          fail($sformatf("%s: THRESHOLD 0x%08h, expected its reset value", what, status));
        end
        after_reset(bridge_kinds[k], what);
      end
    end
    note($sformatf("resets at every cycle of a bridge access, %0d waiting transfers got ERROR, %0d %s",
                   core_reset_waiting, core_reset_answered, "answered in the first three cycles of rst_core_n"));

    // review L1: each reset at each cycle of the arm handshake
    for (int offset = 0; offset < 16; offset++) begin
      foreach (arm_kinds[k]) begin
        what = $sformatf("%s in cycle %0d of the arm handshake", kind_name(arm_kinds[k]), offset);
        fork
          begin
            bus_clear();
            bus_add_write(REG_CONTROL, CONTROL_ARM);
            bus_run();
          end
          begin
            @(posedge hclk);
            repeat (offset) @(posedge clk_demod);
            if (arm_kinds[k] != KIND_ALL) #(1.0 + ($urandom % 1000) * (demod_period - 2.0) / 1000.0);
            apply_reset(arm_kinds[k]);
          end
        join
        wait_bus_cycles(8);
        read_register(REG_STATUS, status);
        status &= ~STATUS_SATURATED;
        if (arm_kinds[k] == KIND_DEMOD || arm_kinds[k] == KIND_DEMOD_SHORT) begin
          if (status !== STATUS_BUSY && status !== STATUS_LOST)
            fail($sformatf("%s: STATUS 0x%08h, expected BUSY or LOST", what, status));
        end else if (arm_kinds[k] == KIND_CORE_SHORT) begin
          if (status !== 32'h0 && status !== STATUS_BUSY)
            fail($sformatf("%s: STATUS 0x%08h, expected idle or BUSY", what, status));
        end else if (status !== 32'h0) begin
          fail($sformatf("%s: STATUS 0x%08h, expected its reset value", what, status));
        end
        after_reset(arm_kinds[k], what);
      end
    end
    note("resets at every cycle of the arm handshake");

    // Resets alone and together from random states
    for (int round = 0; round < 8; round++) begin
      reset_kind_t kind;
      kind = reset_kind_t'((round < 4) ? round : $urandom % 4);
      what = $sformatf("%s from a random state", kind_name(kind));
      traffic_stop = 1'b0;
      fork
        random_traffic();
        begin
          #(1000.0 + $urandom % 8000);
          apply_reset(kind);
          traffic_stop = 1'b1;
        end
      join
      after_reset(kind, what);
    end
    note("resets from random states");

    // The whole sequence still gives exact results
    // review O4: one full-scale arrival
    pps_enable = 1'b0;
    run_case("full_scale", 2, 3);
  endtask

  // ---------------------------------------------------------------------------
  // Abort and re-arm

  task automatic test_abort();
    bit [31:0] status;
    bit [31:0] count;
    bit [31:0] old_stamp;
    string     what;

    power_on_reset();
    read_lanes();
    load_case(quick_case);
    load_reference();
    stream_noise = 1'b1;
    pps_enable = 1'b1;
    pps_low_us = 1.5;
    pps_jitter_us = 1.0;
    wait_demod_cycles(200);

    // review L2: abort in each demodulator cycle of a sample period, then re-arm
    // Each capture is aborted in the next step. Its stamp word shows that no word of the aborted capture was
    // taken, and two of them run to the end and are compared bit for bit.
    configure_case(32'h1);
    read_register(REG_STAMP, old_stamp);
    capture_stamp("first capture", old_stamp, 10, 10);
    for (int offset = 0; offset < 10; offset++) begin
      what = $sformatf("abort in cycle %0d of a sample period", offset);
      wait_demod_cycles(150 + 10 * ($urandom % 10));
      do @(posedge clk_demod); while (!seen_smp_valid);
      repeat (offset) @(posedge clk_demod);
      write_register(REG_CONTROL, CONTROL_ABORT);
      wait_idle(what, status);
      if (status !== STATUS_ABORTED) fail($sformatf("%s: STATUS 0x%08h, expected ABORTED", what, status));
      results_unknown();
      bus_clear();
      bus_add_write(REG_STATUS, STATUS_ABORTED);
      bus_add_read(REG_STAMP);
      bus_run();
      expect_okay(0, what);
      expect_okay(1, what);
      old_stamp = bus_rdata[1];

      // Samples keep arriving while the capture is armed again
      // review O3: absolute threshold (threshold_stop)
      if (offset == 4 || offset == 9) begin
        load_case(offset == 4 ? "threshold_stop" : "random_3");
        configure_case(32'h1);
        arm({what, ", re-arm"});
        start_case(2, offset == 4 ? 2 : 3);
        stream_on = 1'b0;
        wait_case_sent();
        if (offset == 4) arm_while_busy(int'(case_words[5]), what);
        wait_irq(processing_ns((case_words[1] & 7) + 1), what);
        check_results(done_status(), int'(case_words[5]), what);
        finish_case(what);
        note($sformatf("%s: next capture exact, %0d arrivals", what, int'(case_words[5])));
        if (offset < 9) begin
          read_register(REG_STAMP, old_stamp);
          capture_stamp({what, ", new capture"}, old_stamp, 10, 10);
        end
      end else begin
        capture_stamp({what, ", re-arm"}, old_stamp, 10, 10);
        note($sformatf("%s: next stamp exact", what));
      end
    end
    stream_on = 1'b0;

    // An abort during processing keeps the arrivals already stored. The first arrival of this case has its
    // fit on a rounding boundary, so its lag needs every zoom magnitude exact to the last bit.
    what = "abort during processing";
    load_case("fit_boundary");
    load_reference();
    configure_case(32'h2);
    arm(what);
    drive_case(2, 3);
    count = 0;
    while (count == 0) begin
      wait_bus_cycles(50);
      read_register(REG_RESULT_COUNT, count);
    end
    write_register(REG_CONTROL, CONTROL_ABORT);
    wait_idle(what, status);
    expect_irq_rises(what);
    read_register(REG_RESULT_COUNT, count);
    if (count < 1 || count >= case_words[5]) fail($sformatf("%s: RESULT_COUNT %0d", what, count));
    check_results(STATUS_ABORTED, int'(count), what);
    write_register(REG_STATUS, STATUS_ABORTED);
    expect_irq_falls(what);
    note($sformatf("%s: %0d arrivals kept", what, count));
  endtask

  // ---------------------------------------------------------------------------
  // PPS stamp and interval

  task automatic test_pps();
    realtime   first_time;
    realtime   span;
    longint    interval;
    real       nominal;
    bit [31:0] value;

    // review O5: demodulator clock off nominal
    power_on_reset();
    read_lanes();
    pps_enable = 1'b0;

    // Before any edge
    read_register(REG_STAMP, value);
    capture_stamp("no PPS yet", value);
    if (sample0_stamp !== NO_PPS_STAMP) fail("bench error: PPS edge before the first pulse");
    settle("no PPS yet");

    // One edge gives a stamp and no interval
    #(5000.0);
    raise_pps(1'b1);
    first_time = pps_rise_time;
    #(10000.0);
    read_register(REG_STAMP, value);
    capture_stamp("one PPS edge", value);
    if (sample0_interval[31]) fail("bench error: interval valid after one edge");
    settle("one PPS edge");
    note($sformatf("stamp %0d cycles after one PPS edge", sample0_stamp));

    // Run two cases while the PPS interval goes on. The second edge, 2 ms after the first, may come during
    // either of them.
    // review O2: fitted subtraction
    fork
      begin
        #(first_time + 2.0e6 - $realtime);
        raise_pps(1'b1);
      end
      begin
        run_case("single_fraction", 2, 3);
        run_case(quick_case, 2, 3);
      end
    join
    span = pps_rise_time - first_time;

    // Two edges 2 ms apart give the interval at the demodulator's own rate
    #(10000.0);
    read_register(REG_STAMP, value);
    capture_stamp("two PPS edges", value);
    settle("two PPS edges");
    interval = longint'(sample0_interval[25:0]);
    nominal = span / 16.276;
    note($sformatf("PPS interval %0d cycles, %0.2f at the nominal rate", interval, nominal));
    if (interval < nominal + 1.0 || interval > nominal + 4.0)
      fail($sformatf("bench error: %0.1f ns at +20 ppm gave %0d cycles", span, interval));

    // A shorter interval replaces it
    #(20000.0);
    raise_pps(1'b1);
    #(10000.0);
    read_register(REG_STAMP, value);
    capture_stamp("three PPS edges", value);
    settle("three PPS edges");

    // The demodulator reset forgets the edges
    pulse_demod_reset(100.0);
    wait_demod_cycles(20);
    read_register(REG_STAMP, value);
    capture_stamp("after rst_demod_n", value);
    if (sample0_stamp !== NO_PPS_STAMP) fail("bench error: PPS edge kept after rst_demod_n");
    settle("after rst_demod_n");
  endtask

  // ---------------------------------------------------------------------------
  // Pass-through

  task automatic test_passthrough();
    longint checked;

    power_on_reset();
    wait_demod_cycles(500);

    // Reset at its minimum length, at random phases
    for (int i = 0; i < 6; i++) begin
      wait_demod_cycles(20 + $urandom % 40);
      #($urandom % 16);
      pulse_demod_reset(100.0 + $urandom % 60);
    end

    // Short pulses and a long reset also clear both stages
    for (int i = 0; i < 4; i++) begin
      wait_demod_cycles(20 + $urandom % 40);
      #($urandom % 16);
      pulse_demod_reset(5.0);
    end
    wait_demod_cycles(30);
    pulse_demod_reset(2000.0);

    // The other resets leave the pass-through running
    checked = pt_checked;
    wait_demod_cycles(30);
    pulse_core_reset(100.0);
    pulse_bus_reset(3);
    wait_demod_cycles(500);
    if (pt_checked - checked < 500) fail("pass-through stopped during rst_core_n or hresetn");
    read_lanes();

    // In test mode the resets bypass their synchronizers, and the stages still clear and restart
    @(posedge clk_demod);
    #(DRIVE_DELAY);
    test_mode = 1'b1;
    for (int i = 0; i < 3; i++) begin
      wait_demod_cycles(20 + $urandom % 40);
      #(3.0 + $urandom % 10);
      pulse_demod_reset(100.0 + $urandom % 60);
    end
    pulse_core_reset(100.0);
    wait_demod_cycles(20);
    @(posedge clk_demod);
    #(DRIVE_DELAY);
    test_mode = 1'b0;
    wait_demod_cycles(30);
    read_lanes();
    note($sformatf("pass-through checked in %0d cycles", pt_checked));
  endtask

  // ---------------------------------------------------------------------------
  // Interrupt

  task automatic test_irq();
    bit [31:0] status;
    realtime   end_delay;
    realtime   target;
    int        done_count;
    int        aborted_count;

    power_on_reset();
    read_lanes();

    // irq rises when a sequence ends
    run_threshold_stop(32'h1, 2, "irq at the end");
    wait_irq(processing_ns(1), "irq at the end");
    end_delay = $realtime - last_sample_time;
    read_register(REG_STATUS, status);
    if ((status & ~STATUS_SATURATED) !== STATUS_DONE) fail($sformatf("STATUS 0x%08h at irq, expected DONE", status));
    expect_register(REG_RESULT_COUNT, 32'h0, "stopped at the first peak");
    note($sformatf("irq %0.2f us after the last sample", end_delay / 1000.0));

    // Follow the enable on DONE
    write_register(REG_IRQ_ENABLE, 32'h0);
    expect_irq_falls("DONE disabled");
    write_register(REG_IRQ_ENABLE, 32'h2);
    expect_irq_low(10, "DONE with IRQ_ENABLE 2");
    write_register(REG_IRQ_ENABLE, 32'h1);
    expect_irq_rises("DONE enabled");
    write_register(REG_IRQ_ENABLE, 32'h0);
    expect_irq_falls("DONE disabled again");
    write_register(REG_IRQ_ENABLE, 32'h3);
    expect_irq_rises("DONE enabled again");

    // Arming clears no event
    write_register(REG_CONTROL, CONTROL_ARM);
    expect_register(REG_STATUS, STATUS_DONE | STATUS_BUSY, "ARM with DONE set");
    write_register(REG_CONTROL, CONTROL_ABORT);
    wait_idle("abort with DONE set", status);
    if (status !== (STATUS_DONE | STATUS_ABORTED))
      fail($sformatf("STATUS 0x%08h, expected DONE and ABORTED", status));
    if (seen_irq !== 1'b1) fail("irq fell when a sequence was armed");
    write_register(REG_STATUS, STATUS_DONE);
    repeat (8) begin
      @(posedge hclk);
      if (seen_irq !== 1'b1) fail("irq fell with ABORTED set and enabled");
    end
    write_register(REG_STATUS, STATUS_ABORTED);
    expect_irq_falls("ABORTED cleared");
    note("irq follows DONE and its enable");

    // ABORTED needs IRQ_ENABLE[1]
    write_register(REG_IRQ_ENABLE, 32'h1);
    write_register(REG_CONTROL, CONTROL_ARM);
    write_register(REG_CONTROL, CONTROL_ABORT);
    wait_idle("ABORTED", status);
    expect_irq_low(10, "ABORTED with IRQ_ENABLE 1");
    write_register(REG_IRQ_ENABLE, 32'h2);
    expect_irq_rises("ABORTED enabled");
    write_register(REG_STATUS, STATUS_ABORTED);
    expect_irq_falls("ABORTED cleared");

    // LOST also raises irq with IRQ_ENABLE[1], and stays while ABORTED is cleared
    write_register(REG_CONTROL, CONTROL_ARM);
    wait_demod_cycles(64);
    stream_period_min = 2;
    stream_period_max = 2;
    stream_first_start = 1'b1;
    stream_on = 1'b1;
    wait_demod_cycles(100);
    pulse_demod_reset(100.0);
    stream_on = 1'b0;
    wait_idle("LOST", status);
    if (status !== STATUS_LOST) fail($sformatf("STATUS 0x%08h, expected LOST", status));
    expect_irq_rises("LOST enabled");
    write_register(REG_STATUS, STATUS_ABORTED | STATUS_DONE);
    repeat (8) begin
      @(posedge hclk);
      if (seen_irq !== 1'b1) fail("irq fell with LOST set and enabled");
    end
    write_register(REG_STATUS, STATUS_LOST);
    expect_irq_falls("LOST cleared");
    note("irq follows ABORTED and LOST");

    // ABORT written around the end of a sequence gives DONE or ABORTED, never both
    done_count = 0;
    aborted_count = 0;
    for (int offset = -8; offset <= -4; offset += 2) begin
      run_threshold_stop(32'h0, 2, "ABORT at the end");
      target = last_sample_time + end_delay + offset * bus_period;
      if (target > $realtime) #(target - $realtime);
      write_register(REG_CONTROL, CONTROL_ABORT);
      wait_done("ABORT at the end", status);
      status &= ~STATUS_SATURATED;
      if (status == STATUS_DONE) done_count++;
      else if (status == STATUS_ABORTED) aborted_count++;
      else fail($sformatf("ABORT %0d cycles from the end: STATUS 0x%08h, expected DONE or ABORTED", offset, status));
      write_register(REG_STATUS, STATUS_EVENTS);
    end
    note($sformatf("ABORT near the end: %0d DONE, %0d ABORTED", done_count, aborted_count));
  endtask

  // ---------------------------------------------------------------------------
  // Start

  initial begin
    string list;
    real   period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases_dir=%s", cases_dir));
    void'($value$plusargs("case=%s", quick_case));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($value$plusargs("period_ns=%f", period)) core_period = period;
    if (core_period < 5.0 || core_period > 50.0)
      fail($sformatf("clk_core period %0.3f ns out of range", core_period));

    // review O5: demodulator clock 20 ppm fast
    if (test_name == "pps") demod_period = 16.276 / (1.0 + 20.0e-6);

    core_phase = 2.0 + ($urandom % 10000) * core_period / 10000.0;
    demod_phase = 2.0 + ($urandom % 10000) * demod_period / 10000.0;
    bus_phase = 2.0 + ($urandom % 10000) * bus_period / 10000.0;
    $display("venosa_nta_tb: test %s, seed %0d, clk_core %0.3f ns, clk_demod %0.6f ns, hclk %0.3f ns",
             test_name, seed, core_period, demod_period, bus_period);

    watchdog_us = watchdog_limit(test_name);
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    fork
      run_core_clock();
      run_demod_clock();
      run_bus_clock();
      run_pps();
      run_watchdog();
      run_test();
    join_none
  end

  task automatic run_watchdog();
    for (longint i = 0; i < watchdog_us && !bench_done; i++) #1000;
    if (!bench_done) fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
  endtask

  // Stop the clocks and let the simulation run out of events, so BENCH PASS stays the last line.
  task automatic pass();
    bench_done = 1'b1;
    #(100.0);
    if (!failed) $display("BENCH PASS");
  endtask

endmodule
