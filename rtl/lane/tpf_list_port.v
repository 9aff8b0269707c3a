// Port of the two list SRAMs, which hold pixel p at words 2p and 2p+1. A dispatch reads word 2p in the next
// cycle and word 2p+1 in the one after, and the engine loads the second read straight from the SRAM outputs
// together with the first, held. Write-backs take the cycles that loads leave free, oldest job first, so a
// job's write-back waits only for loads and for older jobs' write-backs.
module tpf_list_port #(
    parameter ENGINES = 3
) (
    input  wire                   clk,
    input  wire                   reset,
    input  wire                   dispatch,
    input  wire [6:0]             dispatch_pixel,
    input  wire [ENGINES-1:0]     writeback_request,
    input  wire [8*ENGINES-1:0]   writeback_address,
    input  wire [256*ENGINES-1:0] writeback_data,
    input  wire [8*ENGINES-1:0]   writeback_age,
    output reg  [ENGINES-1:0]     writeback_grant,
    output wire [511:0]           load_list
);

    reg          second_read;
    reg  [6:0]   second_pixel;
    reg          hold_first;
    reg          enable;
    reg          write;
    reg  [7:0]   address;
    reg  [255:0] write_data;
    reg  [255:0] first_half;
    wire [255:0] read_data;

    // write-back choice
    reg  [ENGINES-1:0] writeback_oldest;
    reg                writeback_taken;
    reg  [7:0]         writeback_choice_address;
    reg  [255:0]       writeback_choice_data;
    integer            e;
    integer            other;

    always @(*) begin
        for (e = 0; e < ENGINES; e = e + 1) begin
            writeback_oldest[e] = writeback_request[e];
            for (other = 0; other < ENGINES; other = other + 1) begin
                if (other != e && writeback_request[other] && writeback_age[8*other +: 8] > writeback_age[8*e +: 8])
                    writeback_oldest[e] = 1'b0;
            end
        end
    end

    always @(*) begin
        writeback_grant = {ENGINES{1'b0}};
        writeback_taken = 1'b0;
        writeback_choice_address = 8'd0;
        writeback_choice_data = 256'd0;
        for (e = 0; e < ENGINES; e = e + 1) begin
            if (!writeback_taken && writeback_oldest[e] && !dispatch && !second_read) begin
                writeback_grant[e] = 1'b1;
                writeback_taken = 1'b1;
                writeback_choice_address = writeback_address[8*e +: 8];
                writeback_choice_data = writeback_data[256*e +: 256];
            end
        end
    end

    // command register
    always @(posedge clk) begin
        if (reset) begin
            enable <= 1'b0;
            write <= 1'b0;
            second_read <= 1'b0;
            hold_first <= 1'b0;
        end else begin
            enable <= dispatch | second_read | writeback_taken;
            write <= ~dispatch & ~second_read & writeback_taken;
            second_read <= dispatch;
            hold_first <= second_read;
        end
    end

    always @(posedge clk) begin
        if (dispatch)
            second_pixel <= dispatch_pixel;
        if (dispatch)
            address <= {dispatch_pixel, 1'b0};
        else if (second_read)
            address <= {second_pixel, 1'b1};
        else
            address <= writeback_choice_address;
        write_data <= writeback_choice_data;
    end

    // SRAM 0 holds entries 0 to 7 and 16 to 23, SRAM 1 entries 8 to 15 and 24 to 31
    tpf_sram_256x128 u_list_sram0 (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data[127:0]),
        .read_data  (read_data[127:0])
    );

    tpf_sram_256x128 u_list_sram1 (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data[255:128]),
        .read_data  (read_data[255:128])
    );

    always @(posedge clk) begin
        if (hold_first)
            first_half <= read_data;
    end

    assign load_list = {read_data, first_half};

endmodule
