// FFT engine

module nta_fft_engine (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         start,
    input  wire         inverse,
    input  wire         abort,
    input  wire         clear_input_range,
    output wire         busy,
    output reg          done,
    output reg  [4:0]   exponent,
    output reg          saturated,
    output reg  [10:0]  peak_lag,
    output reg  [31:0]  peak_power,
    input  wire         side_write,
    input  wire [10:0]  side_write_address,
    input  wire [31:0]  side_write_data,
    input  wire         side_read,
    input  wire [10:0]  side_read_address,
    output reg          side_read_valid,
    output reg  [31:0]  side_read_data,
    output wire [3:0]   bank_p0_enable,
    output wire [3:0]   bank_p0_write,
    output wire [35:0]  bank_p0_address,
    output wire [127:0] bank_p0_write_data,
    output wire [3:0]   bank_p1_enable,
    output wire [35:0]  bank_p1_address,
    input  wire [127:0] bank_p1_read_data
);

    // Stage cycle c issues the reads of group c (0..511). Read data is
    // crossed at c + 4, the butterflies finish at c + 9 and the writes go out
    // at c + 10. A stage lasts 521 cycles, so the next stage's first read
    // reaches the banks one cycle after this stage's last write.
    localparam [9:0] STAGE_LAST = 10'd520;
    localparam [9:0] FORWARD_LAST = 10'd521;
    localparam [9:0] INVERSE_LAST = 10'd525;

    function [1:0] bank_of;
        input [10:0] address;
        begin
            bank_of = {address[9] ^ address[7] ^ address[5] ^ address[3] ^ address[1],
                       address[10] ^ address[8] ^ address[6] ^ address[4] ^ address[2] ^ address[0]};
        end
    endfunction

    // range flags of one complex word: m(v) >= 16384, m(v) >= 8192
    function [1:0] range_of;
        input [31:0] word;
        reg high;
        reg low;
        begin
            high = (word[30] ^ word[31]) | (word[14] ^ word[15]);
            low = (word[29] ^ word[31]) | (word[13] ^ word[15]);
            range_of = {high, low | high};
        end
    endfunction

    // control state
    reg        running;
    reg        inverse_mode;
    reg  [3:0] span;
    reg  [9:0] stage_cycle;
    reg  [1:0] shift;
    reg  [1:0] range_flags;

    wire       last_stage = inverse_mode ? (span == 4'd10) : (span == 4'd0);
    wire [9:0] last_cycle = !last_stage ? STAGE_LAST : (inverse_mode ? INVERSE_LAST : FORWARD_LAST);
    wire       stage_end = running & (stage_cycle == last_cycle);
    wire       transform_end = stage_end & last_stage;
    wire       shift_load = running & (stage_cycle == 10'd2);
    wire [1:0] next_shift = range_flags[1] ? 2'd2 : (range_flags[0] ? 2'd1 : 2'd0);

    assign busy = running;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            inverse_mode <= 1'b0;
            span <= 4'd0;
            stage_cycle <= 10'd0;
            shift <= 2'd0;
            exponent <= 5'd0;
            done <= 1'b0;
        end else begin
            done <= transform_end & ~abort;
            if (abort) begin
                running <= 1'b0;
            end else if (start & ~running) begin
                running <= 1'b1;
                inverse_mode <= inverse;
                span <= inverse ? 4'd0 : 4'd10;
                stage_cycle <= 10'd0;
                exponent <= 5'd0;
            end else if (transform_end) begin
                running <= 1'b0;
            end else if (stage_end) begin
                span <= inverse_mode ? span + 4'd1 : span - 4'd1;
                stage_cycle <= 10'd0;
            end else if (running) begin
                stage_cycle <= stage_cycle + 10'd1;
            end

            // stage shift from the previous stage's outputs
            if (shift_load & ~abort) begin
                shift <= next_shift;
                exponent <= exponent + {3'd0, next_shift};
            end
        end
    end

    // datapath clocks
    wire datapath_clk;
    wire peak_clk;
    wire peak_active = running & inverse_mode & (span == 4'd10);

    nta_clock_gate datapath_gate (
        .clk(clk),
        .enable(running),
        .test_enable(test_enable),
        .gated_clk(datapath_clk)
    );

    nta_clock_gate peak_gate (
        .clk(clk),
        .enable(peak_active),
        .test_enable(test_enable),
        .gated_clk(peak_clk)
    );

    // read addresses
    wire        read_issue = running & ~stage_cycle[9];
    wire [1:0]  read_bank;
    wire [35:0] read_word;

    nta_fft_address read_address (
        .span(span),
        .index(stage_cycle[8:0]),
        .base_bank(read_bank),
        .bank_word(read_word)
    );

    reg        read_enable;
    reg [35:0] read_word_q;
    reg [1:0]  read_bank_1;
    reg [1:0]  read_bank_2;
    reg [1:0]  read_bank_3;
    reg [1:0]  read_bank_4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            read_enable <= 1'b0;
        else
            read_enable <= read_issue & ~abort;
    end

    always @(posedge clk) begin
        read_word_q <= read_word;
        read_bank_1 <= read_bank;
        read_bank_2 <= read_bank_1;
        read_bank_3 <= read_bank_2;
        read_bank_4 <= read_bank_3;
    end

    // read crossbar and block scaling
    wire [1:0] read_flip = span[0] ? 2'b10 : 2'b01;
    wire [1:0] select0 = read_bank_4;
    wire [1:0] select1 = read_bank_4 ^ read_flip;
    wire [1:0] select2 = read_bank_4 ^ ~read_flip;
    wire [1:0] select3 = read_bank_4 ^ 2'b11;

    reg [31:0] operand0;
    reg [31:0] operand1;
    reg [31:0] operand2;
    reg [31:0] operand3;

    function [31:0] scale;
        input [31:0] word;
        input [1:0]  amount;
        begin
            scale = {$signed(word[31:16]) >>> amount, $signed(word[15:0]) >>> amount};
        end
    endfunction

    always @(posedge datapath_clk) begin
        operand0 <= scale(bank_p1_read_data[32*select0 +: 32], shift);
        operand1 <= scale(bank_p1_read_data[32*select1 +: 32], shift);
        operand2 <= scale(bank_p1_read_data[32*select2 +: 32], shift);
        operand3 <= scale(bank_p1_read_data[32*select3 +: 32], shift);
    end

    // twiddle index k = (a mod 2^s) 2^(10-s) of the group read two cycles ago
    wire [8:0] twiddle_group = stage_cycle[8:0] - 9'd2;
    wire [3:0] twiddle_shift = 4'd10 - span;
    reg  [9:0] twiddle_index;

    always @(posedge datapath_clk)
        twiddle_index <= {1'b0, twiddle_group} << twiddle_shift;

    wire [15:0] cosine;
    wire [15:0] sine;

    nta_twiddle_rom twiddle_rom (
        .clk(datapath_clk),
        .index(twiddle_index),
        .cosine(cosine),
        .sine(sine)
    );

    // Forward twiddles are (c, -s) and inverse ones (c, s). In the span-1024
    // stage the second butterfly uses k + 512, a quarter turn: (-s, c)
    // inverse and (-s, -c) forward.
    wire [15:0] negative_cosine = 16'd0 - cosine;
    wire [15:0] negative_sine = 16'd0 - sine;
    wire [31:0] twiddle_first = {cosine, inverse_mode ? sine : negative_sine};
    wire [31:0] twiddle_quarter = {negative_sine, inverse_mode ? cosine : negative_cosine};

    reg [31:0] twiddle0;
    reg [31:0] twiddle1;

    always @(posedge datapath_clk) begin
        twiddle0 <= twiddle_first;
        twiddle1 <= (span == 4'd10) ? twiddle_quarter : twiddle_first;
    end

    // butterflies
    wire [31:0] result0;
    wire [31:0] result1;
    wire [31:0] result2;
    wire [31:0] result3;
    wire        saturated0;
    wire        saturated1;

    nta_butterfly butterfly0 (
        .clk(datapath_clk),
        .inverse(inverse_mode),
        .first(operand0),
        .second(operand1),
        .twiddle(twiddle0),
        .result_first(result0),
        .result_second(result1),
        .saturated(saturated0)
    );

    nta_butterfly butterfly1 (
        .clk(datapath_clk),
        .inverse(inverse_mode),
        .first(operand2),
        .second(operand3),
        .twiddle(twiddle1),
        .result_first(result2),
        .result_second(result3),
        .saturated(saturated1)
    );

    // write addresses for the group whose results appear next cycle
    wire        finish_valid = running & (stage_cycle >= 10'd9) & (stage_cycle <= STAGE_LAST);
    wire [8:0]  write_group = stage_cycle[8:0] - 9'd9;
    wire [1:0]  write_bank;
    wire [35:0] write_word;

    nta_fft_address write_address (
        .span(span),
        .index(write_group),
        .base_bank(write_bank),
        .bank_word(write_word)
    );

    reg        write_valid;
    reg        peak_valid;
    reg [35:0] write_word_q;
    reg [1:0]  write_bank_q;
    reg        write_odd;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            peak_valid <= 1'b0;
            saturated <= 1'b0;
        end else begin
            write_valid <= finish_valid & ~abort;
            peak_valid <= finish_valid & peak_active & ~abort;
            saturated <= write_valid & (saturated0 | saturated1) & ~abort;
        end
    end

    always @(posedge clk) begin
        write_word_q <= write_word;
        write_bank_q <= write_bank;
        write_odd <= span[0];
    end

    // write crossbar
    wire [1:0]   write_flip = write_odd ? 2'b10 : 2'b01;
    wire [127:0] stage_write_data;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : write_route
            wire [1:0] offset = bank[1:0] ^ write_bank_q;

            assign stage_write_data[32*bank +: 32] = (offset == 2'b00) ? result0
                                                   : (offset == 2'b11) ? result3
                                                   : (offset == write_flip) ? result1
                                                   : result2;
        end
    endgenerate

    // block floating point range
    wire       side_write_accept = side_write & ~running;
    wire [1:0] side_range = side_write_accept ? range_of(side_write_data) : 2'b00;
    wire [1:0] output_range = write_valid ? (range_of(result0) | range_of(result1) | range_of(result2) | range_of(result3))
                                          : 2'b00;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            range_flags <= 2'b00;
        else if (clear_input_range)
            range_flags <= side_range;
        else if (shift_load | transform_end)
            range_flags <= 2'b00;
        else
            range_flags <= range_flags | side_range | output_range;
    end

    // peak search on the last inverse stage
    wire [8:0]  peak_group = stage_cycle[8:0] - 9'd10;
    wire [10:0] search_lag;
    wire [31:0] search_power;

    nta_peak_search peak_search (
        .clk(peak_clk),
        .rst_n(rst_n),
        .clear(peak_active & (stage_cycle == 10'd0)),
        .valid(peak_valid),
        .index(peak_group),
        .outputs({result3, result2, result1, result0}),
        .peak_lag(search_lag),
        .peak_power(search_power)
    );

    always @(*) begin
        peak_lag = search_lag;
        peak_power = search_power;
    end

    // side port
    wire       side_read_accept = side_read & ~running;
    wire [1:0] side_write_bank = bank_of(side_write_address);
    wire [1:0] side_read_bank = bank_of(side_read_address);

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : ports
            assign bank_p0_enable[bank] = (write_valid & ~abort) | (side_write_accept & (side_write_bank == bank));
            assign bank_p0_write[bank] = bank_p0_enable[bank];
            assign bank_p0_address[9*bank +: 9] = running ? write_word_q[9*bank +: 9] : side_write_address[10:2];
            assign bank_p0_write_data[32*bank +: 32] = running ? stage_write_data[32*bank +: 32] : side_write_data;
            assign bank_p1_enable[bank] = read_enable | (side_read_accept & (side_read_bank == bank));
            assign bank_p1_address[9*bank +: 9] = running ? read_word_q[9*bank +: 9] : side_read_address[10:2];
        end
    endgenerate

    // side read return, four cycles
    reg       side_valid_1;
    reg       side_valid_2;
    reg       side_valid_3;
    reg [1:0] side_bank_1;
    reg [1:0] side_bank_2;
    reg [1:0] side_bank_3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            side_valid_1 <= 1'b0;
            side_valid_2 <= 1'b0;
            side_valid_3 <= 1'b0;
            side_read_valid <= 1'b0;
        end else begin
            side_valid_1 <= side_read_accept;
            side_valid_2 <= side_valid_1;
            side_valid_3 <= side_valid_2;
            side_read_valid <= side_valid_3;
        end
    end

    always @(posedge clk) begin
        side_bank_1 <= side_read_bank;
        side_bank_2 <= side_bank_1;
        side_bank_3 <= side_bank_2;
        if (side_valid_3)
            side_read_data <= bank_p1_read_data[32*side_bank_3 +: 32];
    end

endmodule
