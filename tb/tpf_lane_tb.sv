// Self-checking testbench of one lane partition
`timescale 1ns/1ps

module tpf_lane_tb;
  import tpf_model_pkg::*;

  localparam int LINKS = 1;
  localparam int RING_LATENCY = 1;
  localparam int LANE_NODE = 5;

  function automatic bit ring_node_present(int node);
    return node == LANE_NODE;
  endfunction

  // Ports
  logic rx_clk [LINKS];
  logic [11:0] rx_data [LINKS];
  logic rx_valid [LINKS];
  logic rx_rst_n [LINKS];
  logic core_rst_n;
  logic ring_rst_n;
  logic [46:0] pix_data;
  logic pix_valid;
  logic pix_ready;
  logic band_start;
  logic band_done;
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  `include "tb/tpf_bench_common.svh"

  tpf_lane dut (
    .rx_clk         (rx_clk[0]),
    .rx_data        (rx_data[0]),
    .rx_valid       (rx_valid[0]),
    .rx_rst_n       (rx_rst_n[0]),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .pix_data       (pix_data),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .band_start     (band_start),
    .band_done      (band_done),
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
    .scan_out       (scan_out),
    .lane_id        (3'(LANE_NODE))
  );

  // Result port: ready pattern, transfers, band completion

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;

  int ready_policy = READY_ALWAYS;
  tpf_random ready_source = new(32'h0BAD_5EED);
  logic [46:0] pix_log [$];
  real pix_time [$];
  bit band_active = 1'b0;
  bit band_finished = 1'b0;
  longint band_start_cycle = 0;

  bit start_pending = 1'b0;
  int starts_issued = 0;

  initial begin
    pix_ready = 1'b0;
    band_start = 1'b0;
    scan_in = '0;
  end

  // The only driver of the core-side inputs. At each falling edge it reads the outputs, which hold until the
  // next rising edge, and sets the inputs that edge samples, so transfers are known without a race.
  // pix_valid clears at the first edge after core_rst_n falls, since port flops reset synchronously.
  initial begin : core_port
    logic previous_done;
    logic ready_next;
    logic start_next;
    bit in_reset;
    previous_done = 1'b1;
    in_reset = 1'b0;
    forever begin
      @(negedge core_clk);
      case (ready_policy)
        READY_ALWAYS: ready_next = 1'b1;
        READY_RANDOM: ready_next = ready_source.chance(55);
        default: ready_next = 1'b0;
      endcase
      start_next = start_pending;
      start_pending = 1'b0;
      if (start_next) begin
        band_start_cycle = core_cycle;
        pix_log.delete();
        pix_time.delete();
        band_active = 1'b1;
        band_finished = 1'b0;
        starts_issued++;
      end

      if (!core_rst_n) begin
        if (in_reset) assert (pix_valid === 1'b0) else report_error("pix_valid not 0 during core reset");
        in_reset = 1'b1;
        previous_done = 1'b1;
      end else begin
        in_reset = 1'b0;
        if (reset_settled) begin
          assert (!$isunknown({pix_valid, band_done, ring_out_frame})) else report_error("lane control output unknown");
        end
        if (pix_valid === 1'b1 && ready_next) begin
          if (!band_active) report_error("pix transfer outside a band read-out");
          pix_log.push_back(pix_data);
          pix_time.push_back($realtime);
          if (pix_log.size() > PIXELS) report_error("more than 80 results in one band");
        end
        if (band_active && wire_exposure_open[0] && core_cycle > band_start_cycle + 3) begin
          assert (band_done === 1'b0) else report_error("band_done high while the exposure is open");
        end
        if (band_active && band_done === 1'b1 && previous_done === 1'b0) begin
          check_value("results transferred when band_done rises", PIXELS, pix_log.size());
          band_active = 1'b0;
          band_finished = 1'b1;
        end
        previous_done = band_done;
      end

      pix_ready = ready_next;
      band_start = start_next;
    end
  end

  // Lane steps

  task automatic apply_resets();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n[0] = 1'b0;
    #(25.3);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    rx_rst_n[0] = 1'b1;
    wake_links();
    wait_core(30);
    wait_ring(3);
    reset_settled = 1'b1;
    assert (band_done === 1'b1) else report_error("band_done not 1 after reset");
  endtask

  // band_start is one cycle; band_done must be low two edges later
  task automatic lane_band_start();
    int issued;
    issued = starts_issued;
    start_pending = 1'b1;
    while (starts_issued == issued) @(negedge core_clk);
    wait_core(2);
    assert (band_done === 1'b0) else report_error("band_done did not fall after band_start");
    open_exposure(0);
  endtask

  task automatic wait_band_finished(int limit_cycles);
    int cycles;
    cycles = 0;
    while (!band_finished) begin
      wait_core(1);
      cycles++;
      if (cycles > limit_cycles) begin
        report_error($sformatf("band not finished after %0d core cycles (%0d results)", limit_cycles, pix_log.size()));
        return;
      end
    end
  endtask

  task automatic compare_results();
    tpf_lane_model model;
    model = lane_model[0];
    for (int pixel = 0; pixel < PIXELS && pixel < pix_log.size(); pixel++) begin
      logic [46:0] expected;
      logic [46:0] got;
      expected = model.result(pixel);
      got = pix_log[pixel];
      if (expected !== got) begin
        report_error($sformatf("pixel %0d result at %0.3f ns: expected peak %0d median %0d count %0d empty %0b rx_reset %0b index %0d, got peak %0d median %0d count %0d empty %0b rx_reset %0b index %0d",
                               pixel, pix_time[pixel],
                               expected[15:0], expected[31:16], expected[37:32], expected[38], expected[39], expected[46:40],
                               got[15:0], got[31:16], got[37:32], got[38], got[39], got[46:40]));
      end
    end
  endtask

  // Photons sent inside exposures to valid pixels, for FIGURE dropped
  longint sent_in_exposure = 0;

  // Marker, results, model, compare
  task automatic finish_band(int junk);
    send_marker(0, junk);
    wait_band_finished(40000);
    sent_in_exposure += band_photons[0].size();
    model_band(0, -1, 1'b0);
    compare_results();
  endtask

  task automatic set_window(int value);
    tpf_lane_model model;
    model = lane_model[0];
    ring_write(LANE_NODE, REG_WINDOW, value);
    ring_settle();
    model.window = value;
    ring_check("WINDOW", LANE_NODE, REG_WINDOW, value);
  endtask

  task automatic check_status(int expected);
    ring_settle();
    ring_check("STATUS", LANE_NODE, REG_LANE_STATUS, expected);
  endtask

  task automatic check_counters();
    ring_settle();
    check_lane_counters(0, LANE_NODE, 1'b0);
  endtask

  // Identity, unknown and write-only addresses, frames for other nodes
  task automatic ring_sanity();
    int ticket;
    ring_check("LANE_ID", LANE_NODE, REG_LANE_ID, LANE_NODE);
    ring_check("unknown 0x0D", LANE_NODE, 'h0D, 0);
    ring_check("unknown 0xFF", LANE_NODE, 'hFF, 0);
    ring_check("CONTROL", LANE_NODE, REG_CONTROL, 0);
    ticket = ring_post(1'b1, TOP_NODE, REG_TOP_ID, 0, 1'b0);
    ticket = ring_post(1'b1, 2, REG_LANE_ID, 0, 1'b0);
    ticket = ring_post(1'b0, 4, REG_WINDOW, 'h0777, 1'b0);
    ticket = ring_post(1'b0, TOP_NODE, REG_SCALE, 'h0123, 1'b0);
    ring_wait(ticket);
    ring_check("WINDOW after writes to other nodes", LANE_NODE, REG_WINDOW, current_window(0));
  endtask

  // Tests

  tpf_random stimulus = new(32'h5EED_0001);

  task automatic test_workload();
    ring_sanity();

    ready_policy = READY_ALWAYS;
    lane_band_start();
    queue_spread_band(0, stimulus, 36, 0, 60);
    finish_band('h12345);

    set_window(48);
    ready_policy = READY_RANDOM;
    lane_band_start();
    queue_spread_band(0, stimulus, 40, 1, 55);
    finish_band('h7FFFFF);
    check_status('b100);

    set_window(32);
    lane_band_start();
    queue_spread_band(0, stimulus, 24, 2, 70);
    finish_band(0);

    read_accepted_total = 0;
    check_counters();
    report_throughput(sent_in_exposure);
  endtask

  // Pixel 0 is dispatched twice in a row and its last job, right before the marker, has one timestamp
  task automatic test_lowlight();
    ready_policy = READY_ALWAYS;
    lane_band_start();
    for (int i = 0; i < 32; i++) send_photon(0, 0, 9000 + stimulus.between(-20, 20));
    for (int pixel = 40; pixel < 43; pixel++) begin
      for (int i = 0; i < 16; i++) send_photon(0, pixel, 3000 + pixel * 11 + stimulus.between(-5, 5));
    end
    send_idle(0, 300);
    send_photon(0, 0, 9005);
    finish_band('h00AA);

    lane_band_start();
    for (int pixel = 1; pixel < PIXELS; pixel += 7) begin
      for (int i = 0; i <= pixel % 4; i++) begin
        send_photon(0, pixel, stimulus.below(65536));
        send_idle(0, stimulus.below(40));
      end
    end
    send_photon(0, 79, 65535);
    finish_band(1);

    ready_policy = READY_RANDOM;
    lane_band_start();
    send_idle(0, 50);
    send_photon(0, 5, 1234);
    finish_band(2);

    // A read-out held by pix_ready shows in STATUS
    ready_policy = READY_HELD;
    lane_band_start();
    send_idle(0, 20);
    send_marker(0, 3);
    wait_links_drained();
    check_status('b0010);
    ready_policy = READY_RANDOM;
    wait_band_finished(40000);
    model_band(0, -1, 1'b0);
    compare_results();

    check_counters();
  endtask

  // A burst to one pixel right after band_start, beyond its queue, then bursts to one queue bank
  task automatic test_burst();
    localparam int BURST = 150;
    localparam int BURST_PIXEL = 7;
    localparam int BURST_TIME = 777;
    int accepted_lo;
    int accepted_hi;
    int accepted_band;
    int kept;
    longint accepted_before;

    ready_policy = READY_ALWAYS;
    lane_band_start();
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      for (int i = 0; i < 20; i++) send_photon(0, pixel, photon_time(stimulus, 40000 + pixel * 3, 10, 80));
    end
    finish_band(4);
    check_counters();

    accepted_before = exp_accepted[0];
    lane_band_start();
    for (int i = 0; i < BURST; i++) send_photon(0, BURST_PIXEL, BURST_TIME);
    send_idle(0, 100);
    for (int pixel = 0; pixel < 10; pixel++) begin
      if (pixel == BURST_PIXEL) continue;
      for (int i = 0; i < 5; i++) send_photon(0, pixel, photon_time(stimulus, 20000, 10, 80));
    end
    send_marker(0, 5);
    wait_band_finished(40000);

    // The burst pixel keeps what its queue took; every burst timestamp is the same, so which ones is not observable
    ring_settle();
    ring_read(LANE_NODE, REG_ACCEPTED_LO, accepted_lo);
    ring_read(LANE_NODE, REG_ACCEPTED_HI, accepted_hi);
    accepted_band = accepted_lo + accepted_hi * 65536 - int'(accepted_before);
    kept = accepted_band - (band_photons[0].size() - BURST);
    if (kept < LIST_SIZE || kept > BURST) begin
      report_error($sformatf("burst pixel accepted %0d of %0d timestamps", kept, BURST));
      kept = (kept < 0) ? 0 : (kept > BURST ? BURST : kept);
    end
    if (kept == BURST) report_error("burst caused no queue-full drop");
    repeat (BURST - kept) band_photons[0].delete(0);
    exp_drop_full[0] += BURST - kept;
    model_band(0, -1, 1'b0);
    compare_results();
    check_counters();

    ready_policy = READY_RANDOM;
    lane_band_start();
    queue_spread_band(0, stimulus, 20, 5, 60);
    finish_band(6);
    check_counters();

    bank_bands();
    check_counters();
  endtask

  // A photon in every link cycle, all to the pixels of one queue bank, a band for each bank
  task automatic bank_bands();
    ready_policy = READY_ALWAYS;
    for (int bank = 0; bank < 3; bank++) begin
      lane_band_start();
      queue_bank_band(0, stimulus, bank, 56, 30 + bank, 60);
      finish_band(20 + bank);
    end
  endtask

  task automatic test_bank_burst();
    bank_bands();
    read_accepted_total = 0;
    check_counters();
    report_throughput(sent_in_exposure);
  endtask

  // Entries within W of full scale, with W changed over the ring
  task automatic fullscale_band(int window, int kind);
    if (window != current_window(0)) set_window(window);
    lane_band_start();
    for (int i = 0; i < 40; i++) begin
      for (int pixel = 0; pixel < PIXELS; pixel++) begin
        int value;
        if (i >= 8 + (pixel % 5) * 8) continue;
        case (kind)
          0: value = 65535 - stimulus.below(40);
          1: value = (pixel % 2) ? 65535 - stimulus.below(1500) : 64000 + stimulus.below(1536);
          2: value = stimulus.chance(50) ? 65535 - stimulus.below(8) : stimulus.below(65536);
          3: value = 65520 + (i % 4) * 5;
          default: value = stimulus.chance(60) ? 65000 + (pixel % 3) : stimulus.below(65536);
        endcase
        send_photon(0, pixel, value);
      end
    end
    finish_band(kind);
  endtask

  // A window from 40959 to full scale holding one entry at its start and 23 at its end, with 8 entries far
  // below: the background term is 3 and the center of mass lands past 65535, so the peak is clamped
  task automatic clamp_band();
    set_window(24576);
    lane_band_start();
    for (int i = 0; i < 32; i++) begin
      for (int pixel = 0; pixel < 10; pixel++) begin
        int value;
        if (i < 8) value = 100 + i * 90 + pixel;
        else if (i == 8) value = 40959;
        else value = 65535 - (i % 2) * (pixel % 3);
        send_photon(0, pixel, value);
      end
    end
    finish_band(5);
  endtask

  task automatic test_fullscale();
    ready_policy = READY_RANDOM;
    fullscale_band(32, 0);
    fullscale_band(1000, 1);
    fullscale_band(65535, 2);
    fullscale_band(0, 3);
    fullscale_band(8192, 4);
    clamp_band();
    fullscale_band(17, 0);
    check_counters();
  endtask

  // Framing errors, indices of 80 and above, photons and markers outside an exposure
  task automatic test_framing();
    ready_policy = READY_ALWAYS;
    send_photon(0, 3, 100);
    send_photon(0, 90, 100);
    send_marker(0, 'h3);
    send_framing_error(0, 1'b1, 1'b0, 'h012345);
    send_framing_error(0, 1'b0, 1'b1, 'h812345);
    send_photon(0, 127, 5);
    wait_links_drained();
    check_counters();

    lane_band_start();
    for (int round = 0; round < 24; round++) begin
      for (int pixel = 0; pixel < PIXELS; pixel += 3) begin
        send_photon(0, pixel, photon_time(stimulus, 5000 + pixel * 100, 8, 70));
        case (stimulus.below(12))
          0: send_framing_error(0, 1'b1, 1'b0, stimulus.below(1 << 24));
          1: send_framing_error(0, 1'b0, 1'b1, stimulus.below(1 << 24));
          2: send_framing_error(0, 1'b1, 1'b0, 'h800000 | stimulus.below(1 << 23));
          3: send_photon(0, 80 + stimulus.below(48), stimulus.below(65536));
          4: send_idle(0, 1 + stimulus.below(5));
          default: ;
        endcase
      end
    end
    send_framing_error(0, 1'b0, 1'b1, 'h800000);
    send_marker(0, 'h2AAAAA);
    send_photon(0, 1, 200);
    send_photon(0, 100, 200);
    send_marker(0, 0);
    wait_band_finished(40000);
    model_band(0, -1, 1'b0);
    compare_results();
    check_counters();
    check_status('b100);
  endtask

  // rx_rst_n alone while words flow, with rx_clk running and with it stopped
  task automatic rx_reset_band(bit stop_clock);
    int sent_before;
    int accepted_lo;
    int accepted_hi;
    int kept;
    int outside;
    int outside_after;
    longint accepted_before;
    longint sent_start;

    ready_policy = READY_RANDOM;
    accepted_before = exp_accepted[0];
    lane_band_start();
    sent_start = link_sent[0];
    queue_spread_band(0, stimulus, 30, 7 + stop_clock, 60);
    while (link_sent[0] - sent_start < 1300) wait_core(1);

    if (stop_clock) begin
      link_running[0] = 1'b0;
      #(3.1);
    end
    #(0.21);
    rx_rst_n[0] = 1'b0;
    sent_before = int'(link_sent[0] - sent_start);
    #(9.7);
    link_flush(0);
    bench_exposure_open[0] = 1'b0;
    wire_exposure_open[0] = 1'b0;
    if (stop_clock) #(40.0);

    // Release just before the driver's next word, so that word is the first one after reset
    if (!stop_clock) begin
      @(negedge rx_clk[0]);
      #(RX_LATE / 2.0);
    end
    rx_rst_n[0] = 1'b1;
    outside_after = exp_drop_outside[0];
    send_photon(0, 9, 999);
    link_running[0] = 1'b1;
    for (int i = 0; i < 10; i++) begin
      send_idle(0, 3);
      send_photon(0, 10 + i, 1000 + i);
    end
    exp_rx_resets[0]++;
    wait_band_finished(40000);
    wait_links_drained();

    // Words still in the FIFO at the reset are lost, so the accepted words are a prefix of those sent
    ring_settle();
    ring_read(LANE_NODE, REG_ACCEPTED_LO, accepted_lo);
    ring_read(LANE_NODE, REG_ACCEPTED_HI, accepted_hi);
    kept = accepted_lo + accepted_hi * 65536 - int'(accepted_before);
    if (kept > sent_before || kept < sent_before - 24) begin
      report_error($sformatf("rx reset: %0d accepted of %0d sent before the reset", kept, sent_before));
      kept = (kept < 0) ? 0 : (kept > sent_before ? sent_before : kept);
    end
    ring_read(LANE_NODE, REG_DROP_OUTSIDE, outside);
    if (outside < exp_drop_outside[0] - 1 || outside > exp_drop_outside[0]) begin
      report_error($sformatf("rx reset: DROP_OUTSIDE %0d, expected %0d or %0d", outside, exp_drop_outside[0] - 1,
                             exp_drop_outside[0]));
    end
    exp_drop_outside[0] = outside;
    model_band(0, kept, 1'b1);
    compare_results();
    check_status('b1100);
  endtask

  // S2: with rx_clk stopped and words already through the FIFO, rx_rst_n pulses low and high, the band closes on
  // the rx reset event, a new band starts, and only then does rx_clk run again. The read side must wait for the
  // write side to clear its pointer, so none of the old words, and no old marker, enters the new band.
  task automatic rx_reset_stopped_across_band_start();
    ready_policy = READY_ALWAYS;
    lane_band_start();
    for (int i = 0; i < 13; i++) send_photon(0, 30 + i % 3, 5000 + i);
    send_marker(0, 'h55);
    for (int i = 0; i < 2; i++) send_photon(0, 31, 5100 + i);
    // The driver's idle cycles after the last word write it into the FIFO before rx_clk stops
    wait (link_backlog[0] == 0);
    #(6.0);
    link_running[0] = 1'b0;
    wait_core(20);
    // The marker closed this band normally; every word has been read from the FIFO
    bench_exposure_open[0] = 1'b0;
    wire_exposure_open[0] = 1'b0;
    wait_band_finished(40000);
    model_band(0, -1, 1'b0);
    compare_results();

    // A band whose exposure is open when the link resets with rx_clk stopped
    lane_band_start();
    #(0.37);
    rx_rst_n[0] = 1'b0;
    #(3.3);
    rx_rst_n[0] = 1'b1;
    bench_exposure_open[0] = 1'b0;
    wire_exposure_open[0] = 1'b0;
    exp_rx_resets[0]++;
    wait_band_finished(40000);
    model_band(0, 0, 1'b1);
    compare_results();
    check_status('b1100);

    // The next band starts while rx_clk is still stopped; the FIFO still holds the old words at the old
    // write pointer
    wait_core(30);
    lane_band_start();
    check_status('b0001);
    wait_core(60);
    check_value("results of the new band while rx_clk is stopped", 0, pix_log.size());
    link_running[0] = 1'b1;
    send_idle(0, 4);
    for (int i = 0; i < 40; i++) send_photon(0, 50 + i % 5, 9000 + i * 3);
    finish_band('h66);
    check_counters();
    check_status('b100);
  endtask

  task automatic test_rx_reset();
    ring_sanity();
    rx_reset_band(1'b0);
    check_counters();

    ready_policy = READY_ALWAYS;
    lane_band_start();
    check_status('b0001);
    queue_spread_band(0, stimulus, 18, 9, 60);
    finish_band(7);

    // Reset with no exposure open is not counted
    #(0.4);
    rx_rst_n[0] = 1'b0;
    #(4.9);
    rx_rst_n[0] = 1'b1;
    wake_links();
    wait_core(20);
    check_counters();

    rx_reset_band(1'b1);
    check_counters();

    rx_reset_stopped_across_band_start();

    lane_band_start();
    queue_spread_band(0, stimulus, 18, 11, 60);
    finish_band(8);
    check_counters();
    check_status('b100);
  endtask

  // core_rst_n alone in an exposure and again in a read-out, each followed by band_start in the first cycle
  task automatic core_reset_pulse();
    #(0.17);
    core_rst_n = 1'b0;
    #(5.0);
    link_flush(0);
    #(20.0);
    band_active = 1'b0;
    band_finished = 1'b0;
    clear_lane_expectations();
    @(posedge core_clk);
    start_pending = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wake_links();
    wait_core(7);
    if (band_done === 1'b0) open_exposure(0);
    else lane_band_start();
  endtask

  task automatic test_core_reset();
    set_window(40);
    ready_policy = READY_RANDOM;
    lane_band_start();
    queue_spread_band(0, stimulus, 30, 12, 60);
    while (link_sent[0] < 1100) wait_core(1);
    core_reset_pulse();
    ring_settle();
    ring_check("WINDOW after core reset", LANE_NODE, REG_WINDOW, WINDOW_DEFAULT);
    queue_spread_band(0, stimulus, 20, 13, 60);
    send_marker(0, 9);
    while (pix_log.size() < 30) wait_core(1);
    core_reset_pulse();
    check_counters();

    queue_spread_band(0, stimulus, 22, 14, 60);
    finish_band(10);
    check_counters();
    check_status('b100);
  endtask

  // ring_rst_n alone while words and frames flow; W stays in the core
  task automatic test_ring_reset();
    int tickets [4];
    int ticket;
    set_window(48);
    ready_policy = READY_RANDOM;
    lane_band_start();
    queue_spread_band(0, stimulus, 30, 15, 60);
    while (link_sent[0] < 900) wait_core(1);

    foreach (tickets[i]) tickets[i] = ring_post(1'b1, LANE_NODE, REG_LANE_STATUS, 0, 1'b0);
    wait (ring_in_frame === 1'b1);
    wait_ring(4);
    #(2.3);
    ring_rst_n = 1'b0;
    wait_ring(3);
    ring_pending.delete();

    // A frame in the first cycle after the reset either passes whole and correct or not at all
    @(posedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b1;
    ticket = ring_post(1'b1, LANE_NODE, REG_LANE_ID, 0, 1'b1);
    ring_wait(ticket);
    if (!ring_lost[ticket]) check_value("LANE_ID read in the first cycle after ring reset", LANE_NODE, ring_value[ticket]);

    ring_settle();
    ring_check("WINDOW after ring reset", LANE_NODE, REG_WINDOW, 48);
    ring_check("LANE_ID", LANE_NODE, REG_LANE_ID, LANE_NODE);
    finish_band(11);
    check_counters();

    lane_band_start();
    queue_spread_band(0, stimulus, 20, 16, 60);
    finish_band(12);

    set_window(20);
    lane_band_start();
    queue_spread_band(0, stimulus, 20, 17, 60);
    finish_band(13);
    check_counters();
  endtask

  // Lost marker: the exposure is closed by a CONTROL write
  task automatic test_flush();
    ready_policy = READY_RANDOM;
    lane_band_start();
    for (int i = 0; i < 17; i++) send_photon(0, 33, 4000 + i);
    queue_spread_band(0, stimulus, 20, 18, 60);
    wait_links_drained();
    wait_core(300);
    assert (band_done === 1'b0) else report_error("band_done high with no marker");
    check_status('b0001);

    ring_write(LANE_NODE, REG_CONTROL, 'hFFFE);
    ring_settle();
    wait_core(100);
    assert (band_done === 1'b0) else report_error("CONTROL write with bit 0 clear closed the exposure");
    check_status('b0001);

    ring_write(LANE_NODE, REG_CONTROL, 'h0001);
    bench_exposure_open[0] = 1'b0;
    wire_exposure_open[0] = 1'b0;
    wait_band_finished(40000);
    model_band(0, -1, 1'b0);
    compare_results();
    ring_check("CONTROL", LANE_NODE, REG_CONTROL, 0);

    // The late marker and photons after the flush are outside the exposure
    send_photon(0, 2, 300);
    send_marker(0, 1);
    send_photon(0, 3, 300);
    wait_links_drained();
    check_counters();
    check_status('b100);

    lane_band_start();
    queue_spread_band(0, stimulus, 16, 19, 60);
    finish_band(14);

    // A flush with no exposure open does nothing
    ring_write(LANE_NODE, REG_CONTROL, 'h0001);
    ring_settle();
    wait_core(100);
    check_value("results after a flush while idle", PIXELS, pix_log.size());
    assert (band_done === 1'b1) else report_error("band_done fell after a flush while idle");

    lane_band_start();
    queue_spread_band(0, stimulus, 8, 20, 60);
    for (int i = 0; i < 30; i++) send_photon(0, 60, 100 + i);
    wait_links_drained();
    ring_write(LANE_NODE, REG_CONTROL, 'h0001);
    bench_exposure_open[0] = 1'b0;
    wire_exposure_open[0] = 1'b0;
    wait_band_finished(40000);
    model_band(0, -1, 1'b0);
    compare_results();
    check_counters();
  endtask

  // Words that pile up in the link FIFO while core_clk is stopped reach the queue manager in consecutive
  // cycles, which the link rate alone never gives. The last word is written one rx_clk cycle after it is sent.
  task automatic release_backlog();
    while (link_backlog[0] > 0) #(1.0);
    #(5.0);
    core_hold = 1'b0;
    wait_core(150);
  endtask

  task automatic test_backlog();
    // Every pixel takes five timestamps in consecutive cycles, so its fifth is staged in the cycle in which its
    // complete first word is written from the staging flops
    ready_policy = READY_ALWAYS;
    lane_band_start();
    for (int pair = 0; pair < PIXELS / 2; pair++) begin
      core_hold = 1'b1;
      for (int half = 0; half < 2; half++) begin
        for (int i = 0; i < 5; i++) send_photon(0, 2 * pair + half, 1000 + pair * 1500 + half * 700 + i * 5 + (i == 4 ? 40 : 0));
      end
      release_backlog();
    end
    finish_band(2);

    ready_policy = READY_RANDOM;
    lane_band_start();

    // One pixel back to back across its staging word boundaries, then its fifth and ninth timestamps right
    // behind a complete word
    core_hold = 1'b1;
    for (int i = 0; i < 6; i++) send_photon(0, 4, 2000 + i * 3);
    send_photon(0, 5, 2500);
    for (int i = 0; i < 3; i++) send_photon(0, 4, 2020 - i);
    send_photon(0, 90, 7);
    send_framing_error(0, 1'b1, 1'b0, 'h04ABCD);
    send_photon(0, 4, 2011);
    send_photon(0, 4, 2012);
    release_backlog();

    // Four pixels of one bank complete their words in consecutive cycles, in every bank
    for (int bank = 0; bank < 3; bank++) begin
      core_hold = 1'b1;
      for (int slot = 0; slot < 3; slot++) begin
        for (int k = 0; k < 4; k++) send_photon(0, bank + 3 * (4 * bank + k), 30000 + bank * 100 + k * 10 + slot);
      end
      release_backlog();
      core_hold = 1'b1;
      for (int k = 0; k < 4; k++) send_photon(0, bank + 3 * (4 * bank + k), 30005 + bank * 100 + k * 10);
      for (int k = 0; k < 4; k++) send_photon(0, bank + 3 * (4 * bank + k), 30006 + bank * 100 + k * 10);
      release_backlog();
    end

    // A pixel reaches 16 in a burst, so its job is dispatched while its next timestamps still arrive
    for (int round = 0; round < 3; round++) begin
      core_hold = 1'b1;
      for (int i = 0; i < 14; i++) send_photon(0, 60 + round, 12000 + stimulus.between(-30, 30));
      release_backlog();
      core_hold = 1'b1;
      for (int i = 0; i < 4; i++) send_photon(0, 60 + round, 12000 + stimulus.between(-30, 30));
      for (int i = 0; i < 4; i++) send_photon(0, 70 + round, 500 + i);
      release_backlog();
    end

    // The marker and the words right behind it: those photons are outside the exposure
    core_hold = 1'b1;
    send_photon(0, 79, 65535);
    send_photon(0, 79, 65534);
    send_marker(0, 'h1234);
    send_photon(0, 79, 65533);
    send_photon(0, 2, 100);
    send_photon(0, 120, 100);
    send_marker(0, 0);
    send_framing_error(0, 1'b0, 1'b1, 'h800000);
    release_backlog();
    wait_band_finished(40000);
    model_band(0, -1, 1'b0);
    compare_results();
    check_counters();

    // A band fed in bursts of fourteen random words
    ready_policy = READY_ALWAYS;
    lane_band_start();
    for (int burst = 0; burst < 20; burst++) begin
      core_hold = 1'b1;
      for (int i = 0; i < 14; i++) begin
        int pixel;
        pixel = (burst < 10) ? stimulus.below(12) : 40 + stimulus.below(40);
        if (stimulus.chance(8)) send_photon(0, 80 + stimulus.below(48), stimulus.below(65536));
        else if (stimulus.chance(5)) send_framing_error(0, 1'b1, 1'b0, stimulus.below(1 << 24));
        else send_photon(0, pixel, photon_time(stimulus, 4000 + pixel * 700, 8, 70));
      end
      release_backlog();
    end
    finish_band(3);
    check_counters();
    check_status('b100);
  endtask

  // Writes to read-only, write-only and unknown addresses change nothing in the core, with core_clk running
  // and with it stopped, where a write to WINDOW or CONTROL stays outstanding and a second one is an overrun
  task automatic test_registers();
    int addresses [14];
    int value;
    addresses = '{REG_LANE_ID, REG_LANE_STATUS, REG_ACCEPTED_LO, REG_ACCEPTED_HI, REG_DROP_FULL, REG_DROP_OUTSIDE,
                  REG_DROP_INDEX, REG_FRAMING, REG_RX_RESETS, REG_BATCH_MAX, REG_JOBS, 'h0D, 'h81, 'hFF};
    set_window(77);
    ready_policy = READY_ALWAYS;
    lane_band_start();
    queue_spread_band(0, stimulus, 4, 21, 60);
    wait_links_drained();

    // Every write below carries bit 0 set and would close the exposure if taken as CONTROL
    foreach (addresses[i]) ring_write(LANE_NODE, addresses[i], 'hFFFF);
    ring_settle();
    wait_core(50);
    check_status('b0001);
    ring_check("WINDOW after writes to other registers", LANE_NODE, REG_WINDOW, 77);
    ring_check("LANE_ID after a write", LANE_NODE, REG_LANE_ID, LANE_NODE);
    ring_write(LANE_NODE + 8, REG_CONTROL, 1);
    ring_write(LANE_NODE + 1, REG_CONTROL, 1);
    ring_settle();
    wait_core(50);
    check_status('b0001);

    // With core_clk stopped, writes to read-only registers are not held as outstanding
    core_hold = 1'b1;
    foreach (addresses[i]) ring_write(LANE_NODE, addresses[i], 'h0001);
    ring_write(LANE_NODE, REG_WINDOW, 52);
    wait_ring(4);
    core_hold = 1'b0;
    lane_model[0].window = 52;
    ring_settle();
    ring_check("WINDOW written behind read-only writes with core_clk stopped", LANE_NODE, REG_WINDOW, 52);
    check_status('b0001);

    // A flush held while core_clk is stopped takes effect when it runs
    core_hold = 1'b1;
    ring_write(LANE_NODE, REG_CONTROL, 'h0003);
    wait_ring(4);
    bench_exposure_open[0] = 1'b0;
    wire_exposure_open[0] = 1'b0;
    core_hold = 1'b0;
    wait_band_finished(40000);
    sent_in_exposure += band_photons[0].size();
    model_band(0, -1, 1'b0);
    compare_results();
    check_status('b00100);

    // A second write while the first is outstanding is dropped and sets the sticky ring_overrun
    core_hold = 1'b1;
    ring_write(LANE_NODE, REG_WINDOW, 40);
    ring_write(LANE_NODE, REG_WINDOW, 41);
    wait_ring(4);
    core_hold = 1'b0;
    lane_model[0].window = 40;
    ring_settle();
    ring_check("WINDOW after an overrun", LANE_NODE, REG_WINDOW, 40);
    check_status('b10100);
    ring_write(LANE_NODE, REG_WINDOW, 44);
    lane_model[0].window = 44;
    ring_settle();
    ring_check("WINDOW after the overrun", LANE_NODE, REG_WINDOW, 44);
    check_status('b10100);

    lane_band_start();
    check_status('b10001);
    queue_spread_band(0, stimulus, 6, 22, 60);
    finish_band(9);
    check_counters();

    // Core reset clears ring_overrun and WINDOW, and no write from before it is applied again
    #(0.3);
    core_rst_n = 1'b0;
    #(20.0);
    clear_lane_expectations();
    core_rst_n = 1'b1;
    wake_links();
    wait_core(30);
    ring_settle();
    ring_check("WINDOW after core reset", LANE_NODE, REG_WINDOW, WINDOW_DEFAULT);
    check_status('b00100);
    check_counters();
  endtask

  // Two writes while one is outstanding: both are dropped, and ring_overrun is set however many there were
  task automatic test_overrun();
    set_window(30);
    core_hold = 1'b1;
    ring_write(LANE_NODE, REG_WINDOW, 60);
    ring_write(LANE_NODE, REG_WINDOW, 61);
    ring_write(LANE_NODE, REG_WINDOW, 62);
    wait_ring(4);
    core_hold = 1'b0;
    lane_model[0].window = 60;
    ring_settle();
    ring_check("WINDOW after two overruns", LANE_NODE, REG_WINDOW, 60);
    check_status('b10100);

    // Three more: an odd number
    core_hold = 1'b1;
    ring_write(LANE_NODE, REG_WINDOW, 63);
    ring_write(LANE_NODE, REG_CONTROL, 1);
    ring_write(LANE_NODE, REG_CONTROL, 1);
    ring_write(LANE_NODE, REG_WINDOW, 64);
    wait_ring(4);
    core_hold = 1'b0;
    lane_model[0].window = 63;
    ring_settle();
    ring_check("WINDOW after three more overruns", LANE_NODE, REG_WINDOW, 63);
    check_status('b10100);

    lane_band_start();
    queue_spread_band(0, stimulus, 3, 23, 60);
    finish_band(11);
    check_counters();
  endtask

  // Run selection

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    rx_rst_n[0] = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed_offset)) stimulus = order_source(32'h5EED_0001, 0);
    start_watchdog(60000.0);
    apply_resets();
    case (test_name)
      "workload": test_workload();
      "lowlight": test_lowlight();
      "burst": test_burst();
      "bank_burst": test_bank_burst();
      "fullscale": test_fullscale();
      "framing": test_framing();
      "rx_reset": test_rx_reset();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "flush": test_flush();
      "backlog": test_backlog();
      "registers": test_registers();
      "overrun": test_overrun();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    wait_core(20);
    finish_run();
  end

endmodule
