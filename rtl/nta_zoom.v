// Zoom control

module nta_zoom #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         start,
    input  wire         abort,
    input  wire [10:0]  peak_lag,
    input  wire [25:0]  energy,
    output wire         busy,
    output reg          done,
    output reg  [16:0]  lag,
    output reg  [31:0]  amplitude,
    output reg          saturated,
    output reg          stream_start,
    input  wire         stream_valid,
    input  wire [31:0]  stream_data,
    input  wire         stream_first,
    input  wire         stream_last
);

    localparam [4:0]  POINTS = 5'd16;
    localparam [4:0]  LANE_COUNT = LANES[4:0];
    localparam [16:0] PASS_STEP = {9'd0, LANE_COUNT, 3'd0};

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] LOAD = 3'd1;
    localparam [2:0] STREAM = 3'd2;
    localparam [2:0] CAPTURE = 3'd3;
    localparam [2:0] MAGNITUDES = 3'd4;
    localparam [2:0] FIT = 3'd5;
    localparam [2:0] DIVIDE = 3'd6;

    reg  [2:0]  state;
    reg         load_second;
    reg         lanes_running;
    reg         final_pass;
    reg  [4:0]  first_point;
    reg  [16:0] pass_tau;
    reg         capture;
    reg         square_load;
    reg         square_running;
    reg  [1:0]  square_finish;
    reg         square_ready;
    reg  [2:0]  square_remaining;

    // stream alignment
    wire       step;
    reg        receiving;
    reg  [5:0] valid_pipe;
    reg  [5:0] last_pipe;
    reg [31:0] data_delayed_1;
    reg [31:0] data_delayed_2;
    reg [31:0] data_delayed_3;

    // take words from the first one of the pass on
    assign step = stream_valid && state == STREAM && (receiving || stream_first);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            receiving <= 1'b0;
            valid_pipe <= 6'd0;
            last_pipe <= 6'd0;
        end else if (abort) begin
            receiving <= 1'b0;
            valid_pipe <= 6'd0;
            last_pipe <= 6'd0;
        end else begin
            receiving <= step && !stream_last;
            valid_pipe <= {valid_pipe[4:0], step};
            last_pipe <= {last_pipe[4:0], step && stream_last};
        end
    end

    // Delay the words by the phasor latency, so the phase can follow them.
    always @(posedge clk) begin
        data_delayed_1 <= stream_data;
        data_delayed_2 <= data_delayed_1;
        data_delayed_3 <= data_delayed_2;
    end

    // lanes
    wire [44*LANES-1:0] lane_sums_real;
    wire [44*LANES-1:0] lane_sums_imag;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : lane
            localparam [4:0]  LANE_INDEX = l[4:0];
            localparam [16:0] LANE_OFFSET = {9'd0, LANE_INDEX, 3'd0};

            wire        active;
            wire [16:0] tau;
            wire [5:0]  point;

            assign point = {1'b0, first_point} + {1'b0, LANE_INDEX};
            assign active = final_pass ? (l == 0) : point < {1'b0, POINTS};
            assign tau = pass_tau + LANE_OFFSET;

            // Lane 0 has no held copy, because the squarer takes its sums
            // right after the pass and its final-pass sums go to the divider.
            nta_zoom_lane #(
                .HOLD(l != 0)
            ) lane (
                .clk(clk),
                .test_enable(test_enable),
                .enable(lanes_running && active),
                .load(state == LOAD),
                .tau(tau),
                .step(step),
                .data(data_delayed_3),
                .accumulate(valid_pipe[5]),
                .capture(capture),
                .sum_real(lane_sums_real[44 * l +: 44]),
                .sum_imag(lane_sums_imag[44 * l +: 44])
            );
        end
    endgenerate

    // lanes in this pass
    wire [4:0] points_left;
    wire [2:0] pass_lanes;
    wire       last_grid_pass;

    assign points_left = POINTS - first_point;
    assign pass_lanes = points_left < LANE_COUNT ? points_left[2:0] : LANE_COUNT[2:0];
    assign last_grid_pass = points_left <= LANE_COUNT;

    // Capture once the squarer has taken every lane of the previous pass,
    // because the capture overwrites their held sums.
    wire square_idle;
    wire capture_ready;

    assign square_idle = !square_load && !square_running && square_finish == 2'd0 && !square_ready;
    assign capture_ready = state == CAPTURE && square_idle && square_remaining == 3'd0;

    // squarer: c_r^2 + c_i^2, one bit of each magnitude per cycle, LSB first
    reg  [5:0]  square_bit;
    reg  [1:0]  square_lane;
    reg  [43:0] operand_real;
    reg  [43:0] operand_imag;
    reg         real_bit;
    reg         imag_bit;
    reg  [44:0] square_sum;
    reg  [44:0] square_carry;
    reg         finish_carry;
    reg  [44:0] square_high;
    reg  [43:0] square_low;
    wire        square_last;
    wire [5:0]  next_bit;
    wire [43:0] loaded_real;
    wire [43:0] loaded_imag;
    wire [43:0] magnitude_real;
    wire [43:0] magnitude_imag;
    wire [44:0] real_start;
    wire [44:0] imag_start;
    wire [44:0] real_term;
    wire [44:0] imag_term;
    wire [44:0] first_sum;
    wire [44:0] first_carry;
    wire [45:0] second_sum;
    wire [45:0] second_carry;
    wire [22:0] finish_low;
    wire [23:0] finish_high;
    wire        isqrt_start;
    wire        isqrt_busy;
    wire        isqrt_done;
    wire [43:0] root;

    assign square_last = square_bit == 6'd43;
    assign next_bit = square_bit + 1'b1;
    assign loaded_real = lane_sums_real[44 * square_lane +: 44];
    assign loaded_imag = lane_sums_imag[44 * square_lane +: 44];

    // Hold off a new root in the cycle of done, because the adder takes the
    // root in the cycle after.
    assign isqrt_start = square_ready && !isqrt_busy && !isqrt_done;

    // A negative sum c is squared as (m + 1)^2 with m = ~c, so the operands
    // stay positive and the sums start at 2m + 1.
    assign magnitude_real = loaded_real ^ {44{loaded_real[43]}};
    assign magnitude_imag = loaded_imag ^ {44{loaded_imag[43]}};
    assign real_start = loaded_real[43] ? {magnitude_real, 1'b1} : 45'd0;
    assign imag_start = loaded_imag[43] ? {magnitude_imag, 1'b1} : 45'd0;

    // Add both terms in carry-save form. The pair stays below 2^45, so the
    // top bit of the new carry is always zero and is dropped.
    assign real_term = real_bit ? {1'b0, operand_real} : 45'd0;
    assign imag_term = imag_bit ? {1'b0, operand_imag} : 45'd0;
    assign first_sum = square_sum ^ square_carry ^ real_term;
    assign first_carry = (square_sum & square_carry) | (square_sum & real_term) | (square_carry & real_term);
    assign second_sum = {1'b0, first_sum} ^ {first_carry, 1'b0} ^ {1'b0, imag_term};
    assign second_carry = ({1'b0, first_sum} & {first_carry, 1'b0}) | ({1'b0, first_sum} & {1'b0, imag_term}) | ({first_carry, 1'b0} & {1'b0, imag_term});

    // final add in two halves
    assign finish_low = {1'b0, square_sum[21:0]} + {1'b0, square_carry[21:0]};
    assign finish_high = {square_sum[44:22], 1'b1} + {square_carry[44:22], finish_carry};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_load <= 1'b0;
            square_running <= 1'b0;
            square_finish <= 2'd0;
            square_ready <= 1'b0;
            square_bit <= 6'd0;
            square_remaining <= 3'd0;
            square_lane <= 2'd0;
        end else if (abort) begin
            square_load <= 1'b0;
            square_running <= 1'b0;
            square_finish <= 2'd0;
            square_ready <= 1'b0;
            square_remaining <= 3'd0;
        end else begin
            // Take lane 0 in the cycle after the capture, the first cycle
            // of LOAD, before its accumulator clears.
            square_load <= capture_ready || (isqrt_start && square_remaining != 3'd0);
            square_finish <= {square_finish[0], square_running && square_last};

            if (capture_ready) begin
                square_remaining <= pass_lanes;
                square_lane <= 2'd0;
            end else if (square_load) begin
                square_remaining <= square_remaining - 1'b1;
                square_lane <= square_lane + 1'b1;
                square_running <= 1'b1;
                square_bit <= 6'd0;
            end else if (square_running) begin
                square_bit <= next_bit;
                if (square_last) begin
                    square_running <= 1'b0;
                end
            end

            if (square_finish[1]) begin
                square_ready <= 1'b1;
            end else if (isqrt_start) begin
                square_ready <= 1'b0;
            end
        end
    end

    // Select each operand bit one cycle ahead, so the compressor has only
    // the term gating in front of it. Bit 43 of a magnitude is zero, so the
    // last cycle only shifts.
    always @(posedge clk) begin
        if (square_load) begin
            operand_real <= magnitude_real;
            operand_imag <= magnitude_imag;
            real_bit <= magnitude_real[0];
            imag_bit <= magnitude_imag[0];
        end else if (square_running) begin
            real_bit <= operand_real[next_bit];
            imag_bit <= operand_imag[next_bit];
            square_low <= {second_sum[0], square_low[43:1]};
        end

        if (square_load) begin
            square_sum <= real_start;
            square_carry <= imag_start;
        end else if (square_running) begin
            square_sum <= second_sum[45:1];
            square_carry <= second_carry[44:0];
        end

        if (square_finish[0]) begin
            square_high[21:0] <= finish_low[21:0];
            finish_carry <= finish_low[22];
        end
        if (square_finish[1]) begin
            square_high[44:22] <= finish_high[23:1];
        end
    end

    nta_isqrt #(
        .WIDTH(44)
    ) isqrt (
        .clk(clk),
        .rst_n(rst_n),
        .start(isqrt_start),
        .abort(abort),
        .radicand({square_high[43:0], square_low}),
        .busy(isqrt_busy),
        .done(isqrt_done),
        .root(root)
    );

    // best point and its neighbours
    reg  [4:0]  point_count;
    reg  [3:0]  best_index;
    reg         above_pending;
    reg  [44:0] best_value;
    reg  [47:0] below_value;
    reg  [43:0] above_value;
    reg  [44:0] previous_value;
    reg         write_fit;
    reg         write_previous;
    reg         write_best;
    reg         write_below;
    reg         write_above;
    wire        track;
    wire        new_best;
    wire        fit_result;

    // one adder for the comparisons, the fit and the dividend
    reg         divide_imag;
    reg         divide_wait;
    reg  [2:0]  fit_step;
    reg         fit_waiting;
    reg         offset_negative;
    reg  [2:0]  offset_count;
    reg  [4:0]  adder_pipe;
    reg  [47:0] operand_x;
    reg  [47:0] operand_y;
    reg  [47:0] next_x;
    reg  [47:0] next_y;
    reg         adder_subtract;
    reg  [24:0] adder_low;
    reg  [47:0] adder_result;
    wire        adder_request;
    wire        adder_done;
    wire [43:0] final_sum;
    wire [25:0] low_total;
    wire [24:0] high_total;
    wire        fit_edge;
    wire        fit_finished;
    wire [3:0]  offset;
    wire [16:0] fitted_lag;

    // Fit steps: N/4 = above - below and its magnitude e, then -a = below -
    // best, c = best - above, D = c + a, then r = 8e - D reduced by 2D while
    // it stays non-negative. The count of reductions is |o|.
    assign final_sum = divide_imag ? lane_sums_imag[43:0] : lane_sums_real[43:0];

    always @(*) begin
        case (state == FIT ? {1'b0, fit_step} : (state == DIVIDE ? 4'd8 : 4'd9))
            4'd0: begin
                next_x = {4'd0, above_value};
                next_y = below_value;
            end
            4'd1: begin
                next_x = below_value;
                next_y = {4'd0, above_value};
            end
            4'd2: begin
                next_x = below_value;
                next_y = {3'd0, best_value};
            end
            4'd3: begin
                next_x = {3'd0, best_value};
                next_y = {4'd0, above_value};
            end
            4'd4: begin
                next_x = {3'd0, best_value};
                next_y = below_value;
            end
            4'd5: begin
                next_x = {previous_value, 3'd0};
                next_y = {3'd0, best_value};
            end
            4'd6: begin
                next_x = below_value;
                next_y = {2'd0, best_value, 1'b0};
            end
            4'd8: begin
                next_x = {{4{final_sum[43]}}, final_sum};
                next_y = {20'd0, energy, 2'd0};
            end
            default: begin
                next_x = {3'd0, best_value};
                next_y = {4'd0, root};
            end
        endcase
    end

    // The operands are registered in the cycle after a request, then the low
    // half with its carry, then the result, four cycles after the request.
    // The registers that take the result are written one cycle later still.
    assign adder_request = (isqrt_done && state != IDLE) || (state == FIT && !fit_waiting && !fit_finished) || (state == DIVIDE && divide_wait);
    assign adder_done = adder_pipe[3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            adder_pipe <= 5'd0;
        end else if (abort) begin
            adder_pipe <= 5'd0;
        end else begin
            adder_pipe <= {adder_pipe[3:0], adder_request};
        end
    end

    assign low_total = {1'b0, operand_x[23:0], 1'b1} + {1'b0, operand_y[23:0] ^ {24{adder_subtract}}, adder_subtract};
    assign high_total = {operand_x[47:24], 1'b1} + {operand_y[47:24] ^ {24{adder_subtract}}, adder_low[24]};

    always @(posedge clk) begin
        if (adder_pipe[0]) begin
            operand_x <= next_x;
            operand_y <= next_y;
            adder_subtract <= state != DIVIDE;
        end
        adder_low <= low_total[25:1];
        adder_result <= {high_total[24:1], adder_low[23:0]};
    end

    // A comparison can only finish outside FIT and DIVIDE, because FIT
    // starts after the last magnitude is ranked.
    assign track = adder_done && state != FIT && state != DIVIDE;
    assign fit_result = adder_done && state == FIT;
    assign new_best = point_count == 5'd0 || adder_result[47];
    assign fit_edge = best_index == 4'd0 || best_index == 4'd15;
    assign fit_finished = state == FIT && (fit_edge || (fit_step == 3'd6 && !fit_waiting && (below_value[47] || offset_count == 3'd4)));
    assign offset = offset_negative ? 4'd0 - {1'b0, offset_count} : {1'b0, offset_count};
    assign fitted_lag = {peak_lag, 6'd0} - 17'd64 + {10'd0, best_index, 3'd0} + {{13{offset[3]}}, offset};

    // divider
    reg         divider_start;
    reg         saturation_seen;
    wire        divider_done;
    wire [15:0] quotient;
    wire        quotient_saturated;

    nta_divider #(
        .DIVIDEND_WIDTH(45),
        .DIVISOR_WIDTH(29),
        .QUOTIENT_WIDTH(16)
    ) divider (
        .clk(clk),
        .rst_n(rst_n),
        .start(divider_start),
        .abort(abort),
        .dividend(adder_result[44:0]),
        .divisor({energy, 3'd0}),
        .done(divider_done),
        .quotient(quotient),
        .saturated(quotient_saturated)
    );

    // sequence
    assign busy = state != IDLE;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            load_second <= 1'b0;
            lanes_running <= 1'b0;
            final_pass <= 1'b0;
            first_point <= 5'd0;
            capture <= 1'b0;
            stream_start <= 1'b0;
            done <= 1'b0;
            saturated <= 1'b0;
            point_count <= 5'd0;
            best_index <= 4'd0;
            above_pending <= 1'b0;
            fit_step <= 3'd0;
            fit_waiting <= 1'b0;
            offset_negative <= 1'b0;
            offset_count <= 3'd0;
            divider_start <= 1'b0;
            divide_wait <= 1'b0;
            divide_imag <= 1'b0;
            saturation_seen <= 1'b0;
        end else begin
            capture <= 1'b0;
            stream_start <= 1'b0;
            done <= 1'b0;
            saturated <= 1'b0;
            divider_start <= 1'b0;

            // compare each magnitude with the best, in order of m
            if (track) begin
                point_count <= point_count + 1'b1;
                if (new_best) begin
                    best_index <= point_count[3:0];
                    above_pending <= 1'b1;
                end else if (above_pending) begin
                    above_pending <= 1'b0;
                end
            end

            if (abort) begin
                state <= IDLE;
                lanes_running <= 1'b0;
            end else begin
                case (state)
                    IDLE: begin
                        if (start) begin
                            state <= LOAD;
                            load_second <= 1'b0;
                            lanes_running <= 1'b1;
                            final_pass <= 1'b0;
                            first_point <= 5'd0;
                            point_count <= 5'd0;
                            above_pending <= 1'b0;
                        end
                    end

                    LOAD: begin
                        load_second <= 1'b1;
                        if (load_second) begin
                            state <= STREAM;
                            stream_start <= 1'b1;
                        end
                    end

                    STREAM: begin
                        if (last_pipe[5]) begin
                            lanes_running <= 1'b0;
                            if (final_pass) begin
                                state <= DIVIDE;
                                divide_imag <= 1'b0;
                                divide_wait <= energy != 26'd0;
                            end else begin
                                state <= CAPTURE;
                            end
                        end
                    end

                    CAPTURE: begin
                        if (capture_ready) begin
                            capture <= 1'b1;
                            first_point <= first_point + LANE_COUNT;
                            if (last_grid_pass) begin
                                state <= MAGNITUDES;
                            end else begin
                                state <= LOAD;
                                load_second <= 1'b0;
                                lanes_running <= 1'b1;
                            end
                        end
                    end

                    MAGNITUDES: begin
                        fit_step <= 3'd0;
                        fit_waiting <= 1'b0;
                        offset_negative <= 1'b0;
                        offset_count <= 3'd0;
                        if (point_count == POINTS) begin
                            state <= FIT;
                        end
                    end

                    // Each step requests the adder, then waits until its
                    // result is written.
                    FIT: begin
                        if (fit_finished) begin
                            state <= LOAD;
                            load_second <= 1'b0;
                            lanes_running <= 1'b1;
                            final_pass <= 1'b1;
                        end else if (!fit_waiting) begin
                            fit_waiting <= 1'b1;
                        end else if (adder_pipe[4]) begin
                            fit_waiting <= 1'b0;
                        end else if (adder_done) begin
                            if (fit_step == 3'd0) begin
                                offset_negative <= adder_result[47];
                            end
                            if (fit_step == 3'd6) begin
                                offset_count <= offset_count + 1'b1;
                            end else begin
                                fit_step <= fit_step + 1'b1;
                            end
                        end
                    end

                    // Each division starts once the adder has its dividend.
                    DIVIDE: begin
                        if (divide_wait) begin
                            divide_wait <= 1'b0;
                        end else if (energy == 26'd0) begin
                            state <= IDLE;
                            done <= 1'b1;
                        end else if (adder_done) begin
                            divider_start <= 1'b1;
                        end else if (divider_done) begin
                            if (!divide_imag) begin
                                divide_imag <= 1'b1;
                                divide_wait <= 1'b1;
                                saturation_seen <= quotient_saturated;
                            end else begin
                                state <= IDLE;
                                done <= 1'b1;
                                saturated <= saturation_seen || quotient_saturated;
                            end
                        end
                    end

                    default: begin
                        state <= IDLE;
                    end
                endcase
            end
        end
    end

    // pass lag, fitted lag and amplitude
    always @(posedge clk) begin
        if (state == IDLE && start) begin
            pass_tau <= {peak_lag, 6'd0} - 17'd64;
        end else if (capture_ready) begin
            pass_tau <= pass_tau + PASS_STEP;
        end else if (fit_finished) begin
            pass_tau <= fitted_lag;
            lag <= fitted_lag;
        end

        if (state == DIVIDE) begin
            if (energy == 26'd0) begin
                amplitude <= 32'd0;
            end else if (divider_done && !divide_imag) begin
                amplitude[31:16] <= quotient;
            end else if (divider_done) begin
                amplitude[15:0] <= quotient;
            end
        end
    end

    // Write the best point registers and the fit results from enables
    // registered in the cycle of the result, to keep the wide enables off
    // the adder and the sequencer.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_fit <= 1'b0;
            write_previous <= 1'b0;
            write_best <= 1'b0;
            write_below <= 1'b0;
            write_above <= 1'b0;
        end else begin
            write_fit <= state == FIT;
            write_previous <= track || (fit_result && (fit_step == 3'd0 || (fit_step == 3'd1 && offset_negative)));
            write_best <= (track && new_best) || (fit_result && (fit_step == 3'd3 || fit_step == 3'd4));
            write_below <= (track && new_best) || (fit_result && (fit_step == 3'd2 || fit_step >= 3'd5));
            write_above <= track && !new_best && above_pending;
        end
    end

    always @(posedge clk) begin
        if (write_previous) begin
            previous_value <= write_fit ? adder_result[44:0] : {1'b0, operand_y[43:0]};
        end
        if (write_best) begin
            best_value <= write_fit ? adder_result[44:0] : {1'b0, operand_y[43:0]};
        end
        if (write_below) begin
            below_value <= write_fit ? adder_result : {3'd0, previous_value};
        end
        if (write_above) begin
            above_value <= operand_y[43:0];
        end
    end

endmodule
