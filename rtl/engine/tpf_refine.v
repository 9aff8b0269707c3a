// Refine unit: turns an engine's window results into the pixel's tracker word, one job at a time in release
// order. A job waits in a small queue, then the background expected inside the window is taken off the
// window sum and the remainder is divided by the window count less that background, three quotient bits a
// cycle. The peak is the window start plus the quotient, clamped to full scale, and the tracker word is held
// until the tracker port takes it.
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

    localparam JOB_BITS = 7 + 16 + 16 + 6 + 21 + 6 + 16;

    localparam IDLE = 3'd0;
    localparam OUTSIDE = 3'd1;
    localparam BACKGROUND = 3'd2;
    localparam PRODUCT = 3'd3;
    localparam NUMERATOR = 3'd4;
    localparam DIVIDE = 3'd5;
    localparam PEAK = 3'd6;
    localparam HOLD = 3'd7;

    // Job queue
    reg  [JOB_BITS-1:0] queue [0:ENGINES-1];
    reg  [1:0] write_slot;
    reg  [1:0] read_slot;
    reg  [2:0] queued;

    wire push = in_valid & (queued != ENGINES);
    wire pop;

    always @(posedge clk) begin
        if (push)
            queue[write_slot] <= {in_pixel, in_window, in_start, in_window_count, in_window_sum, in_count, in_median};
    end

    always @(posedge clk) begin
        if (reset) begin
            write_slot <= 2'd0;
            read_slot <= 2'd0;
            queued <= 3'd0;
        end else begin
            if (push) begin
                if (write_slot == ENGINES - 1)
                    write_slot <= 2'd0;
                else
                    write_slot <= write_slot + 2'd1;
            end
            if (pop) begin
                if (read_slot == ENGINES - 1)
                    read_slot <= 2'd0;
                else
                    read_slot <= read_slot + 2'd1;
            end
            queued <= queued + {2'd0, push} - {2'd0, pop};
        end
    end

    assign in_ready = queued != ENGINES;

    // Job in progress
    reg  [2:0]  state;
    reg  [2:0]  step;
    reg  [6:0]  pixel;
    reg  [15:0] window;
    reg  [15:0] start;
    reg  [5:0]  window_count;
    reg  [20:0] sum;
    reg  [5:0]  total;
    reg  [15:0] median;
    reg  [4:0]  outside;
    reg  [4:0]  background;
    reg  [19:0] background_sum;
    reg         flat;
    reg  [5:0]  divisor;
    reg  [20:0] dividend;
    reg  [4:0]  remainder;
    reg  [15:0] peak;

    reg  [JOB_BITS-1:0] head;
    integer slot;

    always @(*) begin
        head = {JOB_BITS{1'b0}};
        for (slot = 0; slot < ENGINES; slot = slot + 1)
            head = head | ({JOB_BITS{read_slot == slot}} & queue[slot]);
    end

    assign pop = (state == IDLE) & (queued != 3'd0);

    // Background inside the window and the numerator
    wire [5:0]  outside_count = total - window_count;
    wire [20:0] background_product = outside * window;
    wire [14:0] half_window = window[15:1];
    wire [21:0] excess = {1'b0, sum} - {2'd0, background_sum};

    // Three restoring division steps
    reg  [5:0]  trial;
    reg  [5:0]  partial;
    reg  [20:0] shifted;
    integer b;

    always @(*) begin
        partial = {1'b0, remainder};
        shifted = dividend;
        for (b = 0; b < 3; b = b + 1) begin
            trial = {partial[4:0], shifted[20]};
            shifted = {shifted[19:0], 1'b0};
            if (trial >= divisor) begin
                partial = trial - divisor;
                shifted[0] = 1'b1;
            end else begin
                partial = trial;
            end
        end
    end

    // Peak, clamped to full scale
    wire [20:0] offset = flat ? {6'd0, half_window} : dividend;
    wire [21:0] peak_sum = {6'd0, start} + {1'b0, offset};

    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (queued != 3'd0)
                        state <= OUTSIDE;
                end
                OUTSIDE: begin
                    state <= BACKGROUND;
                end
                BACKGROUND: begin
                    state <= PRODUCT;
                end
                PRODUCT: begin
                    state <= NUMERATOR;
                end
                NUMERATOR: begin
                    if (flat)
                        state <= PEAK;
                    else
                        state <= DIVIDE;
                end
                DIVIDE: begin
                    if (step == 3'd6)
                        state <= PEAK;
                end
                PEAK: begin
                    state <= HOLD;
                end
                HOLD: begin
                    if (out_ready)
                        state <= IDLE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        case (state)
            IDLE: begin
                {pixel, window, start, window_count, sum, total, median} <= head;
                step <= 3'd0;
            end
            OUTSIDE: begin
                outside <= outside_count[4:0];
            end
            BACKGROUND: begin
                background <= background_product[20:16];
            end
            PRODUCT: begin
                background_sum <= background * half_window;
                flat <= {1'b0, background} >= window_count;
                divisor <= window_count - {1'b0, background};
            end
            NUMERATOR: begin
                remainder <= 5'd0;
                if (excess[21])
                    dividend <= 21'd0;
                else
                    dividend <= excess[20:0];
            end
            DIVIDE: begin
                step <= step + 3'd1;
                dividend <= shifted;
                remainder <= partial[4:0];
            end
            PEAK: begin
                if (peak_sum[21:16] != 6'd0)
                    peak <= 16'hFFFF;
                else
                    peak <= peak_sum[15:0];
            end
            default: begin
            end
        endcase
    end

    assign out_valid = state == HOLD;
    assign out_pixel = pixel;
    assign out_tracker = {peak, median, 10'd0, total, 11'd0, outside};

endmodule
