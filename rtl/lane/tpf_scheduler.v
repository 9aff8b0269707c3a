// Pixel scheduler. A pixel is eligible when it is not busy and holds 16 timestamps, or any once the exposure
// has ended. One stage picks an eligible pixel round robin and the next hands it to the lowest free engine,
// so dispatches are at least two cycles apart and the list loads of two engines never overlap. A pixel stays
// busy from its dispatch until its tracker word is written, and stays fresh until its first tracker write.
// A dispatch waits for a cycle in which no queue write takes its bank, and a bank takes no further dispatch
// for eight cycles, so that a job's queue reads only ever wait for queue writes.
module tpf_scheduler #(
    parameter ENGINES = 3
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 band_open,
    input  wire                 draining,
    input  wire [80*6-1:0]      pixel_count,
    input  wire [79:0]          pixel_head,
    input  wire [ENGINES-1:0]   engine_free,
    input  wire [2:0]           bank_write,

    // tracker written by the refine unit
    input  wire                 tracker_done,
    input  wire [6:0]           tracker_pixel,

    // dispatch
    output wire                 dispatch_valid,
    output wire [ENGINES-1:0]   dispatch_engine,
    output reg  [6:0]           dispatch_pixel,
    output reg  [4:0]           dispatch_row,
    output reg  [1:0]           dispatch_bank,
    output wire [4:0]           dispatch_count,
    output wire                 dispatch_head,
    output wire                 dispatch_fresh,
    output wire                 dispatch_partial,

    // partial word into the queue
    output wire                 flush_valid,
    output wire [2:0]           flush_word,

    output reg                  busy_any,
    output reg                  pending_any,
    output wire [79:0]          fresh_flags
);

    function [79:0] lowest_one;
        input [79:0] value;
        begin
            lowest_one = value & (~value + 80'd1);
        end
    endfunction

    reg  [79:0] busy;
    reg  [79:0] fresh;
    reg  [79:0] eligible;
    reg  [79:0] eligible_upper;
    reg  [79:0] choice;
    reg         choice_valid;
    reg  [79:0] upper_mask;

    wire [80*5-1:0] row_of;
    wire [80*2-1:0] bank_of;
    wire [79:0] count_nonzero;
    wire [79:0] count_full_job;
    wire [79:0] tracker_hit;
    wire [79:0] above_dispatch;

    genvar p;
    generate
        for (p = 0; p < 80; p = p + 1) begin : g_pixel
            localparam integer ROW = p / 3;
            localparam integer BANK = p % 3;
            localparam [6:0] PIXEL = p;

            assign count_nonzero[p] = pixel_count[6*p +: 6] != 6'd0;
            assign count_full_job[p] = pixel_count[6*p + 5] | pixel_count[6*p + 4];
            assign tracker_hit[p] = tracker_done & (tracker_pixel == p);
            assign row_of[5*p +: 5] = ROW[4:0];
            assign bank_of[2*p +: 2] = BANK[1:0];

            if (p == 0) begin : g_first
                assign above_dispatch[p] = 1'b0;
            end else begin : g_rest
                assign above_dispatch[p] = dispatch_pixel < PIXEL;
            end
        end
    endgenerate

    // A job's queue reads end by its eighth cycle, so the next dispatch to its bank comes nine or more cycles
    // later and its reads never meet another job's.
    reg  [2:0]  bank_hold [0:2];
    wire [2:0]  bank_dispatch;
    wire [2:0]  bank_closed_next;
    wire [79:0] pixel_closed_next;

    genvar b;
    generate
        for (b = 0; b < 3; b = b + 1) begin : g_bank
            assign bank_dispatch[b] = dispatch_valid & (dispatch_bank == b);
            assign bank_closed_next[b] = bank_dispatch[b] | (bank_hold[b] > 3'd1);

            always @(posedge clk) begin
                if (reset)
                    bank_hold[b] <= 3'd0;
                else if (bank_dispatch[b])
                    bank_hold[b] <= 3'd7;
                else if (bank_hold[b] != 3'd0)
                    bank_hold[b] <= bank_hold[b] - 3'd1;
            end
        end

        for (p = 0; p < 80; p = p + 1) begin : g_closed
            assign pixel_closed_next[p] = bank_closed_next[p % 3];
        end
    endgenerate

    // Eligibility is registered with the busy flags and round-robin mask of the next cycle.
    wire [79:0] busy_next;
    wire [79:0] upper_mask_next = choice_valid ? above_dispatch : upper_mask;
    wire [79:0] eligible_next = ~busy_next & ~pixel_closed_next & (count_full_job | ({80{draining}} & count_nonzero));

    always @(posedge clk) begin
        if (reset) begin
            eligible <= 80'd0;
            eligible_upper <= 80'd0;
            busy_any <= 1'b0;
            pending_any <= 1'b0;
        end else begin
            eligible <= eligible_next;
            eligible_upper <= eligible_next & upper_mask_next;
            busy_any <= |busy;
            pending_any <= |count_nonzero;
        end
    end

    // A dispatch reads the job's first queue word in its own cycle, which a queue write would take, so it
    // waits while one takes its bank.
    wire write_wait = |(bank_write & {dispatch_bank == 2'd2, dispatch_bank == 2'd1, dispatch_bank == 2'd0});

    // pick stage
    wire        pick_allowed = (|engine_free) & ~choice_valid;
    wire [79:0] picked = (eligible_upper != 80'd0) ? lowest_one(eligible_upper) : lowest_one(eligible);

    always @(posedge clk) begin
        if (reset)
            choice_valid <= 1'b0;
        else
            choice_valid <= (choice_valid & write_wait) | (pick_allowed & (eligible != 80'd0));
    end

    always @(posedge clk) begin
        if (pick_allowed)
            choice <= picked;
    end

    // The round-robin mask follows the dispatch, which is in time because picks are two cycles apart.
    always @(posedge clk) begin
        if (reset)
            upper_mask <= {80{1'b1}};
        else if (choice_valid)
            upper_mask <= above_dispatch;
    end

    // dispatch stage
    reg  [5:0]         chosen_count;
    reg                chosen_head;
    reg                chosen_fresh;
    reg  [ENGINES-1:0] engine_choice;
    reg                engine_taken;
    integer            i;

    always @(*) begin
        dispatch_pixel = 7'd0;
        dispatch_row = 5'd0;
        dispatch_bank = 2'd0;
        chosen_count = 6'd0;
        chosen_head = 1'b0;
        chosen_fresh = 1'b0;
        for (i = 0; i < 80; i = i + 1) begin
            dispatch_pixel = dispatch_pixel | ({7{choice[i]}} & i[6:0]);
            dispatch_row = dispatch_row | ({5{choice[i]}} & row_of[5*i +: 5]);
            dispatch_bank = dispatch_bank | ({2{choice[i]}} & bank_of[2*i +: 2]);
            chosen_count = chosen_count | ({6{choice[i]}} & pixel_count[6*i +: 6]);
            chosen_head = chosen_head | (choice[i] & pixel_head[i]);
            chosen_fresh = chosen_fresh | (choice[i] & fresh[i]);
        end
    end

    always @(*) begin
        engine_choice = {ENGINES{1'b0}};
        engine_taken = 1'b0;
        for (i = 0; i < ENGINES; i = i + 1) begin
            if (!engine_taken && engine_free[i]) begin
                engine_choice[i] = 1'b1;
                engine_taken = 1'b1;
            end
        end
    end

    wire whole_job = chosen_count[5] | chosen_count[4];

    assign dispatch_valid = choice_valid & ~write_wait;
    assign dispatch_engine = engine_choice & {ENGINES{dispatch_valid}};
    assign dispatch_count = whole_job ? 5'd16 : {1'b0, chosen_count[3:0]};
    assign dispatch_head = chosen_head;
    assign dispatch_fresh = chosen_fresh;
    assign dispatch_partial = ~whole_job & (chosen_count[1:0] != 2'd0);
    assign flush_valid = dispatch_valid & dispatch_partial;
    assign flush_word = {chosen_head, chosen_count[3:2]};

    // busy and fresh flags
    wire [79:0] dispatched = choice & {80{dispatch_valid}};

    assign busy_next = (busy | dispatched) & ~tracker_hit;

    always @(posedge clk) begin
        if (reset) begin
            busy <= 80'd0;
            fresh <= {80{1'b1}};
        end else begin
            busy <= busy_next;
            if (band_open)
                fresh <= {80{1'b1}};
            else
                fresh <= fresh & ~tracker_hit;
        end
    end

    assign fresh_flags = fresh;

endmodule
