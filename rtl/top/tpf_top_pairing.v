// Pairs the results of pixels 2k and 2k+1 of a lane into one band buffer word.
// The even result waits in its lane's hold register; the odd one completes the
// 128-bit word {odd, even}, written to word lane x 40 + k of the result's half.
// Both results are formatted here with their column, row and band.
module tpf_top_pairing (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_enable,
    input  wire [4:0]   band0,
    input  wire [4:0]   band1,

    input  wire         in_valid,
    input  wire         in_half,
    input  wire [2:0]   in_lane,
    input  wire [6:0]   in_pixel,
    input  wire [47:0]  in_result,

    // write port of the band buffer, one SRAM of four (half x 2 + upper)
    output reg  [3:0]   write_enable,
    output reg  [7:0]   write_address,
    output wire [127:0] write_data
);

    wire odd = in_pixel[0];
    wire store = in_valid & ~odd;
    wire pair = in_valid & odd;

    // even results
    wire [8*48-1:0] hold;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_lane
            wire       hold_clock;
            reg [47:0] hold_result;

            tpf_clock_gate u_gate (
                .clk         (clk),
                .enable      (store & (in_lane == g)),
                .test_enable (scan_enable),
                .clk_gated   (hold_clock)
            );

            always @(posedge hold_clock) begin
                hold_result <= in_result;
            end

            assign hold[g*48 +: 48] = hold_result;
        end
    endgenerate

    reg [47:0] even_result;
    integer n;

    always @(*) begin
        even_result = 48'd0;
        for (n = 0; n < 8; n = n + 1) begin
            even_result = even_result | (hold[n*48 +: 48] & {48{in_lane == n[2:0]}});
        end
    end

    // zone position of the odd pixel
    reg [1:0] row;

    always @(*) begin
        if (in_pixel >= 7'd60) begin
            row = 2'd3;
        end else if (in_pixel >= 7'd40) begin
            row = 2'd2;
        end else if (in_pixel >= 7'd20) begin
            row = 2'd1;
        end else begin
            row = 2'd0;
        end
    end

    wire [4:0] row_start = {row[0], 4'd0} + {1'b0, row, 2'd0};
    wire [4:0] column_in_lane = in_pixel[4:0] - row_start;
    wire [7:0] column = {1'b0, in_lane, 4'd0} + {3'd0, in_lane, 2'd0} + {3'd0, column_in_lane};
    wire [8:0] word = {in_lane, 5'd0} + {3'd0, in_lane, 3'd0} + {3'd0, in_pixel[6:1]};
    wire [4:0] band = in_half ? band1 : band0;
    wire       first = (in_lane == 3'd0) & (in_pixel[6:1] == 6'd0);

    // pair word
    wire       data_clock;
    reg [63:0] odd_word;
    reg [63:0] even_word;

    tpf_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (pair),
        .test_enable (scan_enable),
        .clk_gated   (data_clock)
    );

    always @(posedge data_clock) begin
        odd_word <= {1'b0, band, row, column, in_result};
        even_word <= {first, band, row, column - 8'd1, even_result};
        write_address <= word[7:0];
    end

    always @(posedge clk) begin
        if (reset) begin
            write_enable <= 4'd0;
        end else begin
            write_enable[0] <= pair & ~in_half & ~word[8];
            write_enable[1] <= pair & ~in_half & word[8];
            write_enable[2] <= pair & in_half & ~word[8];
            write_enable[3] <= pair & in_half & word[8];
        end
    end

    assign write_data = {odd_word, even_word};

endmodule
