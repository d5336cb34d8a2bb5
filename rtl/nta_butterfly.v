// Radix-2 butterfly

module nta_butterfly (
    input  wire        clk,
    input  wire        inverse,
    input  wire [31:0] first,
    input  wire [31:0] second,
    input  wire [31:0] twiddle,
    output reg  [31:0] result_first,
    output reg  [31:0] result_second,
    output reg         saturated
);

    // Keep a local copy of the mode, which is static during a transform, to
    // take its fanout off the arithmetic paths.
    reg mode;

    always @(posedge clk)
        mode <= inverse;

    wire signed [15:0] first_real = first[31:16];
    wire signed [15:0] first_imag = first[15:0];
    wire signed [15:0] second_real = second[31:16];
    wire signed [15:0] second_imag = second[15:0];

    // sum and difference for DIF, operands for DIT
    reg signed [16:0] multiplicand_real;
    reg signed [16:0] multiplicand_imag;
    reg signed [16:0] direct_real;
    reg signed [16:0] direct_imag;

    always @(posedge clk) begin
        if (mode) begin
            multiplicand_real <= second_real;
            multiplicand_imag <= second_imag;
            direct_real <= first_real;
            direct_imag <= first_imag;
        end else begin
            multiplicand_real <= first_real - second_real;
            multiplicand_imag <= first_imag - second_imag;
            direct_real <= first_real + second_real;
            direct_imag <= first_imag + second_imag;
        end
    end

    // twiddle product, three cycles
    wire signed [33:0] product_real;
    wire signed [33:0] product_imag;

    nta_complex_multiplier #(
        .A_WIDTH(17),
        .B_WIDTH(16)
    ) multiplier (
        .clk(clk),
        .a_real(multiplicand_real),
        .a_imag(multiplicand_imag),
        .b_real(twiddle[31:16]),
        .b_imag(twiddle[15:0]),
        .product_real(product_real),
        .product_imag(product_imag)
    );

    // match the multiplier latency
    reg signed [16:0] delayed_real_1;
    reg signed [16:0] delayed_imag_1;
    reg signed [16:0] delayed_real_2;
    reg signed [16:0] delayed_imag_2;
    reg signed [16:0] delayed_real_3;
    reg signed [16:0] delayed_imag_3;

    always @(posedge clk) begin
        delayed_real_1 <= direct_real;
        delayed_imag_1 <= direct_imag;
        delayed_real_2 <= delayed_real_1;
        delayed_imag_2 <= delayed_imag_1;
        delayed_real_3 <= delayed_real_2;
        delayed_imag_3 <= delayed_imag_2;
    end

    // The rounding constant 2^14 becomes the carry-in from product bit 14,
    // and x0 - t is formed as x0 + ~(p >> 15) + ~p[14].
    wire signed [18:0] rounded_real = product_real[33:15];
    wire signed [18:0] rounded_imag = product_imag[33:15];

    wire signed [19:0] first_sum_real = delayed_real_3 + (mode ? rounded_real : 19'sd0) + $signed({1'b0, mode & product_real[14]});
    wire signed [19:0] first_sum_imag = delayed_imag_3 + (mode ? rounded_imag : 19'sd0) + $signed({1'b0, mode & product_imag[14]});
    wire signed [19:0] second_sum_real = (mode ? delayed_real_3 : 17'sd0) + (mode ? ~rounded_real : rounded_real)
                                       + $signed({1'b0, mode ^ product_real[14]});
    wire signed [19:0] second_sum_imag = (mode ? delayed_imag_3 : 17'sd0) + (mode ? ~rounded_imag : rounded_imag)
                                       + $signed({1'b0, mode ^ product_imag[14]});

    // saturation to 16 bits
    function [16:0] saturate;
        input [19:0] value;
        begin
            if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111)
                saturate = {1'b0, value[15:0]};
            else if (value[19])
                saturate = {1'b1, 16'h8000};
            else
                saturate = {1'b1, 16'h7fff};
        end
    endfunction

    wire [16:0] first_out_real = saturate(first_sum_real);
    wire [16:0] first_out_imag = saturate(first_sum_imag);
    wire [16:0] second_out_real = saturate(second_sum_real);
    wire [16:0] second_out_imag = saturate(second_sum_imag);

    always @(posedge clk) begin
        result_first <= {first_out_real[15:0], first_out_imag[15:0]};
        result_second <= {second_out_real[15:0], second_out_imag[15:0]};
        saturated <= first_out_real[16] | first_out_imag[16] | second_out_real[16] | second_out_imag[16];
    end

endmodule
