// The band buffer has two halves of two 256x128 SRAMs, each free, filling, full or streaming.
// A taken band start makes the lowest free half filling with its band number, and
// the half is full at its 320th pair write. The oldest full half streams once no
// other half is streaming, in raster order through a four-entry queue in front of
// the res_* output register, and becomes free when its last beat is accepted.
module tpf_top_band_buffer (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_enable,

    input  wire         take,
    input  wire [4:0]   take_band,
    output reg          fill_half,
    output wire [1:0]   half_free,
    output reg  [4:0]   band0,
    output reg  [4:0]   band1,
    output reg  [7:0]   base0,
    output reg  [7:0]   base1,
    output wire [3:0]   half_state,
    output reg  [15:0]  bands,

    input  wire [3:0]   write_enable,
    input  wire [7:0]   write_address,
    input  wire [127:0] write_data,

    output reg  [63:0]  res_data,
    output reg          res_valid,
    input  wire         res_ready
);

    localparam FREE = 2'd0;
    localparam FILLING = 2'd1;
    localparam FULL = 2'd2;
    localparam STREAMING = 2'd3;

    reg [1:0] state0;
    reg [1:0] state1;
    reg [8:0] fill_count0;
    reg [8:0] fill_count1;
    reg       oldest;

    // stream position and read queue
    reg       stream_half;
    reg       issuing;
    reg [1:0] row;
    reg [2:0] lane;
    reg [4:0] column_in_lane;
    reg [2:0] outstanding;
    reg [2:0] queue_count;
    reg [1:0] queue_write;
    reg [1:0] queue_read;
    reg       res_last;

    wire written0 = write_enable[0] | write_enable[1];
    wire written1 = write_enable[2] | write_enable[3];
    wire take_half = (state0 != FREE);

    wire oldest_full = oldest ? (state1 == FULL) : (state0 == FULL);
    wire other_streaming = oldest ? (state0 == STREAMING) : (state1 == STREAMING);
    wire start = oldest_full & ~other_streaming;

    wire last_zone = (row == 2'd3) & (lane == 3'd7) & (column_in_lane == 5'd19);
    wire issue = issuing & (outstanding != 3'd4);
    reg  queue_any;
    reg  done;

    reg read_valid;
    reg read_upper;
    reg read_odd;
    reg read_last;
    reg data_valid;
    reg data_upper;
    reg data_odd;
    reg data_last;
    reg data_half;

    // half states
    always @(posedge clk) begin
        if (reset) begin
            state0 <= FREE;
            state1 <= FREE;
            fill_count0 <= 9'd0;
            fill_count1 <= 9'd0;
            oldest <= 1'b0;
            fill_half <= 1'b0;
            band0 <= 5'd0;
            band1 <= 5'd0;
            bands <= 16'd0;
        end else begin
            if (take) begin
                fill_half <= take_half;
                if (take_half) begin
                    state1 <= FILLING;
                    band1 <= take_band;
                    fill_count1 <= 9'd0;
                end else begin
                    state0 <= FILLING;
                    band0 <= take_band;
                    fill_count0 <= 9'd0;
                end
            end

            if (written0) begin
                fill_count0 <= fill_count0 + 9'd1;
                if (fill_count0 == 9'd319) begin
                    state0 <= FULL;
                end
            end
            if (written1) begin
                fill_count1 <= fill_count1 + 9'd1;
                if (fill_count1 == 9'd319) begin
                    state1 <= FULL;
                end
            end

            if (start) begin
                if (oldest) begin
                    state1 <= STREAMING;
                end else begin
                    state0 <= STREAMING;
                end
            end

            // the older band streams first
            if (done) begin
                bands <= bands + 16'd1;
                oldest <= ~stream_half;
                if (stream_half) begin
                    state1 <= FREE;
                end else begin
                    state0 <= FREE;
                end
            end else if (take) begin
                if (take_half ? (state0 == FREE) : (state1 == FREE)) begin
                    oldest <= take_half;
                end
            end
        end
    end

    always @(posedge clk) begin
        base0 <= {1'b0, band0, 2'd0} + {3'd0, band0};
        base1 <= {1'b0, band1, 2'd0} + {3'd0, band1};
    end

    // raster read addresses
    wire [8:0] lane_word = {lane, 5'd0} + {3'd0, lane, 3'd0};
    wire [4:0] row_word = {row, 3'd0} + {2'd0, row, 1'b0};
    wire [8:0] word = lane_word + {4'd0, row_word} + {5'd0, column_in_lane[4:1]};

    reg [3:0] read_enable;
    reg [7:0] read_address;

    always @(posedge clk) begin
        if (reset) begin
            stream_half <= 1'b0;
            issuing <= 1'b0;
            row <= 2'd0;
            lane <= 3'd0;
            column_in_lane <= 5'd0;
            read_enable <= 4'd0;
            read_valid <= 1'b0;
            data_valid <= 1'b0;
        end else begin
            if (start) begin
                stream_half <= oldest;
                issuing <= 1'b1;
                row <= 2'd0;
                lane <= 3'd0;
                column_in_lane <= 5'd0;
            end else if (issue) begin
                if (last_zone) begin
                    issuing <= 1'b0;
                end
                if (column_in_lane == 5'd19) begin
                    column_in_lane <= 5'd0;
                    if (lane == 3'd7) begin
                        lane <= 3'd0;
                        row <= row + 2'd1;
                    end else begin
                        lane <= lane + 3'd1;
                    end
                end else begin
                    column_in_lane <= column_in_lane + 5'd1;
                end
            end
            read_enable[0] <= issue & ~stream_half & ~word[8];
            read_enable[1] <= issue & ~stream_half & word[8];
            read_enable[2] <= issue & stream_half & ~word[8];
            read_enable[3] <= issue & stream_half & word[8];
            read_valid <= issue;
            data_valid <= read_valid;
        end
    end

    always @(posedge clk) begin
        read_address <= word[7:0];
        read_upper <= word[8];
        read_odd <= column_in_lane[0];
        read_last <= last_zone;
        data_upper <= read_upper;
        data_odd <= read_odd;
        data_last <= read_last;
        data_half <= stream_half;
    end

    // SRAMs
    wire [4*128-1:0] read_data;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_sram
            tpf_sram_256x128 u_sram (
                .clk        (clk),
                .enable     (write_enable[g] | read_enable[g]),
                .write      (write_enable[g]),
                .address    (write_enable[g] ? write_address : read_address),
                .write_data (write_data),
                .read_data  (read_data[g*128 +: 128])
            );
        end
    endgenerate

    wire [127:0] half_word = read_data[{data_half, data_upper}*128 +: 128];
    wire [63:0]  beat = data_odd ? half_word[127:64] : half_word[63:0];

    // read queue
    wire [4*65-1:0] queue;

    generate
        for (g = 0; g < 4; g = g + 1) begin : g_queue
            wire       entry_clock;
            reg [64:0] entry;

            tpf_clock_gate u_gate (
                .clk         (clk),
                .enable      (data_valid & (queue_write == g)),
                .test_enable (scan_enable),
                .clk_gated   (entry_clock)
            );

            always @(posedge entry_clock) begin
                entry <= {data_last, beat};
            end

            assign queue[g*65 +: 65] = entry;
        end
    endgenerate

    wire [64:0] head = queue[queue_read*65 +: 65];

    // Every register that res_ready steers gets both its next states from registers alone, and res_ready only
    // selects between them in front of the register. The port's budget then covers one select, and its setup
    // and hold windows no longer share the queue's adders.
    wire [2:0] outstanding_held = outstanding + {2'd0, issue};
    wire [2:0] outstanding_popped = outstanding_held - 3'd1;
    wire [2:0] queue_count_held = queue_count + {2'd0, data_valid};
    wire [2:0] queue_count_popped = queue_count_held - 3'd1;
    wire [1:0] queue_read_next = queue_read + 2'd1;

    // next states with res_ready high
    wire       pop_ready = queue_any;
    wire [2:0] outstanding_ready = reset ? 3'd0 : (pop_ready ? outstanding_popped : outstanding_held);
    wire [2:0] queue_count_ready = reset ? 3'd0 : (pop_ready ? queue_count_popped : queue_count_held);
    wire       queue_any_ready = ~reset & (pop_ready ? (queue_count_popped != 3'd0) : (queue_count_held != 3'd0));
    wire [1:0] queue_read_ready = reset ? 2'd0 : (pop_ready ? queue_read_next : queue_read);
    wire       res_valid_ready = ~reset & queue_any;
    wire       res_last_ready = ~reset & head[64];
    wire       done_ready = ~reset & res_valid & res_last;
    wire [63:0] res_data_ready = head[63:0];

    // next states with res_ready low
    wire       pop_wait = queue_any & ~res_valid;
    wire [2:0] outstanding_wait = reset ? 3'd0 : (pop_wait ? outstanding_popped : outstanding_held);
    wire [2:0] queue_count_wait = reset ? 3'd0 : (pop_wait ? queue_count_popped : queue_count_held);
    wire       queue_any_wait = ~reset & (pop_wait ? (queue_count_popped != 3'd0) : (queue_count_held != 3'd0));
    wire [1:0] queue_read_wait = reset ? 2'd0 : (pop_wait ? queue_read_next : queue_read);
    wire       res_valid_wait = ~reset & (res_valid | queue_any);
    wire       res_last_wait = ~reset & (res_valid ? res_last : head[64]);
    wire [63:0] res_data_wait = res_valid ? res_data : head[63:0];

    always @(posedge clk) begin
        outstanding <= res_ready ? outstanding_ready : outstanding_wait;
        queue_count <= res_ready ? queue_count_ready : queue_count_wait;
        queue_any <= res_ready ? queue_any_ready : queue_any_wait;
        queue_read <= res_ready ? queue_read_ready : queue_read_wait;
        res_valid <= res_ready ? res_valid_ready : res_valid_wait;
        res_last <= res_ready ? res_last_ready : res_last_wait;
        done <= res_ready & done_ready;
        res_data <= res_ready ? res_data_ready : res_data_wait;
    end

    always @(posedge clk) begin
        if (reset) begin
            queue_write <= 2'd0;
        end else if (data_valid) begin
            queue_write <= queue_write + 2'd1;
        end
    end

    assign half_free = {state1 == FREE, state0 == FREE};
    assign half_state = {state1, state0};

endmodule
