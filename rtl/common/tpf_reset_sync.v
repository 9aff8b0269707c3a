// Reset synchronizer, asynchronous assertion and synchronous release
module tpf_reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    output wire reset_out
);

    reg stage1_n;
    reg stage2_n;

    always @(posedge clk or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stage1_n <= 1'b0;
            stage2_n <= 1'b0;
        end else begin
            stage1_n <= 1'b1;
            stage2_n <= stage1_n;
        end
    end

    assign reset_out = ~stage2_n;

endmodule
