// Result read-out: reads the tracker for pixels 0 to 79 in order, up to four reads ahead of the port, and
// sends one 47-bit result per pixel. A pixel still fresh sends an empty result. The output register has a
// skid register beside it, so pix_ready never steers the reads. Each register that pix_ready steers has both
// next states formed from registers, and pix_ready only selects between them.
module tpf_readout (
    input  wire        clk,
    input  wire        reset,
    input  wire        start,
    input  wire        rx_reset_flag,
    input  wire [79:0] fresh_flags,
    output wire        read_request,
    output wire [6:0]  read_pixel,
    input  wire        read_grant,
    input  wire [31:0] tracker_value,
    input  wire [5:0]  tracker_count,
    output reg         pix_valid,
    output reg  [46:0] pix_data,
    input  wire        pix_ready,
    output reg         active,
    output wire        last_offered
);

    reg  [6:0]  issue_pixel;
    reg         issue_done;
    reg  [2:0]  credits;
    reg  [79:0] fresh_order;
    reg  [6:0]  sent;
    reg         stage1_valid;
    reg         stage2_valid;
    reg  [6:0]  stage1_pixel;
    reg  [6:0]  stage2_pixel;
    reg         stage1_fresh;
    reg         stage2_fresh;
    reg  [46:0] queue [0:3];
    reg  [1:0]  queue_write;
    reg  [1:0]  queue_read;
    reg  [2:0]  queued;
    reg         skid_valid;
    reg  [46:0] skid_data;

    wire        pop = (queued != 3'd0) & ~skid_valid;
    wire        push = stage2_valid;
    wire        issue = read_request & read_grant;

    // A credit stands for a free place in the queue and the skid register.
    assign read_request = active & ~issue_done & (credits != 3'd0);
    assign read_pixel = issue_pixel;

    // read pipeline
    always @(posedge clk) begin
        if (reset) begin
            issue_pixel <= 7'd0;
            issue_done <= 1'b0;
            credits <= 3'd4;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            if (start) begin
                issue_pixel <= 7'd0;
                issue_done <= 1'b0;
            end else if (issue) begin
                issue_pixel <= issue_pixel + 7'd1;
                issue_done <= issue_pixel == 7'd79;
            end
            if (start)
                credits <= 3'd4;
            else
                credits <= credits - {2'd0, issue} + {2'd0, pop};
            stage1_valid <= issue;
            stage2_valid <= stage1_valid;
        end
    end

    // Fresh flags are stable during the read-out, so a copy is shifted along with the pixel index.
    always @(posedge clk) begin
        if (start)
            fresh_order <= fresh_flags;
        else if (issue)
            fresh_order <= {1'b0, fresh_order[79:1]};
    end

    always @(posedge clk) begin
        stage1_pixel <= issue_pixel;
        stage2_pixel <= stage1_pixel;
        stage1_fresh <= fresh_order[0];
        stage2_fresh <= stage1_fresh;
    end

    // The 80th result is on the port, and the read-out ends when it is taken.
    assign last_offered = active & pix_valid & (sent == 7'd79);

    wire       active_wait = ~reset & (start | active);
    wire       active_ready = ~reset & (start | (active & ~last_offered));
    wire [6:0] sent_wait = (reset | start) ? 7'd0 : sent;
    wire [6:0] sent_ready = (reset | start) ? 7'd0 : sent + {6'd0, pix_valid};

    always @(posedge clk) begin
        active <= pix_ready ? active_ready : active_wait;
        sent <= pix_ready ? sent_ready : sent_wait;
    end

    // result queue
    wire [46:0] result = stage2_fresh ? {stage2_pixel, rx_reset_flag, 1'b1, 38'd0}
                                      : {stage2_pixel, rx_reset_flag, 1'b0, tracker_count,
                                         tracker_value[15:0], tracker_value[31:16]};
    wire [46:0] queue_head = queue[queue_read];

    always @(posedge clk) begin
        if (reset | start) begin
            queue_write <= 2'd0;
            queue_read <= 2'd0;
            queued <= 3'd0;
        end else begin
            if (push)
                queue_write <= queue_write + 2'd1;
            if (pop)
                queue_read <= queue_read + 2'd1;
            queued <= queued + {2'd0, push} - {2'd0, pop};
        end
    end

    always @(posedge clk) begin
        if (push)
            queue[queue_write] <= result;
    end

    // output and skid registers
    wire [46:0] next_out = skid_valid ? skid_data : queue_head;
    wire        pix_valid_ready = ~reset & (skid_valid | pop);
    wire        pix_valid_wait = ~reset & (pix_valid | skid_valid | pop);
    wire        skid_valid_wait = ~reset & pix_valid & (skid_valid | pop);
    wire [46:0] pix_data_wait = pix_valid ? pix_data : next_out;
    wire [46:0] skid_data_wait = (pix_valid & pop) ? queue_head : skid_data;

    always @(posedge clk) begin
        pix_valid <= pix_ready ? pix_valid_ready : pix_valid_wait;
        skid_valid <= ~pix_ready & skid_valid_wait;
        pix_data <= pix_ready ? next_out : pix_data_wait;
        skid_data <= pix_ready ? skid_data : skid_data_wait;
    end

endmodule
