// Sample FIFO

module nta_async_fifo (
    input  wire        write_clk,
    input  wire        write_rst_n,
    input  wire        write_enable,
    input  wire [32:0] write_data,
    output wire        write_full,
    input  wire        read_clk,
    input  wire        read_rst_n,
    input  wire        read_enable,
    output wire [32:0] read_data,
    output wire        read_empty
);

    reg [32:0] memory [0:7];

    wire [3:0] read_gray_synced;
    wire [3:0] write_gray_synced;

    // write pointer and full flag
    reg  [3:0] write_binary;
    reg  [3:0] write_gray;
    reg        write_full_flag;

    wire       write_accept = write_enable & ~write_full_flag;
    wire [3:0] write_binary_next = write_binary + {3'd0, write_accept};
    wire [3:0] write_gray_next = write_binary_next ^ {1'b0, write_binary_next[3:1]};

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= 4'd0;
            write_gray <= 4'd0;
            write_full_flag <= 1'b0;
        end else begin
            write_binary <= write_binary_next;
            write_gray <= write_gray_next;
            write_full_flag <= write_gray_next == {~read_gray_synced[3:2], read_gray_synced[1:0]};
        end
    end

    // store the word
    always @(posedge write_clk) begin
        if (write_accept)
            memory[write_binary[2:0]] <= write_data;
    end

    assign write_full = write_full_flag;

    // read pointer and empty flag
    reg  [3:0] read_binary;
    reg  [3:0] read_gray;
    reg        read_empty_flag;

    wire       read_accept = read_enable & ~read_empty_flag;
    wire [3:0] read_binary_next = read_binary + {3'd0, read_accept};
    wire [3:0] read_gray_next = read_binary_next ^ {1'b0, read_binary_next[3:1]};

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= 4'd0;
            read_gray <= 4'd0;
            read_empty_flag <= 1'b1;
        end else begin
            read_binary <= read_binary_next;
            read_gray <= read_gray_next;
            read_empty_flag <= read_gray_next == write_gray_synced;
        end
    end

    assign read_data = memory[read_binary[2:0]];
    assign read_empty = read_empty_flag;

    // pointer synchronizers, each in its own domain
    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : pointer_sync
            nta_sync read_to_write (
                .clk(write_clk),
                .rst_n(write_rst_n),
                .d(read_gray[bit_index]),
                .q(read_gray_synced[bit_index])
            );

            nta_sync write_to_read (
                .clk(read_clk),
                .rst_n(read_rst_n),
                .d(write_gray[bit_index]),
                .q(write_gray_synced[bit_index])
            );
        end
    endgenerate

endmodule
