// Zoom lane testbench

`timescale 1ns/1ps

module zoom_lane_tb;

    localparam real PERIOD = 10.0;
    localparam real DRIVE_DELAY = 1.0;

    reg clk = 1'b0;
    reg enable = 1'b0;
    reg load = 1'b0;
    reg [16:0] tau = 17'd0;
    reg step = 1'b0;
    reg [31:0] data = 32'd0;
    reg accumulate = 1'b0;
    reg capture = 1'b0;

    wire [43:0] direct_real;
    wire [43:0] direct_imag;
    wire [43:0] held_real;
    wire [43:0] held_imag;

    always #(PERIOD / 2.0) clk = !clk;

    // Lane 0 of the zoom unit has no held copy, the other lanes have one.
    nta_zoom_lane #(
        .HOLD(0)
    ) direct_lane (
        .clk(clk),
        .test_enable(1'b0),
        .enable(enable),
        .load(load),
        .tau(tau),
        .step(step),
        .data(data),
        .accumulate(accumulate),
        .capture(capture),
        .sum_real(direct_real),
        .sum_imag(direct_imag)
    );

    nta_zoom_lane #(
        .HOLD(1)
    ) held_lane (
        .clk(clk),
        .test_enable(1'b0),
        .enable(enable),
        .load(load),
        .tau(tau),
        .step(step),
        .data(data),
        .accumulate(accumulate),
        .capture(capture),
        .sum_real(held_real),
        .sum_imag(held_imag)
    );

    // The words follow the step by the phasor's three cycles and the sums take
    // the products three cycles later, as the zoom unit drives its lanes.
    reg [31:0] word_pipe [0:2];
    reg [5:0]  step_pipe = 6'd0;
    reg [31:0] next_word = 32'd0;
    reg        next_step = 1'b0;

    always @(posedge clk) begin
        #(DRIVE_DELAY);
        step = next_step;
        data = word_pipe[2];
        accumulate = step_pipe[5];
        word_pipe[2] = word_pipe[1];
        word_pipe[1] = word_pipe[0];
        word_pipe[0] = next_word;
        step_pipe = {step_pipe[4:0], next_step};
    end

    integer file;
    integer status;
    integer index;
    integer count;
    integer gap;
    integer failures = 0;
    integer checked = 0;
    reg     case_failed;
    reg [8*8-1:0] keyword;
    reg [16:0] case_tau;
    reg [43:0] expected_real;
    reg [43:0] expected_imag;
    reg [43:0] previous_real;
    reg [43:0] previous_imag;
    reg [31:0] word;
    reg        have_previous = 1'b0;
    reg [8*256-1:0] path;

    task check(input [8*8-1:0] what, input [43:0] real_part, input [43:0] imag_part);
        begin
            if (real_part !== expected_real || imag_part !== expected_imag) begin
                $display("zoom lane: case %0d, %0s sums 0x%011h 0x%011h, expected 0x%011h 0x%011h", index, what,
                         real_part, imag_part, expected_real, expected_imag);
                case_failed = 1'b1;
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", path)) begin
            $display("zoom lane: no +vectors=FILE");
            $display("ZOOM LANE FAIL");
            $finish;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("zoom lane: cannot open %0s", path);
            $display("ZOOM LANE FAIL");
            $finish;
        end
        word_pipe[0] = 32'd0;
        word_pipe[1] = 32'd0;
        word_pipe[2] = 32'd0;

        @(posedge clk);
        #(DRIVE_DELAY);
        enable = 1'b1;

        forever begin
            status = $fscanf(file, "%s", keyword);
            if (status != 1 || keyword != "case") begin
                if (keyword != "end") begin
                    $display("zoom lane: bad vector file at case %0d", checked);
                    failures = failures + 1;
                end
                $fclose(file);
                if (failures == 0 && checked > 0) $display("ZOOM LANE PASS, %0d cases", checked);
                else $display("ZOOM LANE FAIL, %0d of %0d cases", failures, checked);
                $finish;
            end
            status = $fscanf(file, "%d %h %d %h %h", index, case_tau, count, expected_real, expected_imag);
            case_failed = 1'b0;

            // Load the lag over two cycles
            @(posedge clk);
            #(DRIVE_DELAY);
            tau = case_tau;
            load = 1'b1;
            repeat (2) @(posedge clk);
            #(DRIVE_DELAY);
            load = 1'b0;

            // Stream the words, with any idle cycles before each
            repeat (count) begin
                status = $fscanf(file, "%h %d", word, gap);
                repeat (gap) begin
                    @(posedge clk);
                    #(DRIVE_DELAY / 2.0);
                    next_step = 1'b0;
                end
                @(posedge clk);
                #(DRIVE_DELAY / 2.0);
                next_step = 1'b1;
                next_word = word;
            end
            @(posedge clk);
            #(DRIVE_DELAY / 2.0);
            next_step = 1'b0;
            next_word = 32'd0;
            repeat (8) @(posedge clk);

            // The held copy keeps the last pass until the capture
            if (have_previous && (held_real !== previous_real || held_imag !== previous_imag)) begin
                $display("zoom lane: case %0d, held sums changed before the capture", index);
                case_failed = 1'b1;
            end
            #(DRIVE_DELAY);
            capture = 1'b1;
            @(posedge clk);
            #(DRIVE_DELAY);
            capture = 1'b0;
            @(posedge clk);
            #(DRIVE_DELAY);
            check("direct", direct_real, direct_imag);
            check("held", held_real, held_imag);
            previous_real = held_real;
            previous_imag = held_imag;
            have_previous = 1'b1;
            checked = checked + 1;
            if (case_failed) failures = failures + 1;
            $display("zoom lane: case %0d, %0d words at tau %0d: sums 0x%011h 0x%011h, %0s", index, count, case_tau,
                     direct_real, direct_imag, case_failed ? "MISMATCH" : "match");
        end
    end

endmodule
