// Saturating floor divider

module nta_divider #(
    parameter DIVIDEND_WIDTH = 45,
    parameter DIVISOR_WIDTH = 29,
    parameter QUOTIENT_WIDTH = 16
) (
    input  wire                             clk,
    input  wire                             rst_n,
    input  wire                             start,
    input  wire                             abort,
    input  wire signed [DIVIDEND_WIDTH-1:0] dividend,
    input  wire [DIVISOR_WIDTH-1:0]         divisor,
    output reg                              done,
    output reg  signed [QUOTIENT_WIDTH-1:0] quotient,
    output reg                              saturated
);

    function integer width_for;
        input integer value;
        integer remaining;
        begin
            width_for = 0;
            for (remaining = value - 1; remaining > 0; remaining = remaining / 2)
                width_for = width_for + 1;
        end
    endfunction

    localparam MAGNITUDE_WIDTH = DIVIDEND_WIDTH - 1;
    localparam SCALED_WIDTH = DIVISOR_WIDTH + QUOTIENT_WIDTH - 1;
    localparam REMAINDER_WIDTH = (MAGNITUDE_WIDTH > SCALED_WIDTH ? MAGNITUDE_WIDTH : SCALED_WIDTH) + 1;
    localparam COUNT_WIDTH = width_for(QUOTIENT_WIDTH + 1);

    // The low QUOTIENT_WIDTH-1 bits of the scaled divisor are zero, so the
    // split is placed in the middle of the bits that borrow.
    localparam LOW_WIDTH = (REMAINDER_WIDTH + QUOTIENT_WIDTH) / 2;
    localparam HIGH_WIDTH = REMAINDER_WIDTH - LOW_WIDTH;

    // control
    reg                   running;
    reg                   second;
    reg [COUNT_WIDTH-1:0] count;
    reg                   negative;
    wire                  no_fit;

    // Every quotient bit takes two cycles, the low half of the trial
    // subtraction in the first and the high half in the second.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            second <= 1'b0;
            count <= {COUNT_WIDTH{1'b0}};
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (abort) begin
                running <= 1'b0;
                second <= 1'b0;
            end else if (start) begin
                running <= 1'b1;
                second <= 1'b0;
                count <= QUOTIENT_WIDTH[COUNT_WIDTH-1:0];
            end else if (running) begin
                second <= !second;
                if (second) begin
                    count <= count - 1'b1;
                    if (count == 1 || (count == QUOTIENT_WIDTH && !no_fit)) begin
                        running <= 1'b0;
                        done <= 1'b1;
                    end
                end
            end
        end
    end

    // A negative dividend n gives floor(n / d) = ~floor(~n / d), so only the
    // magnitude ~n is divided and the quotient is inverted at the end.
    reg  [REMAINDER_WIDTH-1:0] remainder;
    reg  [QUOTIENT_WIDTH-3:0]  bits;
    reg  [LOW_WIDTH:0]         low_part;
    wire [REMAINDER_WIDTH-1:0] scaled;
    wire [LOW_WIDTH:0]         low_difference;
    wire [HIGH_WIDTH+1:0]      high_difference;
    wire [REMAINDER_WIDTH:0]   difference;
    wire [QUOTIENT_WIDTH-2:0]  next_bits;

    assign scaled = {{(REMAINDER_WIDTH-SCALED_WIDTH){1'b0}}, divisor, {(QUOTIENT_WIDTH-1){1'b0}}};

    // low half and its borrow, registered
    assign low_difference = {1'b0, remainder[LOW_WIDTH-1:0]} - {1'b0, scaled[LOW_WIDTH-1:0]};

    // high half, with the borrow entering below its lowest bit
    assign high_difference = {1'b0, remainder[REMAINDER_WIDTH-1:LOW_WIDTH], 1'b0} - {1'b0, scaled[REMAINDER_WIDTH-1:LOW_WIDTH], low_part[LOW_WIDTH]};

    assign difference = {high_difference[HIGH_WIDTH+1:1], low_part[LOW_WIDTH-1:0]};
    assign no_fit = difference[REMAINDER_WIDTH];
    assign next_bits = {bits, ~no_fit};

    always @(posedge clk) begin
        if (start) begin
            negative <= dividend[DIVIDEND_WIDTH-1];
            remainder <= {{(REMAINDER_WIDTH-MAGNITUDE_WIDTH){1'b0}}, dividend[MAGNITUDE_WIDTH-1:0] ^ {MAGNITUDE_WIDTH{dividend[DIVIDEND_WIDTH-1]}}};
            bits <= {(QUOTIENT_WIDTH-2){1'b0}};
        end else if (running && !second) begin
            low_part <= low_difference;
        end else if (running) begin
            // check the saturation bound first, then the quotient bits
            if (count == QUOTIENT_WIDTH) begin
                if (!no_fit) begin
                    saturated <= 1'b1;
                    quotient <= negative ? {1'b1, {(QUOTIENT_WIDTH-1){1'b0}}} : {1'b0, {(QUOTIENT_WIDTH-1){1'b1}}};
                end
                remainder <= {remainder[REMAINDER_WIDTH-2:0], 1'b0};
            end else begin
                remainder <= no_fit ? {remainder[REMAINDER_WIDTH-2:0], 1'b0} : {difference[REMAINDER_WIDTH-2:0], 1'b0};
                bits <= next_bits[QUOTIENT_WIDTH-3:0];
                if (count == 1) begin
                    saturated <= 1'b0;
                    quotient <= {1'b0, next_bits ^ {(QUOTIENT_WIDTH-1){negative}}} ^ {negative, {(QUOTIENT_WIDTH-1){1'b0}}};
                end
            end
        end
    end

endmodule
