// Append queues of the 80 pixels. An accepted timestamp shifts into its pixel's staging word, and every
// fourth one goes with the three staged ones as a whole word into bank p mod 3 at word (p div 3) x 8 + w,
// two cycles later. Counts are flops per pixel and include timestamps dispatched but not yet read by an
// engine. A queue write always wins its bank, then the first read of a dispatch, then engine reads.
module tpf_queue_manager #(
    parameter ENGINES = 3
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 scan_enable,
    input  wire                 band_open,
    input  wire                 exposure_open,

    // words from the link
    input  wire                 word_valid,
    input  wire                 word_framing,
    input  wire [22:0]          word,
    input  wire                 word_photon,
    input  wire [7:0]           word_pixel_high,
    input  wire [15:0]          word_pixel_low,

    // counter strobes
    output wire                 accepted,
    output wire                 drop_full,
    output reg                  drop_outside,
    output reg                  drop_index,
    output reg                  framing_error,

    // pixel state for the scheduler
    output wire [80*6-1:0]      pixel_count,
    output wire [79:0]          pixel_head,

    // partial word written at a final dispatch
    input  wire                 flush_valid,
    input  wire [6:0]           flush_pixel,
    input  wire [4:0]           flush_row,
    input  wire [1:0]           flush_bank,
    input  wire [2:0]           flush_word,

    // timestamps taken by an engine
    input  wire                 dequeue_valid,
    input  wire [6:0]           dequeue_pixel,
    input  wire                 dequeue_whole,

    // first word of a dispatched job
    input  wire                 first_read,
    input  wire [2:0]           first_read_bank,
    input  wire [7:0]           first_read_address,
    output wire                 first_read_grant,
    output wire [2:0]           bank_write,

    // engine reads
    input  wire [ENGINES-1:0]   read_request,
    input  wire [3*ENGINES-1:0] read_bank,
    input  wire [8*ENGINES-1:0] read_address,
    output reg  [ENGINES-1:0]   read_grant,
    output wire [3*64-1:0]      bank_data
);

    // decode
    wire [6:0]  pixel = word[22:16];
    wire        in_range = ~(word_pixel_high[7] | word_pixel_high[6] | word_pixel_high[5]);
    wire        hit = word_photon & exposure_open & in_range;

    reg  [5:0]  count [0:79];
    reg  [79:0] head;
    wire [80*48-1:0] staging;

    wire [79:0] hit_pixel;
    reg  [79:0] dequeue_whole_hit;
    reg  [79:0] dequeue_rest_hit;
    wire [79:0] stage_enable;
    wire [80*5-1:0] row_of;
    wire [80*2-1:0] bank_of;
    reg  [5:0]  selected_count;
    reg         selected_head;
    reg  [4:0]  pixel_row;
    reg  [1:0]  pixel_bank;
    integer     i;

    always @(*) begin
        selected_count = 6'd0;
        selected_head = 1'b0;
        pixel_row = 5'd0;
        pixel_bank = 2'd0;
        for (i = 0; i < 80; i = i + 1) begin
            selected_count = selected_count | ({6{hit_pixel[i]}} & count[i]);
            selected_head = selected_head | (hit_pixel[i] & head[i]);
            pixel_row = pixel_row | ({5{hit_pixel[i]}} & row_of[5*i +: 5]);
            pixel_bank = pixel_bank | ({2{hit_pixel[i]}} & bank_of[2*i +: 2]);
        end
    end

    // per pixel count, head and staging word
    genvar p;
    generate
        for (p = 0; p < 80; p = p + 1) begin : g_pixel
            localparam integer ROW = p / 3;
            localparam integer BANK = p % 3;

            wire       take = hit_pixel[p] & ~count[p][5];
            wire       stage_clk;
            reg [47:0] stage_word;

            assign row_of[5*p +: 5] = ROW[4:0];
            assign bank_of[2*p +: 2] = BANK[1:0];
            assign hit_pixel[p] = word_pixel_high[p / 16] & word_pixel_low[p % 16];
            assign stage_enable[p] = take & (count[p][1:0] != 2'd3);

            // A job takes 16 timestamps, or at the end of an exposure all that are left. The count is kept as
            // sixteens and a remainder, so the late take only steps a 4-bit remainder and carries into 2 bits.
            wire [1:0] sixteens = count[p][5:4];
            wire [3:0] remainder = count[p][3:0];
            wire       take_whole = dequeue_whole_hit[p] & (sixteens != 2'd0);
            wire       take_all = dequeue_rest_hit[p] | (dequeue_whole_hit[p] & (sixteens == 2'd0));
            wire       carry = take & (remainder == 4'd15);
            wire [3:0] remainder_plus = remainder + 4'd1;
            reg  [5:0] count_next;

            always @(*) begin
                if (take_all)
                    count_next = {5'd0, take};
                else
                    count_next = {sixteens + {1'b0, carry} - {1'b0, take_whole}, take ? remainder_plus : remainder};
            end

            always @(posedge clk) begin
                if (reset | band_open) begin
                    count[p] <= 6'd0;
                    head[p] <= 1'b0;
                end else begin
                    count[p] <= count_next;
                    head[p] <= head[p] ^ dequeue_whole_hit[p];
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    dequeue_whole_hit[p] <= 1'b0;
                    dequeue_rest_hit[p] <= 1'b0;
                end else begin
                    dequeue_whole_hit[p] <= dequeue_valid & dequeue_whole & (dequeue_pixel == p);
                    dequeue_rest_hit[p] <= dequeue_valid & ~dequeue_whole & (dequeue_pixel == p);
                end
            end

            tpf_clock_gate u_stage_gate (
                .clk         (clk),
                .enable      (stage_enable[p]),
                .test_enable (scan_enable),
                .clk_gated   (stage_clk)
            );

            // The fourth timestamp of a word leaves the staging word as it is, so the write stage can still
            // read the three older ones in the following cycle.
            always @(posedge stage_clk) begin
                stage_word <= {word[15:0], stage_word[47:16]};
            end

            assign staging[48*p +: 48] = stage_word;
            assign pixel_count[6*p +: 6] = count[p];
            assign pixel_head[p] = head[p];
        end
    endgenerate

    // first write stage
    reg         stage1_hit;
    reg         stage1_flush;
    reg         stage1_full;
    reg  [1:0]  stage1_slot;
    reg  [6:0]  stage1_pixel;
    reg  [4:0]  stage1_row;
    reg  [1:0]  stage1_bank;
    reg  [2:0]  stage1_word;
    reg  [15:0] stage1_time;

    always @(posedge clk) begin
        if (reset) begin
            stage1_hit <= 1'b0;
            stage1_flush <= 1'b0;
            drop_outside <= 1'b0;
            drop_index <= 1'b0;
            framing_error <= 1'b0;
        end else begin
            stage1_hit <= hit;
            stage1_flush <= flush_valid;
            drop_outside <= word_photon & ~exposure_open;
            drop_index <= word_photon & exposure_open & ~in_range;
            framing_error <= word_valid & word_framing;
        end
    end

    always @(posedge clk) begin
        stage1_full <= selected_count[5];
        stage1_slot <= selected_count[1:0];
        stage1_time <= word[15:0];
        if (flush_valid) begin
            stage1_pixel <= flush_pixel;
            stage1_row <= flush_row;
            stage1_bank <= flush_bank;
            stage1_word <= flush_word;
        end else begin
            stage1_pixel <= pixel;
            stage1_row <= pixel_row;
            stage1_bank <= pixel_bank;
            stage1_word <= {selected_head ^ selected_count[4], selected_count[3:2]};
        end
    end

    assign accepted = stage1_hit & ~stage1_full;
    assign drop_full = stage1_hit & stage1_full;

    wire        stage1_write = (accepted & (stage1_slot == 2'd3)) | stage1_flush;
    reg  [47:0] staged_word;

    always @(*) begin
        staged_word = 48'd0;
        for (i = 0; i < 80; i = i + 1)
            staged_word = staged_word | ({48{stage1_pixel == i[6:0]}} & staging[48*i +: 48]);
    end

    // Bank commands are chosen a cycle ahead and held in registers at the SRAM pins: the queue write first, then
    // the first word of a job being dispatched, then engine reads, lowest engine first.
    reg  [63:0] write_data;
    wire [3*ENGINES-1:0] bank_grant;
    wire [2:0]  first_read_taken;

    always @(posedge clk) begin
        write_data <= {stage1_time, staged_word};
    end

    genvar b;
    generate
        for (b = 0; b < 3; b = b + 1) begin : g_bank
            wire              write_here = stage1_write & (stage1_bank == b);
            wire              first_here = first_read & first_read_bank[b];
            reg [ENGINES-1:0] grant;
            reg               read_taken;
            reg [7:0]         read_choice;
            reg               enable;
            reg               write;
            reg [7:0]         address;
            integer           e;

            always @(*) begin
                grant = {ENGINES{1'b0}};
                read_taken = write_here | first_here;
                read_choice = first_read_address;
                for (e = 0; e < ENGINES; e = e + 1) begin
                    if (!read_taken && read_request[e] && read_bank[3*e + b]) begin
                        grant[e] = 1'b1;
                        read_choice = read_address[8*e +: 8];
                        read_taken = 1'b1;
                    end
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    enable <= 1'b0;
                    write <= 1'b0;
                end else begin
                    enable <= read_taken;
                    write <= write_here;
                end
            end

            always @(posedge clk) begin
                address <= write_here ? {stage1_row, stage1_word} : read_choice;
            end

            assign bank_grant[ENGINES*b +: ENGINES] = grant;
            assign bank_write[b] = write_here;
            assign first_read_taken[b] = first_here & ~write_here;

            tpf_sram_256x64 u_queue_sram (
                .clk        (clk),
                .enable     (enable),
                .write      (write),
                .address    (address),
                .write_data (write_data),
                .read_data  (bank_data[64*b +: 64])
            );
        end
    endgenerate

    assign first_read_grant = |first_read_taken;

    always @(*) begin
        read_grant = bank_grant[0 +: ENGINES] | bank_grant[ENGINES +: ENGINES] | bank_grant[2*ENGINES +: ENGINES];
    end

endmodule
