// Zoom lane

module nta_zoom_lane #(
    parameter HOLD = 1
) (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        enable,
    input  wire        load,
    input  wire [16:0] tau,
    input  wire        step,
    input  wire [31:0] data,
    input  wire        accumulate,
    input  wire        capture,
    output wire [43:0] sum_real,
    output wire [43:0] sum_imag
);

    wire lane_clk;

    nta_clock_gate lane_gate (
        .clk(clk),
        .enable(enable),
        .test_enable(test_enable),
        .gated_clk(lane_clk)
    );

    // lag and phase accumulator
    reg  [16:0] lag;
    reg  [16:0] phase;
    wire [16:0] start_phase;

    // Form -749 * lag as (256 + 16 + 2 + 1 - 1024) * lag. The load pulse
    // lasts two cycles, so the phase is taken from the lag registered in the
    // first.
    assign start_phase = (lag << 8) + (lag << 4) + (lag << 1) + lag - (lag << 10);

    always @(posedge lane_clk) begin
        if (load) begin
            lag <= tau;
            phase <= start_phase;
        end else if (step) begin
            phase <= phase + lag;
        end
    end

    // phasor and complex product
    wire [15:0] cosine;
    wire [15:0] sine;
    wire [32:0] product_real;
    wire [32:0] product_imag;

    nta_phasor phasor (
        .clk(lane_clk),
        .phase(phase),
        .cosine(cosine),
        .sine(sine)
    );

    nta_complex_multiplier #(
        .A_WIDTH(16),
        .B_WIDTH(16)
    ) multiplier (
        .clk(lane_clk),
        .a_real(data[31:16]),
        .a_imag(data[15:0]),
        .b_real(cosine),
        .b_imag(sine),
        .product_real(product_real),
        .product_imag(product_imag)
    );

    // 44-bit sums
    reg [43:0] accumulator_real;
    reg [43:0] accumulator_imag;

    // Clear during the load, when the squarer takes lane 0 at the same edge.
    always @(posedge lane_clk) begin
        if (load) begin
            accumulator_real <= 44'd0;
            accumulator_imag <= 44'd0;
        end else if (accumulate) begin
            accumulator_real <= accumulator_real + {{11{product_real[32]}}, product_real};
            accumulator_imag <= accumulator_imag + {{11{product_imag[32]}}, product_imag};
        end
    end

    // held sums
    generate
        if (HOLD) begin : held
            wire       hold_clk;
            reg [43:0] held_real;
            reg [43:0] held_imag;

            nta_clock_gate hold_gate (
                .clk(clk),
                .enable(capture),
                .test_enable(test_enable),
                .gated_clk(hold_clk)
            );

            always @(posedge hold_clk) begin
                held_real <= accumulator_real;
                held_imag <= accumulator_imag;
            end

            assign sum_real = held_real;
            assign sum_imag = held_imag;
        end else begin : direct
            assign sum_real = accumulator_real;
            assign sum_imag = accumulator_imag;
        end
    endgenerate

endmodule
