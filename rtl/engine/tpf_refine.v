// Refine unit: turns an engine's window results into the pixel's tracker word, and can take a new job
// every cycle. Each job is given a slot of a small store in release order and enters a pipeline that takes
// the background expected inside the window off the window sum and divides the rest by the window count
// less that background, one stage for every three quotient bits. The peak is written back into the job's
// slot, and finished slots leave in order through an output register that waits for the tracker port.
module tpf_refine #(
    parameter ENGINES = 3
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        in_valid,
    output wire        in_ready,
    input  wire [6:0]  in_pixel,
    input  wire [15:0] in_window,
    input  wire [15:0] in_start,
    input  wire [5:0]  in_window_count,
    input  wire [20:0] in_window_sum,
    input  wire [5:0]  in_count,
    input  wire [15:0] in_median,
    output wire        out_valid,
    input  wire        out_ready,
    output wire [6:0]  out_pixel,
    output wire [63:0] out_tracker
);

    // An engine's shortest job takes more than ten cycles, so at most two jobs per engine are in the 13-cycle
    // pipeline at once. Two more slots cover the wait for the tracker port, which is free every other cycle.
    localparam SLOTS = 2 * ENGINES + 2;

    // slot pointers, one-hot
    reg  [SLOTS-1:0] write_slot;
    reg  [SLOTS-1:0] ahead_slot;
    reg  [SLOTS-1:0] read_slot;
    reg  [3:0]       used;
    reg              ready;

    wire accept = in_valid & ready;
    wire move;

    assign in_ready = ready;

    // Job store. The value field holds the window start until the pipeline writes the peak over it.
    reg  [6:0]  slot_pixel [0:SLOTS-1];
    reg  [15:0] slot_value [0:SLOTS-1];
    reg  [15:0] slot_median [0:SLOTS-1];
    reg  [5:0]  slot_count [0:SLOTS-1];
    reg  [5:0]  slot_window_count [0:SLOTS-1];
    reg  [SLOTS-1:0] slot_done;

    reg              finish_valid;
    reg  [SLOTS-1:0] finish_slot;
    reg  [15:0]      peak;

    genvar s;
    generate
        for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
            always @(posedge clk) begin
                if (accept & write_slot[s]) begin
                    slot_pixel[s] <= in_pixel;
                    slot_median[s] <= in_median;
                    slot_count[s] <= in_count;
                    slot_window_count[s] <= in_window_count;
                end
                if (accept & write_slot[s])
                    slot_value[s] <= in_start;
                else if (finish_valid & finish_slot[s])
                    slot_value[s] <= peak;
            end

            always @(posedge clk) begin
                if (reset)
                    slot_done[s] <= 1'b0;
                else if (finish_valid & finish_slot[s])
                    slot_done[s] <= 1'b1;
                else if (move & read_slot[s])
                    slot_done[s] <= 1'b0;
            end
        end
    endgenerate

    // store occupancy
    wire [3:0] used_next = used + {3'd0, accept} - {3'd0, move};

    always @(posedge clk) begin
        if (reset) begin
            write_slot <= {{(SLOTS-1){1'b0}}, 1'b1};
            read_slot <= {{(SLOTS-1){1'b0}}, 1'b1};
            used <= 4'd0;
            ready <= 1'b1;
        end else begin
            if (accept)
                write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
            if (move)
                read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
            used <= used_next;
            ready <= used_next != SLOTS;
        end
    end

    // input stage
    reg         valid0;
    reg  [15:0] window0;
    reg  [5:0]  window_count0;
    reg  [20:0] sum0;
    reg  [5:0]  count0;

    always @(posedge clk) begin
        if (reset)
            valid0 <= 1'b0;
        else
            valid0 <= accept;
    end

    always @(posedge clk) begin
        if (accept) begin
            window0 <= in_window;
            window_count0 <= in_window_count;
            sum0 <= in_window_sum;
            count0 <= in_count;
        end
    end

    // entries outside the window
    reg         valid1;
    reg  [4:0]  outside1;
    reg  [15:0] window1;
    reg  [5:0]  window_count1;
    reg  [20:0] sum1;

    wire [5:0] outside_count = count0 - window_count0;

    always @(posedge clk) begin
        if (reset)
            valid1 <= 1'b0;
        else
            valid1 <= valid0;
    end

    always @(posedge clk) begin
        outside1 <= outside_count[4:0];
        window1 <= window0;
        window_count1 <= window_count0;
        sum1 <= sum0;
    end

    // background inside the window
    reg         valid2;
    reg  [4:0]  background2;
    reg  [14:0] half_window2;
    reg  [5:0]  window_count2;
    reg  [20:0] sum2;

    wire [20:0] background_product = outside1 * window1;

    always @(posedge clk) begin
        if (reset)
            valid2 <= 1'b0;
        else
            valid2 <= valid1;
    end

    always @(posedge clk) begin
        background2 <= background_product[20:16];
        half_window2 <= window1[15:1];
        window_count2 <= window_count1;
        sum2 <= sum1;
    end

    // Background share of the sum, as two partial products that the next stage adds in with the subtraction
    reg         valid3;
    reg  [17:0] background_low3;
    reg  [16:0] background_high3;
    reg         flat3;
    reg  [5:0]  divisor3;
    reg  [14:0] half_window3;
    reg  [20:0] sum3;

    always @(posedge clk) begin
        if (reset)
            valid3 <= 1'b0;
        else
            valid3 <= valid2;
    end

    always @(posedge clk) begin
        background_low3 <= background2[2:0] * half_window2;
        background_high3 <= background2[4:3] * half_window2;
        flat3 <= {1'b0, background2} >= window_count2;
        divisor3 <= window_count2 - {1'b0, background2};
        half_window3 <= half_window2;
        sum3 <= sum2;
    end

    // Numerator, clamped at zero. A flat job divides half the window by one, which leaves the peak offset
    // at W >> 1 without carrying a second offset down the divider.
    reg         valid4;
    reg  [20:0] dividend4;
    reg  [5:0]  divisor4;

    wire [21:0] excess = {1'b0, sum3} - {4'd0, background_low3} - {2'd0, background_high3, 3'd0};

    always @(posedge clk) begin
        if (reset)
            valid4 <= 1'b0;
        else
            valid4 <= valid3;
    end

    always @(posedge clk) begin
        if (flat3) begin
            dividend4 <= {6'd0, half_window3};
            divisor4 <= 6'd1;
        end else if (excess[21]) begin
            dividend4 <= 21'd0;
            divisor4 <= divisor3;
        end else begin
            dividend4 <= excess[20:0];
            divisor4 <= divisor3;
        end
    end

    // Seven restoring division stages. Quotient bits shift in where the dividend shifts out, so the last
    // stage holds the whole quotient.
    reg         divide_valid [1:7];
    reg  [20:0] divide_bits [1:7];
    reg  [4:0]  divide_remainder [1:7];
    reg  [5:0]  divide_divisor [1:7];

    genvar d;
    generate
        for (d = 0; d < 7; d = d + 1) begin : g_divide
            wire        stage_valid;
            wire [20:0] stage_bits;
            wire [4:0]  stage_remainder;
            wire [5:0]  stage_divisor;
            reg  [5:0]  trial;
            reg  [5:0]  partial;
            reg  [20:0] shifted;
            integer     b;

            if (d == 0) begin : g_first
                assign stage_valid = valid4;
                assign stage_bits = dividend4;
                assign stage_remainder = 5'd0;
                assign stage_divisor = divisor4;
            end else begin : g_rest
                assign stage_valid = divide_valid[d];
                assign stage_bits = divide_bits[d];
                assign stage_remainder = divide_remainder[d];
                assign stage_divisor = divide_divisor[d];
            end

            always @(*) begin
                partial = {1'b0, stage_remainder};
                shifted = stage_bits;
                for (b = 0; b < 3; b = b + 1) begin
                    trial = {partial[4:0], shifted[20]};
                    shifted = {shifted[19:0], 1'b0};
                    if (trial >= stage_divisor) begin
                        partial = trial - stage_divisor;
                        shifted[0] = 1'b1;
                    end else begin
                        partial = trial;
                    end
                end
            end

            always @(posedge clk) begin
                if (reset)
                    divide_valid[d+1] <= 1'b0;
                else
                    divide_valid[d+1] <= stage_valid;
            end

            always @(posedge clk) begin
                divide_bits[d+1] <= shifted;
                divide_remainder[d+1] <= partial[4:0];
                divide_divisor[d+1] <= stage_divisor;
            end
        end
    endgenerate

    // Window start of the job in the last division stage, read from its slot a stage early
    reg  [15:0] finish_start;
    reg  [15:0] ahead_start;
    integer     i;

    always @(*) begin
        ahead_start = 16'd0;
        for (i = 0; i < SLOTS; i = i + 1)
            ahead_start = ahead_start | ({16{ahead_slot[i]}} & slot_value[i]);
    end

    always @(posedge clk) begin
        if (reset)
            ahead_slot <= {{(SLOTS-1){1'b0}}, 1'b1};
        else if (divide_valid[6])
            ahead_slot <= {ahead_slot[SLOTS-2:0], ahead_slot[SLOTS-1]};
    end

    always @(posedge clk) begin
        finish_start <= ahead_start;
        finish_slot <= ahead_slot;
    end

    // peak, clamped to full scale
    wire [21:0] peak_sum = {6'd0, finish_start} + {1'b0, divide_bits[7]};

    always @(*) begin
        finish_valid = divide_valid[7];
        if (peak_sum[21:16] != 6'd0)
            peak = 16'hFFFF;
        else
            peak = peak_sum[15:0];
    end

    // output register
    reg         head_valid;
    reg  [6:0]  head_pixel;
    reg  [15:0] head_peak;
    reg  [15:0] head_median;
    reg  [5:0]  head_count;
    reg  [4:0]  head_outside;
    reg         read_done;
    reg  [6:0]  read_pixel;
    reg  [15:0] read_peak;
    reg  [15:0] read_median;
    reg  [5:0]  read_count;
    reg  [5:0]  read_window_count;

    always @(*) begin
        read_done = 1'b0;
        read_pixel = 7'd0;
        read_peak = 16'd0;
        read_median = 16'd0;
        read_count = 6'd0;
        read_window_count = 6'd0;
        for (i = 0; i < SLOTS; i = i + 1) begin
            read_done = read_done | (read_slot[i] & slot_done[i]);
            read_pixel = read_pixel | ({7{read_slot[i]}} & slot_pixel[i]);
            read_peak = read_peak | ({16{read_slot[i]}} & slot_value[i]);
            read_median = read_median | ({16{read_slot[i]}} & slot_median[i]);
            read_count = read_count | ({6{read_slot[i]}} & slot_count[i]);
            read_window_count = read_window_count | ({6{read_slot[i]}} & slot_window_count[i]);
        end
    end

    wire [5:0] read_outside = read_count - read_window_count;

    assign move = read_done & (~head_valid | out_ready);

    always @(posedge clk) begin
        if (reset)
            head_valid <= 1'b0;
        else if (move)
            head_valid <= 1'b1;
        else if (out_ready)
            head_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (move) begin
            head_pixel <= read_pixel;
            head_peak <= read_peak;
            head_median <= read_median;
            head_count <= read_count;
            head_outside <= read_outside[4:0];
        end
    end

    assign out_valid = head_valid;
    assign out_pixel = head_pixel;
    assign out_tracker = {head_peak, head_median, 10'd0, head_count, 11'd0, head_outside};

endmodule
