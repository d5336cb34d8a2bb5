// SRAM macro wrapper

module nta_sram #(
    parameter DUAL_PORT = 0
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        p0_enable,
    input  wire        p0_write,
    input  wire [8:0]  p0_address,
    input  wire [31:0] p0_write_data,
    output reg  [31:0] p0_read_data,
    input  wire        p1_enable,
    input  wire [8:0]  p1_address,
    output reg  [31:0] p1_read_data
);

    // request registers beside the macro pins
    reg        p0_enable_q;
    reg        p0_write_q;
    reg [8:0]  p0_address_q;
    reg [31:0] p0_write_data_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p0_enable_q <= 1'b0;
            p0_write_q <= 1'b0;
        end else begin
            p0_enable_q <= p0_enable;
            p0_write_q <= p0_write;
        end
    end

    always @(posedge clk) begin
        p0_address_q <= p0_address;
        p0_write_data_q <= p0_write_data;
    end

    // read pending while the macro drives its outputs
    reg p0_read_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            p0_read_pending <= 1'b0;
        else
            p0_read_pending <= p0_enable_q & ~p0_write_q;
    end

    wire [31:0] p0_macro_data;
    wire [31:0] p1_macro_data;
    wire        p0_read_clk;

    // The macro's data is valid only around the rising edge after its falling
    // edge, so the capture register is clocked only in that cycle and has no
    // logic in front of it.
    nta_clock_gate p0_read_gate (
        .clk(clk),
        .enable(p0_read_pending),
        .test_enable(test_enable),
        .gated_clk(p0_read_clk)
    );

    always @(posedge p0_read_clk)
        p0_read_data <= p0_macro_data;

    // read port 1, used by the FFT banks only
    wire       p1_macro_clk;
    wire       p1_macro_select_n;
    wire [8:0] p1_macro_address;

    generate
        if (DUAL_PORT) begin : port1
            reg       p1_enable_q;
            reg [8:0] p1_address_q;
            reg       p1_read_pending;
            wire      p1_read_clk;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    p1_enable_q <= 1'b0;
                    p1_read_pending <= 1'b0;
                end else begin
                    p1_enable_q <= p1_enable;
                    p1_read_pending <= p1_enable_q;
                end
            end

            always @(posedge clk)
                p1_address_q <= p1_address;

            nta_clock_gate p1_read_gate (
                .clk(clk),
                .enable(p1_read_pending),
                .test_enable(test_enable),
                .gated_clk(p1_read_clk)
            );

            always @(posedge p1_read_clk)
                p1_read_data <= p1_macro_data;

            assign p1_macro_clk = clk;
            assign p1_macro_select_n = ~p1_enable_q;
            assign p1_macro_address = p1_address_q;
        end else begin : port1_tied
            always @(*)
                p1_read_data = 32'd0;

            // Clock the idle port, so its pins are timed like the used ones.
            assign p1_macro_clk = clk;
            assign p1_macro_select_n = 1'b1;
            assign p1_macro_address = 9'd0;
        end
    endgenerate

    sky130_sram_2kbyte_1rw1r_32x512_8 #(
        .VERBOSE(0)
    ) sram (
        .clk0(clk),
        .csb0(~p0_enable_q),
        .web0(~p0_write_q),
        .wmask0(4'b1111),
        .addr0(p0_address_q),
        .din0(p0_write_data_q),
        .dout0(p0_macro_data),
        .clk1(p1_macro_clk),
        .csb1(p1_macro_select_n),
        .addr1(p1_macro_address),
        .dout1(p1_macro_data)
    );

endmodule
