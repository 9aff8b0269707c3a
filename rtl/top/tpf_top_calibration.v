// Offset calibration lookup on five 256x256 SRAMs.
// A result reads word (band of its half) x 40 + lane x 5 + pixel / 16 and takes
// the 16-bit offset of its pixel from that word, three cycles after it enters.
// A committed ring write shares the same single port: write_request blocks the
// arbiter for one cycle and the write takes the empty slot that follows.
module tpf_top_calibration #(
    parameter PAYLOAD = 48
) (
    input  wire               clk,
    input  wire               reset,

    // base word over 8 of each half (band x 5)
    input  wire [7:0]         base0,
    input  wire [7:0]         base1,

    input  wire               in_valid,
    input  wire               in_half,
    input  wire [2:0]         in_lane,
    input  wire [6:0]         in_pixel,
    input  wire [PAYLOAD-1:0] in_payload,

    input  wire               write_request,
    input  wire [10:0]        write_address,
    input  wire [255:0]       write_data,
    output wire               block,

    output reg                out_valid,
    output reg  [15:0]        out_offset,
    output reg  [PAYLOAD-1:0] out_payload
);

    // word address of the result
    wire [7:0]  base = in_half ? base1 : base0;
    wire [5:0]  in_lane_word = {1'b0, in_lane, 2'b00} + {3'b000, in_lane} + {3'b000, in_pixel[6:4]};
    wire [10:0] word = {base, 3'd0} + {5'd0, in_lane_word};

    reg write_slot;

    // port registers
    reg [4:0]  port_enable;
    reg        port_write;
    reg [7:0]  port_address;

    reg               read_valid;
    reg [4:0]         read_select;
    reg [3:0]         read_index;
    reg [PAYLOAD-1:0] read_payload;

    reg               data_valid;
    reg [79:0]        data_pick;
    reg [PAYLOAD-1:0] data_payload;

    integer s;
    integer k;

    always @(posedge clk) begin
        if (reset) begin
            write_slot <= 1'b0;
            port_enable <= 5'd0;
            port_write <= 1'b0;
            read_valid <= 1'b0;
            data_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            write_slot <= write_request;
            for (s = 0; s < 5; s = s + 1) begin
                if (write_slot) begin
                    port_enable[s] <= (write_address[10:8] == s[2:0]);
                end else begin
                    port_enable[s] <= in_valid & (word[10:8] == s[2:0]);
                end
            end
            port_write <= write_slot;
            read_valid <= in_valid & ~write_slot;
            data_valid <= read_valid;
            out_valid <= data_valid;
        end
    end

    always @(posedge clk) begin
        if (write_slot) begin
            port_address <= write_address[7:0];
        end else begin
            port_address <= word[7:0];
        end
        for (s = 0; s < 5; s = s + 1) begin
            read_select[s] <= (word[10:8] == s[2:0]);
        end
        read_index <= in_pixel[3:0];
        read_payload <= in_payload;
        for (s = 0; s < 5; s = s + 1) begin
            for (k = 0; k < 16; k = k + 1) begin
                data_pick[s*16+k] <= read_select[s] & (read_index == k[3:0]);
            end
        end
        data_payload <= read_payload;
    end

    // SRAMs
    wire [5*256-1:0] read_data;

    genvar g;
    generate
        for (g = 0; g < 5; g = g + 1) begin : g_sram
            tpf_sram_256x256 u_sram (
                .clk        (clk),
                .enable     (port_enable[g]),
                .write      (port_write),
                .address    (port_address),
                .write_data (write_data),
                .read_data  (read_data[g*256 +: 256])
            );
        end
    endgenerate

    // offset select, one AND-OR level over all 80 offsets
    reg [15:0] offset;

    always @(*) begin
        offset = 16'd0;
        for (s = 0; s < 80; s = s + 1) begin
            offset = offset | (read_data[s*16 +: 16] & {16{data_pick[s]}});
        end
    end

    always @(posedge clk) begin
        out_offset <= offset;
        out_payload <= data_payload;
    end

    assign block = write_request;

endmodule
