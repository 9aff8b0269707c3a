// Round-robin arbiter over the eight lane relays.
// Each cycle it grants the first requesting lane after the one granted last and
// registers that lane's result. While block is high nothing is granted, which
// leaves a bubble in the result pipeline for a calibration write.
module tpf_top_arbiter #(
    parameter WIDTH = 48
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               block,
    input  wire [7:0]         in_valid,
    input  wire [8*WIDTH-1:0] in_data,
    output wire [7:0]         in_ready,
    output reg                out_valid,
    output reg  [2:0]         out_lane,
    output reg  [WIDTH-1:0]   out_data
);

    // lanes after the last grant
    reg [7:0] after_last;

    wire [7:0] request = in_valid & {8{~block}};
    wire [7:0] request_after = request & after_last;
    wire [7:0] candidates = (|request_after) ? request_after : request;
    wire [7:0] grant = candidates & (~candidates + 8'd1);

    reg [2:0]       grant_index;
    reg [WIDTH-1:0] grant_data;
    integer n;

    always @(*) begin
        grant_index = 3'd0;
        grant_data = {WIDTH{1'b0}};
        for (n = 0; n < 8; n = n + 1) begin
            if (grant[n]) begin
                grant_index = grant_index | n[2:0];
            end
            grant_data = grant_data | (in_data[n*WIDTH +: WIDTH] & {WIDTH{grant[n]}});
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            after_last <= 8'hFF;
            out_valid <= 1'b0;
        end else begin
            if (|request) begin
                after_last <= ~((grant << 1) - 8'd1);
            end
            out_valid <= |request;
        end
    end

    always @(posedge clk) begin
        out_lane <= grant_index;
        out_data <= grant_data;
    end

    assign in_ready = grant;

endmodule
