// Chain of relay stages between a lane and the arbiter
module tpf_top_relay #(
    parameter WIDTH = 48,
    parameter STAGES = 2
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output wire             in_ready,
    output wire             out_valid,
    output wire [WIDTH-1:0] out_data,
    input  wire             out_ready
);

    wire [STAGES:0]           valid;
    wire [STAGES:0]           ready;
    wire [(STAGES+1)*WIDTH-1:0] data;

    assign valid[0] = in_valid;
    assign data[WIDTH-1:0] = in_data;
    assign in_ready = ready[0];

    genvar s;
    generate
        for (s = 0; s < STAGES; s = s + 1) begin : g_stage
            tpf_top_relay_stage #(
                .WIDTH (WIDTH)
            ) u_stage (
                .clk       (clk),
                .reset     (reset),
                .in_valid  (valid[s]),
                .in_data   (data[s*WIDTH +: WIDTH]),
                .in_ready  (ready[s]),
                .out_valid (valid[s+1]),
                .out_data  (data[(s+1)*WIDTH +: WIDTH]),
                .out_ready (ready[s+1])
            );
        end
    endgenerate

    assign out_valid = valid[STAGES];
    assign out_data = data[STAGES*WIDTH +: WIDTH];
    assign ready[STAGES] = out_ready;

endmodule
