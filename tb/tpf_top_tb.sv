// Self-checking testbench of the TPF top with its eight lanes
`timescale 1ns/1ps

module tpf_top_tb;
  import tpf_model_pkg::*;

  localparam int LINKS = LANES;
  localparam int RING_LATENCY = 10;
  localparam int MAX_BANDS = 8;

  function automatic bit ring_node_present(int node);
    return node <= TOP_NODE;
  endfunction

  // Ports
  logic rx_clk [LINKS];
  logic [11:0] rx_data [LINKS];
  logic rx_valid [LINKS];
  logic rx_rst_n [LINKS];
  logic core_rst_n;
  logic ring_rst_n;
  logic [63:0] res_data;
  logic res_valid;
  logic res_ready;
  logic band_start;
  logic [4:0] band_index;
  logic band_ready;
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  `include "tb/tpf_bench_common.svh"

  tpf_top dut (
    .lane0_rx_clk   (rx_clk[0]),
    .lane0_rx_data  (rx_data[0]),
    .lane0_rx_valid (rx_valid[0]),
    .lane0_rx_rst_n (rx_rst_n[0]),
    .lane1_rx_clk   (rx_clk[1]),
    .lane1_rx_data  (rx_data[1]),
    .lane1_rx_valid (rx_valid[1]),
    .lane1_rx_rst_n (rx_rst_n[1]),
    .lane2_rx_clk   (rx_clk[2]),
    .lane2_rx_data  (rx_data[2]),
    .lane2_rx_valid (rx_valid[2]),
    .lane2_rx_rst_n (rx_rst_n[2]),
    .lane3_rx_clk   (rx_clk[3]),
    .lane3_rx_data  (rx_data[3]),
    .lane3_rx_valid (rx_valid[3]),
    .lane3_rx_rst_n (rx_rst_n[3]),
    .lane4_rx_clk   (rx_clk[4]),
    .lane4_rx_data  (rx_data[4]),
    .lane4_rx_valid (rx_valid[4]),
    .lane4_rx_rst_n (rx_rst_n[4]),
    .lane5_rx_clk   (rx_clk[5]),
    .lane5_rx_data  (rx_data[5]),
    .lane5_rx_valid (rx_valid[5]),
    .lane5_rx_rst_n (rx_rst_n[5]),
    .lane6_rx_clk   (rx_clk[6]),
    .lane6_rx_data  (rx_data[6]),
    .lane6_rx_valid (rx_valid[6]),
    .lane6_rx_rst_n (rx_rst_n[6]),
    .lane7_rx_clk   (rx_clk[7]),
    .lane7_rx_data  (rx_data[7]),
    .lane7_rx_valid (rx_valid[7]),
    .lane7_rx_rst_n (rx_rst_n[7]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .band_start     (band_start),
    .band_index     (band_index),
    .band_ready     (band_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Band bookkeeping, by the order in which bands were taken

  int bands_taken = 0;
  int band_index_of [MAX_BANDS];
  bit band_expected_ready [MAX_BANDS];
  logic [63:0] expected_zone [MAX_BANDS][ZONES];
  logic [63:0] got_zone [MAX_BANDS][ZONES];
  real got_time [MAX_BANDS][ZONES];
  int beats_of_band [MAX_BANDS];
  int stream_first_band = 0;
  int stream_beats = 0;
  int bands_streamed = 0;
  longint sent_in_exposure = 0;
  bit expect_band_ready_low = 1'b0;

  // Result stream: ready pattern, transfers, protocol checks

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;

  int ready_policy = READY_ALWAYS;
  tpf_random ready_source = new(32'h0BAD_5EED);

  int start_request = -1;
  bit junk_start = 1'b0;

  initial begin
    res_ready = 1'b0;
    band_start = 1'b0;
    band_index = '0;
    scan_in = '0;
  end

  // The only driver of the core-side inputs. At each falling edge it reads the outputs, which hold until the
  // next rising edge, and sets the inputs that edge samples, so transfers are known without a race.
  // Port flops reset synchronously, so outputs are judged from the first edge after core_rst_n falls.
  initial begin : core_port
    bit in_reset;
    logic held;
    logic [63:0] held_data;
    logic start_taken;
    logic ready_next;
    logic start_next;
    logic [4:0] index_next;
    held = 1'b0;
    held_data = '0;
    start_taken = 1'b0;
    in_reset = 1'b0;
    forever begin
      @(negedge core_clk);
      case (ready_policy)
        READY_ALWAYS: ready_next = 1'b1;
        READY_RANDOM: ready_next = ready_source.chance(80);
        default: ready_next = 1'b0;
      endcase
      start_next = (start_request >= 0) || junk_start;
      index_next = junk_start ? 5'd31 : 5'(start_request);

      if (!core_rst_n) begin
        if (in_reset) begin
          assert (res_valid === 1'b0) else report_error("res_valid not 0 during core reset");
          assert (band_ready === 1'b0) else report_error("band_ready not 0 during core reset");
        end
        in_reset = 1'b1;
        held = 1'b0;
        start_taken = 1'b0;
      end else begin
        in_reset = 1'b0;
        if (reset_settled) begin
          assert (!$isunknown({res_valid, band_ready, ring_out_frame})) else report_error("top control output unknown");
        end

        // band_ready falls in the cycle after a taken band_start
        if (start_taken) begin
          assert (band_ready === 1'b0) else report_error("band_ready still high in the cycle after a taken band_start");
        end
        start_taken = (start_next && band_ready === 1'b1);
        if (expect_band_ready_low) begin
          assert (band_ready !== 1'b1) else report_error("band_ready high while no half can be free");
        end
        for (int link = 0; link < LINKS; link++) begin
          if (wire_exposure_open[link]) begin
            assert (band_ready !== 1'b1) else report_error($sformatf("band_ready high while lane %0d exposure is open", link));
          end
        end
        if (start_taken) begin
          if (junk_start) report_error("band_start taken while band_ready should be low");
          else record_band(start_request);
          start_request = -1;
        end

        // res_data holds while res_valid and not res_ready
        if (held) begin
          assert (res_valid === 1'b1) else report_error("res_valid dropped before its beat was taken");
          assert (res_data === held_data) else report_error("res_data changed while res_valid and not res_ready");
        end
        held = (res_valid === 1'b1 && !ready_next);
        held_data = res_data;
        if (res_valid === 1'b1 && ready_next) take_beat();
      end

      res_ready = ready_next;
      band_start = start_next;
      band_index = index_next;
    end
  end

  function automatic void record_band(int index);
    int band;
    band = bands_taken;
    if (band >= MAX_BANDS) begin
      report_error("too many bands for the bench");
      return;
    end
    band_index_of[band] = index;
    band_expected_ready[band] = 1'b0;
    beats_of_band[band] = 0;
    bands_taken++;
  endfunction

  function automatic void take_beat();
    int band;
    int zone;
    logic [63:0] expected_fields;
    band = stream_first_band + stream_beats / ZONES;
    zone = stream_beats % ZONES;
    stream_beats++;
    if (band >= bands_taken || band >= MAX_BANDS) begin
      report_error($sformatf("result beat 0x%016h with no band outstanding", res_data));
      return;
    end
    got_zone[band][zone] = res_data;
    got_time[band][zone] = $realtime;
    beats_of_band[band]++;
    if (zone == ZONES - 1) bands_streamed++;

    // Raster position and band are known before the model has run
    expected_fields = '0;
    expected_fields[55:48] = 8'(zone % COLUMNS);
    expected_fields[57:56] = 2'(zone / COLUMNS);
    expected_fields[62:58] = 5'(band_index_of[band]);
    expected_fields[63] = (zone == 0);
    if (res_data[63:48] !== expected_fields[63:48]) begin
      report_error($sformatf("beat %0d of band %0d: expected column %0d row %0d band %0d first %0b, got column %0d row %0d band %0d first %0b",
                             zone, band_index_of[band], zone % COLUMNS, zone / COLUMNS, band_index_of[band], zone == 0,
                             res_data[55:48], res_data[57:56], res_data[62:58], res_data[63]));
    end
  endfunction

  // Calibration staging and commits; the model follows the staging registers exactly

  int cal_staging [16];
  int cal_memory [CAL_WORDS][16];
  bit cal_valid [CAL_WORDS];
  int cal_commits = 0;
  int cal_change_every = 4;
  int cal_offset_limit = 3000;
  int scale_value = SCALE_DEFAULT;
  tpf_random cal_source = new(32'hCA1_0FF5);

  initial begin
    foreach (cal_staging[k]) cal_staging[k] = 0;
    foreach (cal_valid[a]) cal_valid[a] = 1'b0;
  end

  function automatic int cal_stage(int position, int value);
    cal_staging[position] = value;
    return ring_post(1'b0, TOP_NODE, REG_CAL_DATA + position, value, 1'b0);
  endfunction

  // A staged offset changes before every few commits, which keeps a band to 40 to 60 frames.
  // Words 40 commits apart (the same zone in the next band) then differ in most offsets.
  function automatic int cal_commit(int word);
    int ticket;
    if (cal_commits % cal_change_every == 0) begin
      ticket = cal_stage(((cal_commits / cal_change_every) * 7) % 16, cal_source.below(cal_offset_limit));
    end
    return cal_commit_staged(word);
  endfunction

  // Commits the staging registers as they stand
  function automatic int cal_commit_staged(int word);
    int ticket;
    ticket = ring_post(1'b0, TOP_NODE, REG_CAL_ADDR, word, 1'b0);
    if (word < CAL_WORDS) begin
      foreach (cal_staging[k]) cal_memory[word][k] = cal_staging[k];
      cal_valid[word] = 1'b1;
    end
    cal_commits++;
    return ticket;
  endfunction

  function automatic int cal_band(int index);
    int ticket;
    for (int i = 0; i < 40; i++) ticket = cal_commit(index * 40 + (i * 17) % 40);
    return ticket;
  endfunction

  task automatic set_scale(int value);
    ring_write(TOP_NODE, REG_SCALE, value);
    ring_settle();
    scale_value = value;
    ring_check("SCALE", TOP_NODE, REG_SCALE, value);
  endtask

  task automatic set_window(int link, int value);
    tpf_lane_model model;
    model = lane_model[link];
    ring_write(link, REG_WINDOW, value);
    ring_settle();
    model.window = value;
    ring_check("WINDOW", link, REG_WINDOW, value);
  endtask

  // Band control

  task automatic apply_resets();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int link = 0; link < LINKS; link++) rx_rst_n[link] = 1'b0;
    #(25.3);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (int link = 0; link < LINKS; link++) rx_rst_n[link] = 1'b1;
    wake_links();
    wait_core(30);
    wait_ring(3);
    reset_settled = 1'b1;
  endtask

  // Holds band_start until it is taken, then opens every lane's exposure in the bench's view
  task automatic take_band(int index, output int band);
    int cycles;
    int taken_before;
    taken_before = bands_taken;
    start_request = index;
    cycles = 0;
    while (bands_taken == taken_before) begin
      @(negedge core_clk);
      cycles++;
      if (cycles > 200000) begin
        report_error("band_ready never rose");
        finish_run();
      end
    end
    band = bands_taken - 1;
    wait_core(16);
    for (int link = 0; link < LINKS; link++) open_exposure(link);
  endtask

  function automatic void send_all_markers();
    for (int link = 0; link < LINKS; link++) send_marker(link, 'h1000 * link + 7);
  endfunction

  // Runs the lane models and fills in the expected zones with the offsets and scale in force now
  function automatic void close_band(int band, int keep_link, int keep, bit rx_reset_flag);
    for (int link = 0; link < LINKS; link++) begin
      tpf_lane_model model;
      model = lane_model[link];
      if (link == keep_link) begin
        sent_in_exposure += keep;
        model_band(link, keep, rx_reset_flag);
      end else begin
        sent_in_exposure += band_photons[link].size();
        model_band(link, -1, 1'b0);
      end
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        int word;
        int zone;
        word = cal_word_index(band_index_of[band], link, pixel);
        if (!cal_valid[word]) $display("bench: calibration word %0d used before it was written", word);
        zone = (pixel / 20) * COLUMNS + link * 20 + pixel % 20;
        expected_zone[band][zone] = zone_result(model.result(pixel), band_index_of[band], link,
                                                cal_memory[word][pixel % 16], scale_value);
      end
    end
    band_expected_ready[band] = 1'b1;
  endfunction

  task automatic wait_stream(int band, int limit_cycles);
    int cycles;
    cycles = 0;
    while (beats_of_band[band] < ZONES) begin
      wait_core(4);
      cycles += 4;
      if (cycles > limit_cycles) begin
        report_error($sformatf("band %0d (index %0d) has only %0d of 640 beats", band, band_index_of[band],
                               beats_of_band[band]));
        return;
      end
    end
  endtask

  function automatic void compare_band(int band);
    int shown;
    shown = 0;
    if (!band_expected_ready[band]) begin
      report_error($sformatf("band %0d has no expected results", band));
      return;
    end
    for (int zone = 0; zone < ZONES; zone++) begin
      logic [63:0] expected;
      logic [63:0] got;
      expected = expected_zone[band][zone];
      got = got_zone[band][zone];
      if (expected !== got && shown < 8) begin
        shown++;
        report_error($sformatf("band %0d zone row %0d column %0d at %0.3f ns: expected range %0d median %0d count %0d empty %0b rx_reset %0b band %0d first %0b, got range %0d median %0d count %0d empty %0b rx_reset %0b band %0d first %0b",
                               band_index_of[band], zone / COLUMNS, zone % COLUMNS, got_time[band][zone],
                               expected[23:0], expected[39:24], expected[45:40], expected[46], expected[47], expected[62:58], expected[63],
                               got[23:0], got[39:24], got[45:40], got[46], got[47], got[62:58], got[63]));
      end
    end
  endfunction

  task automatic check_band(int band);
    wait_stream(band, 400000);
    compare_band(band);
  endtask

  // Lane counters as soon as every lane is idle, while the last bands still stream: one lane's in full
  // (link >= 0), the figures of every lane (link = -1), or none (link = -2).
  // Then every band of the run, BANDS and an idle top STATUS.
  task automatic check_run_end(int link);
    int cycles;
    cycles = 0;
    while (band_ready !== 1'b1 && cycles < 20000) begin
      wait_core(1);
      cycles++;
    end
    ring_settle();
    for (int other = 0; other < LINKS; other++) begin
      if (other == link) check_lane_counters(other, other, 1'b0);
      else if (link == -1) check_lane_counters(other, other, 1'b1);
    end
    for (int band = stream_first_band; band < bands_taken; band++) check_band(band);
    ring_settle();
    ring_check("BANDS", TOP_NODE, REG_BANDS, bands_streamed % 65536);
    ring_check("top STATUS when idle", TOP_NODE, REG_TOP_STATUS, 'b00001);
  endtask

  // Identity, scale, write-only and unknown addresses, and frames for nodes that do not exist
  task automatic ring_sanity();
    int last;
    int nodes [8];
    int addresses [8];
    int expected [8];
    int tickets [8];
    nodes = '{TOP_NODE, TOP_NODE, TOP_NODE, TOP_NODE, TOP_NODE, 0, 7, 6};
    addresses = '{REG_TOP_ID, REG_SCALE, REG_CAL_ADDR, REG_CAL_DATA + 3, 'h20, REG_LANE_ID, REG_LANE_ID, 'h40};
    expected = '{TOP_ID_VALUE, scale_value, 0, 0, 0, 0, 7, 0};
    foreach (nodes[i]) tickets[i] = ring_post(1'b1, nodes[i], addresses[i], 0, 1'b0);
    last = ring_post(1'b1, 9, REG_LANE_ID, 0, 1'b0);
    last = ring_post(1'b0, 15, REG_WINDOW, 'h0999, 1'b0);
    foreach (nodes[i]) begin
      ring_wait(tickets[i]);
      check_value($sformatf("register 0x%02h of node %0d", addresses[i], nodes[i]), expected[i],
                  ring_value.exists(tickets[i]) ? ring_value[tickets[i]] : -1);
    end
    ring_wait(last);
  endtask

  tpf_random stimulus = new(32'h5EED_0002);

  function automatic void queue_all_lanes(int rounds, int band_seed);
    for (int link = 0; link < LINKS; link++) queue_spread_band(link, stimulus, rounds, band_seed, 60);
  endfunction

  // Tests

  // Calibration frames finish before the markers, so every result reads committed offsets
  task automatic finish_band_after(int band, int ticket);
    ring_wait(ticket);
    wait_ring(4);
    send_all_markers();
    close_band(band, -1, -1, 1'b0);
  endtask

  // Bands 0, 1, 0 at 800 M words/s on every link; each band's offsets are written while the band before runs.
  // SCALE is written once before the first band, because a change between bands would race the results of the
  // band before through the range unit. Its odd fraction gives ranges that round down, round up and fall on a half.
  task automatic test_workload();
    int band [3];
    int ticket;
    int next_ticket;
    ready_policy = READY_RANDOM;
    cal_change_every = 40;
    set_scale('h01B3);

    take_band(0, band[0]);
    ticket = cal_band(0);
    next_ticket = cal_band(1);
    queue_all_lanes(24, 0);
    finish_band_after(band[0], ticket);

    take_band(1, band[1]);
    queue_all_lanes(40, 1);
    finish_band_after(band[1], next_ticket);

    ready_policy = READY_ALWAYS;
    take_band(0, band[2]);
    queue_all_lanes(24, 2);
    finish_band_after(band[2], next_ticket);

    read_accepted_total = 0;
    check_run_end(-1);
    report_throughput(sent_in_exposure);
  endtask

  // Three bands like the workload's, each with its rounds in another order, and each link a few picoseconds
  // slower than the one before. 32 rounds give every pixel two jobs of 16, the second on a full list, which is the
  // longest job, and no short last job to drain after the marker.
  task automatic test_round_orders();
    localparam int ORDERS = 3;
    int band [ORDERS];
    int ticket;
    ready_policy = READY_RANDOM;
    cal_change_every = 40;
    for (int link = 0; link < LINKS; link++) link_stretch[link] = 0.001 * link;

    for (int order = 0; order < ORDERS; order++) begin
      stimulus = order_source(32'h5EED_0002, order);
      take_band(2, band[order]);
      if (order == 0) ticket = cal_band(2);
      queue_all_lanes(32, 90 + order);
      finish_band_after(band[order], ticket);
    end

    read_accepted_total = 0;
    check_run_end(-1);
    report_throughput(sent_in_exposure);
  endtask

  // One band in which every lane sends a photon in every link cycle, all to the pixels of one queue bank
  task automatic test_bank_burst();
    int band;
    int ticket;
    ready_policy = READY_ALWAYS;
    cal_change_every = 40;
    take_band(14, band);
    ticket = cal_band(14);
    for (int link = 0; link < LINKS; link++) queue_bank_band(link, stimulus, link % 2, 64, 95, 60);
    finish_band_after(band, ticket);

    read_accepted_total = 0;
    check_run_end(-1);
    report_throughput(sent_in_exposure);
  endtask

  // Back-to-back bands 5 and 6 in which lane 7 is the last to finish
  task automatic test_late_lane();
    int band [2];
    int tickets [2];
    int indices [2];
    indices = '{5, 6};
    cal_change_every = 8;
    ready_policy = READY_ALWAYS;
    for (int b = 0; b < 2; b++) begin
      take_band(indices[b], band[b]);
      if (b == 0) begin
        tickets[0] = cal_band(5);
        tickets[1] = cal_band(6);
      end
      for (int link = 0; link < LINKS - 1; link++) queue_spread_band(link, stimulus, 3 + link, 20 + b, 60);
      queue_spread_band(7, stimulus, 16, 20 + b, 60);
      ring_wait(tickets[b]);
      wait_ring(4);
      for (int link = 0; link < LINKS - 1; link++) send_marker(link, link);
      send_idle(7, 200);
      send_marker(7, 7);
      close_band(band[b], -1, -1, 1'b0);
    end
    check_run_end(-2);
  endtask

  // res_ready held low across two band completions
  task automatic test_stall();
    int band [3];
    int ticket;
    int status;
    int cycles;
    ready_policy = READY_HELD;
    cal_change_every = 20;

    take_band(10, band[0]);
    ticket = cal_band(10);
    queue_all_lanes(4, 30);
    finish_band_after(band[0], ticket);

    take_band(10, band[1]);
    queue_all_lanes(4, 31);
    finish_band_after(band[1], ticket);

    // Wait for half 1 to become full with half 0 still unsent
    cycles = 0;
    do begin
      ring_settle();
      ring_read(TOP_NODE, REG_TOP_STATUS, status);
      cycles++;
    end while (status[4:3] != 2 && cycles < 100);
    expect_band_ready_low = 1'b1;
    if (status[0] != 0 || status[4:3] != 2 || (status[2:1] != 2 && status[2:1] != 3)) begin
      report_error($sformatf("top STATUS 0x%0h with both halves holding a band", status));
    end
    check_value("beats sent while res_ready low", 0, stream_beats);

    // A band_start while band_ready is low must be ignored
    junk_start = 1'b1;
    wait_core(30);
    junk_start = 1'b0;
    wait_core(100);
    expect_band_ready_low = 1'b0;

    ready_policy = READY_RANDOM;
    take_band(10, band[2]);
    queue_all_lanes(3, 32);
    finish_band_after(band[2], ticket);
    check_run_end(-2);
  endtask

  // core_rst_n alone in an exposure and again in a result stream, each followed by band_start in the first cycle
  task automatic core_reset_pulse(int index, output int band);
    #(0.23);
    core_rst_n = 1'b0;
    #(5.0);
    for (int link = 0; link < LINKS; link++) link_flush(link);
    #(20.0);
    clear_lane_expectations();
    scale_value = SCALE_DEFAULT;
    stream_first_band = bands_taken;
    stream_beats = 0;
    bands_streamed = 0;
    @(posedge core_clk);
    start_request = index;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wake_links();
    take_band(index, band);
  endtask

  // The offsets are written first: a commit that reaches the core during its reset would be lost
  task automatic test_core_reset();
    int band [3];
    int ticket;
    cal_change_every = 20;
    ticket = cal_band(3);
    set_scale('h0180);
    set_window(2, 48);
    ready_policy = READY_RANDOM;

    take_band(3, band[0]);
    queue_all_lanes(12, 40);
    while (link_sent[0] < 500) wait_core(1);
    core_reset_pulse(3, band[1]);
    ring_check("SCALE after core reset", TOP_NODE, REG_SCALE, SCALE_DEFAULT);
    ring_check("WINDOW after core reset", 2, REG_WINDOW, WINDOW_DEFAULT);
    queue_all_lanes(6, 41);
    finish_band_after(band[1], ticket);
    while (stream_beats < 200) wait_core(1);
    core_reset_pulse(3, band[2]);
    queue_all_lanes(4, 42);
    finish_band_after(band[2], ticket);
    check_run_end(2);
  endtask

  // ring_rst_n alone while words and frames flow; SCALE and W stay in the core, the staged offsets clear
  task automatic test_ring_reset();
    int band [2];
    int ticket;
    int tickets [4];
    cal_change_every = 20;
    ticket = cal_band(4);
    set_scale('h0180);
    set_window(6, 48);
    ready_policy = READY_RANDOM;

    take_band(4, band[0]);
    queue_all_lanes(12, 50);
    while (link_sent[0] < 600) wait_core(1);
    foreach (tickets[i]) tickets[i] = ring_post(1'b1, 3 + i, REG_LANE_STATUS, 0, 1'b0);
    wait (ring_in_frame === 1'b1);
    wait_ring(6);
    #(2.3);
    if (link_backlog[0] == 0) report_error("ring reset test: link traffic ended before the ring reset");
    ring_rst_n = 1'b0;
    wait_ring(3);
    ring_pending.delete();
    foreach (cal_staging[k]) cal_staging[k] = 0;

    // A frame in the first cycle after the reset either passes whole and correct or not at all
    @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b1;
    ticket = ring_post(1'b1, TOP_NODE, REG_TOP_ID, 0, 1'b1);
    ring_wait(ticket);
    if (!ring_lost[ticket]) check_value("TOP_ID read in the first cycle after ring reset", TOP_ID_VALUE, ring_value[ticket]);

    ring_settle();
    ring_check("SCALE after ring reset", TOP_NODE, REG_SCALE, 'h0180);
    ring_check("WINDOW after ring reset", 6, REG_WINDOW, 48);
    send_all_markers();
    close_band(band[0], -1, -1, 1'b0);

    // Band 4 again with two words committed from the cleared staging registers
    check_band(band[0]);
    ticket = ring_post(1'b0, TOP_NODE, REG_CAL_ADDR, 4 * 40 + 7, 1'b0);
    foreach (cal_staging[k]) cal_memory[4 * 40 + 7][k] = 0;
    ticket = cal_commit(4 * 40 + 39);
    take_band(4, band[1]);
    queue_all_lanes(4, 51);
    finish_band_after(band[1], ticket);
    check_run_end(-2);
  endtask

  // lane3_rx_rst_n alone while all links carry words
  task automatic test_rx_reset();
    localparam int LANE = 3;
    int band [2];
    int ticket;
    int sent_before;
    int accepted_lo;
    int accepted_hi;
    int kept;
    int outside;
    longint accepted_before;
    longint sent_start;
    cal_change_every = 20;
    ticket = cal_band(8);
    ring_wait(ticket);
    ready_policy = READY_RANDOM;

    accepted_before = exp_accepted[LANE];
    take_band(8, band[0]);
    sent_start = link_sent[LANE];
    queue_all_lanes(16, 60);
    while (link_sent[LANE] - sent_start < 1000) wait_core(1);
    #(0.21);
    rx_rst_n[LANE] = 1'b0;
    sent_before = int'(link_sent[LANE] - sent_start);
    #(9.7);
    link_flush(LANE);
    bench_exposure_open[LANE] = 1'b0;
    wire_exposure_open[LANE] = 1'b0;
    @(negedge rx_clk[LANE]);
    #(RX_LATE / 2.0);
    rx_rst_n[LANE] = 1'b1;
    send_photon(LANE, 9, 999);
    for (int i = 0; i < 10; i++) begin
      send_idle(LANE, 3);
      send_photon(LANE, 10 + i, 1000 + i);
    end
    exp_rx_resets[LANE]++;
    for (int link = 0; link < LINKS; link++) if (link != LANE) send_marker(link, link);
    wait_links_drained();
    wait_stream(band[0], 400000);

    // Words still in the FIFO at the reset are lost, so the accepted words are a prefix of those sent
    ring_settle();
    ring_read(LANE, REG_ACCEPTED_LO, accepted_lo);
    ring_read(LANE, REG_ACCEPTED_HI, accepted_hi);
    kept = accepted_lo + accepted_hi * 65536 - int'(accepted_before);
    if (kept > sent_before || kept < sent_before - 24) begin
      report_error($sformatf("rx reset: %0d accepted of %0d sent before the reset", kept, sent_before));
      kept = (kept < 0) ? 0 : (kept > sent_before ? sent_before : kept);
    end
    ring_read(LANE, REG_DROP_OUTSIDE, outside);
    if (outside < exp_drop_outside[LANE] - 1 || outside > exp_drop_outside[LANE]) begin
      report_error($sformatf("rx reset: DROP_OUTSIDE %0d, expected %0d or %0d", outside, exp_drop_outside[LANE] - 1,
                             exp_drop_outside[LANE]));
    end
    exp_drop_outside[LANE] = outside;
    close_band(band[0], LANE, kept, 1'b1);
    compare_band(band[0]);
    ring_check("lane 3 STATUS", LANE, REG_LANE_STATUS, 'b1100);

    take_band(8, band[1]);
    queue_all_lanes(4, 61);
    finish_band_after(band[1], ticket);
    check_run_end(LANE);
  endtask

  // Calibration writes while a band is open and while its results flow
  task automatic test_cal_write();
    int band [2];
    int ticket;
    ready_policy = READY_RANDOM;
    cal_offset_limit = 6000;

    // Band 20 is written while its exposure is open; addresses of 1200 and above change nothing
    take_band(20, band[0]);
    ticket = cal_band(20);
    ticket = cal_stage(0, 4321);
    ticket = cal_commit(1200);
    ticket = cal_commit('h0B20);
    ticket = cal_commit('hFB20);
    ticket = cal_commit('hFFFF);
    queue_all_lanes(8, 70);
    finish_band_after(band[0], ticket);

    // Words of band 21 are committed while band 20 is read out, calibrated and streamed
    for (int i = 0; i < 6; i++) ticket = cal_commit(21 * 40 + i * 6);
    take_band(20, band[1]);
    queue_all_lanes(4, 71);

    // Once band 20 has left the calibration stage, four of its words change for the second band 20
    wait_stream(band[0], 400000);
    for (int i = 0; i < 4; i++) ticket = cal_commit(20 * 40 + 35 + i);
    finish_band_after(band[1], ticket);
    check_run_end(-2);
  endtask

  // Words that pile up in the link FIFOs while core_clk is stopped reach the lanes' queues in consecutive cycles
  task automatic release_backlog();
    while (!links_idle()) #(1.0);
    #(6.0);
    core_hold = 1'b0;
    wait_core(100);
  endtask

  task automatic check_lane_status(int expected);
    int tickets [LINKS];
    for (int link = 0; link < LINKS; link++) tickets[link] = ring_post(1'b1, link, REG_LANE_STATUS, 0, 1'b0);
    for (int link = 0; link < LINKS; link++) begin
      ring_wait(tickets[link]);
      check_value($sformatf("lane %0d STATUS", link), expected,
                  ring_value.exists(tickets[link]) ? ring_value[tickets[link]] : -1);
    end
  endtask

  // The registers of the top and of every lane. SCALE changes between three bands, and offsets above the peak
  // clamp the range to 0. In the first band every lane's WINDOW is written with its exposure open, words pile up
  // in each link FIFO while core_clk is stopped, two lanes lose their markers and are closed by CONTROL writes,
  // and once the lanes are idle every counter and STATUS of every lane is read. At the end the core and the ring
  // run on scan_clk in capture mode.
  task automatic test_registers();
    int band [3];
    int ticket;
    int scales [3];
    int windows [LINKS];
    int tickets [LINKS];
    scales = '{'h0081, 'hFFFF, 'h0000};
    cal_offset_limit = 65536;
    cal_change_every = 6;
    ready_policy = READY_ALWAYS;

    // Photons outside any exposure, at least 17 on each lane, so each drop counter carries into its second digit
    for (int link = 0; link < LINKS; link++) begin
      for (int i = 0; i < 17 + link; i++) send_photon(link, (i * 7) % 100, 100 + i);
    end
    wait_links_drained();

    set_scale(scales[0]);
    take_band(29, band[0]);
    windows = '{33, 17, 47, 200, 5, 64, 1001, 31};
    for (int link = 0; link < LINKS; link++) tickets[link] = ring_post(1'b0, link, REG_WINDOW, windows[link], 1'b0);
    ring_wait(tickets[LINKS - 1]);
    ring_settle();
    for (int link = 0; link < LINKS; link++) begin
      tpf_lane_model model;
      model = lane_model[link];
      model.window = windows[link];
      tickets[link] = ring_post(1'b1, link, REG_WINDOW, 0, 1'b0);
    end
    for (int link = 0; link < LINKS; link++) begin
      ring_wait(tickets[link]);
      check_value($sformatf("lane %0d WINDOW", link), windows[link],
                  ring_value.exists(tickets[link]) ? ring_value[tickets[link]] : -1);
    end
    check_lane_status('b00001);

    // Bursts of fourteen words on every link while core_clk is stopped, with no ring write in flight
    for (int burst = 0; burst < 6; burst++) begin
      core_hold = 1'b1;
      for (int link = 0; link < LINKS; link++) begin
        for (int i = 0; i < 14; i++) begin
          if (i == 5 && burst % 2 == 0) send_framing_error(link, 1'b1, 1'b0, stimulus.below(1 << 24));
          else if (i == 9) send_photon(link, 80 + stimulus.below(48), stimulus.below(65536));
          else send_photon(link, stimulus.below(PIXELS), photon_time(stimulus, 20000 + link * 3000, 8, 70));
        end
      end
      release_backlog();
    end

    // Then the link rate, while the offsets are written
    ticket = cal_band(29);
    queue_all_lanes(3, 80);

    // Lanes 2 and 5 lose their markers and are flushed over the ring; a CONTROL write with bit 0 clear does not
    ring_wait(ticket);
    for (int link = 0; link < LINKS; link++) if (link != 2 && link != 5) send_marker(link, link);
    wait_links_drained();
    ring_write(2, REG_CONTROL, 'hFFFE);
    ring_write(5, REG_CONTROL, 'h0002);
    ring_settle();
    ring_check("lane 2 STATUS after CONTROL with bit 0 clear", 2, REG_LANE_STATUS, 'b00001);
    ring_check("lane 5 STATUS after CONTROL with bit 0 clear", 5, REG_LANE_STATUS, 'b00001);
    ring_write(2, REG_CONTROL, 'h0001);
    ring_write(5, REG_CONTROL, 'h8001);
    foreach (tickets[i]) if (i == 2 || i == 5) begin
      bench_exposure_open[i] = 1'b0;
      wire_exposure_open[i] = 1'b0;
    end
    close_band(band[0], -1, -1, 1'b0);

    // Every counter of every lane, read with core_clk stopped once the lanes are idle, and the ring's identity,
    // write-only and unknown addresses
    while (band_ready !== 1'b1) wait_core(4);
    ring_settle();
    core_hold = 1'b1;
    for (int link = 0; link < LINKS; link++) check_lane_counters(link, link, 1'b0);
    check_lane_status('b00100);
    ring_sanity();
    core_hold = 1'b0;
    check_band(band[0]);

    // A flush with the exposure closed does nothing
    ring_write(3, REG_CONTROL, 'h0001);
    ring_settle();
    ring_check("lane 3 STATUS after a flush while idle", 3, REG_LANE_STATUS, 'b00100);

    // In the second band lane 6 leaves every fifth pixel empty and lane 7 gives each pixel one or two photons
    for (int b = 1; b < 3; b++) begin
      set_scale(scales[b]);
      take_band(29, band[b]);
      if (b == 1) begin
        for (int link = 0; link < LINKS - 2; link++) queue_spread_band(link, stimulus, 3, 81, 60);
        for (int round = 0; round < 3; round++) begin
          for (int pixel = 0; pixel < PIXELS; pixel++) begin
            if (pixel % 5 != 0) send_photon(6, pixel, photon_time(stimulus, 30000 + pixel * 97, 8, 60));
            if (round <= pixel % 2) send_photon(7, pixel, stimulus.below(65536));
          end
        end
      end else begin
        queue_all_lanes(3, 80 + b);
      end
      finish_band_after(band[b], ticket);
      check_band(band[b]);
    end
    check_run_end(-2);

    // Capture mode: the core and the ring run on scan_clk
    enter_capture_mode();
    ring_write(TOP_NODE, REG_SCALE, 'h0155);
    ring_write(4, REG_WINDOW, 'h0999);
    ring_settle();
    ring_check("SCALE written in capture mode", TOP_NODE, REG_SCALE, 'h0155);
    ring_check("lane 4 WINDOW written in capture mode", 4, REG_WINDOW, 'h0999);
    ring_check("top STATUS in capture mode", TOP_NODE, REG_TOP_STATUS, 'b00001);
    core_hold = 1'b0;
  endtask

  // Two writes of SCALE while core_clk is stopped: the second is an overrun, and ring_overrun is sticky until
  // core reset. Then an overrun with core_clk running, cleared by a short core reset.
  task automatic test_overrun();
    int ticket;
    core_hold = 1'b1;
    ring_write(TOP_NODE, REG_SCALE, 'h0123);
    ring_write(TOP_NODE, REG_SCALE, 'h0456);
    wait_ring(4);
    core_hold = 1'b0;
    ring_settle();
    ring_check("SCALE after an overrun", TOP_NODE, REG_SCALE, 'h0123);
    ring_check("top STATUS after an overrun", TOP_NODE, REG_TOP_STATUS, 'b100001);

    #(0.3);
    core_rst_n = 1'b0;
    #(20.0);
    clear_lane_expectations();
    core_rst_n = 1'b1;
    wake_links();
    wait_core(30);
    ring_settle();
    ring_check("SCALE after core reset", TOP_NODE, REG_SCALE, SCALE_DEFAULT);
    ring_check("top STATUS after core reset", TOP_NODE, REG_TOP_STATUS, 'b000001);

    // Four SCALE writes 5 ring cycles apart with core_clk running, so the later ones meet an outstanding transfer
    ring_gap = 1;
    for (int i = 0; i < 4; i++) ticket = ring_post(1'b0, TOP_NODE, REG_SCALE, 'h0200 + i, 1'b0);
    ring_wait(ticket);
    ring_gap = 4;
    ring_settle();
    ring_check("top STATUS after SCALE writes 5 ring cycles apart", TOP_NODE, REG_TOP_STATUS, 'b100001);

    // A core reset of 10 core cycles between two ring_clk edges must clear ring_overrun as well
    @(posedge ring_clk);
    #(0.4);
    core_rst_n = 1'b0;
    #(10 * core_period);
    clear_lane_expectations();
    core_rst_n = 1'b1;
    wake_links();
    wait_ring(30);
    ring_check("top STATUS after a core reset between ring_clk edges", TOP_NODE, REG_TOP_STATUS, 'b000001);
    ring_check("SCALE after a core reset between ring_clk edges", TOP_NODE, REG_SCALE, SCALE_DEFAULT);
  endtask

  // Range rounding at chosen d and SCALE. Each case has a lane and pixel of its own, offset k of every word of
  // band 12 is 1000 k, and one photon at the offset plus d gives a peak of exactly that. A case with a SCALE of -1
  // is checked in every band.
  typedef struct {
    string name;
    int link;
    int pixel;
    int difference;
    bit empty;
    int scale;
    int range;
  } range_case_t;

  function automatic int range_case_offset(range_case_t item);
    return 1000 * (item.pixel % 16);
  endfunction

  function automatic void check_range_case(range_case_t item, int band, int scale);
    int zone;
    logic [23:0] expected;
    logic [23:0] got;
    zone = (item.pixel / 20) * COLUMNS + item.link * 20 + item.pixel % 20;
    expected = expected_zone[band][zone][23:0];
    got = got_zone[band][zone][23:0];
    if (got !== expected) begin
      report_error($sformatf("range case %s, lane %0d pixel %0d, SCALE 0x%04h: model gives 0x%0h, got 0x%0h",
                             item.name, item.link, item.pixel, scale, expected, got));
    end
    if (got !== 24'(item.range)) begin
      report_error($sformatf("range case %s, lane %0d pixel %0d, SCALE 0x%04h: table gives 0x%0h, got 0x%0h",
                             item.name, item.link, item.pixel, scale, item.range, got));
    end
  endfunction

  task automatic test_range_rounding();
    range_case_t cases [8];
    int scales [4];
    int band [4];
    int ticket;
    cases[0] = '{"d 1 SCALE 0x0180", 0, 1, 1, 1'b0, 'h0180, 2};
    cases[1] = '{"d 3 SCALE 0x0180 (a half)", 1, 23, 3, 1'b0, 'h0180, 5};
    cases[2] = '{"d 1 SCALE 0x017F", 2, 42, 1, 1'b0, 'h017F, 1};
    cases[3] = '{"d 1 SCALE 0x0081", 3, 63, 1, 1'b0, 'h0081, 1};
    cases[4] = '{"d 65535 SCALE 0xFFFF", 4, 0, 65535, 1'b0, 'hFFFF, 'hFFFE00};
    cases[5] = '{"d 65535 SCALE 0x0081", 5, 64, 65535, 1'b0, 'h0081, 'h80FF};
    cases[6] = '{"empty", 6, 37, 0, 1'b1, -1, 0};
    cases[7] = '{"negative d", 7, 78, -10, 1'b0, -1, 0};
    scales = '{'h0180, 'h017F, 'h0081, 'hFFFF};
    ready_policy = READY_ALWAYS;

    // Calibration of band 12
    for (int k = 0; k < 16; k++) ticket = cal_stage(k, 1000 * k);
    for (int i = 0; i < 40; i++) ticket = cal_commit_staged(12 * 40 + i);

    // One band for each SCALE; the next write waits until the band has left the range unit.
    // The cases are checked before the whole bands, so that their lines come ahead of the error limit.
    for (int b = 0; b < 4; b++) begin
      set_scale(scales[b]);
      take_band(12, band[b]);
      foreach (cases[i]) begin
        if (!cases[i].empty) send_photon(cases[i].link, cases[i].pixel, range_case_offset(cases[i]) + cases[i].difference);
      end
      finish_band_after(band[b], ticket);
      wait_stream(band[b], 400000);
      foreach (cases[i]) begin
        if (cases[i].scale == scales[b] || cases[i].scale < 0) check_range_case(cases[i], band[b], scales[b]);
      end
    end
    check_run_end(-2);
  endtask

  // Run selection

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int link = 0; link < LINKS; link++) rx_rst_n[link] = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed_offset)) stimulus = order_source(32'h5EED_0002, 0);
    start_watchdog(60000.0);
    apply_resets();
    case (test_name)
      "workload": test_workload();
      "round_orders": test_round_orders();
      "bank_burst": test_bank_burst();
      "late_lane": test_late_lane();
      "stall": test_stall();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "rx_reset": test_rx_reset();
      "cal_write": test_cal_write();
      "registers": test_registers();
      "overrun": test_overrun();
      "range_rounding": test_range_rounding();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    wait_core(20);
    finish_run();
  end

endmodule
