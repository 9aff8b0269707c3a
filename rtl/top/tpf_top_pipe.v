// Plain register delay line with synchronous reset
module tpf_top_pipe #(
    parameter WIDTH = 1,
    parameter STAGES = 1
) (
    input  wire             clk,
    input  wire             reset,
    input  wire [WIDTH-1:0] in_data,
    output wire [WIDTH-1:0] out_data
);

    wire [(STAGES+1)*WIDTH-1:0] chain;

    assign chain[WIDTH-1:0] = in_data;

    genvar s;
    generate
        for (s = 0; s < STAGES; s = s + 1) begin : g_stage
            reg [WIDTH-1:0] stage;

            always @(posedge clk) begin
                if (reset) begin
                    stage <= {WIDTH{1'b0}};
                end else begin
                    stage <= chain[s*WIDTH +: WIDTH];
                end
            end

            assign chain[(s+1)*WIDTH +: WIDTH] = stage;
        end
    endgenerate

    assign out_data = chain[STAGES*WIDTH +: WIDTH];

endmodule
