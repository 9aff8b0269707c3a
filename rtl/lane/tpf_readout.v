// Result read-out: reads the tracker for pixels 0 to 79 in order, up to four reads ahead of the port, and
// sends one 47-bit result per pixel. A pixel still fresh sends an empty result. The output register has a
// skid register beside it, so pix_ready steers only these two and never the reads.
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
    output wire        finished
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

    wire        transfer = pix_valid & pix_ready;
    wire        output_free = ~pix_valid | pix_ready;
    wire        pop = (queued != 3'd0) & ~skid_valid;
    wire        push = stage2_valid;
    wire        issue = read_request & read_grant;

    // A credit stands for a free place in the queue and the skid register.
    assign read_request = active & ~issue_done & (credits != 3'd0);
    assign read_pixel = issue_pixel;

    // read pipeline
    always @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
            issue_pixel <= 7'd0;
            issue_done <= 1'b0;
            credits <= 3'd4;
            sent <= 7'd0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end else begin
            if (start)
                active <= 1'b1;
            else if (finished)
                active <= 1'b0;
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
            if (start)
                sent <= 7'd0;
            else if (transfer)
                sent <= sent + 7'd1;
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

    assign finished = active & transfer & (sent == 7'd79);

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
    always @(posedge clk) begin
        if (reset) begin
            pix_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (output_free) begin
            pix_valid <= skid_valid | pop;
            skid_valid <= 1'b0;
        end else if (pop) begin
            skid_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (output_free)
            pix_data <= skid_valid ? skid_data : queue_head;
        if (!output_free && pop)
            skid_data <= queue_head;
    end

endmodule
