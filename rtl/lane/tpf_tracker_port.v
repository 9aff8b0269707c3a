// Tracker SRAM port: a dispatch's read first, then the refine unit's write, then read-out reads
module tpf_tracker_port (
    input  wire        clk,
    input  wire        reset,
    input  wire        dispatch,
    input  wire [6:0]  dispatch_pixel,
    input  wire        refine_valid,
    input  wire [6:0]  refine_pixel,
    input  wire [63:0] refine_word,
    output wire        refine_grant,
    input  wire        readout_request,
    input  wire [6:0]  readout_pixel,
    output wire        readout_grant,
    output wire [63:0] tracker_word
);

    reg        load_read;
    reg [6:0]  load_pixel;
    reg        enable;
    reg        write;
    reg [6:0]  address;
    reg [63:0] write_data;

    assign refine_grant = refine_valid & ~load_read;
    assign readout_grant = readout_request & ~load_read & ~refine_valid;

    always @(posedge clk) begin
        if (reset) begin
            load_read <= 1'b0;
            enable <= 1'b0;
            write <= 1'b0;
        end else begin
            load_read <= dispatch;
            enable <= load_read | refine_grant | readout_grant;
            write <= refine_grant;
        end
    end

    always @(posedge clk) begin
        if (dispatch)
            load_pixel <= dispatch_pixel;
        if (load_read)
            address <= load_pixel;
        else if (refine_valid)
            address <= refine_pixel;
        else
            address <= readout_pixel;
        write_data <= refine_word;
    end

    tpf_sram_128x64 u_tracker_sram (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (tracker_word)
    );

endmodule
