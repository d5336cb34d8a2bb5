// Capture front end

module nta_capture_frontend (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] sample_i,
    input  wire [15:0] sample_q,
    input  wire        sample_valid,
    input  wire        sample_start,
    input  wire        pps,
    input  wire        arm_request,
    output reg         arm_acknowledge,
    output wire        fifo_write,
    output wire [32:0] fifo_data,
    input  wire        fifo_full
);

    localparam [2:0] STATE_BLOCKED = 3'd0;
    localparam [2:0] STATE_IDLE = 3'd1;
    localparam [2:0] STATE_ARMED = 3'd2;
    localparam [2:0] STATE_CAPTURE = 3'd3;
    localparam [2:0] STATE_FINISHED = 3'd4;

    // sample register
    reg [31:0] sample_data;
    reg        sample_strobe;
    reg        sample_first;

    always @(posedge clk)
        sample_data <= {sample_i, sample_q};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_strobe <= 1'b0;
            sample_first <= 1'b0;
        end else begin
            sample_strobe <= sample_valid;
            sample_first <= sample_valid & sample_start;
        end
    end

    // synchronize the arm request and pps
    wire request;
    wire pps_level;

    nta_sync request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(arm_request),
        .q(request)
    );

    nta_sync pps_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(pps),
        .q(pps_level)
    );

    // For one cycle after reset the synchronizers show their reset value
    // instead of a sample. Level changes are trusted only once primed, so that
    // a pps or request already high at reset is not taken as a rising edge.
    reg [1:0] warmup;
    wire      primed = warmup[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            warmup <= 2'b00;
        else
            warmup <= {warmup[0], 1'b1};
    end

    // detect the pps rising edge
    reg  pps_previous;
    wire pps_rise = pps_level & ~pps_previous;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pps_previous <= 1'b1;
        else
            pps_previous <= pps_level | ~primed;
    end

    // The count restarts two cycles after the edge was sampled at the pin,
    // and the stamp is read two cycles after sample 0, so the synchronizer
    // latency cancels.
    reg  [25:0] stamp_count;
    reg         pps_seen;
    reg  [25:0] interval;
    reg         interval_valid;
    wire [25:0] stamp_count_next = (&stamp_count) ? stamp_count : stamp_count + 26'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stamp_count <= {26{1'b1}};
            pps_seen <= 1'b0;
            interval <= 26'd0;
            interval_valid <= 1'b0;
        end else begin
            if (pps_rise)
                stamp_count <= 26'd0;
            else
                stamp_count <= stamp_count_next;

            if (pps_rise)
                pps_seen <= 1'b1;

            if (pps_rise & pps_seen) begin
                interval <= stamp_count_next;
                interval_valid <= 1'b1;
            end
        end
    end

    // hold the interval for the word after the stamp
    reg [26:0] interval_held;

    always @(posedge clk)
        interval_held <= {interval_valid, interval};

    // capture state and acknowledge
    reg  [2:0]  state;
    reg  [10:0] sample_index;

    wire armed = state == STATE_ARMED;
    wire capturing = state == STATE_CAPTURE;
    wire take_first = request & armed & sample_first;
    wire take = take_first | (request & capturing & sample_strobe);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_BLOCKED;
            arm_acknowledge <= 1'b0;
        end else begin
            case (state)
                STATE_BLOCKED: begin
                    if (primed & ~request)
                        state <= STATE_IDLE;
                end
                STATE_IDLE: begin
                    if (request) begin
                        state <= STATE_ARMED;
                        arm_acknowledge <= 1'b1;
                    end
                end
                default: begin
                    if (!request) begin
                        state <= STATE_IDLE;
                        arm_acknowledge <= 1'b0;
                    end else if (take_first) begin
                        state <= STATE_CAPTURE;
                    end else if (take & (&sample_index)) begin
                        state <= STATE_FINISHED;
                    end
                end
            endcase
        end
    end

    // count samples taken
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sample_index <= 11'd0;
        else if (take)
            sample_index <= sample_index + 11'd1;
        else if (!capturing)
            sample_index <= 11'd0;
    end

    // The stamp is known two cycles after sample 0 and goes out first, so
    // every sample waits four cycles in one of two slots. Samples are at
    // least two cycles apart, so two slots are enough.
    reg [31:0] slot_even;
    reg [31:0] slot_odd;
    reg        write_slot;
    reg        read_slot;
    reg [3:0]  pending;
    reg [2:0]  header;

    always @(posedge clk) begin
        if (take & ~write_slot)
            slot_even <= sample_data;
        if (take & write_slot)
            slot_odd <= sample_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 4'd0;
            header <= 3'd0;
            write_slot <= 1'b0;
            read_slot <= 1'b0;
        end else if (!request) begin
            pending <= 4'd0;
            header <= 3'd0;
            write_slot <= 1'b0;
            read_slot <= 1'b0;
        end else begin
            pending <= {pending[2:0], take};
            header <= {header[1:0], take_first};
            if (take)
                write_slot <= ~write_slot;
            if (pending[3])
                read_slot <= ~read_slot;
        end
    end

    // select the FIFO word
    wire write_stamp = header[1];
    wire write_interval = header[2];
    wire write_sample = pending[3];

    assign fifo_write = request & ~fifo_full & (write_stamp | write_interval | write_sample);

    assign fifo_data = write_stamp ? {1'b1, ~pps_seen, 5'd0, stamp_count} :
                       write_interval ? {1'b0, interval_held[26], 5'd0, interval_held[25:0]} :
                       read_slot ? {1'b0, slot_odd} :
                       {1'b0, slot_even};

endmodule
