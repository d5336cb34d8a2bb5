// Integer square root

module nta_isqrt #(
    parameter WIDTH = 44
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 start,
    input  wire                 abort,
    input  wire [2*WIDTH-1:0]   radicand,
    output wire                 busy,
    output reg                  done,
    output reg  [WIDTH-1:0]     root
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

    localparam COUNT_WIDTH = width_for(WIDTH + 1);
    localparam LOW_WIDTH = (WIDTH + 3) / 2;
    localparam HIGH_WIDTH = WIDTH + 3 - LOW_WIDTH;

    // control
    reg                   running;
    reg                   second;
    reg [COUNT_WIDTH-1:0] count;

    // Every root bit takes two cycles, the low half of the trial subtraction
    // in the first and the high half in the second.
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
                count <= WIDTH[COUNT_WIDTH-1:0];
            end else if (running) begin
                second <= !second;
                if (second) begin
                    count <= count - 1'b1;
                    if (count == 1) begin
                        running <= 1'b0;
                        done <= 1'b1;
                    end
                end
            end
        end
    end

    assign busy = running;

    // one root bit per two cycles, two radicand bits in
    reg  [2*WIDTH-1:0]    pending;
    reg  [WIDTH:0]        remainder;
    reg  [LOW_WIDTH:0]    low_part;
    wire [WIDTH+2:0]      shifted;
    wire [WIDTH+2:0]      trial;
    wire [LOW_WIDTH:0]    low_difference;
    wire [HIGH_WIDTH+1:0] high_difference;
    wire [WIDTH+3:0]      difference;

    assign shifted = {remainder, pending[2*WIDTH-1:2*WIDTH-2]};
    assign trial = {1'b0, root, 2'b01};

    // low half and its borrow, registered
    assign low_difference = {1'b0, shifted[LOW_WIDTH-1:0]} - {1'b0, trial[LOW_WIDTH-1:0]};

    // high half, with the borrow entering below its lowest bit
    assign high_difference = {1'b0, shifted[WIDTH+2:LOW_WIDTH], 1'b0} - {1'b0, trial[WIDTH+2:LOW_WIDTH], low_part[LOW_WIDTH]};

    assign difference = {high_difference[HIGH_WIDTH+1:1], low_part[LOW_WIDTH-1:0]};

    always @(posedge clk) begin
        if (start) begin
            pending <= radicand;
            remainder <= {(WIDTH+1){1'b0}};
            root <= {WIDTH{1'b0}};
        end else if (running && !second) begin
            low_part <= low_difference;
        end else if (running) begin
            pending <= {pending[2*WIDTH-3:0], 2'b00};
            if (difference[WIDTH+3]) begin
                remainder <= shifted[WIDTH:0];
                root <= {root[WIDTH-2:0], 1'b0};
            end else begin
                remainder <= difference[WIDTH:0];
                root <= {root[WIDTH-2:0], 1'b1};
            end
        end
    end

endmodule
