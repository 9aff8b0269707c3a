// Two-stage 16 x 16 unsigned multiplier giving product bits 31:8, rounded to nearest with halves up.
// The first stage registers the four 8 x 8 partial products, the second adds them.
module tpf_top_multiplier (
    input  wire        clk,
    input  wire [15:0] a,
    input  wire [15:0] b,
    output reg  [23:0] product_high
);

    reg [15:0] low_low;
    reg [15:0] low_high;
    reg [15:0] high_low;
    reg [15:0] high_high;

    always @(posedge clk) begin
        low_low <= a[7:0] * b[7:0];
        low_high <= a[7:0] * b[15:8];
        high_low <= a[15:8] * b[7:0];
        high_high <= a[15:8] * b[15:8];
    end

    // Adding 128 before the shift carries into bit 8 exactly when bit 7 of the product is set, and bits 7:0 of
    // the product come from low_low alone.
    wire [23:0] outer = {high_high, low_low[15:8]};
    wire [23:0] sum = outer + {8'd0, low_high} + {8'd0, high_low} + {23'd0, low_low[7]};

    always @(posedge clk) begin
        product_high <= sum;
    end

endmodule
