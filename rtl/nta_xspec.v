// Cross-spectrum and subtract

module nta_xspec (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cross_start,
    input  wire         subtract_start,
    input  wire         stream_start,
    input  wire         abort,
    input  wire [16:0]  subtract_lag,
    input  wire [31:0]  subtract_amplitude,
    output wire         busy,
    output reg          done,
    output reg          saturated,
    output reg  [25:0]  energy,
    output reg          stream_valid,
    output reg  [31:0]  stream_data,
    output reg          stream_first,
    output reg          stream_last,
    output wire         fft_write,
    output wire [10:0]  fft_write_address,
    output wire [31:0]  fft_write_data,
    output wire         fft_read,
    output wire [10:0]  fft_read_address,
    input  wire         fft_read_valid,
    input  wire [31:0]  fft_read_data,
    input  wire         ref_request,
    input  wire         ref_request_write,
    input  wire [9:0]   ref_request_word,
    input  wire [31:0]  ref_request_write_data,
    output reg          ref_request_done,
    output reg  [31:0]  ref_request_read_data,
    output wire [1:0]   ref_enable,
    output wire [1:0]   ref_write,
    output wire [17:0]  ref_address,
    output wire [63:0]  ref_write_data,
    input  wire [63:0]  ref_read_data,
    output wire [2:0]   residual_enable,
    output wire [2:0]   residual_write,
    output wire [26:0]  residual_address,
    output wire [95:0]  residual_write_data,
    input  wire [95:0]  residual_read_data
);

    localparam [10:0] BIN_COUNT = 11'd1499;
    localparam [10:0] LAST_BIN = 11'd1498;
    localparam [10:0] FIRST_INACTIVE = 11'd750;
    localparam [10:0] INACTIVE_END = 11'd1299;

    // Bin j is FFT bin k = j - 749, found at bitrev((j + 1299) mod 2048).
    localparam [10:0] BIN_OFFSET = 11'd1299;

    // Stage taps, in cycles after a bin is issued. The subtract pass issues
    // a bin every other cycle, so its two multiplier loads (3 and 8 cycles
    // after issue) and its residual read and write (taps 6 and 13) always
    // fall in opposite cycles.
    localparam CROSS_ENERGY = 7;
    localparam CROSS_WRITE = 9;
    localparam SUBTRACT_RESIDUAL = 6;
    localparam SUBTRACT_SECOND = 8;
    localparam SUBTRACT_WRITE = 13;
    localparam STREAM_OUTPUT = 4;
    localparam REFERENCE_OUTPUT = 4;

    function [10:0] bit_reverse;
        input [10:0] address;
        integer i;
        begin
            for (i = 0; i < 11; i = i + 1)
                bit_reverse[i] = address[10 - i];
        end
    endfunction

    // {overflow, value}
    function [16:0] saturate;
        input [26:0] value;
        begin
            if ((&value[26:15]) | ~(|value[26:15]))
                saturate = {1'b0, value[15:0]};
            else
                saturate = {1'b1, value[26], {15{~value[26]}}};
        end
    endfunction

    // operation flags
    reg cross_active;
    reg subtract_active;
    reg stream_active;
    reg reference_active;

    wire idle;
    wire pass_active;

    assign idle = ~(cross_active | subtract_active | stream_active | reference_active);
    assign pass_active = cross_active | subtract_active;
    assign busy = ~idle;

    wire cross_accept;
    wire subtract_accept;
    wire stream_accept;
    wire reference_accept;

    assign cross_accept = idle & cross_start;
    assign subtract_accept = idle & subtract_start & ~cross_start;
    assign stream_accept = idle & stream_start & ~cross_start & ~subtract_start;
    assign reference_accept = idle & ref_request & ~cross_start & ~subtract_start & ~stream_start;

    // counters
    reg [10:0] issue_index;
    reg [10:0] residual_index;
    reg [10:0] output_index;
    reg [10:0] zero_index;
    reg [2:0]  setup_step;
    reg        issue_wait;

    wire issue;
    wire issue_allowed;

    assign issue_allowed = stream_active | cross_active | (subtract_active & (setup_step == 3'd0) & ~issue_wait);
    assign issue = issue_allowed & (issue_index != BIN_COUNT) & ~abort;

    // stage valids
    reg [SUBTRACT_WRITE:1] slot;

    wire [SUBTRACT_WRITE:0] stage;

    assign stage = {slot, issue | reference_accept};

    wire cross_write;
    wire subtract_write;
    wire active_write;
    wire zero_write;
    wire residual_read;
    wire stream_output;
    wire reference_output;

    assign cross_write = cross_active & stage[CROSS_WRITE];
    assign subtract_write = subtract_active & stage[SUBTRACT_WRITE];
    assign active_write = (cross_write | subtract_write) & ~abort;
    assign zero_write = pass_active & (zero_index != INACTIVE_END) & ~active_write & ~abort;
    assign residual_read = ((subtract_active & stage[SUBTRACT_RESIDUAL]) | (stream_active & issue)) & ~abort;
    assign stream_output = stream_active & stage[STREAM_OUTPUT] & ~abort;
    assign reference_output = reference_active & stage[REFERENCE_OUTPUT] & ~abort;

    wire pass_finished;

    assign pass_finished = pass_active & (output_index == BIN_COUNT) & (zero_index == INACTIVE_END);

    // operation control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cross_active <= 1'b0;
            subtract_active <= 1'b0;
            stream_active <= 1'b0;
            reference_active <= 1'b0;
            done <= 1'b0;
            slot <= {SUBTRACT_WRITE{1'b0}};
            issue_wait <= 1'b0;
            setup_step <= 3'd0;
        end else begin
            done <= 1'b0;
            issue_wait <= subtract_active & issue;
            slot <= stage[SUBTRACT_WRITE-1:0];

            if (setup_step != 3'd0)
                setup_step <= (setup_step == 3'd4) ? 3'd0 : setup_step + 3'd1;

            if (abort) begin
                cross_active <= 1'b0;
                subtract_active <= 1'b0;
                stream_active <= 1'b0;
                reference_active <= 1'b0;
                slot <= {SUBTRACT_WRITE{1'b0}};
                setup_step <= 3'd0;
            end else if (idle) begin
                cross_active <= cross_accept;
                subtract_active <= subtract_accept;
                stream_active <= stream_accept;
                reference_active <= reference_accept;
                if (subtract_accept)
                    setup_step <= 3'd1;
            end else if (pass_finished | (stream_output & (output_index == LAST_BIN))) begin
                cross_active <= 1'b0;
                subtract_active <= 1'b0;
                stream_active <= 1'b0;
                done <= 1'b1;
                slot <= {SUBTRACT_WRITE{1'b0}};
            end else if (reference_output) begin
                reference_active <= 1'b0;
                slot <= {SUBTRACT_WRITE{1'b0}};
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_index <= 11'd0;
            residual_index <= 11'd0;
            output_index <= 11'd0;
            zero_index <= FIRST_INACTIVE;
        end else if (idle) begin
            issue_index <= 11'd0;
            residual_index <= 11'd0;
            output_index <= 11'd0;
            zero_index <= FIRST_INACTIVE;
        end else begin
            if (issue)
                issue_index <= issue_index + 11'd1;
            if (residual_read)
                residual_index <= residual_index + 11'd1;
            if (active_write | stream_output)
                output_index <= output_index + 11'd1;
            if (zero_write)
                zero_index <= zero_index + 11'd1;
        end
    end

    // phase of the next bin, -749 * tau64 built in four setup steps
    reg  [16:0] phase;
    reg  [16:0] phase_step;
    wire [16:0] phase_next;

    always @(*) begin
        case (setup_step)
            3'd1: phase_step = {subtract_lag[15:0], 1'b0};
            3'd2: phase_step = {subtract_lag[12:0], 4'd0};
            3'd3: phase_step = {subtract_lag[8:0], 8'd0};
            3'd4: phase_step = ~{subtract_lag[6:0], 10'd0};
            default: phase_step = subtract_lag;
        endcase
    end

    assign phase_next = phase + phase_step + {16'd0, setup_step == 3'd4};

    always @(posedge clk) begin
        if (subtract_accept)
            phase <= subtract_lag;
        else if ((setup_step != 3'd0) | (subtract_active & issue))
            phase <= phase_next;
    end

    wire [15:0] phasor_cosine;
    wire [15:0] phasor_sine;

    nta_phasor phasor (
        .clk(clk),
        .phase(phase),
        .cosine(phasor_cosine),
        .sine(phasor_sine)
    );

    // reference memory requests
    reg [1:0]  reference_enable_q;
    reg        reference_write_q;
    reg [8:0]  reference_address_q;
    reg [31:0] reference_data_q;

    wire [9:0] reference_word;

    assign reference_word = idle ? ref_request_word : issue_index[10:1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_enable_q <= 2'b00;
            reference_write_q <= 1'b0;
        end else begin
            reference_enable_q <= 2'b00;
            reference_write_q <= 1'b0;
            if (reference_accept | (pass_active & issue)) begin
                reference_enable_q <= reference_word[9] ? 2'b10 : 2'b01;
                reference_write_q <= reference_accept & ref_request_write;
            end
        end
    end

    always @(posedge clk) begin
        reference_address_q <= reference_word[8:0];
        if (reference_accept)
            reference_data_q <= ref_request_write_data;
    end

    assign ref_enable = reference_enable_q;
    assign ref_write = reference_enable_q & {2{reference_write_q}};
    assign ref_address = {2{reference_address_q}};
    assign ref_write_data = {2{reference_data_q}};

    // Carry the macro and half-word of each reference read to its data.
    // The taps run every cycle, and a subtract read is held for two cycles
    // because the next read comes two cycles later.
    reg [1:0] reference_select [0:3];

    always @(posedge clk) begin
        if (reference_accept | issue)
            reference_select[0] <= {reference_word[9], issue_index[0]};
        reference_select[1] <= reference_select[0];
        reference_select[2] <= reference_select[1];
        reference_select[3] <= reference_select[2];
    end

    wire [31:0] reference_read_word;
    wire [15:0] reference_pair;

    assign reference_read_word = reference_select[3][1] ? ref_read_data[63:32] : ref_read_data[31:0];
    assign reference_pair = reference_select[3][0] ? reference_read_word[31:16] : reference_read_word[15:0];

    always @(posedge clk) begin
        if (reference_output)
            ref_request_read_data <= reference_read_word;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ref_request_done <= 1'b0;
        else
            ref_request_done <= reference_output;
    end

    // reference bin and its squared magnitude
    reg signed [7:0]  reference_real;
    reg signed [7:0]  reference_imag;
    reg        [14:0] square_real;
    reg        [14:0] square_imag;
    reg        [15:0] reference_power;

    always @(posedge clk) begin
        reference_real <= reference_pair[7:0];
        reference_imag <= reference_pair[15:8];
        square_real <= reference_real * reference_real;
        square_imag <= reference_imag * reference_imag;
        reference_power <= square_real + square_imag;
    end

    always @(posedge clk) begin
        if (cross_accept)
            energy <= 26'd0;
        else if (cross_active & stage[CROSS_ENERGY])
            energy <= energy + {10'd0, reference_power};
    end

    // FFT reads
    reg        fft_read_q;
    reg [10:0] fft_read_address_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fft_read_q <= 1'b0;
        else
            fft_read_q <= cross_active & issue;
    end

    always @(posedge clk) begin
        if (cross_active & issue)
            fft_read_address_q <= bit_reverse(issue_index + BIN_OFFSET);
        else
            fft_read_address_q <= 11'd0;
    end

    assign fft_read = fft_read_q;
    assign fft_read_address = fft_read_address_q;

    // Multiplier operands. The cross-spectrum takes Y times conj(R), with
    // -R_i in nine bits because -(-128) does not fit eight. The subtract
    // pass takes (p_c, -p_s) times a, which is a times conj(p), and then b
    // times |R|^2 as a complex number with a zero imaginary part. |R|^2 is
    // below 2^15 except for R = (-128, -128), which enters as 2^14 and has
    // its product doubled at the write.
    reg signed [16:0] operand_a_real;
    reg signed [16:0] operand_a_imag;
    reg signed [15:0] operand_b_real;
    reg signed [15:0] operand_b_imag;
    reg signed [16:0] scaled_real;
    reg signed [16:0] scaled_imag;
    reg        [3:0]  power_doubled;

    wire [8:0] reference_imag_negated;

    assign reference_imag_negated = -{reference_imag[7], reference_imag};

    always @(posedge clk) begin
        if (subtract_active & stage[SUBTRACT_SECOND]) begin
            operand_a_real <= scaled_real;
            operand_a_imag <= scaled_imag;
            operand_b_real <= {1'b0, reference_power[15] | reference_power[14], reference_power[13:0]};
            operand_b_imag <= 16'd0;
        end else if (subtract_active) begin
            operand_a_real <= {phasor_cosine[15], phasor_cosine};
            operand_a_imag <= -{phasor_sine[15], phasor_sine};
            operand_b_real <= subtract_amplitude[31:16];
            operand_b_imag <= subtract_amplitude[15:0];
        end else begin
            operand_a_real <= {fft_read_data[31], fft_read_data[31:16]};
            operand_a_imag <= {fft_read_data[15], fft_read_data[15:0]};
            operand_b_real <= {{8{reference_real[7]}}, reference_real};
            operand_b_imag <= {{7{reference_imag_negated[8]}}, reference_imag_negated};
        end
        power_doubled <= {power_doubled[2:0], reference_power[15]};
    end

    wire signed [33:0] product_real;
    wire signed [33:0] product_imag;

    nta_complex_multiplier #(
        .A_WIDTH(17),
        .B_WIDTH(16)
    ) multiplier (
        .clk(clk),
        .a_real(operand_a_real),
        .a_imag(operand_a_imag),
        .b_real(operand_b_real),
        .b_imag(operand_b_imag),
        .product_real(product_real),
        .product_imag(product_imag)
    );

    // round b
    wire [31:0] scaled_real_sum;
    wire [31:0] scaled_imag_sum;

    assign scaled_real_sum = product_real[31:0] + 32'd16384;
    assign scaled_imag_sum = product_imag[31:0] + 32'd16384;

    always @(posedge clk) begin
        scaled_real <= scaled_real_sum[31:15];
        scaled_imag <= scaled_imag_sum[31:15];
    end

    // residual word being subtracted or streamed
    reg [1:0] residual_select [0:3];

    always @(posedge clk) begin
        if (residual_read)
            residual_select[0] <= residual_index[10:9];
        residual_select[1] <= residual_select[0];
        residual_select[2] <= residual_select[1];
        residual_select[3] <= residual_select[2];
    end

    reg [31:0] residual_word;

    always @(*) begin
        case (residual_select[3])
            2'd1: residual_word = residual_read_data[63:32];
            2'd2: residual_word = residual_read_data[95:64];
            default: residual_word = residual_read_data[31:0];
        endcase
    end

    // Subtract one cycle ahead of the write. The residual word is taken from
    // stream_data, which holds the selected read data a cycle later, to keep
    // the macro select out of this stage.
    wire [21:0] weighted_real;
    wire [21:0] weighted_imag;
    reg  [23:0] difference_real;
    reg  [23:0] difference_imag;

    assign weighted_real = power_doubled[3] ? product_real[32:11] : product_real[33:12];
    assign weighted_imag = power_doubled[3] ? product_imag[32:11] : product_imag[33:12];

    always @(posedge clk) begin
        difference_real <= {{8{stream_data[31]}}, stream_data[31:16]} - {{2{weighted_real[21]}}, weighted_real};
        difference_imag <= {{8{stream_data[15]}}, stream_data[15:0]} - {{2{weighted_imag[21]}}, weighted_imag};
    end

    // new bin value
    wire [16:0] cross_real;
    wire [16:0] cross_imag;
    wire [16:0] subtract_real;
    wire [16:0] subtract_imag;
    wire [16:0] result_real;
    wire [16:0] result_imag;

    assign cross_real = saturate({product_real[33], product_real[33:8]});
    assign cross_imag = saturate({product_imag[33], product_imag[33:8]});
    assign subtract_real = saturate({{3{difference_real[23]}}, difference_real});
    assign subtract_imag = saturate({{3{difference_imag[23]}}, difference_imag});
    assign result_real = subtract_active ? subtract_real : cross_real;
    assign result_imag = subtract_active ? subtract_imag : cross_imag;

    // FFT and residual writes
    reg        fft_write_q;
    reg [10:0] fft_write_address_q;
    reg [31:0] write_data_q;
    reg [2:0]  residual_enable_q;
    reg        residual_write_q;
    reg [8:0]  residual_address_q;

    wire [10:0] output_bin;

    assign output_bin = output_index + BIN_OFFSET;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_write_q <= 1'b0;
            residual_enable_q <= 3'b000;
            residual_write_q <= 1'b0;
            saturated <= 1'b0;
        end else begin
            fft_write_q <= active_write | zero_write;
            residual_enable_q <= 3'b000;
            residual_write_q <= active_write;
            saturated <= active_write & (result_real[16] | result_imag[16]);
            if (active_write)
                residual_enable_q <= 3'b001 << output_index[10:9];
            else if (residual_read)
                residual_enable_q <= 3'b001 << residual_index[10:9];
        end
    end

    always @(posedge clk) begin
        if (active_write)
            fft_write_address_q <= bit_reverse(output_bin);
        else if (zero_write)
            fft_write_address_q <= bit_reverse(zero_index);
        else
            fft_write_address_q <= 11'd0;

        if (active_write)
            write_data_q <= {result_real[15:0], result_imag[15:0]};
        else
            write_data_q <= 32'd0;

        residual_address_q <= active_write ? output_index[8:0] : residual_index[8:0];
    end

    assign fft_write = fft_write_q;
    assign fft_write_address = fft_write_address_q;
    assign fft_write_data = write_data_q;
    assign residual_enable = residual_enable_q;
    assign residual_write = residual_enable_q & {3{residual_write_q}};
    assign residual_address = {3{residual_address_q}};
    assign residual_write_data = {3{write_data_q}};

    // residual stream
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_valid <= 1'b0;
            stream_first <= 1'b0;
            stream_last <= 1'b0;
        end else begin
            stream_valid <= stream_output;
            stream_first <= stream_output & (output_index == 11'd0);
            stream_last <= stream_output & (output_index == LAST_BIN);
        end
    end

    always @(posedge clk)
        stream_data <= residual_word;

endmodule
