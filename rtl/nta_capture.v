// Capture, core side

module nta_capture (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        abort,
    output wire        busy,
    output reg         done,
    output reg         lost,
    output reg         stamp_valid,
    output reg  [31:0] stamp_word,
    output reg  [31:0] interval_word,
    output reg         arm_request,
    input  wire        arm_acknowledge,
    input  wire        frontend_ready,
    input  wire        fifo_empty,
    input  wire [32:0] fifo_data,
    output wire        fifo_read,
    output reg         fft_write,
    output reg  [10:0] fft_write_address,
    output reg  [31:0] fft_write_data
);

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_SETTLE = 3'd1;
    localparam [2:0] STATE_STAMP = 3'd2;
    localparam [2:0] STATE_INTERVAL = 3'd3;
    localparam [2:0] STATE_SAMPLES = 3'd4;

    // synchronize the acknowledge
    wire acknowledge;

    nta_sync acknowledge_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(arm_acknowledge),
        .q(acknowledge)
    );

    // An acknowledge still on its way back from an earlier request, and the
    // FIFO pointer of that request's last word, must both have arrived before
    // a new request goes up. Both are bounded by the round trip through the
    // two synchronizers, under 130 ns at the nominal clocks, so the request
    // waits until request and acknowledge have been low for 31 cycles. The
    // same wait after the front end leaves reset lets it see the request low
    // (about five clk_demod cycles) before a request goes up.
    reg  [4:0] settle_count;
    wire       settled = (&settle_count) & ~acknowledge;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            settle_count <= 5'd0;
        else if (arm_request | acknowledge | ~frontend_ready)
            settle_count <= 5'd0;
        else if (!(&settle_count))
            settle_count <= settle_count + 5'd1;
    end

    // A capture ends with LOST when an acknowledge that the core has seen
    // falls, or when the front end is in reset at any time from the start
    // until the last sample. frontend_ready falls within three cycles of
    // rst_demod_n and ends the capture at the next edge. The write pointer
    // that the same reset restarts passes a synchronizer as long, then the
    // empty flag and the word register, so a word that it exposes could be
    // taken two cycles later at the earliest: no stale word enters a capture.
    reg  [2:0] state;
    reg        acknowledge_seen;
    wire       frontend_lost = (state != STATE_IDLE) & ~frontend_ready;
    wire       dropped = (arm_request & acknowledge_seen & ~acknowledge) | frontend_lost;
    wire       stop = abort | dropped;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            acknowledge_seen <= 1'b0;
        else if (!arm_request)
            acknowledge_seen <= 1'b0;
        else if (acknowledge)
            acknowledge_seen <= 1'b1;
    end

    // Words are read whenever present, so the FIFO drains while idle and
    // stale words from an aborted capture never stay behind.
    assign fifo_read = ~fifo_empty;

    // The FIFO read multiplexer takes much of the cycle, so its word is
    // registered before any decision is made on it.
    reg        word_valid;
    reg [32:0] word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            word_valid <= 1'b0;
        else
            word_valid <= ~fifo_empty;
    end

    always @(posedge clk) begin
        if (!fifo_empty)
            word <= fifo_data;
    end

    // decode the word
    reg  [10:0] sample_index;

    wire take_stamp = (state == STATE_STAMP) & word_valid & word[32] & ~stop;
    wire take_interval = (state == STATE_INTERVAL) & word_valid & ~stop;
    wire take_sample = (state == STATE_SAMPLES) & word_valid & ~stop;
    wire take_last = take_sample & (&sample_index);

    // step the capture
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            arm_request <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (start)
                        state <= STATE_SETTLE;
                end
                STATE_SETTLE: begin
                    if (stop) begin
                        state <= STATE_IDLE;
                    end else if (settled & fifo_empty) begin
                        state <= STATE_STAMP;
                        arm_request <= 1'b1;
                    end
                end
                default: begin
                    if (stop | take_last) begin
                        state <= STATE_IDLE;
                        arm_request <= 1'b0;
                    end else if (take_stamp) begin
                        state <= STATE_INTERVAL;
                    end else if (take_interval) begin
                        state <= STATE_SAMPLES;
                    end
                end
            endcase
        end
    end

    // count samples
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sample_index <= 11'd0;
        else if (take_sample)
            sample_index <= sample_index + 11'd1;
        else if (state != STATE_SAMPLES)
            sample_index <= 11'd0;
    end

    // keep the stamp and interval words
    always @(posedge clk) begin
        if (take_stamp)
            stamp_word <= word[31:0];
        if (take_interval)
            interval_word <= word[31:0];
    end

    // report events
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stamp_valid <= 1'b0;
            lost <= 1'b0;
            done <= 1'b0;
        end else begin
            stamp_valid <= take_interval;
            lost <= dropped & ~abort;
            done <= fft_write & (&fft_write_address);
        end
    end

    // The side port is shared through an OR, so it is held at zero between
    // writes.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_write <= 1'b0;
            fft_write_address <= 11'd0;
            fft_write_data <= 32'd0;
        end else begin
            fft_write <= take_sample;
            fft_write_address <= take_sample ? sample_index : 11'd0;
            fft_write_data <= take_sample ? word[31:0] : 32'd0;
        end
    end

    assign busy = (state != STATE_IDLE) | fft_write;

endmodule
