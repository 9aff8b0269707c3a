// Core side of the lane's ring registers. Ring writes arrive by a toggle request with held address and value,
// and a free-running toggle handshake copies a snapshot of every readable core value back to the ring side.
module tpf_lane_registers (
    input  wire         clk,
    input  wire         reset,

    // writes from the ring
    input  wire         write_request,
    input  wire [7:0]   write_address,
    input  wire [15:0]  write_value,
    output reg          write_acknowledge,
    input  wire         overrun_toggle,
    output reg          overrun_acknowledge,

    // snapshot for ring reads
    input  wire         snapshot_request,
    output reg          snapshot_acknowledge,
    output reg  [175:0] snapshot,

    output reg  [15:0]  window,
    output reg          flush,
    output reg          ring_overrun,
    input  wire [4:0]   status,
    input  wire [31:0]  accepted_count,
    input  wire [15:0]  drop_full_count,
    input  wire [15:0]  drop_outside_count,
    input  wire [15:0]  drop_index_count,
    input  wire [15:0]  framing_count,
    input  wire [15:0]  rx_reset_count,
    input  wire [15:0]  batch_max,
    input  wire [15:0]  job_count
);

    wire write_request_core;
    wire overrun_core;
    wire snapshot_request_core;

    tpf_sync2 #(.WIDTH(3)) u_request_sync (
        .clk      (clk),
        .data_in  ({write_request, overrun_toggle, snapshot_request}),
        .data_out ({write_request_core, overrun_core, snapshot_request_core})
    );

    // ring writes
    wire write_new = write_request_core != write_acknowledge;

    always @(posedge clk) begin
        if (reset) begin
            write_acknowledge <= write_request_core;
            window <= 16'd32;
            flush <= 1'b0;
        end else begin
            write_acknowledge <= write_request_core;
            if (write_new && write_address == 8'h01)
                window <= write_value;
            flush <= write_new & (write_address == 8'h02) & write_value[0];
        end
    end

    // overrun, sticky until core reset
    always @(posedge clk) begin
        overrun_acknowledge <= overrun_core;
        if (reset)
            ring_overrun <= 1'b0;
        else if (overrun_core != overrun_acknowledge)
            ring_overrun <= 1'b1;
    end

    // snapshot
    always @(posedge clk) begin
        if (reset)
            snapshot_acknowledge <= 1'b0;
        else
            snapshot_acknowledge <= snapshot_request_core;
    end

    always @(posedge clk) begin
        if (!reset && snapshot_request_core != snapshot_acknowledge)
            snapshot <= {job_count, batch_max, rx_reset_count, framing_count, drop_index_count,
                         drop_outside_count, drop_full_count, accepted_count, 11'd0, status, window};
    end

endmodule
