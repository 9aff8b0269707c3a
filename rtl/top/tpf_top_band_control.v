// Band start handshake with the sensor sequencer.
// band_ready needs every lane idle, a free half and no start in the last two
// cycles. After a taken start it stays low until each lane's band_done has been
// seen low, so a second start cannot slip in while the lanes still look idle.
module tpf_top_band_control (
    input  wire       clk,
    input  wire       reset,

    input  wire       band_start,
    input  wire [4:0] band_index,
    output reg        band_ready,

    input  wire [7:0] lane_done,
    input  wire [1:0] half_free,

    output reg        take,
    output reg  [4:0] take_band
);

    reg [7:0] lane_pending;

    wire taken = band_start & band_ready;

    always @(posedge clk) begin
        if (reset) begin
            band_ready <= 1'b0;
            take <= 1'b0;
            lane_pending <= 8'd0;
        end else begin
            band_ready <= ~taken & ~take & (&lane_done) & ~(|lane_pending) & (|half_free);
            take <= taken;
            if (take) begin
                lane_pending <= 8'hFF;
            end else begin
                lane_pending <= lane_pending & lane_done;
            end
        end
    end

    always @(posedge clk) begin
        take_band <= band_index;
    end

endmodule
