// Link FIFO from rx_clk into core_clk: 16 entries of 25 bits with Gray-coded pointers.
// The write side is reset by rx_reset, which comes from rx_rst_n AND core_rst_n. The read side is held in
// reset while the core reset is active or the synchronized rx_alive is low, so after any link reset, even one
// taken while rx_clk is stopped, reading resumes only once rx_clk has really cleared the write pointer.
module tpf_link_fifo (
    input  wire        rx_clk,
    input  wire        rx_reset,
    input  wire        rx_alive,
    input  wire        write_valid,
    input  wire [24:0] write_word,
    input  wire        core_clk,
    input  wire        core_reset,
    output reg         read_valid,
    input  wire        photon_enable,
    output reg  [24:0] read_word,
    output reg         read_photon,
    output reg  [7:0]  read_pixel_high,
    output reg  [15:0] read_pixel_low,
    output wire        link_up
);

    reg [24:0] memory [0:15];
    reg [4:0]  write_binary;
    reg [4:0]  write_gray;
    reg [15:0] write_slot;
    reg        full;
    reg [3:0]  read_binary;
    reg [4:0]  read_gray;
    reg [4:0]  read_binary_step;
    reg [4:0]  read_gray_step;

    wire [4:0] read_gray_rx;
    wire [4:0] write_gray_core;
    wire       alive_core;

    // Write side. Full is kept in a register from the read pointer of a cycle before, which can only be behind.
    wire [4:0] write_binary_next = write_binary + 5'd1;
    wire [4:0] read_gray_wrapped = {~read_gray_rx[4:3], read_gray_rx[2:0]};
    wire [4:0] write_gray_next = write_binary_next ^ {1'b0, write_binary_next[4:1]};
    wire       push = write_valid & ~full & ~rx_reset;

    tpf_sync2 #(.WIDTH(5)) u_read_pointer_sync (
        .clk      (rx_clk),
        .data_in  (read_gray),
        .data_out (read_gray_rx)
    );

    always @(posedge rx_clk) begin
        if (rx_reset) begin
            write_binary <= 5'd0;
            write_gray <= 5'd0;
            write_slot <= 16'd1;
            full <= 1'b0;
        end else if (push) begin
            write_binary <= write_binary_next;
            write_gray <= write_gray_next;
            write_slot <= {write_slot[14:0], write_slot[15]};
            full <= write_gray_next == read_gray_wrapped;
        end else begin
            full <= write_gray == read_gray_wrapped;
        end
    end

    // The entry at the write pointer is loaded every cycle, so the late valid half does not steer 400 enables.
    // Only the pointer step publishes it.
    genvar s;
    generate
        for (s = 0; s < 16; s = s + 1) begin : g_entry
            always @(posedge rx_clk) begin
                if (write_slot[s] && !full)
                    memory[s] <= write_word;
            end
        end
    endgenerate

    // read side
    tpf_sync2 #(.WIDTH(5)) u_write_pointer_sync (
        .clk      (core_clk),
        .data_in  (write_gray),
        .data_out (write_gray_core)
    );

    tpf_sync2 #(.WIDTH(1)) u_alive_sync (
        .clk      (core_clk),
        .data_in  (rx_alive),
        .data_out (alive_core)
    );

    wire       read_reset = core_reset | ~alive_core;
    wire       empty = read_gray == write_gray_core;
    wire       pop = ~empty & ~read_reset;
    wire [4:0] read_binary_after = read_binary_step + 5'd1;

    // The pointers one step ahead are kept in registers, so a pop only selects them.
    always @(posedge core_clk) begin
        if (read_reset) begin
            read_binary <= 4'd0;
            read_gray <= 5'd0;
            read_binary_step <= 5'd1;
            read_gray_step <= 5'd1;
            read_valid <= 1'b0;
        end else begin
            read_valid <= pop;
            if (pop) begin
                read_binary <= read_binary_step[3:0];
                read_gray <= read_gray_step;
                read_binary_step <= read_binary_after;
                read_gray_step <= read_binary_after ^ {1'b0, read_binary_after[4:1]};
            end
        end
    end

    // The pixel index of a photon word is also passed on predecoded, for the per-pixel queue logic behind. Its
    // upper part is zero unless the word is a photon and the exposure will be open when the word is decoded.
    wire [24:0] head_word = memory[read_binary];
    wire        head_photon = ~head_word[24] & ~head_word[23];

    always @(posedge core_clk) begin
        if (pop)
            read_word <= head_word;
        read_photon <= pop & head_photon;
        read_pixel_high <= {8{pop & head_photon & photon_enable}} & (8'd1 << head_word[22:20]);
        read_pixel_low <= 16'd1 << head_word[19:16];
    end

    assign link_up = alive_core;

endmodule
