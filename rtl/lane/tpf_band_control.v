// Band sequencing and statistics of the lane. A band_start opens the exposure, and the marker, a link reset
// or a ring flush closes it. Once the queues, the engines and the refine unit have drained, the read-out
// runs, and band_done rises with the transfer of the 80th result. The counters clear at core reset only.
module tpf_band_control (
    input  wire        clk,
    input  wire        reset,
    input  wire        band_start,
    output reg         band_done,
    output wire        band_open,
    output reg         exposure_open,
    output wire        exposure_open_next,
    output wire        draining,
    output wire        readout_start,
    output reg         rx_reset_flag,

    // exposure ends
    input  wire        word_valid,
    input  wire [1:0]  word_flags,
    input  wire        link_up,
    input  wire        flush,

    // lane activity
    input  wire        busy_any,
    input  wire        pending_any,
    input  wire        readout_last_offered,
    input  wire        pix_ready,

    // counted events
    input  wire        accepted,
    input  wire        drop_full,
    input  wire        drop_outside,
    input  wire        drop_index,
    input  wire        framing_error,
    input  wire        job_release,
    input  wire [7:0]  job_cycles,
    input  wire        job_whole,
    input  wire        job_done,

    output wire [31:0] accepted_count,
    output wire [15:0] drop_full_count,
    output wire [15:0] drop_outside_count,
    output wire [15:0] drop_index_count,
    output wire [15:0] framing_count,
    output wire [15:0] rx_reset_count,
    output reg  [15:0] batch_max,
    output wire [15:0] job_count
);

    localparam IDLE = 2'd0;
    localparam OPEN = 2'd1;
    localparam DRAIN = 2'd2;
    localparam READOUT = 2'd3;

    reg  [1:0] state;
    reg        band_start_seen;
    reg        link_was_up;
    reg  [1:0] drain_age;

    wire marker = word_valid & ~word_flags[1] & word_flags[0];
    wire rx_event = link_was_up & ~link_up & exposure_open;
    wire close = exposure_open & (marker | flush | rx_event);

    assign band_open = band_start_seen;
    assign exposure_open_next = ~reset & (band_start_seen | (exposure_open & ~close));
    assign draining = state == DRAIN;
    assign readout_start = (state == DRAIN) & (drain_age == 2'd3) & ~busy_any & ~pending_any;

    // The read-out ends when the port takes its 80th result. Both next states of band_done and of the state are
    // formed from registers, and pix_ready only selects between them in front of the register.
    reg  [1:0] state_wait;
    reg  [1:0] state_ready;

    always @(*) begin
        state_wait = state;
        if (band_start_seen)
            state_wait = OPEN;
        else if (close)
            state_wait = DRAIN;
        else if (readout_start)
            state_wait = READOUT;
        state_ready = state_wait;
        if (!band_start_seen && !close && !readout_start && readout_last_offered)
            state_ready = IDLE;
        if (reset) begin
            state_wait = IDLE;
            state_ready = IDLE;
        end
    end

    wire band_done_wait = reset | (~band_start & band_done);
    wire band_done_ready = reset | (~band_start & (band_done | readout_last_offered));

    always @(posedge clk) begin
        state <= pix_ready ? state_ready : state_wait;
        band_done <= pix_ready ? band_done_ready : band_done_wait;
    end

    // band sequence
    always @(posedge clk) begin
        if (reset) begin
            band_start_seen <= 1'b0;
            link_was_up <= 1'b0;
            drain_age <= 2'd0;
            rx_reset_flag <= 1'b0;
            exposure_open <= 1'b0;
        end else begin
            band_start_seen <= band_start;
            link_was_up <= link_up;
            exposure_open <= exposure_open_next;
            if (state != DRAIN)
                drain_age <= 2'd0;
            else if (drain_age != 2'd3)
                drain_age <= drain_age + 2'd1;
            if (band_start_seen)
                rx_reset_flag <= 1'b0;
            else if (rx_event)
                rx_reset_flag <= 1'b1;
        end
    end

    // Counted events wait a cycle in registers, which keeps the counters off the queue pipeline's paths.
    reg        count_accepted;
    reg        count_drop_full;
    reg        count_drop_outside;
    reg        count_drop_index;
    reg        count_framing;
    reg        count_rx_reset;
    reg        count_job;
    reg        count_release;
    reg  [7:0] release_cycles;

    always @(posedge clk) begin
        if (reset) begin
            count_accepted <= 1'b0;
            count_drop_full <= 1'b0;
            count_drop_outside <= 1'b0;
            count_drop_index <= 1'b0;
            count_framing <= 1'b0;
            count_rx_reset <= 1'b0;
            count_job <= 1'b0;
            count_release <= 1'b0;
        end else begin
            count_accepted <= accepted;
            count_drop_full <= drop_full;
            count_drop_outside <= drop_outside;
            count_drop_index <= drop_index;
            count_framing <= framing_error;
            count_rx_reset <= rx_event;
            count_job <= job_done;
            count_release <= job_release & job_whole;
        end
    end

    always @(posedge clk) begin
        release_cycles <= job_cycles;
    end

    // counters
    tpf_event_counter #(.DIGITS(8), .SATURATE(0)) u_accepted (
        .clk         (clk),
        .reset       (reset),
        .count_event (count_accepted),
        .value       (accepted_count)
    );

    tpf_event_counter #(.DIGITS(4), .SATURATE(1)) u_drop_full (
        .clk         (clk),
        .reset       (reset),
        .count_event (count_drop_full),
        .value       (drop_full_count)
    );

    tpf_event_counter #(.DIGITS(4), .SATURATE(1)) u_drop_outside (
        .clk         (clk),
        .reset       (reset),
        .count_event (count_drop_outside),
        .value       (drop_outside_count)
    );

    tpf_event_counter #(.DIGITS(4), .SATURATE(1)) u_drop_index (
        .clk         (clk),
        .reset       (reset),
        .count_event (count_drop_index),
        .value       (drop_index_count)
    );

    tpf_event_counter #(.DIGITS(4), .SATURATE(1)) u_framing (
        .clk         (clk),
        .reset       (reset),
        .count_event (count_framing),
        .value       (framing_count)
    );

    tpf_event_counter #(.DIGITS(4), .SATURATE(1)) u_rx_resets (
        .clk         (clk),
        .reset       (reset),
        .count_event (count_rx_reset),
        .value       (rx_reset_count)
    );

    tpf_event_counter #(.DIGITS(4), .SATURATE(0)) u_jobs (
        .clk         (clk),
        .reset       (reset),
        .count_event (count_job),
        .value       (job_count)
    );

    always @(posedge clk) begin
        if (reset)
            batch_max <= 16'd0;
        else if (count_release && {8'd0, release_cycles} > batch_max)
            batch_max <= {8'd0, release_cycles};
    end

endmodule
