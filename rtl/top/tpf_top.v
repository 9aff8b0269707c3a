// The TPF top holds eight lanes, the result pipeline, the band buffer and the ring root.
// Lane results travel through relay stages into a round-robin arbiter, get their
// calibration offset and range, are paired and written into the filling half of
// the band buffer, and stream out in raster order on res_*. Every result carries
// the half of its band from the moment it enters, so a band is complete at the
// 320th pair write of its half, whatever the lanes report.
module tpf_top (
    input  wire         lane0_rx_clk,
    input  wire [11:0]  lane0_rx_data,
    input  wire         lane0_rx_valid,
    input  wire         lane0_rx_rst_n,
    input  wire         lane1_rx_clk,
    input  wire [11:0]  lane1_rx_data,
    input  wire         lane1_rx_valid,
    input  wire         lane1_rx_rst_n,
    input  wire         lane2_rx_clk,
    input  wire [11:0]  lane2_rx_data,
    input  wire         lane2_rx_valid,
    input  wire         lane2_rx_rst_n,
    input  wire         lane3_rx_clk,
    input  wire [11:0]  lane3_rx_data,
    input  wire         lane3_rx_valid,
    input  wire         lane3_rx_rst_n,
    input  wire         lane4_rx_clk,
    input  wire [11:0]  lane4_rx_data,
    input  wire         lane4_rx_valid,
    input  wire         lane4_rx_rst_n,
    input  wire         lane5_rx_clk,
    input  wire [11:0]  lane5_rx_data,
    input  wire         lane5_rx_valid,
    input  wire         lane5_rx_rst_n,
    input  wire         lane6_rx_clk,
    input  wire [11:0]  lane6_rx_data,
    input  wire         lane6_rx_valid,
    input  wire         lane6_rx_rst_n,
    input  wire         lane7_rx_clk,
    input  wire [11:0]  lane7_rx_data,
    input  wire         lane7_rx_valid,
    input  wire         lane7_rx_rst_n,

    input  wire         core_clk,
    input  wire         core_rst_n,

    output wire [63:0]  res_data,
    output wire         res_valid,
    input  wire         res_ready,

    input  wire         band_start,
    input  wire [4:0]   band_index,
    output wire         band_ready,

    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire [7:0]   ring_in_data,
    input  wire         ring_in_frame,
    output wire [7:0]   ring_out_data,
    output wire         ring_out_frame,

    input  wire         scan_clk,
    input  wire         scan_mode,
    input  wire         scan_en,
    input  wire [35:0]  scan_in,
    output wire [35:0]  scan_out
);

    // clock roots
    wire core_clock;
    wire ring_clock;

    tpf_clock_mux u_core_clock_mux (
        .clk0    (core_clk),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (core_clock)
    );

    tpf_clock_mux u_ring_clock_mux (
        .clk0    (ring_clk),
        .clk1    (scan_clk),
        .select  (scan_mode),
        .clk_out (ring_clock)
    );

    // resets
    wire core_reset;
    wire ring_reset;
    wire core_reset_ring;

    tpf_reset_sync u_core_reset_sync (
        .clk        (core_clock),
        .reset_in_n (core_rst_n),
        .reset_out  (core_reset)
    );

    tpf_reset_sync u_ring_reset_sync (
        .clk        (ring_clock),
        .reset_in_n (ring_rst_n),
        .reset_out  (ring_reset)
    );

    // The ring root's overrun flag lives in ring_clk and is also cleared by a core reset. So core_rst_n
    // has a reset synchronizer in ring_clk too, whose asynchronous assertion catches a pulse that falls
    // between two ring_clk edges.
    tpf_reset_sync u_core_reset_ring_sync (
        .clk        (ring_clock),
        .reset_in_n (core_rst_n),
        .reset_out  (core_reset_ring)
    );

    // lanes
    wire [8*47-1:0] pix_data;
    wire [7:0]      pix_valid;
    wire [7:0]      pix_ready;
    wire [7:0]      lane_start;
    wire [7:0]      lane_done;
    wire [9*8-1:0]  chain_data;
    wire [8:0]      chain_frame;

    tpf_lane u_lane0 (
        .rx_clk         (lane0_rx_clk),
        .rx_data        (lane0_rx_data),
        .rx_valid       (lane0_rx_valid),
        .rx_rst_n       (lane0_rx_rst_n),
        .core_clk       (core_clock),
        .core_rst_n     (core_rst_n),
        .pix_data       (pix_data[0*47 +: 47]),
        .pix_valid      (pix_valid[0]),
        .pix_ready      (pix_ready[0]),
        .band_start     (lane_start[0]),
        .band_done      (lane_done[0]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (chain_data[0*8 +: 8]),
        .ring_in_frame  (chain_frame[0]),
        .ring_out_data  (chain_data[1*8 +: 8]),
        .ring_out_frame (chain_frame[1]),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:0]),
        .scan_out       (scan_out[3:0]),
        .lane_id        (3'd0)
    );
    tpf_lane u_lane1 (
        .rx_clk         (lane1_rx_clk),
        .rx_data        (lane1_rx_data),
        .rx_valid       (lane1_rx_valid),
        .rx_rst_n       (lane1_rx_rst_n),
        .core_clk       (core_clock),
        .core_rst_n     (core_rst_n),
        .pix_data       (pix_data[1*47 +: 47]),
        .pix_valid      (pix_valid[1]),
        .pix_ready      (pix_ready[1]),
        .band_start     (lane_start[1]),
        .band_done      (lane_done[1]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (chain_data[1*8 +: 8]),
        .ring_in_frame  (chain_frame[1]),
        .ring_out_data  (chain_data[2*8 +: 8]),
        .ring_out_frame (chain_frame[2]),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4]),
        .lane_id        (3'd1)
    );
    tpf_lane u_lane2 (
        .rx_clk         (lane2_rx_clk),
        .rx_data        (lane2_rx_data),
        .rx_valid       (lane2_rx_valid),
        .rx_rst_n       (lane2_rx_rst_n),
        .core_clk       (core_clock),
        .core_rst_n     (core_rst_n),
        .pix_data       (pix_data[2*47 +: 47]),
        .pix_valid      (pix_valid[2]),
        .pix_ready      (pix_ready[2]),
        .band_start     (lane_start[2]),
        .band_done      (lane_done[2]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (chain_data[2*8 +: 8]),
        .ring_in_frame  (chain_frame[2]),
        .ring_out_data  (chain_data[3*8 +: 8]),
        .ring_out_frame (chain_frame[3]),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8]),
        .lane_id        (3'd2)
    );
    tpf_lane u_lane3 (
        .rx_clk         (lane3_rx_clk),
        .rx_data        (lane3_rx_data),
        .rx_valid       (lane3_rx_valid),
        .rx_rst_n       (lane3_rx_rst_n),
        .core_clk       (core_clock),
        .core_rst_n     (core_rst_n),
        .pix_data       (pix_data[3*47 +: 47]),
        .pix_valid      (pix_valid[3]),
        .pix_ready      (pix_ready[3]),
        .band_start     (lane_start[3]),
        .band_done      (lane_done[3]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (chain_data[3*8 +: 8]),
        .ring_in_frame  (chain_frame[3]),
        .ring_out_data  (chain_data[4*8 +: 8]),
        .ring_out_frame (chain_frame[4]),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12]),
        .lane_id        (3'd3)
    );
    tpf_lane u_lane4 (
        .rx_clk         (lane4_rx_clk),
        .rx_data        (lane4_rx_data),
        .rx_valid       (lane4_rx_valid),
        .rx_rst_n       (lane4_rx_rst_n),
        .core_clk       (core_clock),
        .core_rst_n     (core_rst_n),
        .pix_data       (pix_data[4*47 +: 47]),
        .pix_valid      (pix_valid[4]),
        .pix_ready      (pix_ready[4]),
        .band_start     (lane_start[4]),
        .band_done      (lane_done[4]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (chain_data[4*8 +: 8]),
        .ring_in_frame  (chain_frame[4]),
        .ring_out_data  (chain_data[5*8 +: 8]),
        .ring_out_frame (chain_frame[5]),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[19:16]),
        .scan_out       (scan_out[19:16]),
        .lane_id        (3'd4)
    );
    tpf_lane u_lane5 (
        .rx_clk         (lane5_rx_clk),
        .rx_data        (lane5_rx_data),
        .rx_valid       (lane5_rx_valid),
        .rx_rst_n       (lane5_rx_rst_n),
        .core_clk       (core_clock),
        .core_rst_n     (core_rst_n),
        .pix_data       (pix_data[5*47 +: 47]),
        .pix_valid      (pix_valid[5]),
        .pix_ready      (pix_ready[5]),
        .band_start     (lane_start[5]),
        .band_done      (lane_done[5]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (chain_data[5*8 +: 8]),
        .ring_in_frame  (chain_frame[5]),
        .ring_out_data  (chain_data[6*8 +: 8]),
        .ring_out_frame (chain_frame[6]),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[23:20]),
        .scan_out       (scan_out[23:20]),
        .lane_id        (3'd5)
    );
    tpf_lane u_lane6 (
        .rx_clk         (lane6_rx_clk),
        .rx_data        (lane6_rx_data),
        .rx_valid       (lane6_rx_valid),
        .rx_rst_n       (lane6_rx_rst_n),
        .core_clk       (core_clock),
        .core_rst_n     (core_rst_n),
        .pix_data       (pix_data[6*47 +: 47]),
        .pix_valid      (pix_valid[6]),
        .pix_ready      (pix_ready[6]),
        .band_start     (lane_start[6]),
        .band_done      (lane_done[6]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (chain_data[6*8 +: 8]),
        .ring_in_frame  (chain_frame[6]),
        .ring_out_data  (chain_data[7*8 +: 8]),
        .ring_out_frame (chain_frame[7]),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[27:24]),
        .scan_out       (scan_out[27:24]),
        .lane_id        (3'd6)
    );
    tpf_lane u_lane7 (
        .rx_clk         (lane7_rx_clk),
        .rx_data        (lane7_rx_data),
        .rx_valid       (lane7_rx_valid),
        .rx_rst_n       (lane7_rx_rst_n),
        .core_clk       (core_clock),
        .core_rst_n     (core_rst_n),
        .pix_data       (pix_data[7*47 +: 47]),
        .pix_valid      (pix_valid[7]),
        .pix_ready      (pix_ready[7]),
        .band_start     (lane_start[7]),
        .band_done      (lane_done[7]),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_data   (chain_data[7*8 +: 8]),
        .ring_in_frame  (chain_frame[7]),
        .ring_out_data  (chain_data[8*8 +: 8]),
        .ring_out_frame (chain_frame[8]),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in[31:28]),
        .scan_out       (scan_out[31:28]),
        .lane_id        (3'd7)
    );

    // the top's own scan chains are stitched in layout
    assign scan_out[35:32] = 4'd0;

    // band start to the lanes
    wire        take;
    wire [4:0]  take_band;
    wire        fill_half;
    reg         take_sent;

    always @(posedge core_clock) begin
        if (core_reset) begin
            take_sent <= 1'b0;
        end else begin
            take_sent <= take;
        end
    end

    // relays from the lanes
    wire [7:0]      relay_valid;
    wire [8*48-1:0] relay_data;
    wire [7:0]      relay_ready;
    wire [7:0]      done_seen;

    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_lane
            // lanes 0, 1, 6 and 7 are more than 300 um from the arbiter
            localparam STAGES = (n < 2 || n > 5) ? 3 : 2;

            wire [1:0] start_half;
            reg        tag_half;

            tpf_top_pipe #(
                .WIDTH  (2),
                .STAGES (3)
            ) u_start (
                .clk      (core_clock),
                .reset    (core_reset),
                .in_data  ({take_sent, fill_half}),
                .out_data (start_half)
            );

            assign lane_start[n] = start_half[1];

            // half of this lane's band, tagged onto its results at entry
            always @(posedge core_clock) begin
                if (core_reset) begin
                    tag_half <= 1'b0;
                end else if (start_half[1]) begin
                    tag_half <= start_half[0];
                end
            end

            tpf_top_pipe #(
                .WIDTH  (1),
                .STAGES (STAGES)
            ) u_done (
                .clk      (core_clock),
                .reset    (core_reset),
                .in_data  (lane_done[n]),
                .out_data (done_seen[n])
            );

            tpf_top_relay #(
                .WIDTH  (48),
                .STAGES (STAGES)
            ) u_relay (
                .clk       (core_clock),
                .reset     (core_reset),
                .in_valid  (pix_valid[n]),
                .in_data   ({tag_half, pix_data[n*47 +: 47]}),
                .in_ready  (pix_ready[n]),
                .out_valid (relay_valid[n]),
                .out_data  (relay_data[n*48 +: 48]),
                .out_ready (relay_ready[n])
            );
        end
    endgenerate

    // arbiter
    wire        calibration_block;
    wire        result_valid;
    wire [2:0]  result_lane;
    wire [47:0] result;

    tpf_top_arbiter #(
        .WIDTH (48)
    ) u_arbiter (
        .clk       (core_clock),
        .reset     (core_reset),
        .block     (calibration_block),
        .in_valid  (relay_valid),
        .in_data   (relay_data),
        .in_ready  (relay_ready),
        .out_valid (result_valid),
        .out_lane  (result_lane),
        .out_data  (result)
    );

    // calibration
    wire [7:0]   base0;
    wire [7:0]   base1;
    wire         commit;
    wire [10:0]  commit_address;
    wire [255:0] commit_data;
    wire         offset_valid;
    wire [15:0]  offset;
    wire [50:0]  offset_payload;

    tpf_top_calibration #(
        .PAYLOAD (51)
    ) u_calibration (
        .clk           (core_clock),
        .reset         (core_reset),
        .base0         (base0),
        .base1         (base1),
        .in_valid      (result_valid),
        .in_half       (result[47]),
        .in_lane       (result_lane),
        .in_pixel      (result[46:40]),
        .in_payload    ({result[47], result_lane, result[46:0]}),
        .write_request (commit),
        .write_address (commit_address),
        .write_data    (commit_data),
        .block         (calibration_block),
        .out_valid     (offset_valid),
        .out_offset    (offset),
        .out_payload   (offset_payload)
    );

    // range
    wire [15:0] scale;
    wire        range_valid;
    wire [23:0] range;
    wire [34:0] range_payload;

    tpf_top_range #(
        .PAYLOAD (35)
    ) u_range (
        .clk         (core_clock),
        .reset       (core_reset),
        .scale       (scale),
        .in_valid    (offset_valid),
        .in_peak     (offset_payload[15:0]),
        .in_offset   (offset),
        .in_empty    (offset_payload[38]),
        .in_payload  (offset_payload[50:16]),
        .out_valid   (range_valid),
        .out_range   (range),
        .out_payload (range_payload)
    );

    // pairing
    wire [4:0]   band0;
    wire [4:0]   band1;
    wire [3:0]   write_enable;
    wire [7:0]   write_address;
    wire [127:0] write_data;

    tpf_top_pairing u_pairing (
        .clk           (core_clock),
        .reset         (core_reset),
        .scan_enable   (scan_en),
        .band0         (band0),
        .band1         (band1),
        .in_valid      (range_valid),
        .in_half       (range_payload[34]),
        .in_lane       (range_payload[33:31]),
        .in_pixel      (range_payload[30:24]),
        .in_result     ({range_payload[23:0], range}),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data)
    );

    // band buffer and read-out
    wire [1:0]  half_free;
    wire [3:0]  half_state;
    wire [15:0] bands;

    tpf_top_band_buffer u_band_buffer (
        .clk           (core_clock),
        .reset         (core_reset),
        .scan_enable   (scan_en),
        .take          (take),
        .take_band     (take_band),
        .fill_half     (fill_half),
        .half_free     (half_free),
        .band0         (band0),
        .band1         (band1),
        .base0         (base0),
        .base1         (base1),
        .half_state    (half_state),
        .bands         (bands),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .res_data      (res_data),
        .res_valid     (res_valid),
        .res_ready     (res_ready)
    );

    // band control
    tpf_top_band_control u_band_control (
        .clk        (core_clock),
        .reset      (core_reset),
        .band_start (band_start),
        .band_index (band_index),
        .band_ready (band_ready),
        .lane_done  (done_seen),
        .half_free  (half_free),
        .take       (take),
        .take_band  (take_band)
    );

    // ring root
    wire         write_request;
    wire         write_kind;
    wire [15:0]  write_value;
    wire [255:0] calibration_data;
    wire         write_acknowledge;
    wire         snapshot_request;
    wire         snapshot_acknowledge;
    wire [36:0]  snapshot_data;

    tpf_top_ring_node u_ring_node (
        .clk                  (ring_clock),
        .reset                (ring_reset),
        .scan_enable          (scan_en),
        .core_reset           (core_reset_ring),
        .ring_in_data         (ring_in_data),
        .ring_in_frame        (ring_in_frame),
        .node_data            (chain_data[7:0]),
        .node_frame           (chain_frame[0]),
        .return_data          (chain_data[71:64]),
        .return_frame         (chain_frame[8]),
        .ring_out_data        (ring_out_data),
        .ring_out_frame       (ring_out_frame),
        .write_request        (write_request),
        .write_kind           (write_kind),
        .write_value          (write_value),
        .calibration_data     (calibration_data),
        .write_acknowledge    (write_acknowledge),
        .snapshot_request     (snapshot_request),
        .snapshot_acknowledge (snapshot_acknowledge),
        .snapshot_data        (snapshot_data)
    );

    tpf_top_ring_bridge u_ring_bridge (
        .clk                  (core_clock),
        .reset                (core_reset),
        .scan_enable          (scan_en),
        .write_request        (write_request),
        .write_kind           (write_kind),
        .write_value          (write_value),
        .calibration_data     (calibration_data),
        .write_acknowledge    (write_acknowledge),
        .snapshot_request     (snapshot_request),
        .snapshot_acknowledge (snapshot_acknowledge),
        .snapshot_data        (snapshot_data),
        .band_ready           (band_ready),
        .half_state           (half_state),
        .bands                (bands),
        .scale                (scale),
        .commit               (commit),
        .commit_address       (commit_address),
        .commit_data          (commit_data)
    );

endmodule
