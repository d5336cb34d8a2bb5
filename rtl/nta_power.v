// Power of a complex word

module nta_power (
    input  wire        clk,
    input  wire [31:0] sample,
    output reg  [31:0] power
);

    localparam WIDTH = 32;
    localparam ROWS = 18;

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

    localparam LEVELS = count_levels(2);

    wire [ROWS*WIDTH-1:0] partial_rows;

    // A negative v is -(m + 1) with m its ones' complement magnitude, so
    // v^2 = m^2 + 2m + 1 and no incrementer is needed.
    genvar part;
    genvar bit_index;
    generate
        for (part = 0; part < 2; part = part + 1) begin : component
            wire        negative = sample[16*part+15];
            wire [14:0] magnitude = sample[16*part +: 15] ^ {15{negative}};
            wire [15*WIDTH-1:0] terms;

            // folded square terms: m_k at 2k, m_k m_l at k + l + 1
            for (bit_index = 0; bit_index < 15; bit_index = bit_index + 1) begin : square
                wire [WIDTH-1:0] upper = {{(WIDTH-15){1'b0}}, magnitude} >> (bit_index + 1);

                assign terms[bit_index*WIDTH +: WIDTH] = ({{(WIDTH-1){1'b0}}, magnitude[bit_index]} << (2 * bit_index))
                                        | ((upper & {WIDTH{magnitude[bit_index]}}) << (2 * bit_index + 2));
            end

            // rows k and k + 8 never overlap
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : pairs
                if (bit_index + 8 < 15) begin : paired
                    assign partial_rows[(9*part+bit_index)*WIDTH +: WIDTH] = terms[bit_index*WIDTH +: WIDTH] | terms[(bit_index+8)*WIDTH +: WIDTH];
                end else begin : single
                    assign partial_rows[(9*part+bit_index)*WIDTH +: WIDTH] = terms[bit_index*WIDTH +: WIDTH];
                end
            end

            // 2m + 1 for a negative component
            assign partial_rows[(9*part+8)*WIDTH +: WIDTH] = {{(WIDTH-16){1'b0}}, magnitude & {15{negative}}, negative};
        end
    endgenerate

    // 3:2 carry-save levels

    genvar level;
    genvar group;
    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : stage
            wire [level_rows(level)*WIDTH-1:0] rows;

            if (level == 0) begin : products
                assign rows = partial_rows;
            end else begin : reduce
                wire [level_rows(level-1)*WIDTH-1:0] source = stage[level-1].rows;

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
    endgenerate

    // carry-propagate adder in its own cycle
    reg [WIDTH-1:0] sum;
    reg [WIDTH-1:0] carry;

    always @(posedge clk) begin
        sum <= stage[LEVELS].rows[0 +: WIDTH];
        carry <= stage[LEVELS].rows[WIDTH +: WIDTH];
    end

    // Add the upper half with and without a carry in, beside the lower half,
    // and select by the lower half's carry out, so the carry chain is half
    // as long.
    wire [16:0] low_total;
    wire [15:0] high_total;
    wire [15:0] high_carried;

    assign low_total = {1'b0, sum[15:0]} + {1'b0, carry[15:0]};
    assign high_total = sum[31:16] + carry[31:16];
    assign high_carried = sum[31:16] + carry[31:16] + 16'd1;

    always @(posedge clk)
        power <= {low_total[16] ? high_carried : high_total, low_total[15:0]};

endmodule
