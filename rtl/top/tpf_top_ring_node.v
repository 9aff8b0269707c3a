// Ring root node of the top (node 8), in the ring clock domain.
// Every frame is forwarded with one cycle of delay. A read of node 8 replaces
// bytes 2 and 3 with the register value, and a write updates the register. SCALE
// and calibration commits go to the core over a four-phase request with held data,
// and a free-running toggle handshake copies a snapshot of core status back.
module tpf_top_ring_node (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_enable,
    input  wire         core_reset,

    input  wire [7:0]   ring_in_data,
    input  wire         ring_in_frame,
    output reg  [7:0]   node_data,
    output reg          node_frame,
    input  wire [7:0]   return_data,
    input  wire         return_frame,
    output reg  [7:0]   ring_out_data,
    output reg          ring_out_frame,

    // held write to the core (kind 0 SCALE, kind 1 calibration commit)
    output reg          write_request,
    output reg          write_kind,
    output reg  [15:0]  write_value,
    output wire [255:0] calibration_data,
    input  wire         write_acknowledge,

    // status snapshot from the core
    output reg          snapshot_request,
    input  wire         snapshot_acknowledge,
    input  wire [36:0]  snapshot_data
);

    localparam TOP_ID = 16'h5450;

    wire write_acknowledge_sync;
    wire snapshot_acknowledge_sync;

    tpf_sync2 #(
        .WIDTH (2)
    ) u_sync (
        .clk      (clk),
        .data_in  ({snapshot_acknowledge, write_acknowledge}),
        .data_out ({snapshot_acknowledge_sync, write_acknowledge_sync})
    );

    // frame decode
    reg [1:0] byte_count;
    reg       frame_read;
    reg       frame_hit;
    reg [7:0] frame_address;
    reg [7:0] frame_high;
    reg       skip;

    // A frame that is already running when the reset ends is dropped whole, so
    // the lanes never see its tail as a frame of its own.
    wire frame = ring_in_frame & ~skip;
    wire byte0 = frame & (byte_count == 2'd0);
    wire byte1 = frame & (byte_count == 2'd1);
    wire byte2 = frame & (byte_count == 2'd2);
    wire byte3 = frame & (byte_count == 2'd3);

    always @(posedge clk) begin
        if (reset) begin
            byte_count <= 2'd0;
            frame_read <= 1'b0;
            frame_hit <= 1'b0;
            frame_address <= 8'd0;
            frame_high <= 8'd0;
            skip <= 1'b1;
        end else begin
            skip <= skip & ring_in_frame;
            if (frame) begin
                byte_count <= byte_count + 2'd1;
            end else begin
                byte_count <= 2'd0;
            end
            if (byte0) begin
                frame_read <= ring_in_data[7];
                frame_hit <= (ring_in_data[3:0] == 4'd8);
            end
            if (byte1) begin
                frame_address <= ring_in_data;
            end
            if (byte2) begin
                frame_high <= ring_in_data;
            end
        end
    end

    // snapshot shadow
    reg [36:0] shadow;
    reg        overrun;

    wire [15:0] shadow_bands = shadow[36:21];
    wire [15:0] shadow_scale = shadow[20:5];
    wire [4:0]  shadow_status = shadow[4:0];

    reg [15:0] read_value;

    always @(*) begin
        case (frame_address)
            8'h00: read_value = TOP_ID;
            8'h01: read_value = shadow_scale;
            8'h03: read_value = {10'd0, overrun, shadow_status};
            8'h04: read_value = shadow_bands;
            default: read_value = 16'd0;
        endcase
    end

    wire read_hit = frame_read & frame_hit;

    // node register and output register
    always @(posedge clk) begin
        if (reset) begin
            node_data <= 8'd0;
            node_frame <= 1'b0;
            ring_out_data <= 8'd0;
            ring_out_frame <= 1'b0;
        end else begin
            node_frame <= frame;
            if (byte2 & read_hit) begin
                node_data <= read_value[15:8];
            end else if (byte3 & read_hit) begin
                node_data <= read_value[7:0];
            end else begin
                node_data <= ring_in_data;
            end
            ring_out_data <= return_data;
            ring_out_frame <= return_frame;
        end
    end

    // register writes
    wire        write_hit = byte3 & ~frame_read & frame_hit;
    wire [15:0] value = {frame_high, ring_in_data};
    wire        busy = write_request | write_acknowledge_sync;
    wire        write_scale = write_hit & (frame_address == 8'h01);
    wire        write_commit = write_hit & (frame_address == 8'h02) & (value < 16'd1200);
    wire        write_offset = write_hit & (frame_address[7:4] == 4'h1);
    wire        write_any = write_scale | write_commit | write_offset;

    always @(posedge clk) begin
        if (reset) begin
            write_request <= 1'b0;
            overrun <= 1'b0;
        end else begin
            // overrun is sticky until a ring or core reset, each synchronized to clk at the top
            if (core_reset) begin
                overrun <= 1'b0;
            end else if (write_any & busy) begin
                overrun <= 1'b1;
            end
            if ((write_scale | write_commit) & ~busy) begin
                write_request <= 1'b1;
            end else if (write_acknowledge_sync) begin
                write_request <= 1'b0;
            end
        end
    end

    // held while the request is out
    always @(posedge clk) begin
        if ((write_scale | write_commit) & ~busy) begin
            write_kind <= write_commit;
            write_value <= value;
        end
    end

    // staged calibration word
    wire data_clock;

    tpf_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (reset | (write_offset & ~busy)),
        .test_enable (scan_enable),
        .clk_gated   (data_clock)
    );

    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : g_data
            reg [15:0] offset;

            always @(posedge data_clock) begin
                if (reset) begin
                    offset <= 16'd0;
                end else if (frame_address[3:0] == k) begin
                    offset <= value;
                end
            end

            assign calibration_data[k*16 +: 16] = offset;
        end
    endgenerate

    // snapshot handshake
    // The shadow is copied whenever the acknowledge matches the request, also in
    // reset, when the request rests at 0 and the core's snapshot holds still. So a
    // ring reset leaves the shadow current and never shows defaults for a kept SCALE.
    wire snapshot_ready = (snapshot_acknowledge_sync == snapshot_request);

    always @(posedge clk) begin
        if (snapshot_ready) begin
            shadow <= snapshot_data;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            snapshot_request <= 1'b0;
        end else if (snapshot_ready) begin
            snapshot_request <= ~snapshot_request;
        end
    end

endmodule
