// Lag profile peak search

module nta_peak_search (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear,
    input  wire         valid,
    input  wire [8:0]   index,
    input  wire [127:0] outputs,
    output reg  [10:0]  peak_lag,
    output reg  [31:0]  peak_power
);

    // power units, two cycles
    wire [31:0] power0;
    wire [31:0] power1;
    wire [31:0] power2;
    wire [31:0] power3;

    nta_power unit0 (.clk(clk), .sample(outputs[31:0]), .power(power0));
    nta_power unit1 (.clk(clk), .sample(outputs[63:32]), .power(power1));
    nta_power unit2 (.clk(clk), .sample(outputs[95:64]), .power(power2));
    nta_power unit3 (.clk(clk), .sample(outputs[127:96]), .power(power3));

    reg       valid_1;
    reg       valid_2;
    reg       valid_3;
    reg       valid_4;
    reg [8:0] index_1;
    reg [8:0] index_2;
    reg [8:0] index_3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
        end else if (clear) begin
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            valid_4 <= 1'b0;
        end else begin
            valid_1 <= valid;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            valid_4 <= valid_3;
        end
    end

    always @(posedge clk) begin
        index_1 <= index;
        index_2 <= index_1;
    end

    // The outputs of one cycle hold lags i, i + 1024, i + 512 and i + 1536,
    // so inside a cycle the lower lag wins a tie by its position alone.
    reg [31:0] low_power;
    reg [1:0]  low_lag;
    reg [31:0] high_power;
    reg [1:0]  high_lag;

    always @(posedge clk) begin
        index_3 <= index_2;
        if (power2 > power0) begin
            low_power <= power2;
            low_lag <= 2'd1;
        end else begin
            low_power <= power0;
            low_lag <= 2'd0;
        end
        if (power3 > power1) begin
            high_power <= power3;
            high_lag <= 2'd3;
        end else begin
            high_power <= power1;
            high_lag <= 2'd2;
        end
    end

    // best of the cycle
    reg [31:0] cycle_power;
    reg [10:0] cycle_lag;

    always @(posedge clk) begin
        if (high_power > low_power) begin
            cycle_power <= high_power;
            cycle_lag <= {high_lag, index_3};
        end else begin
            cycle_power <= low_power;
            cycle_lag <= {low_lag, index_3};
        end
    end

    // running maximum, smallest lag on a tie
    wire better = (cycle_power > peak_power) | ((cycle_power == peak_power) & (cycle_lag < peak_lag));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_power <= 32'd0;
            peak_lag <= 11'd0;
        end else if (clear) begin
            peak_power <= 32'd0;
            peak_lag <= 11'd0;
        end else if (valid_4 & better) begin
            peak_power <= cycle_power;
            peak_lag <= cycle_lag;
        end
    end

endmodule
