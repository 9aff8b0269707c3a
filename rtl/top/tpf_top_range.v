// Range scaling: clamp peak minus offset at zero, then multiply by SCALE (8.8) and round to nearest.
// Latency is three cycles; an empty result gets range 0.
module tpf_top_range #(
    parameter PAYLOAD = 48
) (
    input  wire               clk,
    input  wire               reset,
    input  wire [15:0]        scale,
    input  wire               in_valid,
    input  wire [15:0]        in_peak,
    input  wire [15:0]        in_offset,
    input  wire               in_empty,
    input  wire [PAYLOAD-1:0] in_payload,
    output wire               out_valid,
    output wire [23:0]        out_range,
    output wire [PAYLOAD-1:0] out_payload
);

    // clamped difference
    wire [16:0] difference = {1'b0, in_peak} - {1'b0, in_offset};

    reg [15:0] distance;

    always @(posedge clk) begin
        if (difference[16] | in_empty) begin
            distance <= 16'd0;
        end else begin
            distance <= difference[15:0];
        end
    end

    tpf_top_multiplier u_multiplier (
        .clk          (clk),
        .a            (distance),
        .b            (scale),
        .product_high (out_range)
    );

    tpf_top_pipe #(
        .WIDTH  (1),
        .STAGES (3)
    ) u_valid (
        .clk      (clk),
        .reset    (reset),
        .in_data  (in_valid),
        .out_data (out_valid)
    );

    reg [PAYLOAD-1:0] payload_1;
    reg [PAYLOAD-1:0] payload_2;
    reg [PAYLOAD-1:0] payload_3;

    always @(posedge clk) begin
        payload_1 <= in_payload;
        payload_2 <= payload_1;
        payload_3 <= payload_2;
    end

    assign out_payload = payload_3;

endmodule
