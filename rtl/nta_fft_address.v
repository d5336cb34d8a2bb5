// FFT stage addressing and bank mapping

module nta_fft_address (
    input  wire [3:0]  span,
    input  wire [8:0]  index,
    output wire [1:0]  base_bank,
    output wire [35:0] bank_word
);

    // clear bits s and t of the first operand
    wire [8:0]  low_mask = (span >= 4'd9) ? 9'h1ff : ~(9'h1ff << span);
    wire [10:0] operand0 = {2'b00, index & low_mask} | {index & ~low_mask, 2'b00};

    wire [10:0] span_step = 11'd1 << span;
    wire [10:0] pair_step = (span == 4'd10) ? 11'd512 : (11'd2 << span);

    wire [10:0] operand1 = operand0 | span_step;
    wire [10:0] operand2 = operand0 | pair_step;
    wire [10:0] operand3 = operand0 | span_step | pair_step;

    // bank of the first operand
    assign base_bank = {operand0[9] ^ operand0[7] ^ operand0[5] ^ operand0[3] ^ operand0[1],
                        operand0[10] ^ operand0[8] ^ operand0[6] ^ operand0[4] ^ operand0[2] ^ operand0[0]};

    // The step 2^s flips the odd-bit parity when s is odd and the even-bit
    // parity otherwise, and 2^t flips the other one.
    wire [1:0] span_flip = span[0] ? 2'b10 : 2'b01;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : route
            wire [1:0] offset = bank[1:0] ^ base_bank;

            assign bank_word[9*bank +: 9] = (offset == 2'b00) ? operand0[10:2]
                                          : (offset == 2'b11) ? operand3[10:2]
                                          : (offset == span_flip) ? operand1[10:2]
                                          : operand2[10:2];
        end
    endgenerate

endmodule
