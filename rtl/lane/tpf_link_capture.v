// DDR capture of the link and assembly of 24-bit words
module tpf_link_capture (
    input  wire        rx_clk,
    input  wire [11:0] rx_data,
    input  wire        rx_valid,
    output wire        word_valid,
    output wire [24:0] word
);

    reg [11:0] high_data;
    reg        high_valid;
    reg [11:0] low_data;
    reg        low_valid;

    // rising edge half
    always @(posedge rx_clk) begin
        high_data <= rx_data;
        high_valid <= rx_valid;
    end

    // falling edge half
    always @(negedge rx_clk) begin
        low_data <= rx_data;
        low_valid <= rx_valid;
    end

    // A word with only one valid half is passed on with bit 24 set, to be counted as a framing error.
    assign word_valid = high_valid | low_valid;
    assign word = {high_valid ^ low_valid, high_data, low_data};

endmodule
