// Event counter built of 4-bit digits, each with a registered all-ones flag, so no carry runs across a digit
module tpf_event_counter #(
    parameter DIGITS = 4,
    parameter SATURATE = 1
) (
    input  wire               clk,
    input  wire               reset,
    input  wire               count_event,
    output wire [4*DIGITS-1:0] value
);

    reg  [4*DIGITS-1:0] digits;
    reg  [DIGITS-1:0]   digit_full;

    wire at_limit = (SATURATE != 0) & (&digit_full);
    wire step = count_event & ~at_limit;

    genvar k;
    generate
        for (k = 0; k < DIGITS; k = k + 1) begin : g_digit
            wire carry;

            if (k == 0) begin : g_first
                assign carry = step;
            end else begin : g_rest
                assign carry = step & (&digit_full[k-1:0]);
            end

            always @(posedge clk) begin
                if (reset) begin
                    digits[4*k +: 4] <= 4'd0;
                    digit_full[k] <= 1'b0;
                end else if (carry) begin
                    digits[4*k +: 4] <= digits[4*k +: 4] + 4'd1;
                    digit_full[k] <= digits[4*k +: 4] == 4'hE;
                end
            end
        end
    endgenerate

    assign value = digits;

endmodule
