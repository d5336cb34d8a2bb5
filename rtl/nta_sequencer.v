// Sequencer and registers

module nta_sequencer #(
    parameter ZOOM_LANES = 1
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    // register bridge
    input  wire         bus_request,
    input  wire [15:2]  bus_address,
    input  wire         bus_write,
    input  wire [31:0]  bus_write_data,
    output reg          bus_acknowledge,
    output reg  [31:0]  bus_read_data,
    output reg          bus_error,
    output reg          interrupt_level,

    // every unit
    output reg          unit_abort,

    // capture
    output wire         capture_start,
    input  wire         capture_done,
    input  wire         capture_lost,
    input  wire         capture_stamp_valid,
    input  wire [31:0]  capture_stamp_word,
    input  wire [31:0]  capture_interval_word,

    // FFT engine
    output reg          engine_start,
    output wire         engine_inverse,
    output wire         engine_clear_input_range,
    input  wire         engine_done,
    input  wire [4:0]   engine_exponent,
    input  wire         engine_saturated,
    input  wire [31:0]  engine_peak_power,

    // cross-spectrum, subtract and reference
    output reg          xspec_cross_start,
    output reg          xspec_subtract_start,
    input  wire         xspec_done,
    input  wire         xspec_saturated,
    input  wire [25:0]  xspec_energy,
    output reg          reference_request,
    output wire         reference_write,
    output wire [9:0]   reference_word,
    output wire [31:0]  reference_write_data,
    input  wire         reference_done,
    input  wire [31:0]  reference_read_data,

    // zoom
    output reg          zoom_start,
    output wire [25:0]  zoom_energy,
    input  wire         zoom_done,
    input  wire         zoom_saturated,
    input  wire [16:0]  zoom_lag,
    input  wire [31:0]  zoom_amplitude
);

    localparam [3:0] LANE_COUNT = ZOOM_LANES;

    localparam [2:0] STATE_IDLE      = 3'd0;
    localparam [2:0] STATE_CAPTURE   = 3'd1;
    localparam [2:0] STATE_FORWARD   = 3'd2;
    localparam [2:0] STATE_CROSS     = 3'd3;
    localparam [2:0] STATE_INVERSE   = 3'd4;
    localparam [2:0] STATE_THRESHOLD = 3'd5;
    localparam [2:0] STATE_ZOOM      = 3'd6;
    localparam [2:0] STATE_SUBTRACT  = 3'd7;

    reg  [2:0]  state;
    reg  [2:0]  arrival;
    reg         arm_pulse;
    reg         arm_deferred;
    reg         reference_pending;

    // control and status registers
    reg         status_done;
    reg         status_aborted;
    reg         status_lost;
    reg         status_saturated;
    reg  [1:0]  irq_enable;
    reg  [2:0]  arrival_limit;
    reg  [15:0] threshold_mantissa;
    reg  [6:0]  threshold_exponent;
    reg  [26:0] stamp;
    reg  [26:0] pps_interval;
    reg  [4:0]  forward_exponent;
    reg  [3:0]  result_count;
    reg  [15:0] forward_cycles;
    reg  [25:0] energy;
    reg  [15:0] cycle_count;

    // threshold test
    reg  [8:0]  threshold_count;
    reg         threshold_negative;
    reg  [32:0] threshold_value;

    // synchronize the bus request
    wire request_sync;

    nta_sync request_synchronizer (
        .clk(clk),
        .rst_n(rst_n),
        .d(bus_request),
        .q(request_sync)
    );

    // The acknowledge stays high until the request falls, so a request that
    // is high with the acknowledge low is always a new access.
    wire access = request_sync & ~bus_acknowledge & ~reference_pending;

    // address decode
    wire register_space = (bus_address[15:6] == 10'd0) & (bus_address[5:2] < 4'd12);
    wire arrival_space = (bus_address[15:7] == 9'd2);
    wire reference_space = (bus_address[15:12] == 4'd1) & (bus_address[11:2] < 10'd750);
    wire [3:0] register_index = bus_address[5:2];
    wire [2:0] arrival_index = bus_address[6:4];
    wire [1:0] field_index = bus_address[3:2];

    wire busy = (state != STATE_IDLE);

    wire control_select = register_space & (register_index == 4'd1);
    wire status_select = register_space & (register_index == 4'd2);
    wire irq_enable_select = register_space & (register_index == 4'd3);
    wire config_select = register_space & (register_index == 4'd4);
    wire threshold_select = register_space & (register_index == 4'd5);

    // error cases
    wire mapped = register_space | arrival_space | reference_space;
    wire locked = busy & (reference_space | (bus_write & (config_select | threshold_select)));
    wire access_error = ~mapped | locked;

    wire register_write = access & bus_write & ~access_error;
    wire arm_write = register_write & control_select & bus_write_data[0];
    wire abort_write = register_write & control_select & bus_write_data[1];
    wire status_clear = register_write & status_select;

    // sequence events
    wire capture_failed = (state == STATE_CAPTURE) & capture_lost;
    wire capture_finished = (state == STATE_CAPTURE) & capture_done & ~capture_lost;
    wire cross_finished = (state == STATE_CROSS) & xspec_done;
    wire inverse_finished = (state == STATE_INVERSE) & engine_done;
    wire zoom_finished = (state == STATE_ZOOM) & zoom_done;
    wire subtract_finished = (state == STATE_SUBTRACT) & xspec_done;
    wire last_arrival = (arrival == arrival_limit);

    wire threshold_decided = (state == STATE_THRESHOLD) & ((threshold_count == 9'd0) | threshold_value[32]);
    wire below_threshold = threshold_negative ? (~threshold_value[32] & (threshold_value[31:0] < {16'd0, threshold_mantissa}))
                                              : (threshold_value[32] | (engine_peak_power < threshold_value[31:0]));
    wire threshold_stop = threshold_decided & below_threshold;

    wire sequence_done = threshold_stop | (zoom_finished & last_arrival);
    wire sequence_end = sequence_done | capture_failed;

    // An ARM written in the cycle a sequence ends is kept for one cycle and
    // then starts the next sequence, and an ABORT in that cycle is dropped.
    wire arm_now = ~busy & (arm_write | arm_deferred);
    wire abort_now = busy & abort_write & ~sequence_end;

    assign capture_start = arm_pulse;
    assign engine_clear_input_range = arm_pulse;
    assign engine_inverse = (state == STATE_INVERSE);
    assign zoom_energy = energy;

    // The word is held at zero outside the request pulse, so that the
    // bus-side address only reaches core flip-flops behind the synchronizer.
    assign reference_write = bus_write;
    assign reference_word = bus_address[11:2] & {10{reference_request}};
    assign reference_write_data = bus_write_data;

    // threshold exponent difference E - 2(ef + ei)
    wire [5:0] exponent_sum = {1'b0, forward_exponent} + {1'b0, engine_exponent};
    wire [8:0] threshold_difference = {2'b00, threshold_exponent} - {2'b00, exponent_sum, 1'b0};

    // sequence state machine
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            arrival <= 3'd0;
            arm_pulse <= 1'b0;
            arm_deferred <= 1'b0;
            unit_abort <= 1'b0;
            engine_start <= 1'b0;
            xspec_cross_start <= 1'b0;
            xspec_subtract_start <= 1'b0;
            zoom_start <= 1'b0;
        end else begin
            arm_pulse <= 1'b0;
            unit_abort <= 1'b0;
            engine_start <= 1'b0;
            xspec_cross_start <= 1'b0;
            xspec_subtract_start <= 1'b0;
            zoom_start <= 1'b0;
            arm_deferred <= arm_write & busy & sequence_end;

            if (abort_now) begin
                unit_abort <= 1'b1;
                state <= STATE_IDLE;
            end else begin
                case (state)
                    STATE_IDLE: begin
                        if (arm_now) begin
                            arm_pulse <= 1'b1;
                            arrival <= 3'd0;
                            state <= STATE_CAPTURE;
                        end
                    end

                    STATE_CAPTURE: begin
                        if (capture_failed) begin
                            state <= STATE_IDLE;
                        end else if (capture_finished) begin
                            engine_start <= 1'b1;
                            state <= STATE_FORWARD;
                        end
                    end

                    STATE_FORWARD: begin
                        if (engine_done) begin
                            xspec_cross_start <= 1'b1;
                            state <= STATE_CROSS;
                        end
                    end

                    STATE_CROSS: begin
                        if (xspec_done) begin
                            engine_start <= 1'b1;
                            state <= STATE_INVERSE;
                        end
                    end

                    STATE_INVERSE: begin
                        if (engine_done)
                            state <= STATE_THRESHOLD;
                    end

                    STATE_THRESHOLD: begin
                        if (threshold_stop) begin
                            state <= STATE_IDLE;
                        end else if (threshold_decided) begin
                            zoom_start <= 1'b1;
                            state <= STATE_ZOOM;
                        end
                    end

                    STATE_ZOOM: begin
                        if (zoom_done) begin
                            if (last_arrival) begin
                                state <= STATE_IDLE;
                            end else begin
                                xspec_subtract_start <= 1'b1;
                                state <= STATE_SUBTRACT;
                            end
                        end
                    end

                    default: begin
                        if (xspec_done) begin
                            engine_start <= 1'b1;
                            arrival <= arrival + 3'd1;
                            state <= STATE_INVERSE;
                        end
                    end
                endcase
            end
        end
    end

    // Compare P * 2^(2(ef+ei)) with M * 2^E by shifting the smaller-exponent
    // side left one bit per cycle. Bit 32 set means at least 2^32, which
    // decides the comparison at once because both P and M are below it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            threshold_count <= 9'd0;
            threshold_negative <= 1'b0;
        end else if (inverse_finished) begin
            threshold_count <= threshold_difference;
            threshold_negative <= threshold_difference[8];
        end else if (state == STATE_THRESHOLD && !threshold_decided) begin
            if (threshold_negative)
                threshold_count <= threshold_count + 9'd1;
            else
                threshold_count <= threshold_count - 9'd1;
        end
    end

    always @(posedge clk) begin
        if (inverse_finished) begin
            if (threshold_difference[8])
                threshold_value <= {1'b0, engine_peak_power};
            else
                threshold_value <= {17'd0, threshold_mantissa};
        end else if (state == STATE_THRESHOLD && !threshold_decided) begin
            threshold_value <= {threshold_value[31:0], 1'b0};
        end
    end

    // cycle counter, saturating
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cycle_count <= 16'd0;
        else if (capture_finished)
            cycle_count <= 16'd1;
        else if (cross_finished || subtract_finished)
            cycle_count <= 16'd0;
        else if (cycle_count != 16'hFFFF)
            cycle_count <= cycle_count + 16'd1;
    end

    // status and control registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_done <= 1'b0;
            status_aborted <= 1'b0;
            status_lost <= 1'b0;
            status_saturated <= 1'b0;
            irq_enable <= 2'd0;
            arrival_limit <= 3'd0;
            threshold_mantissa <= 16'd0;
            threshold_exponent <= 7'd0;
            interrupt_level <= 1'b0;
        end else begin
            status_done <= (status_done & ~(status_clear & bus_write_data[1])) | sequence_done;
            status_aborted <= (status_aborted & ~(status_clear & bus_write_data[2])) | abort_now;
            status_lost <= (status_lost & ~(status_clear & bus_write_data[3])) | capture_failed;
            status_saturated <= (status_saturated & ~arm_now) | engine_saturated | xspec_saturated | zoom_saturated;

            if (register_write && irq_enable_select)
                irq_enable <= bus_write_data[1:0];
            if (register_write && config_select)
                arrival_limit <= bus_write_data[2:0];
            if (register_write && threshold_select) begin
                threshold_mantissa <= bus_write_data[15:0];
                threshold_exponent <= bus_write_data[22:16];
            end

            interrupt_level <= (status_done & irq_enable[0]) | ((status_aborted | status_lost) & irq_enable[1]);
        end
    end

    // capture and forward results
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stamp <= 27'd0;
            pps_interval <= 27'd0;
            forward_exponent <= 5'd0;
            forward_cycles <= 16'd0;
            energy <= 26'd0;
            result_count <= 4'd0;
        end else begin
            if (capture_stamp_valid) begin
                stamp <= {capture_stamp_word[31], capture_stamp_word[25:0]};
                pps_interval <= {capture_interval_word[31], capture_interval_word[25:0]};
            end

            if (cross_finished) begin
                forward_exponent <= engine_exponent;
                forward_cycles <= cycle_count;
                energy <= xspec_energy;
            end

            if (arm_now)
                result_count <= 4'd0;
            else if (zoom_finished)
                result_count <= {1'b0, arrival} + 4'd1;
        end
    end

    // arrival results
    wire [8*17-1:0] lag_all;
    wire [8*32-1:0] amplitude_all;
    wire [8*32-1:0] peak_all;
    wire [8*5-1:0]  inverse_exponent_all;
    wire [8*16-1:0] arrival_cycles_all;

    // Result registers have no reset and are clocked only when written, to
    // save an enable multiplexer on each of their 816 bits. A written flag
    // with reset makes an arrival read as zero until it is first stored.
    wire [7:0] written;
    wire       store_result = zoom_finished;
    wire       store_cycles = zoom_finished | subtract_finished;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : result
            reg [16:0] lag;
            reg [31:0] amplitude;
            reg [31:0] peak;
            reg [4:0]  inverse_exponent;
            reg [15:0] arrival_cycles;
            wire       result_clk;
            wire       cycles_clk;

            nta_clock_gate result_gate (
                .clk(clk),
                .enable(store_result && arrival == i),
                .test_enable(test_enable),
                .gated_clk(result_clk)
            );

            nta_clock_gate cycles_gate (
                .clk(clk),
                .enable(store_cycles && arrival == i),
                .test_enable(test_enable),
                .gated_clk(cycles_clk)
            );

            always @(posedge result_clk) begin
                lag <= zoom_lag;
                amplitude <= zoom_amplitude;
                peak <= engine_peak_power;
                inverse_exponent <= engine_exponent;
            end

            always @(posedge cycles_clk)
                arrival_cycles <= cycle_count;

            reg stored;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    stored <= 1'b0;
                else if (store_result && arrival == i)
                    stored <= 1'b1;
            end

            assign written[i] = stored;

            assign lag_all[17*i+16:17*i] = lag;
            assign amplitude_all[32*i+31:32*i] = amplitude;
            assign peak_all[32*i+31:32*i] = peak;
            assign inverse_exponent_all[5*i+4:5*i] = inverse_exponent;
            assign arrival_cycles_all[16*i+15:16*i] = arrival_cycles;
        end
    endgenerate

    // read multiplexer
    reg [31:0] register_read;
    reg [31:0] arrival_read;

    always @(*) begin
        case (register_index)
            4'd0:    register_read = {16'h4E54, 8'h01, 4'h0, LANE_COUNT};
            4'd2:    register_read = {27'd0, status_saturated, status_lost, status_aborted, status_done, busy};
            4'd3:    register_read = {30'd0, irq_enable};
            4'd4:    register_read = {29'd0, arrival_limit};
            4'd5:    register_read = {9'd0, threshold_exponent, threshold_mantissa};
            4'd6:    register_read = {stamp[26], 5'd0, stamp[25:0]};
            4'd7:    register_read = {pps_interval[26], 5'd0, pps_interval[25:0]};
            4'd8:    register_read = {27'd0, forward_exponent};
            4'd9:    register_read = {28'd0, result_count};
            4'd10:   register_read = {16'd0, forward_cycles};
            4'd11:   register_read = {6'd0, energy};
            default: register_read = 32'd0;
        endcase
    end

    always @(*) begin
        case (field_index)
            2'd0:    arrival_read = {15'd0, lag_all[17*arrival_index +: 17]};
            2'd1:    arrival_read = amplitude_all[32*arrival_index +: 32];
            2'd2:    arrival_read = peak_all[32*arrival_index +: 32];
            default: arrival_read = {arrival_cycles_all[16*arrival_index +: 16], 11'd0, inverse_exponent_all[5*arrival_index +: 5]};
        endcase
        if (!written[arrival_index])
            arrival_read = 32'd0;
    end

    // bridge handshake
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_acknowledge <= 1'b0;
            reference_pending <= 1'b0;
            reference_request <= 1'b0;
        end else begin
            reference_request <= 1'b0;

            if (access && reference_space && !busy) begin
                reference_request <= 1'b1;
                reference_pending <= 1'b1;
            end else if (access) begin
                bus_acknowledge <= 1'b1;
            end

            if (reference_pending && reference_done) begin
                reference_pending <= 1'b0;
                bus_acknowledge <= 1'b1;
            end

            if (!request_sync)
                bus_acknowledge <= 1'b0;
        end
    end

    // bridge data, held with the acknowledge
    always @(posedge clk) begin
        if (access) begin
            bus_error <= access_error;
            bus_read_data <= arrival_space ? arrival_read : register_read;
        end else if (reference_pending && reference_done) begin
            bus_error <= 1'b0;
            bus_read_data <= reference_read_data;
        end
    end

endmodule
