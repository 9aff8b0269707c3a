// One relay stage with a skid register, so in_ready comes straight from a flop
module tpf_top_relay_stage #(
    parameter WIDTH = 48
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

    reg             main_valid;
    reg [WIDTH-1:0] main_data;
    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;
    reg             ready;

    wire accept = in_valid & ready;
    wire main_free = ~main_valid | out_ready;

    // control
    always @(posedge clk) begin
        if (reset) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            ready <= 1'b0;
        end else if (main_free) begin
            main_valid <= skid_valid | accept;
            skid_valid <= 1'b0;
            ready <= 1'b1;
        end else begin
            skid_valid <= skid_valid | accept;
            ready <= ~(skid_valid | accept);
        end
    end

    // data
    always @(posedge clk) begin
        if (main_free) begin
            if (skid_valid) begin
                main_data <= skid_data;
            end else begin
                main_data <= in_data;
            end
        end
        if (accept & ~main_free) begin
            skid_data <= in_data;
        end
    end

    assign in_ready = ready;
    assign out_valid = main_valid;
    assign out_data = main_data;

endmodule
