// Lane partition of TPF: link receiver, append queues, scheduler, sort engines with their refine unit,
// read-out of the 80 pixel results and the lane's ring node.
module tpf_lane #(
    parameter ENGINES = 2
) (
    input  wire        rx_clk,
    input  wire [11:0] rx_data,
    input  wire        rx_valid,
    input  wire        rx_rst_n,
    input  wire        core_clk,
    input  wire        core_rst_n,
    output wire [46:0] pix_data,
    output wire        pix_valid,
    input  wire        pix_ready,
    input  wire        band_start,
    output wire        band_done,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_frame,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_frame,
    input  wire        scan_clk,
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out,
    input  wire [2:0]  lane_id
);

    // Scan chains are stitched after placement.
    assign scan_out = 4'd0;

    // clocks
    wire rx_clk_root;
    wire ring_clk_root;

    tpf_clock_mux u_rx_clock_mux (
        .clk0    (rx_clk),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (rx_clk_root)
    );

    tpf_clock_mux u_ring_clock_mux (
        .clk0    (ring_clk),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (ring_clk_root)
    );

    // resets
    wire core_reset;
    wire ring_reset;
    wire rx_reset;
    wire rx_dead;

    tpf_reset_sync u_core_reset_sync (
        .clk        (core_clk),
        .reset_in_n (core_rst_n),
        .reset_out  (core_reset)
    );

    tpf_reset_sync u_ring_reset_sync (
        .clk        (ring_clk_root),
        .reset_in_n (ring_rst_n),
        .reset_out  (ring_reset)
    );

    // The link FIFO's write side is reset by either the link or the core reset. Its rx_alive flag is a second
    // synchronizer behind the first, so it rises only after rx_clk has cleared the write pointer.
    tpf_reset_sync u_rx_reset_sync (
        .clk        (rx_clk_root),
        .reset_in_n (rx_rst_n & core_rst_n),
        .reset_out  (rx_reset)
    );

    tpf_reset_sync u_rx_alive_sync (
        .clk        (rx_clk_root),
        .reset_in_n (~rx_reset),
        .reset_out  (rx_dead)
    );

    // link receiver
    wire        capture_valid;
    wire [24:0] capture_word;
    wire        word_valid;
    wire [24:0] word;
    wire        link_up;
    wire        exposure_open_next;
    wire        word_photon;
    wire [7:0]  word_pixel_high;
    wire [15:0] word_pixel_low;

    tpf_link_capture u_capture (
        .rx_clk     (rx_clk_root),
        .rx_data    (rx_data),
        .rx_valid   (rx_valid),
        .word_valid (capture_valid),
        .word       (capture_word)
    );

    tpf_link_fifo u_fifo (
        .rx_clk          (rx_clk_root),
        .rx_reset        (rx_reset),
        .rx_alive        (~rx_dead),
        .write_valid     (capture_valid),
        .write_word      (capture_word),
        .core_clk        (core_clk),
        .core_reset      (core_reset),
        .read_valid      (word_valid),
        .photon_enable   (exposure_open_next),
        .read_word       (word),
        .read_photon     (word_photon),
        .read_pixel_high (word_pixel_high),
        .read_pixel_low  (word_pixel_low),
        .link_up         (link_up)
    );

    // band control and counters
    wire        band_open;
    wire        exposure_open;
    wire        draining;
    wire        readout_start;
    wire        readout_last_offered;
    wire        readout_active;
    wire        rx_reset_flag;
    wire        flush;
    wire        busy_any;
    wire        pending_any;
    wire        accepted;
    wire        drop_full;
    wire        drop_outside;
    wire        drop_index;
    wire        framing_error;
    wire        job_release;
    wire [7:0]  job_cycles;
    wire        job_whole;
    wire        tracker_done;
    wire [31:0] accepted_count;
    wire [15:0] drop_full_count;
    wire [15:0] drop_outside_count;
    wire [15:0] drop_index_count;
    wire [15:0] framing_count;
    wire [15:0] rx_reset_count;
    wire [15:0] batch_max;
    wire [15:0] job_count;

    tpf_band_control u_band (
        .clk                (core_clk),
        .reset              (core_reset),
        .band_start         (band_start),
        .band_done          (band_done),
        .band_open          (band_open),
        .exposure_open      (exposure_open),
        .exposure_open_next (exposure_open_next),
        .draining           (draining),
        .readout_start      (readout_start),
        .rx_reset_flag      (rx_reset_flag),
        .word_valid         (word_valid),
        .word_flags         (word[24:23]),
        .link_up            (link_up),
        .flush              (flush),
        .busy_any           (busy_any),
        .pending_any        (pending_any),
        .readout_last_offered (readout_last_offered),
        .pix_ready          (pix_ready),
        .accepted           (accepted),
        .drop_full          (drop_full),
        .drop_outside       (drop_outside),
        .drop_index         (drop_index),
        .framing_error      (framing_error),
        .job_release        (job_release),
        .job_cycles         (job_cycles),
        .job_whole          (job_whole),
        .job_done           (tracker_done),
        .accepted_count     (accepted_count),
        .drop_full_count    (drop_full_count),
        .drop_outside_count (drop_outside_count),
        .drop_index_count   (drop_index_count),
        .framing_count      (framing_count),
        .rx_reset_count     (rx_reset_count),
        .batch_max          (batch_max),
        .job_count          (job_count)
    );

    // append queues
    wire [80*6-1:0]      pixel_count;
    wire [79:0]          pixel_head;
    wire                 flush_valid;
    wire [2:0]           flush_word;
    reg                  dequeue_valid;
    reg  [6:0]           dequeue_pixel;
    reg                  dequeue_whole;
    wire [ENGINES-1:0]   read_request;
    wire [3*ENGINES-1:0] read_bank;
    wire [8*ENGINES-1:0] read_address;
    wire [ENGINES-1:0]   read_grant;
    wire                 first_read_grant;
    wire [2:0]           bank_write;
    wire [3*64-1:0]      bank_data;
    wire                 dispatch_valid;
    wire [ENGINES-1:0]   dispatch_engine;
    wire [6:0]           dispatch_pixel;
    wire [4:0]           dispatch_row;
    wire [1:0]           dispatch_bank;
    wire [4:0]           dispatch_count;
    wire                 dispatch_head;
    wire                 dispatch_fresh;
    wire                 dispatch_partial;

    tpf_queue_manager #(.ENGINES(ENGINES)) u_queues (
        .clk                (core_clk),
        .reset              (core_reset),
        .scan_enable        (scan_en),
        .band_open          (band_open),
        .exposure_open      (exposure_open),
        .word_valid         (word_valid),
        .word_framing       (word[24]),
        .word               (word[22:0]),
        .word_photon        (word_photon),
        .word_pixel_high    (word_pixel_high),
        .word_pixel_low     (word_pixel_low),
        .accepted           (accepted),
        .drop_full          (drop_full),
        .drop_outside       (drop_outside),
        .drop_index         (drop_index),
        .framing_error      (framing_error),
        .pixel_count        (pixel_count),
        .pixel_head         (pixel_head),
        .flush_valid        (flush_valid),
        .flush_pixel        (dispatch_pixel),
        .flush_row          (dispatch_row),
        .flush_bank         (dispatch_bank),
        .flush_word         (flush_word),
        .dequeue_valid      (dequeue_valid),
        .dequeue_pixel      (dequeue_pixel),
        .dequeue_whole      (dequeue_whole),
        .first_read         (dispatch_valid & ~dispatch_partial),
        .first_read_bank    ({dispatch_bank == 2'd2, dispatch_bank == 2'd1, dispatch_bank == 2'd0}),
        .first_read_address ({dispatch_row, dispatch_head, 2'b00}),
        .first_read_grant   (first_read_grant),
        .bank_write         (bank_write),
        .read_request       (read_request),
        .read_bank          (read_bank),
        .read_address       (read_address),
        .read_grant         (read_grant),
        .bank_data          (bank_data)
    );

    // scheduler
    wire [ENGINES-1:0] engine_free;
    wire [6:0]         refine_pixel;
    wire [79:0]        fresh_flags;

    tpf_scheduler #(.ENGINES(ENGINES)) u_scheduler (
        .clk              (core_clk),
        .reset            (core_reset),
        .band_open        (band_open),
        .draining         (draining),
        .pixel_count      (pixel_count),
        .pixel_head       (pixel_head),
        .engine_free      (engine_free),
        .bank_write       (bank_write),
        .tracker_done     (tracker_done),
        .tracker_pixel    (refine_pixel),
        .dispatch_valid   (dispatch_valid),
        .dispatch_engine  (dispatch_engine),
        .dispatch_pixel   (dispatch_pixel),
        .dispatch_row     (dispatch_row),
        .dispatch_bank    (dispatch_bank),
        .dispatch_count   (dispatch_count),
        .dispatch_head    (dispatch_head),
        .dispatch_fresh   (dispatch_fresh),
        .dispatch_partial (dispatch_partial),
        .flush_valid      (flush_valid),
        .flush_word       (flush_word),
        .busy_any         (busy_any),
        .pending_any      (pending_any),
        .fresh_flags      (fresh_flags)
    );

    // list and tracker ports
    wire [511:0]           load_list;
    wire [63:0]            tracker_word;
    wire [ENGINES-1:0]     writeback_request;
    wire [8*ENGINES-1:0]   writeback_address;
    wire [256*ENGINES-1:0] writeback_data;
    wire [ENGINES-1:0]     writeback_grant;
    wire                   refine_valid;
    wire [63:0]            refine_word;
    wire                   readout_request;
    wire [6:0]             readout_pixel;
    wire                   readout_grant;
    wire [15:0]            window;
    wire [8*ENGINES-1:0]   release_cycles;

    tpf_list_port #(.ENGINES(ENGINES)) u_list_port (
        .clk               (core_clk),
        .reset             (core_reset),
        .dispatch          (dispatch_valid),
        .dispatch_pixel    (dispatch_pixel),
        .writeback_request (writeback_request),
        .writeback_address (writeback_address),
        .writeback_data    (writeback_data),
        .writeback_age     (release_cycles),
        .writeback_grant   (writeback_grant),
        .load_list         (load_list)
    );

    tpf_tracker_port u_tracker_port (
        .clk             (core_clk),
        .reset           (core_reset),
        .dispatch        (dispatch_valid),
        .dispatch_pixel  (dispatch_pixel),
        .refine_valid    (refine_valid),
        .refine_pixel    (refine_pixel),
        .refine_word     (refine_word),
        .refine_grant    (tracker_done),
        .readout_request (readout_request),
        .readout_pixel   (readout_pixel),
        .readout_grant   (readout_grant),
        .tracker_word    (tracker_word)
    );

    // engines
    wire [ENGINES-1:0]    dequeue_request;
    wire [7*ENGINES-1:0]  dequeue_request_pixel;
    wire [ENGINES-1:0]    dequeue_request_whole;
    reg  [ENGINES-1:0]    dequeue_grant;
    wire [ENGINES-1:0]    release_request;
    reg  [ENGINES-1:0]    release_grant;
    wire [7*ENGINES-1:0]  release_pixel;
    wire [16*ENGINES-1:0] release_window;
    wire [16*ENGINES-1:0] release_start;
    wire [6*ENGINES-1:0]  release_window_count;
    wire [21*ENGINES-1:0] release_window_sum;
    wire [6*ENGINES-1:0]  release_count;
    wire [16*ENGINES-1:0] release_median;
    wire [ENGINES-1:0]    release_whole;

    genvar e;
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : g_engine
            tpf_engine_control u_control (
                .clk                  (core_clk),
                .reset                (core_reset),
                .scan_enable          (scan_en),
                .engine_free          (engine_free[e]),
                .dispatch             (dispatch_engine[e]),
                .dispatch_pixel       (dispatch_pixel),
                .dispatch_row         (dispatch_row),
                .dispatch_bank        (dispatch_bank),
                .dispatch_count       (dispatch_count),
                .dispatch_head        (dispatch_head),
                .dispatch_fresh       (dispatch_fresh),
                .dispatch_partial     (dispatch_partial),
                .window               (window),
                .load_list            (load_list),
                .tracker_mode         (tracker_word[63:48]),
                .tracker_count        (tracker_word[21:16]),
                .read_request         (read_request[e]),
                .read_bank            (read_bank[3*e +: 3]),
                .read_address         (read_address[8*e +: 8]),
                .read_grant           (read_grant[e]),
                .first_read_grant     (first_read_grant),
                .bank_data            (bank_data),
                .dequeue_request      (dequeue_request[e]),
                .dequeue_pixel        (dequeue_request_pixel[7*e +: 7]),
                .dequeue_whole        (dequeue_request_whole[e]),
                .dequeue_grant        (dequeue_grant[e]),
                .writeback_request    (writeback_request[e]),
                .writeback_address    (writeback_address[8*e +: 8]),
                .writeback_data       (writeback_data[256*e +: 256]),
                .writeback_grant      (writeback_grant[e]),
                .release_request      (release_request[e]),
                .release_grant        (release_grant[e]),
                .release_pixel        (release_pixel[7*e +: 7]),
                .release_window       (release_window[16*e +: 16]),
                .release_start        (release_start[16*e +: 16]),
                .release_window_count (release_window_count[6*e +: 6]),
                .release_window_sum   (release_window_sum[21*e +: 21]),
                .release_count        (release_count[6*e +: 6]),
                .release_median       (release_median[16*e +: 16]),
                .release_cycles       (release_cycles[8*e +: 8]),
                .release_whole        (release_whole[e])
            );
        end
    endgenerate

    // dequeue bus, lowest engine first
    reg     dequeue_taken;
    integer i;

    always @(*) begin
        dequeue_grant = {ENGINES{1'b0}};
        dequeue_taken = 1'b0;
        for (i = 0; i < ENGINES; i = i + 1) begin
            if (!dequeue_taken && dequeue_request[i]) begin
                dequeue_grant[i] = 1'b1;
                dequeue_taken = 1'b1;
            end
        end
    end

    always @(posedge core_clk) begin
        if (core_reset)
            dequeue_valid <= 1'b0;
        else
            dequeue_valid <= dequeue_taken;
    end

    always @(posedge core_clk) begin
        dequeue_pixel <= 7'd0;
        dequeue_whole <= 1'b0;
        for (i = 0; i < ENGINES; i = i + 1) begin
            if (dequeue_grant[i]) begin
                dequeue_pixel <= dequeue_request_pixel[7*i +: 7];
                dequeue_whole <= dequeue_request_whole[i];
            end
        end
    end

    // Release to the refine unit, oldest job first. The refine unit takes a job every cycle, and an engine that
    // loses a cycle to an older one was dispatched at least two cycles after it, so the wait never raises the
    // longest occupancy. Saturated counts tie, and then the lower engine goes first.
    wire               refine_ready;
    reg                release_taken;
    reg  [ENGINES-1:0] release_oldest;
    reg  [6:0]         refine_in_pixel;
    reg  [15:0]        refine_in_window;
    reg  [15:0]        refine_in_start;
    reg  [5:0]         refine_in_window_count;
    reg  [20:0]        refine_in_window_sum;
    reg  [5:0]         refine_in_count;
    reg  [15:0]        refine_in_median;
    reg  [7:0]         release_choice_cycles;
    reg                release_choice_whole;
    integer            j;

    always @(*) begin
        for (i = 0; i < ENGINES; i = i + 1) begin
            release_oldest[i] = release_request[i];
            for (j = 0; j < ENGINES; j = j + 1) begin
                if (j != i && release_request[j]) begin
                    if (release_cycles[8*j +: 8] > release_cycles[8*i +: 8])
                        release_oldest[i] = 1'b0;
                    if (release_cycles[8*j +: 8] == release_cycles[8*i +: 8] && j < i)
                        release_oldest[i] = 1'b0;
                end
            end
        end
    end

    always @(*) begin
        release_grant = {ENGINES{1'b0}};
        release_taken = 1'b0;
        refine_in_pixel = 7'd0;
        refine_in_window = 16'd0;
        refine_in_start = 16'd0;
        refine_in_window_count = 6'd0;
        refine_in_window_sum = 21'd0;
        refine_in_count = 6'd0;
        refine_in_median = 16'd0;
        release_choice_cycles = 8'd0;
        release_choice_whole = 1'b0;
        for (i = 0; i < ENGINES; i = i + 1) begin
            if (!release_taken && release_oldest[i]) begin
                release_grant[i] = refine_ready;
                release_taken = 1'b1;
                refine_in_pixel = release_pixel[7*i +: 7];
                refine_in_window = release_window[16*i +: 16];
                refine_in_start = release_start[16*i +: 16];
                refine_in_window_count = release_window_count[6*i +: 6];
                refine_in_window_sum = release_window_sum[21*i +: 21];
                refine_in_count = release_count[6*i +: 6];
                refine_in_median = release_median[16*i +: 16];
                release_choice_cycles = release_cycles[8*i +: 8];
                release_choice_whole = release_whole[i];
            end
        end
    end

    assign job_release = release_taken & refine_ready;
    assign job_cycles = release_choice_cycles;
    assign job_whole = release_choice_whole;

    tpf_refine #(.ENGINES(ENGINES)) u_refine (
        .clk             (core_clk),
        .reset           (core_reset),
        .in_valid        (release_taken),
        .in_ready        (refine_ready),
        .in_pixel        (refine_in_pixel),
        .in_window       (refine_in_window),
        .in_start        (refine_in_start),
        .in_window_count (refine_in_window_count),
        .in_window_sum   (refine_in_window_sum),
        .in_count        (refine_in_count),
        .in_median       (refine_in_median),
        .out_valid       (refine_valid),
        .out_ready       (tracker_done),
        .out_pixel       (refine_pixel),
        .out_tracker     (refine_word)
    );

    // read-out
    tpf_readout u_readout (
        .clk           (core_clk),
        .reset         (core_reset),
        .start         (readout_start),
        .rx_reset_flag (rx_reset_flag),
        .fresh_flags   (fresh_flags),
        .read_request  (readout_request),
        .read_pixel    (readout_pixel),
        .read_grant    (readout_grant),
        .tracker_value (tracker_word[63:32]),
        .tracker_count (tracker_word[21:16]),
        .pix_valid     (pix_valid),
        .pix_data      (pix_data),
        .pix_ready     (pix_ready),
        .active        (readout_active),
        .last_offered  (readout_last_offered)
    );

    // ring registers
    wire         write_request;
    wire [7:0]   write_address;
    wire [15:0]  write_value;
    wire         write_acknowledge;
    wire         overrun_toggle;
    wire         overrun_acknowledge;
    wire         snapshot_request;
    wire         snapshot_acknowledge;
    wire [175:0] snapshot;
    wire         ring_overrun;

    tpf_lane_registers u_registers (
        .clk                  (core_clk),
        .reset                (core_reset),
        .write_request        (write_request),
        .write_address        (write_address),
        .write_value          (write_value),
        .write_acknowledge    (write_acknowledge),
        .overrun_toggle       (overrun_toggle),
        .overrun_acknowledge  (overrun_acknowledge),
        .snapshot_request     (snapshot_request),
        .snapshot_acknowledge (snapshot_acknowledge),
        .snapshot             (snapshot),
        .window               (window),
        .flush                (flush),
        .ring_overrun         (ring_overrun),
        .status               ({ring_overrun, rx_reset_flag, band_done, readout_active, exposure_open}),
        .accepted_count       (accepted_count),
        .drop_full_count      (drop_full_count),
        .drop_outside_count   (drop_outside_count),
        .drop_index_count     (drop_index_count),
        .framing_count        (framing_count),
        .rx_reset_count       (rx_reset_count),
        .batch_max            (batch_max),
        .job_count            (job_count)
    );

    tpf_ring_node u_ring_node (
        .clk                  (ring_clk_root),
        .reset                (ring_reset),
        .lane_id              (lane_id),
        .in_data              (ring_in_data),
        .in_frame             (ring_in_frame),
        .out_data             (ring_out_data),
        .out_frame            (ring_out_frame),
        .write_request        (write_request),
        .write_address        (write_address),
        .write_value          (write_value),
        .write_acknowledge    (write_acknowledge),
        .overrun_toggle       (overrun_toggle),
        .overrun_acknowledge  (overrun_acknowledge),
        .snapshot_request     (snapshot_request),
        .snapshot_acknowledge (snapshot_acknowledge),
        .snapshot             (snapshot)
    );

endmodule
