// Complex multiplier

module nta_complex_multiplier #(
    parameter A_WIDTH = 16,
    parameter B_WIDTH = 16
) (
    input  wire                       clk,
    input  wire signed [A_WIDTH-1:0]  a_real,
    input  wire signed [A_WIDTH-1:0]  a_imag,
    input  wire signed [B_WIDTH-1:0]  b_real,
    input  wire signed [B_WIDTH-1:0]  b_imag,
    output reg  signed [A_WIDTH+B_WIDTH:0] product_real,
    output reg  signed [A_WIDTH+B_WIDTH:0] product_imag
);

    localparam WIDTH = A_WIDTH + B_WIDTH + 1;
    localparam DIGITS = (B_WIDTH + 1) / 2;

    // The correction bits and the sign constant share one row when the
    // constant starts above the last correction bit.
    localparam MERGED = (2 * DIGITS <= A_WIDTH + 1) ? 1 : 0;
    localparam ROWS = 2 * DIGITS + 2 - MERGED;

    // rows left after a number of 3:2 levels
    function integer level_rows;
        input integer level;
        integer rows;
        integer step;
        begin
            rows = ROWS;
            for (step = 0; step < level; step = step + 1)
                rows = (rows / 3) * 2 + rows % 3;
            level_rows = rows;
        end
    endfunction

    function integer count_levels;
        input integer limit;
        integer level;
        begin
            level = 0;
            while (level_rows(level) > limit)
                level = level + 1;
            count_levels = level;
        end
    endfunction

    // Every partial product is kept as an unsigned row with its sign bit
    // inverted, so this constant restores the sum of the sign weights.
    function [WIDTH-1:0] sign_constant;
        input integer digits;
        integer digit;
        reg [WIDTH-1:0] total;
        begin
            total = {WIDTH{1'b0}};
            for (digit = 0; digit < digits; digit = digit + 1)
                total = total - ({{(WIDTH-1){1'b0}}, 1'b1} << (A_WIDTH + 1 + 2 * digit));
            sign_constant = total;
        end
    endfunction

    localparam LEVELS = count_levels(2);
    localparam SPLIT = count_levels(4);
    localparam [WIDTH-1:0] CONSTANT = sign_constant(DIGITS);

    // Booth digits of b_real and b_imag
    wire [2*DIGITS:0] real_bits;
    wire [2*DIGITS:0] imag_bits;
    wire [DIGITS-1:0] real_one;
    wire [DIGITS-1:0] real_two;
    wire [DIGITS-1:0] real_negative;
    wire [DIGITS-1:0] imag_one;
    wire [DIGITS-1:0] imag_two;
    wire [DIGITS-1:0] imag_negative;

    assign real_bits = {{(2*DIGITS-B_WIDTH){b_real[B_WIDTH-1]}}, b_real, 1'b0};
    assign imag_bits = {{(2*DIGITS-B_WIDTH){b_imag[B_WIDTH-1]}}, b_imag, 1'b0};

    genvar digit;
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : encode
            assign real_one[digit] = real_bits[2*digit+1] ^ real_bits[2*digit];
            assign real_two[digit] = (real_bits[2*digit+2] & ~real_bits[2*digit+1] & ~real_bits[2*digit])
                                   | (~real_bits[2*digit+2] & real_bits[2*digit+1] & real_bits[2*digit]);
            assign real_negative[digit] = real_bits[2*digit+2];
            assign imag_one[digit] = imag_bits[2*digit+1] ^ imag_bits[2*digit];
            assign imag_two[digit] = (imag_bits[2*digit+2] & ~imag_bits[2*digit+1] & ~imag_bits[2*digit])
                                   | (~imag_bits[2*digit+2] & imag_bits[2*digit+1] & imag_bits[2*digit]);
            assign imag_negative[digit] = imag_bits[2*digit+2];
        end
    endgenerate

    // partial product row with its sign bit inverted
    function [A_WIDTH:0] booth_row;
        input [A_WIDTH-1:0] multiplicand;
        input one;
        input two;
        input negative;
        reg [A_WIDTH:0] selected;
        begin
            if (one)
                selected = {multiplicand[A_WIDTH-1], multiplicand};
            else if (two)
                selected = {multiplicand, 1'b0};
            else
                selected = {(A_WIDTH+1){1'b0}};
            selected = selected ^ {(A_WIDTH+1){negative}};
            booth_row = {~selected[A_WIDTH], selected[A_WIDTH-1:0]};
        end
    endfunction

    // Both components are reduced by the same tree. The real part takes
    // a_imag times the negated digits of b_imag, which is exact for every
    // b_imag including the most negative one.
    wire [2*WIDTH-1:0] final_sum;
    wire [2*WIDTH-1:0] final_carry;

    genvar part;
    genvar level;
    genvar group;
    generate
        for (part = 0; part < 2; part = part + 1) begin : component
            wire [ROWS*WIDTH-1:0] partial_rows;
            wire [DIGITS-1:0]    first_negative;
            wire [DIGITS-1:0]    second_negative;
            wire [WIDTH-1:0]     corrections;

            // partial products
            for (digit = 0; digit < DIGITS; digit = digit + 1) begin : booth
                wire [A_WIDTH:0] first_row;
                wire [A_WIDTH:0] second_row;

                if (part == 0) begin : real_rows
                    assign first_negative[digit] = real_negative[digit];
                    assign second_negative[digit] = ~imag_negative[digit];
                    assign first_row = booth_row(a_real, real_one[digit], real_two[digit], first_negative[digit]);
                    assign second_row = booth_row(a_imag, imag_one[digit], imag_two[digit], second_negative[digit]);
                end else begin : imag_rows
                    assign first_negative[digit] = imag_negative[digit];
                    assign second_negative[digit] = real_negative[digit];
                    assign first_row = booth_row(a_real, imag_one[digit], imag_two[digit], first_negative[digit]);
                    assign second_row = booth_row(a_imag, real_one[digit], real_two[digit], second_negative[digit]);
                end

                assign partial_rows[(2*digit)*WIDTH +: WIDTH] = {{(WIDTH-A_WIDTH-1){1'b0}}, first_row} << (2 * digit);
                assign partial_rows[(2*digit+1)*WIDTH +: WIDTH] = {{(WIDTH-A_WIDTH-1){1'b0}}, second_row} << (2 * digit);

                // both negation carries of this digit, as a two-bit count
                assign corrections[2*digit] = first_negative[digit] ^ second_negative[digit];
                assign corrections[2*digit+1] = first_negative[digit] & second_negative[digit];
            end

            if (WIDTH > 2 * DIGITS) begin : correction_pad
                assign corrections[WIDTH-1:2*DIGITS] = {(WIDTH-2*DIGITS){1'b0}};
            end

            if (MERGED) begin : merged_row
                assign partial_rows[(2*DIGITS)*WIDTH +: WIDTH] = corrections | CONSTANT;
            end else begin : separate_rows
                assign partial_rows[(2*DIGITS)*WIDTH +: WIDTH] = corrections;
                assign partial_rows[(2*DIGITS+1)*WIDTH +: WIDTH] = CONSTANT;
            end

            // 3:2 carry-save levels, registered once the tree is down to four rows
            reg [level_rows(SPLIT)*WIDTH-1:0] split_rows;

            for (level = 0; level <= LEVELS; level = level + 1) begin : stage
                wire [level_rows(level)*WIDTH-1:0] rows;

                if (level == 0) begin : products
                    assign rows = partial_rows;
                end else begin : reduce
                    wire [level_rows(level-1)*WIDTH-1:0] source;

                    if (level - 1 == SPLIT) begin : registered
                        assign source = split_rows;
                    end else begin : combinational
                        assign source = stage[level-1].rows;
                    end

                    for (group = 0; group < level_rows(level-1) / 3; group = group + 1) begin : compress
                        wire [WIDTH-1:0] x = source[(3*group)*WIDTH +: WIDTH];
                        wire [WIDTH-1:0] y = source[(3*group+1)*WIDTH +: WIDTH];
                        wire [WIDTH-1:0] z = source[(3*group+2)*WIDTH +: WIDTH];
                        wire [WIDTH-1:0] majority = (x & y) | (x & z) | (y & z);

                        assign rows[(2*group)*WIDTH +: WIDTH] = x ^ y ^ z;
                        assign rows[(2*group+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
                    end

                    if (level_rows(level-1) % 3 != 0) begin : pass
                        assign rows[(level_rows(level-1)/3)*2*WIDTH +: (level_rows(level-1)%3)*WIDTH] =
                            source[(level_rows(level-1)/3)*3*WIDTH +: (level_rows(level-1)%3)*WIDTH];
                    end
                end
            end

            always @(posedge clk)
                split_rows <= stage[SPLIT].rows;

            // second pipeline register, two rows
            if (SPLIT == LEVELS) begin : delayed
                assign final_sum[part*WIDTH +: WIDTH] = split_rows[0 +: WIDTH];
                assign final_carry[part*WIDTH +: WIDTH] = split_rows[WIDTH +: WIDTH];
            end else begin : reduced
                assign final_sum[part*WIDTH +: WIDTH] = stage[LEVELS].rows[0 +: WIDTH];
                assign final_carry[part*WIDTH +: WIDTH] = stage[LEVELS].rows[WIDTH +: WIDTH];
            end
        end
    endgenerate

    reg [WIDTH-1:0] real_sum;
    reg [WIDTH-1:0] real_carry;
    reg [WIDTH-1:0] imag_sum;
    reg [WIDTH-1:0] imag_carry;

    always @(posedge clk) begin
        real_sum <= final_sum[0 +: WIDTH];
        real_carry <= final_carry[0 +: WIDTH];
        imag_sum <= final_sum[WIDTH +: WIDTH];
        imag_carry <= final_carry[WIDTH +: WIDTH];
    end

    // carry-propagate adders
    always @(posedge clk) begin
        product_real <= real_sum + real_carry;
        product_imag <= imag_sum + imag_carry;
    end

endmodule
