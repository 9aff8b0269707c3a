// Controller of one sort engine. After a dispatch it loads the engine in its third cycle from the list and
// tracker reads that the list and tracker ports start for it, reads all of the job's queue words into a
// four-word buffer as soon as the bank is free and feeds one timestamp a cycle. It writes the list back while the engine scans, hands the scan
// results to the refine unit and reports its occupancy from its first cycle to that release.
module tpf_engine_control (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_enable,
    output wire         engine_free,

    // dispatch
    input  wire         dispatch,
    input  wire [6:0]   dispatch_pixel,
    input  wire [4:0]   dispatch_row,
    input  wire [1:0]   dispatch_bank,
    input  wire [4:0]   dispatch_count,
    input  wire         dispatch_head,
    input  wire         dispatch_fresh,
    input  wire         dispatch_partial,
    input  wire [15:0]  window,

    // list and tracker words for the load
    input  wire [511:0] load_list,
    input  wire [15:0]  tracker_mode,
    input  wire [5:0]   tracker_count,

    // queue reads
    output wire         read_request,
    output wire [2:0]   read_bank,
    output wire [7:0]   read_address,
    input  wire         read_grant,
    input  wire         first_read_grant,
    input  wire [191:0] bank_data,

    // timestamps taken from the queue
    output wire         dequeue_request,
    output wire [6:0]   dequeue_pixel,
    output wire         dequeue_whole,
    input  wire         dequeue_grant,

    // list write-back
    output wire         writeback_request,
    output wire [7:0]   writeback_address,
    output wire [255:0] writeback_data,
    input  wire         writeback_grant,

    // release to the refine unit
    output wire         release_request,
    input  wire         release_grant,
    output wire [6:0]   release_pixel,
    output wire [15:0]  release_window,
    output wire [15:0]  release_start,
    output wire [5:0]   release_window_count,
    output wire [20:0]  release_window_sum,
    output wire [5:0]   release_count,
    output wire [15:0]  release_median,
    output wire [7:0]   release_cycles,
    output wire         release_whole
);

    // job
    reg         active;
    reg  [6:0]  pixel;
    reg  [4:0]  job_count;
    reg         head;
    reg         fresh;
    reg         partial;
    reg  [15:0] job_window;
    reg  [4:0]  row;
    reg  [1:0]  bank;
    reg  [2:0]  load_stage;
    reg  [7:0]  cycles;

    wire [2:0]  word_total = dispatch_count[4:2] + {2'd0, dispatch_count[1:0] != 2'd0};

    always @(posedge clk) begin
        if (dispatch) begin
            pixel <= dispatch_pixel;
            job_count <= dispatch_count;
            head <= dispatch_head;
            fresh <= dispatch_fresh;
            partial <= dispatch_partial;
            job_window <= window;
            row <= dispatch_row;
            bank <= dispatch_bank;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
            load_stage <= 3'd0;
            cycles <= 8'd0;
        end else begin
            if (dispatch)
                active <= 1'b1;
            else if (release_grant)
                active <= 1'b0;
            if (dispatch)
                load_stage <= 3'b001;
            else
                load_stage <= {load_stage[1:0], 1'b0};
            if (dispatch)
                cycles <= 8'd1;
            else if (!cycles[7])
                cycles <= cycles + 8'd1;
        end
    end

    assign engine_free = ~active;

    // Queue reads. A read granted in one cycle has its data on the bank outputs two cycles later. The first
    // word of a whole job is read by the dispatch itself.
    reg  [2:0]  reads_left;
    reg  [1:0]  words_read;
    reg  [2:0]  bank_select;
    reg         sram_stage;
    reg         data_stage;
    reg  [2:0]  buffered;
    reg  [1:0]  buffer_write;
    reg  [1:0]  buffer_read;
    reg         read_request_reg;
    reg  [63:0] buffer [0:3];

    wire        feed;
    wire        word_used;
    wire        first_taken = first_read_grant & ~dispatch_partial;
    wire        read_taken = read_request_reg & read_grant;
    wire [2:0]  reads_left_next = reads_left - {2'd0, read_taken};

    assign read_request = read_request_reg;
    assign read_bank = bank_select;
    assign read_address = {row, head, words_read};

    always @(posedge clk) begin
        if (reset) begin
            reads_left <= 3'd0;
            read_request_reg <= 1'b0;
            sram_stage <= 1'b0;
            data_stage <= 1'b0;
        end else if (dispatch) begin
            reads_left <= word_total - {2'd0, first_taken};
            read_request_reg <= word_total != {2'd0, first_taken};
            sram_stage <= first_taken;
            data_stage <= 1'b0;
        end else begin
            reads_left <= reads_left_next;
            read_request_reg <= reads_left_next != 3'd0;
            sram_stage <= read_taken;
            data_stage <= sram_stage;
        end
    end

    always @(posedge clk) begin
        if (reset | dispatch) begin
            words_read <= {1'b0, first_taken};
            buffered <= 3'd0;
            buffer_write <= 2'd0;
            buffer_read <= 2'd0;
        end else begin
            if (read_taken)
                words_read <= words_read + 2'd1;
            if (data_stage)
                buffer_write <= buffer_write + 2'd1;
            if (word_used)
                buffer_read <= buffer_read + 2'd1;
            buffered <= buffered + {2'd0, data_stage} - {2'd0, word_used};
        end
    end

    always @(posedge clk) begin
        if (dispatch)
            bank_select <= {dispatch_bank == 2'd2, dispatch_bank == 2'd1, dispatch_bank == 2'd0};
    end

    reg  [63:0] bank_word;

    always @(*) begin
        case (bank)
            2'd1: bank_word = bank_data[127:64];
            2'd2: bank_word = bank_data[191:128];
            default: bank_word = bank_data[63:0];
        endcase
    end

    always @(posedge clk) begin
        if (data_stage)
            buffer[buffer_write] <= bank_word;
    end

    // timestamps taken once every word of the job has been read
    reg dequeue_done;

    always @(posedge clk) begin
        if (reset | dispatch)
            dequeue_done <= 1'b0;
        else if (dequeue_grant)
            dequeue_done <= 1'b1;
    end

    assign dequeue_request = active & ~dequeue_done & (reads_left == 3'd0) & ~sram_stage & ~data_stage;
    assign dequeue_pixel = pixel;
    assign dequeue_whole = job_count[4];

    // arrivals, one a cycle from the third cycle on
    reg         feeding;
    reg  [4:0]  remaining;
    reg  [1:0]  slot;
    reg  [1:0]  last_slot;
    reg  [2:0]  words_left;
    reg         arrival_valid;
    reg         arrival_last;
    reg  [15:0] arrival_time;

    // The queue stages a partial word's r timestamps in slots 3 - r to 2.
    wire        only_partial = dispatch_partial & (dispatch_count[4:2] == 3'd0);
    wire [1:0]  partial_start = 2'd3 - job_count[1:0];
    wire        next_is_partial = partial & (words_left == 3'd2);
    wire [63:0] current_word = buffer[buffer_read];

    assign feed = (feeding | load_stage[2]) & (remaining != 5'd0) & (buffered != 3'd0);
    assign word_used = feed & (slot == last_slot);

    always @(posedge clk) begin
        if (reset) begin
            feeding <= 1'b0;
            arrival_valid <= 1'b0;
            arrival_last <= 1'b0;
        end else begin
            if (dispatch)
                feeding <= 1'b0;
            else if (load_stage[2])
                feeding <= 1'b1;
            arrival_valid <= feed;
            arrival_last <= feed & (remaining == 5'd1);
        end
    end

    always @(posedge clk) begin
        if (dispatch) begin
            remaining <= dispatch_count;
            words_left <= word_total;
            slot <= only_partial ? 2'd3 - dispatch_count[1:0] : 2'd0;
            last_slot <= only_partial ? 2'd2 : 2'd3;
        end else if (feed) begin
            remaining <= remaining - 5'd1;
            if (word_used) begin
                words_left <= words_left - 3'd1;
                slot <= next_is_partial ? partial_start : 2'd0;
                last_slot <= next_is_partial ? 2'd2 : 2'd3;
            end else begin
                slot <= slot + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (feed)
            arrival_time <= current_word[16*slot +: 16];
    end

    // list write-back, from the fourth cycle after the last arrival
    reg  [3:0]  settle;
    reg         writeback_pending;
    reg         writeback_half;
    reg         writeback_done;

    always @(posedge clk) begin
        if (reset | dispatch) begin
            settle <= 4'd0;
            writeback_pending <= 1'b0;
            writeback_half <= 1'b0;
            writeback_done <= 1'b0;
        end else begin
            settle <= {settle[2:0], arrival_last};
            if (settle[3])
                writeback_pending <= 1'b1;
            else if (writeback_grant & writeback_half)
                writeback_pending <= 1'b0;
            if (writeback_grant)
                writeback_half <= 1'b1;
            if (writeback_grant & writeback_half)
                writeback_done <= 1'b1;
        end
    end

    // engine
    wire [511:0] engine_list;
    wire         engine_done;
    reg          results_ready;

    tpf_sort_engine u_engine (
        .clk           (clk),
        .reset         (reset),
        .scan_enable   (scan_enable),
        .load          (load_stage[2]),
        .load_list     (load_list),
        .load_count    (fresh ? 6'd0 : tracker_count),
        .load_mode     (fresh ? 16'd0 : tracker_mode),
        .load_window   (job_window),
        .arrival_valid (arrival_valid),
        .arrival_time  (arrival_time),
        .arrival_last  (arrival_last),
        .list          (engine_list),
        .count         (release_count),
        .done          (engine_done),
        .window_start  (release_start),
        .window_count  (release_window_count),
        .window_sum    (release_window_sum),
        .median        (release_median)
    );

    assign writeback_request = writeback_pending;
    assign writeback_address = {pixel, writeback_half};
    assign writeback_data = writeback_half ? engine_list[511:256] : engine_list[255:0];

    // release
    always @(posedge clk) begin
        if (reset | dispatch)
            results_ready <= 1'b0;
        else if (engine_done)
            results_ready <= 1'b1;
    end

    assign release_request = active & (results_ready | engine_done) & writeback_done & dequeue_done;
    assign release_pixel = pixel;
    assign release_window = job_window;
    assign release_cycles = cycles;
    assign release_whole = job_count == 5'd16;

endmodule
