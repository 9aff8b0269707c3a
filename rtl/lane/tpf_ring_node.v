// The lane's ring node. Every frame passes with one ring_clk cycle of delay. A read addressed to this lane
// gets bytes 2 and 3 replaced by the register value, taken at byte 1 from the shadow copy of the core values.
// A write to WINDOW or CONTROL is handed to the core with a toggle request and held address and value.
module tpf_ring_node (
    input  wire         clk,
    input  wire         reset,
    input  wire [2:0]   lane_id,
    input  wire [7:0]   in_data,
    input  wire         in_frame,
    output reg  [7:0]   out_data,
    output reg          out_frame,

    // writes to the core
    output reg          write_request,
    output reg  [7:0]   write_address,
    output reg  [15:0]  write_value,
    input  wire         write_acknowledge,
    output reg          overrun_toggle,
    input  wire         overrun_acknowledge,

    // snapshot of the core values
    output reg          snapshot_request,
    input  wire         snapshot_acknowledge,
    input  wire [175:0] snapshot
);

    wire         write_acknowledge_ring;
    wire         snapshot_acknowledge_ring;
    wire         overrun_acknowledge_ring;
    reg  [175:0] shadow;
    reg  [1:0]   byte_index;
    reg          frame_read;
    reg          frame_mine;
    reg  [7:0]   frame_address;
    reg  [7:0]   frame_high;
    reg  [15:0]  read_value;
    reg  [15:0]  register_value;

    tpf_sync2 #(.WIDTH(3)) u_acknowledge_sync (
        .clk      (clk),
        .data_in  ({write_acknowledge, snapshot_acknowledge, overrun_acknowledge}),
        .data_out ({write_acknowledge_ring, snapshot_acknowledge_ring, overrun_acknowledge_ring})
    );

    // register map
    always @(*) begin
        case (in_data)
            8'h00: register_value = {13'd0, lane_id};
            8'h01: register_value = shadow[15:0];
            8'h03: register_value = shadow[31:16];
            8'h04: register_value = shadow[47:32];
            8'h05: register_value = shadow[63:48];
            8'h06: register_value = shadow[79:64];
            8'h07: register_value = shadow[95:80];
            8'h08: register_value = shadow[111:96];
            8'h09: register_value = shadow[127:112];
            8'h0A: register_value = shadow[143:128];
            8'h0B: register_value = shadow[159:144];
            8'h0C: register_value = shadow[175:160];
            default: register_value = 16'd0;
        endcase
    end

    // frame bytes
    wire replace = frame_read & frame_mine;
    wire frame;
    reg  aligned;

    // A frame that was already running when the reset ended is dropped, not passed on as a short frame.
    assign frame = in_frame & aligned;

    always @(posedge clk) begin
        if (reset) begin
            aligned <= ~in_frame;
            byte_index <= 2'd0;
            out_frame <= 1'b0;
            out_data <= 8'd0;
        end else begin
            if (!in_frame)
                aligned <= 1'b1;
            if (frame)
                byte_index <= byte_index + 2'd1;
            else
                byte_index <= 2'd0;
            out_frame <= frame;
            if (frame && replace && byte_index == 2'd2)
                out_data <= read_value[15:8];
            else if (frame && replace && byte_index == 2'd3)
                out_data <= read_value[7:0];
            else
                out_data <= in_data;
        end
    end

    always @(posedge clk) begin
        if (frame && byte_index == 2'd0) begin
            frame_read <= in_data[7];
            frame_mine <= in_data[3:0] == {1'b0, lane_id};
        end
        if (frame && byte_index == 2'd1) begin
            frame_address <= in_data;
            read_value <= register_value;
        end
        if (frame && byte_index == 2'd2)
            frame_high <= in_data;
    end

    // writes to the core, dropped while the previous one is outstanding
    wire write_outstanding = write_request != write_acknowledge_ring;

    // An overrun toggles only once the core has seen the last one, so that any number of overruns while the core
    // is slow or stopped leaves ring_overrun set, and never an even count that cancels out.
    wire overrun_pending = overrun_toggle != overrun_acknowledge_ring;
    wire write_here = frame & (byte_index == 2'd3) & ~frame_read & frame_mine
                    & ((frame_address == 8'h01) | (frame_address == 8'h02));

    always @(posedge clk) begin
        if (reset) begin
            write_request <= 1'b0;
            write_address <= 8'd0;
            write_value <= 16'd0;
            overrun_toggle <= 1'b0;
        end else if (write_here) begin
            if (write_outstanding) begin
                if (!overrun_pending)
                    overrun_toggle <= ~overrun_toggle;
            end else begin
                write_request <= ~write_request;
                write_address <= frame_address;
                write_value <= {frame_high, in_data};
            end
        end
    end

    // snapshot copies, free running
    always @(posedge clk) begin
        if (reset)
            snapshot_request <= 1'b0;
        else if (snapshot_acknowledge_ring == snapshot_request)
            snapshot_request <= ~snapshot_request;
    end

    always @(posedge clk) begin
        if (!reset && snapshot_acknowledge_ring == snapshot_request)
            shadow <= snapshot;
    end

endmodule
