// AHB-Lite slave

module nta_ahb_slave (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        core_ready,
    input  wire        hsel,
    input  wire [15:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output reg  [31:0] hrdata,
    output reg         hreadyout,
    output reg         hresp,
    output wire        irq,
    input  wire        interrupt_level,
    output reg         bus_request,
    output reg  [15:2] bus_address,
    output reg         bus_write,
    output reg  [31:0] bus_write_data,
    input  wire        bus_acknowledge,
    input  wire [31:0] bus_read_data,
    input  wire        bus_error
);

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_DATA    = 3'd1;
    localparam [2:0] STATE_DRAIN   = 3'd2;
    localparam [2:0] STATE_REQUEST = 3'd3;
    localparam [2:0] STATE_ERROR   = 3'd4;

    reg [2:0] state;

    // interrupt into hclk
    nta_sync interrupt_sync (
        .clk(hclk),
        .rst_n(hresetn),
        .d(interrupt_level),
        .q(irq)
    );

    // The acknowledge is synchronized inverted, so that after hresetn it
    // reads as still high. A request is then raised only once the core has
    // been seen to drop the acknowledge of an access cut off by the reset.
    wire acknowledge_released;

    nta_sync acknowledge_sync (
        .clk(hclk),
        .rst_n(hresetn),
        .d(~bus_acknowledge),
        .q(acknowledge_released)
    );

    // transfer decode
    wire transfer = hsel & hready & htrans[1];
    wire transfer_legal = (hsize == 3'b010) & (haddr[1:0] == 2'b00);

    // held access, no reset
    always @(posedge hclk) begin
        if (state == STATE_IDLE && transfer) begin
            bus_address <= haddr[15:2];
            bus_write <= hwrite;
        end
        if (state == STATE_DATA)
            bus_write_data <= hwdata;
    end

    // transfer state machine
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            state <= STATE_IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            hrdata <= 32'd0;
            bus_request <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    hresp <= 1'b0;
                    if (transfer) begin
                        hreadyout <= 1'b0;
                        if (transfer_legal && core_ready) begin
                            state <= STATE_DATA;
                        end else begin
                            hresp <= 1'b1;
                            state <= STATE_ERROR;
                        end
                    end
                end

                STATE_DATA,
                STATE_DRAIN: begin
                    if (!core_ready) begin
                        hresp <= 1'b1;
                        state <= STATE_ERROR;
                    end else if (acknowledge_released) begin
                        bus_request <= 1'b1;
                        state <= STATE_REQUEST;
                    end else begin
                        state <= STATE_DRAIN;
                    end
                end

                STATE_REQUEST: begin
                    if (!core_ready) begin
                        bus_request <= 1'b0;
                        hresp <= 1'b1;
                        state <= STATE_ERROR;
                    end else if (!acknowledge_released) begin
                        bus_request <= 1'b0;
                        hrdata <= bus_read_data;
                        if (bus_error) begin
                            hresp <= 1'b1;
                            state <= STATE_ERROR;
                        end else begin
                            hreadyout <= 1'b1;
                            state <= STATE_IDLE;
                        end
                    end
                end

                // second ERROR cycle is spent in idle with hresp still high
                default: begin
                    hreadyout <= 1'b1;
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

endmodule
