// Core side of the ring node's crossings.
// A held write from the ring is taken once its request is seen high. SCALE is
// updated at once, and a calibration commit is captured and passed on as a
// one-cycle write request. Each snapshot request is answered with a fresh copy of status.
module tpf_top_ring_bridge (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_enable,

    input  wire         write_request,
    input  wire         write_kind,
    input  wire [15:0]  write_value,
    input  wire [255:0] calibration_data,
    output reg          write_acknowledge,

    input  wire         snapshot_request,
    output reg          snapshot_acknowledge,
    output reg  [36:0]  snapshot_data,

    input  wire         band_ready,
    input  wire [3:0]   half_state,
    input  wire [15:0]  bands,

    output reg  [15:0]  scale,
    output reg          commit,
    output reg  [10:0]  commit_address,
    output reg  [255:0] commit_data
);

    wire write_request_sync;
    wire snapshot_request_sync;

    tpf_sync2 #(
        .WIDTH (2)
    ) u_sync (
        .clk      (clk),
        .data_in  ({snapshot_request, write_request}),
        .data_out ({snapshot_request_sync, write_request_sync})
    );

    wire take = write_request_sync & ~write_acknowledge;

    // The acknowledge follows the request even in reset, so a write that arrives
    // during a core reset is dropped and cannot land after SCALE went back to its default.
    always @(posedge clk) begin
        write_acknowledge <= write_request_sync;
    end

    always @(posedge clk) begin
        if (reset) begin
            scale <= 16'h0100;
            commit <= 1'b0;
        end else begin
            if (take & ~write_kind) begin
                scale <= write_value;
            end
            commit <= take & write_kind;
        end
    end

    // calibration word capture
    wire commit_clock;

    tpf_clock_gate u_commit_gate (
        .clk         (clk),
        .enable      (take & write_kind),
        .test_enable (scan_enable),
        .clk_gated   (commit_clock)
    );

    always @(posedge commit_clock) begin
        commit_address <= write_value[10:0];
        commit_data <= calibration_data;
    end

    // status snapshot
    always @(posedge clk) begin
        snapshot_acknowledge <= snapshot_request_sync;
    end

    always @(posedge clk) begin
        if (reset) begin
            snapshot_data <= {16'd0, 16'h0100, 5'd0};
        end else if (snapshot_request_sync != snapshot_acknowledge) begin
            snapshot_data <= {bands, scale, half_state, band_ready};
        end
    end

endmodule
