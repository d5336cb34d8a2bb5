// Phasor

module nta_phasor (
    input  wire        clk,
    input  wire [16:0] phase,
    output reg  [15:0] cosine,
    output reg  [15:0] sine
);

    // Each output is the sum of 11 rows taken mod 2^31, with radix-4 digits
    // of the fine factors from the table. The sign bit of every product row
    // is inverted and its weight moved into one constant row, so no row needs
    // sign extension. The constant also holds the rounding term 2^14, less
    // one in the quadrants where the output is negated, because
    // -floor((x + 2^14) / 2^15) equals floor((-x + 2^14 - 1) / 2^15).
    localparam [30:0] ROW_CONSTANT = 31'h7a964000;

    function [16:0] booth_product;
        input [2:0]  code;
        input [15:0] multiplicand;
        reg   [16:0] magnitude;
        begin
            magnitude = ({17{code[0]}} & {multiplicand[15], multiplicand}) | ({17{code[1]}} & {multiplicand, 1'b0});
            booth_product = magnitude ^ {17{code[2]}};
        end
    endfunction

    function [30:0] csa_sum;
        input [30:0] a;
        input [30:0] b;
        input [30:0] c;
        csa_sum = a ^ b ^ c;
    endfunction

    function [30:0] csa_carry;
        input [30:0] a;
        input [30:0] b;
        input [30:0] c;
        csa_carry = ((a & b) | (a & c) | (b & c)) << 1;
    endfunction

    // stage 1: round to 12 bits, look up
    wire [11:0] rounded_phase;
    wire [15:0] table_coarse_cosine;
    wire [15:0] table_coarse_sine;
    wire [8:0]  table_fine_cosine_digits;
    wire [17:0] table_fine_sine_digits;

    assign rounded_phase = phase[16:5] + {11'd0, phase[4]};

    nta_phasor_table tables (
        .coarse_index(rounded_phase[11:5]),
        .fine_index(rounded_phase[4:0]),
        .coarse_cosine(table_coarse_cosine),
        .coarse_sine(table_coarse_sine),
        .fine_cosine_digits(table_fine_cosine_digits),
        .fine_sine_digits(table_fine_sine_digits)
    );

    reg [15:0] coarse_cosine;
    reg [15:0] coarse_sine;
    reg [8:0]  fine_cosine_digits;
    reg [17:0] fine_sine_digits;
    reg        cosine_negated;
    reg        sine_negated;

    always @(posedge clk) begin
        coarse_cosine <= table_coarse_cosine;
        coarse_sine <= table_coarse_sine;
        fine_cosine_digits <= table_fine_cosine_digits;
        fine_sine_digits <= table_fine_sine_digits;
        cosine_negated <= rounded_phase[11] ^ rounded_phase[10];
        sine_negated <= rounded_phase[11];
    end

    // stage 2: partial products and carry-save tree
    wire [30:0] sum_row [0:1];
    wire [30:0] carry_row [0:1];

    genvar part;
    genvar k;

    generate
        for (part = 0; part < 2; part = part + 1) begin : rotation
            // cosine: C * 2^15 - C * (32768 - F) - S * G
            // sine:   S * 2^15 - S * (32768 - F) + C * G
            wire [15:0] whole;
            wire [15:0] by_sine;
            wire [17:0] sine_digits;
            wire        negated;

            if (part == 0) begin : cosine_terms
                assign whole = coarse_cosine;
                assign by_sine = coarse_sine;
                assign sine_digits = fine_sine_digits;
                assign negated = cosine_negated;
            end else begin : sine_terms
                assign whole = coarse_sine;
                assign by_sine = coarse_cosine;
                assign sine_digits = fine_sine_digits ^ 18'b100100100100100100;
                assign negated = sine_negated;
            end

            wire [30:0] rows [0:10];

            // carry in the negation of each group's last row
            assign rows[0] = {whole, 4'd0, sine_digits[17], 5'd0, fine_cosine_digits[8], 4'd0};
            assign rows[10] = negated ? ROW_CONSTANT - 31'd1 : ROW_CONSTANT;

            for (k = 0; k < 3; k = k + 1) begin : cosine_digit_rows
                wire [16:0] product;
                wire [30:0] carry_in;
                assign product = booth_product(fine_cosine_digits[3 * k +: 3], whole);
                if (k == 0) begin : first
                    assign carry_in = 31'd0;
                end else begin : later
                    assign carry_in = {30'd0, fine_cosine_digits[3 * k - 1]} << (2 * k - 2);
                end
                assign rows[1 + k] = ({14'd0, ~product[16], product[15:0]} << (2 * k)) | carry_in;
            end

            for (k = 0; k < 6; k = k + 1) begin : sine_digit_rows
                wire [16:0] product;
                wire [30:0] carry_in;
                assign product = booth_product(sine_digits[3 * k +: 3], by_sine);
                if (k == 0) begin : first
                    assign carry_in = 31'd0;
                end else begin : later
                    assign carry_in = {30'd0, sine_digits[3 * k - 1]} << (2 * k - 2);
                end
                assign rows[4 + k] = ({14'd0, ~product[16], product[15:0]} << (2 * k)) | carry_in;
            end

            // reduce 11 rows to 8, 6, 4, 3 and 2
            wire [30:0] level1 [0:7];
            wire [30:0] level2 [0:5];
            wire [30:0] level3 [0:3];
            wire [30:0] level4 [0:2];

            for (k = 0; k < 3; k = k + 1) begin : compress1
                assign level1[2 * k] = csa_sum(rows[3 * k], rows[3 * k + 1], rows[3 * k + 2]);
                assign level1[2 * k + 1] = csa_carry(rows[3 * k], rows[3 * k + 1], rows[3 * k + 2]);
            end
            assign level1[6] = rows[9];
            assign level1[7] = rows[10];

            for (k = 0; k < 2; k = k + 1) begin : compress2
                assign level2[2 * k] = csa_sum(level1[3 * k], level1[3 * k + 1], level1[3 * k + 2]);
                assign level2[2 * k + 1] = csa_carry(level1[3 * k], level1[3 * k + 1], level1[3 * k + 2]);
            end
            assign level2[4] = level1[6];
            assign level2[5] = level1[7];

            for (k = 0; k < 2; k = k + 1) begin : compress3
                assign level3[2 * k] = csa_sum(level2[3 * k], level2[3 * k + 1], level2[3 * k + 2]);
                assign level3[2 * k + 1] = csa_carry(level2[3 * k], level2[3 * k + 1], level2[3 * k + 2]);
            end

            assign level4[0] = csa_sum(level3[0], level3[1], level3[2]);
            assign level4[1] = csa_carry(level3[0], level3[1], level3[2]);
            assign level4[2] = level3[3];

            assign sum_row[part] = csa_sum(level4[0], level4[1], level4[2]);
            assign carry_row[part] = csa_carry(level4[0], level4[1], level4[2]);
        end
    endgenerate

    reg [30:0] cosine_sum;
    reg [30:0] cosine_carry;
    reg [30:0] sine_sum;
    reg [30:0] sine_carry;

    always @(posedge clk) begin
        cosine_sum <= sum_row[0];
        cosine_carry <= carry_row[0];
        sine_sum <= sum_row[1];
        sine_carry <= carry_row[1];
    end

    // stage 3: final add, drop 15 fraction bits
    // Add the integer half with and without a carry in, beside the fraction
    // half, and select by the fraction half's carry out. The carry chain is
    // then half as long as a 31-bit add.
    wire [15:0] cosine_fraction;
    wire [15:0] sine_fraction;
    wire [15:0] cosine_high;
    wire [15:0] cosine_high_carried;
    wire [15:0] sine_high;
    wire [15:0] sine_high_carried;

    assign cosine_fraction = {1'b0, cosine_sum[14:0]} + {1'b0, cosine_carry[14:0]};
    assign sine_fraction = {1'b0, sine_sum[14:0]} + {1'b0, sine_carry[14:0]};
    assign cosine_high = cosine_sum[30:15] + cosine_carry[30:15];
    assign cosine_high_carried = cosine_sum[30:15] + cosine_carry[30:15] + 16'd1;
    assign sine_high = sine_sum[30:15] + sine_carry[30:15];
    assign sine_high_carried = sine_sum[30:15] + sine_carry[30:15] + 16'd1;

    always @(posedge clk) begin
        cosine <= cosine_fraction[15] ? cosine_high_carried : cosine_high;
        sine <= sine_fraction[15] ? sine_high_carried : sine_high;
    end

endmodule
