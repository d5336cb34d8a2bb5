// Venosa-NTA top level without the in-reset status stages

module venosa_nta #(
    parameter ZOOM_LANES = 1
) (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         hclk,
    input  wire         hresetn,
    input  wire         hsel,
    input  wire [15:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output wire [31:0]  hrdata,
    output wire         hreadyout,
    output wire         hresp,
    output wire         irq,
    input  wire         pps,
    input  wire         clk_demod,
    input  wire         rst_demod_n,
    input  wire [15:0]  smp_i,
    input  wire [15:0]  smp_q,
    input  wire         smp_valid,
    input  wire         smp_start,
    input  wire [139:0] pt_in,
    output wire [139:0] pt_out,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // chains are stitched in the flow
    assign scan_out = 8'd0;

    // domain resets
    wire core_rst_n;
    wire demod_rst_n;
    wire core_ready;

    nta_reset_sync core_reset_sync (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .test_mode(test_mode),
        .rst_sync_n(core_rst_n)
    );

    nta_reset_sync demod_reset_sync (
        .clk(clk_demod),
        .rst_n(rst_demod_n),
        .test_mode(test_mode),
        .rst_sync_n(demod_rst_n)
    );

    // core-in-reset status for the bus side
    wire core_ready_async;

    nta_reset_sync core_ready_sync (
        .clk(hclk),
        .rst_n(rst_core_n),
        .test_mode(test_mode),
        .rst_sync_n(core_ready_async)
    );

    // bus logic takes the status straight from the synchronizer
    assign core_ready = core_ready_async;

    // capture takes the front-end-in-reset status straight from its synchronizer
    wire demod_ready_async;

    nta_reset_sync demod_ready_sync (
        .clk(clk_core),
        .rst_n(rst_demod_n),
        .test_mode(test_mode),
        .rst_sync_n(demod_ready_async)
    );

    // register bridge
    wire        bus_request;
    wire [15:2] bus_address;
    wire        bus_write;
    wire [31:0] bus_write_data;
    wire        bus_acknowledge;
    wire [31:0] bus_read_data;
    wire        bus_error;
    wire        interrupt_level;

    nta_ahb_slave ahb_slave (
        .hclk(hclk),
        .hresetn(hresetn),
        .core_ready(core_ready),
        .hsel(hsel),
        .haddr(haddr),
        .htrans(htrans),
        .hwrite(hwrite),
        .hsize(hsize),
        .hwdata(hwdata),
        .hready(hready),
        .hrdata(hrdata),
        .hreadyout(hreadyout),
        .hresp(hresp),
        .irq(irq),
        .interrupt_level(interrupt_level),
        .bus_request(bus_request),
        .bus_address(bus_address),
        .bus_write(bus_write),
        .bus_write_data(bus_write_data),
        .bus_acknowledge(bus_acknowledge),
        .bus_read_data(bus_read_data),
        .bus_error(bus_error)
    );

    // sequencer
    wire        unit_abort;
    wire        capture_start;
    wire        capture_done;
    wire        capture_lost;
    wire        capture_stamp_valid;
    wire [31:0] capture_stamp_word;
    wire [31:0] capture_interval_word;
    wire        engine_start;
    wire        engine_inverse;
    wire        engine_clear_input_range;
    wire        engine_done;
    wire [4:0]  engine_exponent;
    wire        engine_saturated;
    wire [10:0] engine_peak_lag;
    wire [31:0] engine_peak_power;
    wire        xspec_cross_start;
    wire        xspec_subtract_start;
    wire        xspec_done;
    wire        xspec_saturated;
    wire [25:0] xspec_energy;
    wire        reference_request;
    wire        reference_write;
    wire [9:0]  reference_word;
    wire [31:0] reference_write_data;
    wire        reference_done;
    wire [31:0] reference_read_data;
    wire        zoom_start;
    wire [25:0] zoom_energy;
    wire        zoom_done;
    wire        zoom_saturated;
    wire [16:0] zoom_lag;
    wire [31:0] zoom_amplitude;

    nta_sequencer #(
        .ZOOM_LANES(ZOOM_LANES)
    ) sequencer (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .test_enable(scan_en),
        .bus_request(bus_request),
        .bus_address(bus_address),
        .bus_write(bus_write),
        .bus_write_data(bus_write_data),
        .bus_acknowledge(bus_acknowledge),
        .bus_read_data(bus_read_data),
        .bus_error(bus_error),
        .interrupt_level(interrupt_level),
        .unit_abort(unit_abort),
        .capture_start(capture_start),
        .capture_done(capture_done),
        .capture_lost(capture_lost),
        .capture_stamp_valid(capture_stamp_valid),
        .capture_stamp_word(capture_stamp_word),
        .capture_interval_word(capture_interval_word),
        .engine_start(engine_start),
        .engine_inverse(engine_inverse),
        .engine_clear_input_range(engine_clear_input_range),
        .engine_done(engine_done),
        .engine_exponent(engine_exponent),
        .engine_saturated(engine_saturated),
        .engine_peak_power(engine_peak_power),
        .xspec_cross_start(xspec_cross_start),
        .xspec_subtract_start(xspec_subtract_start),
        .xspec_done(xspec_done),
        .xspec_saturated(xspec_saturated),
        .xspec_energy(xspec_energy),
        .reference_request(reference_request),
        .reference_write(reference_write),
        .reference_word(reference_word),
        .reference_write_data(reference_write_data),
        .reference_done(reference_done),
        .reference_read_data(reference_read_data),
        .zoom_start(zoom_start),
        .zoom_energy(zoom_energy),
        .zoom_done(zoom_done),
        .zoom_saturated(zoom_saturated),
        .zoom_lag(zoom_lag),
        .zoom_amplitude(zoom_amplitude)
    );

    // sample path, demodulator side
    wire        arm_request;
    wire        arm_acknowledge;
    wire        fifo_write;
    wire [32:0] fifo_write_data;
    wire        fifo_full;
    wire        fifo_read;
    wire [32:0] fifo_read_data;
    wire        fifo_empty;

    nta_capture_frontend frontend (
        .clk(clk_demod),
        .rst_n(demod_rst_n),
        .sample_i(smp_i),
        .sample_q(smp_q),
        .sample_valid(smp_valid),
        .sample_start(smp_start),
        .pps(pps),
        .arm_request(arm_request),
        .arm_acknowledge(arm_acknowledge),
        .fifo_write(fifo_write),
        .fifo_data(fifo_write_data),
        .fifo_full(fifo_full)
    );

    nta_async_fifo fifo (
        .write_clk(clk_demod),
        .write_rst_n(demod_rst_n),
        .write_enable(fifo_write),
        .write_data(fifo_write_data),
        .write_full(fifo_full),
        .read_clk(clk_core),
        .read_rst_n(core_rst_n),
        .read_enable(fifo_read),
        .read_data(fifo_read_data),
        .read_empty(fifo_empty)
    );

    nta_passthrough passthrough (
        .clk(clk_demod),
        .rst_n(demod_rst_n),
        .data_in(pt_in),
        .data_out(pt_out)
    );

    // capture, core side
    wire        capture_fft_write;
    wire [10:0] capture_fft_write_address;
    wire [31:0] capture_fft_write_data;

    nta_capture capture (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .start(capture_start),
        .abort(unit_abort),
        .busy(),
        .done(capture_done),
        .lost(capture_lost),
        .stamp_valid(capture_stamp_valid),
        .stamp_word(capture_stamp_word),
        .interval_word(capture_interval_word),
        .arm_request(arm_request),
        .arm_acknowledge(arm_acknowledge),
        .frontend_ready(demod_ready_async),
        .fifo_empty(fifo_empty),
        .fifo_data(fifo_read_data),
        .fifo_read(fifo_read),
        .fft_write(capture_fft_write),
        .fft_write_address(capture_fft_write_address),
        .fft_write_data(capture_fft_write_data)
    );

    // engine side port, shared by capture and xspec
    wire        xspec_fft_write;
    wire [10:0] xspec_fft_write_address;
    wire [31:0] xspec_fft_write_data;
    wire        xspec_fft_read;
    wire [10:0] xspec_fft_read_address;
    wire        side_read_valid;
    wire [31:0] side_read_data;

    wire        side_write = capture_fft_write | xspec_fft_write;
    wire [10:0] side_write_address = capture_fft_write_address | xspec_fft_write_address;
    wire [31:0] side_write_data = capture_fft_write_data | xspec_fft_write_data;

    // FFT engine and its banks
    wire [3:0]   bank_p0_enable;
    wire [3:0]   bank_p0_write;
    wire [35:0]  bank_p0_address;
    wire [127:0] bank_p0_write_data;
    wire [3:0]   bank_p1_enable;
    wire [35:0]  bank_p1_address;
    wire [127:0] bank_p1_read_data;

    nta_fft_engine engine (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .test_enable(scan_en),
        .start(engine_start),
        .inverse(engine_inverse),
        .abort(unit_abort),
        .clear_input_range(engine_clear_input_range),
        .busy(),
        .done(engine_done),
        .exponent(engine_exponent),
        .saturated(engine_saturated),
        .peak_lag(engine_peak_lag),
        .peak_power(engine_peak_power),
        .side_write(side_write),
        .side_write_address(side_write_address),
        .side_write_data(side_write_data),
        .side_read(xspec_fft_read),
        .side_read_address(xspec_fft_read_address),
        .side_read_valid(side_read_valid),
        .side_read_data(side_read_data),
        .bank_p0_enable(bank_p0_enable),
        .bank_p0_write(bank_p0_write),
        .bank_p0_address(bank_p0_address),
        .bank_p0_write_data(bank_p0_write_data),
        .bank_p1_enable(bank_p1_enable),
        .bank_p1_address(bank_p1_address),
        .bank_p1_read_data(bank_p1_read_data)
    );

    nta_sram #(
        .DUAL_PORT(1)
    ) fft_bank0 (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .test_enable(scan_en),
        .p0_enable(bank_p0_enable[0]),
        .p0_write(bank_p0_write[0]),
        .p0_address(bank_p0_address[8:0]),
        .p0_write_data(bank_p0_write_data[31:0]),
        .p0_read_data(),
        .p1_enable(bank_p1_enable[0]),
        .p1_address(bank_p1_address[8:0]),
        .p1_read_data(bank_p1_read_data[31:0])
    );

    nta_sram #(
        .DUAL_PORT(1)
    ) fft_bank1 (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .test_enable(scan_en),
        .p0_enable(bank_p0_enable[1]),
        .p0_write(bank_p0_write[1]),
        .p0_address(bank_p0_address[17:9]),
        .p0_write_data(bank_p0_write_data[63:32]),
        .p0_read_data(),
        .p1_enable(bank_p1_enable[1]),
        .p1_address(bank_p1_address[17:9]),
        .p1_read_data(bank_p1_read_data[63:32])
    );

    nta_sram #(
        .DUAL_PORT(1)
    ) fft_bank2 (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .test_enable(scan_en),
        .p0_enable(bank_p0_enable[2]),
        .p0_write(bank_p0_write[2]),
        .p0_address(bank_p0_address[26:18]),
        .p0_write_data(bank_p0_write_data[95:64]),
        .p0_read_data(),
        .p1_enable(bank_p1_enable[2]),
        .p1_address(bank_p1_address[26:18]),
        .p1_read_data(bank_p1_read_data[95:64])
    );

    nta_sram #(
        .DUAL_PORT(1)
    ) fft_bank3 (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .test_enable(scan_en),
        .p0_enable(bank_p0_enable[3]),
        .p0_write(bank_p0_write[3]),
        .p0_address(bank_p0_address[35:27]),
        .p0_write_data(bank_p0_write_data[127:96]),
        .p0_read_data(),
        .p1_enable(bank_p1_enable[3]),
        .p1_address(bank_p1_address[35:27]),
        .p1_read_data(bank_p1_read_data[127:96])
    );

    // cross-spectrum, subtract and residual stream
    wire         stream_start;
    wire         stream_valid;
    wire [31:0]  stream_data;
    wire         stream_first;
    wire         stream_last;
    wire [1:0]   ref_enable;
    wire [1:0]   ref_write;
    wire [17:0]  ref_address;
    wire [63:0]  ref_write_data;
    wire [63:0]  ref_read_data;
    wire [2:0]   residual_enable;
    wire [2:0]   residual_write;
    wire [26:0]  residual_address;
    wire [95:0]  residual_write_data;
    wire [95:0]  residual_read_data;

    nta_xspec xspec (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .cross_start(xspec_cross_start),
        .subtract_start(xspec_subtract_start),
        .stream_start(stream_start),
        .abort(unit_abort),
        .subtract_lag(zoom_lag),
        .subtract_amplitude(zoom_amplitude),
        .busy(),
        .done(xspec_done),
        .saturated(xspec_saturated),
        .energy(xspec_energy),
        .stream_valid(stream_valid),
        .stream_data(stream_data),
        .stream_first(stream_first),
        .stream_last(stream_last),
        .fft_write(xspec_fft_write),
        .fft_write_address(xspec_fft_write_address),
        .fft_write_data(xspec_fft_write_data),
        .fft_read(xspec_fft_read),
        .fft_read_address(xspec_fft_read_address),
        .fft_read_valid(side_read_valid),
        .fft_read_data(side_read_data),
        .ref_request(reference_request),
        .ref_request_write(reference_write),
        .ref_request_word(reference_word),
        .ref_request_write_data(reference_write_data),
        .ref_request_done(reference_done),
        .ref_request_read_data(reference_read_data),
        .ref_enable(ref_enable),
        .ref_write(ref_write),
        .ref_address(ref_address),
        .ref_write_data(ref_write_data),
        .ref_read_data(ref_read_data),
        .residual_enable(residual_enable),
        .residual_write(residual_write),
        .residual_address(residual_address),
        .residual_write_data(residual_write_data),
        .residual_read_data(residual_read_data)
    );

    nta_sram ref_mem0 (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .test_enable(scan_en),
        .p0_enable(ref_enable[0]),
        .p0_write(ref_write[0]),
        .p0_address(ref_address[8:0]),
        .p0_write_data(ref_write_data[31:0]),
        .p0_read_data(ref_read_data[31:0]),
        .p1_enable(1'b0),
        .p1_address(9'd0),
        .p1_read_data()
    );

    nta_sram ref_mem1 (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .test_enable(scan_en),
        .p0_enable(ref_enable[1]),
        .p0_write(ref_write[1]),
        .p0_address(ref_address[17:9]),
        .p0_write_data(ref_write_data[63:32]),
        .p0_read_data(ref_read_data[63:32]),
        .p1_enable(1'b0),
        .p1_address(9'd0),
        .p1_read_data()
    );

    nta_sram residual_mem0 (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .test_enable(scan_en),
        .p0_enable(residual_enable[0]),
        .p0_write(residual_write[0]),
        .p0_address(residual_address[8:0]),
        .p0_write_data(residual_write_data[31:0]),
        .p0_read_data(residual_read_data[31:0]),
        .p1_enable(1'b0),
        .p1_address(9'd0),
        .p1_read_data()
    );

    nta_sram residual_mem1 (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .test_enable(scan_en),
        .p0_enable(residual_enable[1]),
        .p0_write(residual_write[1]),
        .p0_address(residual_address[17:9]),
        .p0_write_data(residual_write_data[63:32]),
        .p0_read_data(residual_read_data[63:32]),
        .p1_enable(1'b0),
        .p1_address(9'd0),
        .p1_read_data()
    );

    nta_sram residual_mem2 (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .test_enable(scan_en),
        .p0_enable(residual_enable[2]),
        .p0_write(residual_write[2]),
        .p0_address(residual_address[26:18]),
        .p0_write_data(residual_write_data[95:64]),
        .p0_read_data(residual_read_data[95:64]),
        .p1_enable(1'b0),
        .p1_address(9'd0),
        .p1_read_data()
    );

    // zoom lanes
    nta_zoom #(
        .LANES(ZOOM_LANES)
    ) zoom (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .test_enable(scan_en),
        .start(zoom_start),
        .abort(unit_abort),
        .peak_lag(engine_peak_lag),
        .energy(zoom_energy),
        .busy(),
        .done(zoom_done),
        .lag(zoom_lag),
        .amplitude(zoom_amplitude),
        .saturated(zoom_saturated),
        .stream_start(stream_start),
        .stream_valid(stream_valid),
        .stream_data(stream_data),
        .stream_first(stream_first),
        .stream_last(stream_last)
    );

endmodule
