// Pass-through stages

module nta_passthrough (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [139:0] data_in,
    output wire [139:0] data_out
);

    // west and east register stages
    reg [139:0] west_stage;
    reg [139:0] east_stage;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            west_stage <= 140'd0;
            east_stage <= 140'd0;
        end else begin
            west_stage <= data_in;
            east_stage <= west_stage;
        end
    end

    assign data_out = east_stage;

endmodule
