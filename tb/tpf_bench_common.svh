// Shared testbench code: run control, clocks, DDR links, ring master, lane bookkeeping
// The including module declares LINKS, RING_LATENCY, ring_node_present() and the port signals.

// Run control

string test_name;
real core_period;
int error_count = 0;
bit reset_settled = 1'b0;
localparam int MAX_ERRORS = 30;

function automatic void report_error(string message);
  error_count++;
  if (error_count <= MAX_ERRORS) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
endfunction

function automatic void check_value(string field, longint expected, longint got);
  if (expected != got) report_error($sformatf("%s expected 0x%0h got 0x%0h", field, expected, got));
endfunction

task automatic finish_run();
  if (error_count == 0) begin
    $display("BENCH PASS");
    $finish;
  end else begin
    $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $fatal(1, "testbench found errors");
  end
endtask

task automatic start_watchdog(real limit_ns);
  fork
    begin
      #(limit_ns);
      report_error($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
      finish_run();
    end
  join_none
endtask

// Stop at once when errors pile up
always @(error_count) begin
  if (error_count > MAX_ERRORS) finish_run();
end

// Clocks

localparam real RING_PERIOD = 10.0;
localparam real RX_EARLY = 0.313;
localparam real RX_LATE = 0.312;

logic core_clk = 1'b0;
// core_clk stops low while core_hold is set: link words then pile up in the FIFO, and ring writes stay outstanding
bit core_hold = 1'b0;
logic ring_clk = 1'b0;
logic scan_clk = 1'b0;
logic scan_mode = 1'b0;
logic scan_en = 1'b0;
longint core_cycle = 0;
longint ring_cycle = 0;

initial begin
  if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.680;
  #(0.05);
  forever begin
    #(core_period / 2.0) core_clk = 1'b1;
    #(core_period / 2.0) core_clk = 1'b0;
    if (core_hold) wait (!core_hold);
  end
end

initial begin
  #(1.7);
  forever begin
    #(RING_PERIOD / 2.0) ring_clk = 1'b1;
    #(RING_PERIOD / 2.0) ring_clk = 1'b0;
  end
end

always @(negedge core_clk) core_cycle++;

// In capture mode the bench clocks scan_clk as a copy of ring_clk, so the ring master works unchanged while every
// clock root of the design runs on scan_clk. Set scan_follows_ring while ring_clk is low.
bit scan_follows_ring = 1'b0;
always @(ring_clk) scan_clk = scan_follows_ring & ring_clk;

// Switches into capture mode (scan_mode 1, scan_en 0) with every clock quiet, and leaves core_clk stopped
task automatic enter_capture_mode();
  core_hold = 1'b1;
  @(negedge core_clk);
  @(negedge ring_clk);
  #(1.0);
  scan_follows_ring = 1'b1;
  scan_mode = 1'b1;
endtask

task automatic wait_core(int cycles);
  repeat (cycles) @(negedge core_clk);
endtask

task automatic wait_ring(int cycles);
  repeat (cycles) @(negedge ring_clk);
endtask

// DDR links: one word per rx_clk cycle, each half centered between edges

typedef struct packed {
  logic valid_hi;
  logic valid_lo;
  logic [23:0] word;
  logic closes;
} link_item_t;

// Queue arrays get at least two slots: Verilator 5.046 loses pushes into a one-element array of queues
localparam int LINK_SLOTS = (LINKS < 2) ? 2 : LINKS;

link_item_t link_queue [LINK_SLOTS][$];
int link_backlog [LINK_SLOTS];
longint link_sent [LINKS];
bit link_running [LINKS];
bit wire_exposure_open [LINKS];

// A link can run slower than 800 MHz by link_stretch ns in each half period
real link_stretch [LINKS];

function automatic real link_phase(int link);
  return 0.05 + 0.151 * link;
endfunction

function automatic real link_period(int link);
  return 1.25 + 2.0 * link_stretch[link];
endfunction

function automatic void link_push(int link, link_item_t item);
  link_queue[link].push_back(item);
  link_backlog[link]++;
endfunction

function automatic void link_flush(int link);
  link_queue[link].delete();
  link_backlog[link] = 0;
endfunction

// The forwarded clock runs while a link has words to send and stops a few cycles after its last word.
// Each restart keeps the link on its own phase grid. Idle links cost most of the simulation time otherwise.
for (genvar link = 0; link < LINKS; link++) begin : g_link
  initial begin
    link_item_t item;
    int idle_cycles;
    real offset;
    rx_clk[link] = 1'b0;
    rx_data[link] = '0;
    rx_valid[link] = 1'b0;
    link_sent[link] = 0;
    link_backlog[link] = 0;
    wire_exposure_open[link] = 1'b0;
    idle_cycles = 0;
    #(link_phase(link));
    forever begin
      if (!link_running[link] || (link_backlog[link] == 0 && idle_cycles >= 4)) begin
        rx_valid[link] = 1'b0;
        wait (link_running[link] && link_backlog[link] > 0);
        offset = $realtime - link_phase(link);
        offset = offset - link_period(link) * $floor(offset / link_period(link));
        if (offset > 0.001) #(link_period(link) - offset);
        idle_cycles = 0;
      end
      item = '0;
      if (link_backlog[link] > 0) begin
        item = link_queue[link].pop_front();
        link_backlog[link]--;
        idle_cycles = 0;
      end else begin
        idle_cycles++;
      end
      rx_data[link] = item.word[23:12];
      rx_valid[link] = item.valid_hi;
      #(RX_EARLY) rx_clk[link] = 1'b1;
      #(RX_LATE + link_stretch[link]);
      rx_data[link] = item.word[11:0];
      rx_valid[link] = item.valid_lo;
      #(RX_EARLY) rx_clk[link] = 1'b0;
      if (item.valid_hi || item.valid_lo) link_sent[link]++;
      if (item.closes) wire_exposure_open[link] = 1'b0;
      #(RX_LATE + link_stretch[link]);
    end
  end
end

// A link's receiver leaves reset on its own clock, so every link is clocked for a while after a reset
function automatic void wake_links();
  for (int link = 0; link < LINKS; link++) send_idle(link, 8);
endfunction

function automatic bit links_idle();
  for (int link = 0; link < LINKS; link++) begin
    if (link_backlog[link] > 0) return 1'b0;
  end
  return 1'b1;
endfunction

// Waits until every queued word has left the pins and the link FIFOs have drained into the core
task automatic wait_links_drained();
  while (!links_idle()) wait_core(8);
  wait_core(40);
endtask

// Lane bookkeeping in program order: exposure state, expected counters, reference models

tpf_lane_model lane_model [LINKS];
bit bench_exposure_open [LINKS];
int band_photons [LINK_SLOTS][$];
longint exp_accepted [LINKS];
int exp_drop_full [LINKS];
int exp_drop_outside [LINKS];
int exp_drop_index [LINKS];
int exp_framing [LINKS];
int exp_rx_resets [LINKS];
int batch_figure = 0;
longint read_accepted_total = 0;

initial begin
  for (int link = 0; link < LINKS; link++) begin
    lane_model[link] = new();
    link_running[link] = 1'b1;
  end
  clear_lane_expectations();
end

function automatic void clear_lane_expectations();
  for (int link = 0; link < LINKS; link++) begin
    tpf_lane_model model;
    model = lane_model[link];
    model.reset();
    bench_exposure_open[link] = 1'b0;
    wire_exposure_open[link] = 1'b0;
    band_photons[link].delete();
    exp_accepted[link] = 0;
    exp_drop_full[link] = 0;
    exp_drop_outside[link] = 0;
    exp_drop_index[link] = 0;
    exp_framing[link] = 0;
    exp_rx_resets[link] = 0;
  end
endfunction

function automatic void open_exposure(int link);
  bench_exposure_open[link] = 1'b1;
  wire_exposure_open[link] = 1'b1;
  band_photons[link].delete();
endfunction

function automatic void send_photon(int link, int pixel, int time_value);
  link_item_t item;
  item = '0;
  item.valid_hi = 1'b1;
  item.valid_lo = 1'b1;
  item.word = {1'b0, pixel[6:0], time_value[15:0]};
  link_push(link, item);
  if (!bench_exposure_open[link]) exp_drop_outside[link]++;
  else if (pixel >= PIXELS) exp_drop_index[link]++;
  else band_photons[link].push_back(pixel * 65536 + time_value);
endfunction

// Marker with junk in the ignored fields
function automatic void send_marker(int link, int junk);
  link_item_t item;
  item = '0;
  item.valid_hi = 1'b1;
  item.valid_lo = 1'b1;
  item.word = {1'b1, junk[22:0]};
  item.closes = bench_exposure_open[link];
  link_push(link, item);
  bench_exposure_open[link] = 1'b0;
endfunction

function automatic void send_framing_error(int link, bit valid_hi, bit valid_lo, int word);
  link_item_t item;
  item = '0;
  item.valid_hi = valid_hi;
  item.valid_lo = valid_lo;
  item.word = word[23:0];
  link_push(link, item);
  exp_framing[link]++;
endfunction

function automatic void send_idle(int link, int cycles);
  link_item_t item;
  item = '0;
  repeat (cycles) link_push(link, item);
endfunction

function automatic int current_window(int link);
  tpf_lane_model model;
  model = lane_model[link];
  return model.window;
endfunction

// Runs the model over the first `keep` accepted photons of the band (all when keep < 0)
function automatic void model_band(int link, int keep, bit rx_reset_flag);
  tpf_lane_model model;
  int count;
  model = lane_model[link];
  count = (keep < 0) ? band_photons[link].size() : keep;
  model.band_start();
  for (int i = 0; i < count; i++) model.accept(band_photons[link][i] / 65536, band_photons[link][i] % 65536);
  model.end_exposure();
  model.rx_reset_flag = rx_reset_flag;
  exp_accepted[link] += count;
  band_photons[link].delete();
endfunction

// One band of evenly spread photons: every round visits each pixel once in a shuffled order
function automatic void queue_spread_band(int link, tpf_random source, int rounds, int band_seed, int signal_percent);
  int order [PIXELS];
  for (int round = 0; round < rounds; round++) begin
    foreach (order[p]) order[p] = p;
    for (int p = PIXELS - 1; p > 0; p--) begin
      int other;
      int swap;
      other = source.below(p + 1);
      swap = order[p];
      order[p] = order[other];
      order[other] = swap;
    end
    foreach (order[p]) begin
      int peak;
      peak = 1500 + ((order[p] * 797 + band_seed * 331 + link * 2203) % 60000);
      send_photon(link, order[p], photon_time(source, peak, 6, signal_percent));
    end
  end
endfunction

// One band to the pixels of one queue bank (p mod 3 = bank): every round visits each of them once in a shuffled
// order
function automatic void queue_bank_band(int link, tpf_random source, int bank, int rounds, int band_seed,
                                        int signal_percent);
  int pixels [$];
  for (int pixel = bank; pixel < PIXELS; pixel += 3) pixels.push_back(pixel);
  for (int round = 0; round < rounds; round++) begin
    for (int i = pixels.size() - 1; i > 0; i--) begin
      int other;
      int swap;
      other = source.below(i + 1);
      swap = pixels[i];
      pixels[i] = pixels[other];
      pixels[other] = swap;
    end
    foreach (pixels[i]) begin
      int peak;
      peak = 1500 + ((pixels[i] * 797 + band_seed * 331 + link * 2203) % 60000);
      send_photon(link, pixels[i], photon_time(source, peak, 6, signal_percent));
    end
  end
endfunction

// Stimulus seeds. A run's +seed=N moves every order it draws, so that a workload can be repeated in other orders.
int seed_offset = 0;

// The seed goes through a variable: Verilator 5.046 passes 0 for a function call given straight to new()
function automatic tpf_random order_source(int unsigned base, int order);
  int unsigned seed;
  seed = base ^ (32'h9E37_79B9 * (seed_offset + order + 1));
  order_source = new(seed);
endfunction

// Figures of a throughput run, from counters read by check_lane_counters
function automatic void report_throughput(longint sent);
  longint dropped;
  dropped = sent - read_accepted_total;
  $display("FIGURE batch_cycles %0d", batch_figure);
  $display("FIGURE dropped %0d", dropped);
  if (dropped != 0) report_error($sformatf("%0d timestamps dropped in test %s", dropped, test_name));
endfunction

// Ring master: frames start ring_gap + 4 cycles apart, echoes are matched in order on ring_out

typedef struct {
  bit read;
  int node;
  int address;
  int data;
  bit optional;
  int ticket;
  longint sent_cycle;
} ring_frame_t;

// Idle cycles between frames. Below 4, frames come closer than the interface allows.
int ring_gap = 4;
ring_frame_t ring_pending [$];
ring_frame_t ring_flight [$];
int ring_next_ticket = 0;
int ring_value [int];
bit ring_done [int];
bit ring_lost [int];

function automatic int ring_post(bit read, int node, int address, int data, bit optional);
  ring_frame_t frame;
  frame.read = read;
  frame.node = node;
  frame.address = address;
  frame.data = read ? 'hC35A : data;
  frame.optional = optional;
  frame.ticket = ring_next_ticket;
  frame.sent_cycle = 0;
  ring_done[frame.ticket] = 1'b0;
  ring_lost[frame.ticket] = 1'b0;
  ring_pending.push_back(frame);
  ring_next_ticket++;
  return frame.ticket;
endfunction

initial begin : ring_driver
  ring_frame_t frame;
  int byte_index;
  int idle;
  byte_index = -1;
  idle = 8;
  ring_in_frame = 1'b0;
  ring_in_data = '0;
  forever begin
    @(negedge ring_clk);
    ring_cycle++;
    if (!ring_rst_n) begin
      byte_index = -1;
      idle = 8;
      ring_in_frame = 1'b0;
      ring_in_data = '0;
    end else if (byte_index >= 1) begin
      ring_in_frame = 1'b1;
      case (byte_index)
        1: ring_in_data = frame.address[7:0];
        2: ring_in_data = frame.data[15:8];
        default: ring_in_data = frame.data[7:0];
      endcase
      byte_index = (byte_index == 3) ? -1 : byte_index + 1;
      idle = 0;
    end else if (idle >= ring_gap && ring_pending.size() > 0) begin
      frame = ring_pending.pop_front();
      frame.sent_cycle = ring_cycle;
      ring_flight.push_back(frame);
      ring_in_frame = 1'b1;
      ring_in_data = {frame.read, 3'b000, frame.node[3:0]};
      byte_index = 1;
    end else begin
      ring_in_frame = 1'b0;
      ring_in_data = 8'(ring_cycle * 37);
      idle++;
    end
  end
end

function automatic void ring_match(logic [7:0] bytes [4], int length, longint start_cycle);
  ring_frame_t frame;
  while (ring_flight.size() > 0 && ring_flight[0].optional && ring_flight[0].sent_cycle + RING_LATENCY < start_cycle) begin
    frame = ring_flight.pop_front();
    ring_lost[frame.ticket] = 1'b1;
    ring_done[frame.ticket] = 1'b1;
  end
  if (ring_flight.size() == 0) begin
    report_error($sformatf("ring: frame on ring_out that was never sent (%02h %02h %02h %02h, %0d bytes)",
                           bytes[0], bytes[1], bytes[2], bytes[3], length));
    return;
  end
  frame = ring_flight.pop_front();
  ring_done[frame.ticket] = 1'b1;
  check_value("ring: frame length", 4, length);
  check_value($sformatf("ring: latency of frame to node %0d address 0x%02h", frame.node, frame.address),
              RING_LATENCY, start_cycle - frame.sent_cycle);
  check_value("ring: echo byte 0", {frame.read, 3'b000, frame.node[3:0]}, bytes[0]);
  check_value("ring: echo byte 1", frame.address[7:0], bytes[1]);
  if (frame.read && ring_node_present(frame.node)) begin
    ring_value[frame.ticket] = {bytes[2], bytes[3]};
  end else begin
    check_value($sformatf("ring: data passed by frame to node %0d address 0x%02h", frame.node, frame.address),
                frame.data[15:0], {bytes[2], bytes[3]});
  end
endfunction

// Port flops reset synchronously, so outputs are judged from the first edge after a reset asserts
initial begin : ring_monitor
  logic [7:0] bytes [4];
  int length;
  longint start_cycle;
  bit in_reset;
  length = 0;
  start_cycle = 0;
  in_reset = 1'b0;
  forever begin
    @(negedge ring_clk);
    #(RING_PERIOD / 4.0);
    if (!ring_rst_n) begin
      if (in_reset && ring_out_frame !== 1'b0) report_error("ring: ring_out_frame not 0 during ring reset");
      in_reset = 1'b1;
      length = 0;
      while (ring_flight.size() > 0) begin
        ring_frame_t frame;
        frame = ring_flight.pop_front();
        ring_lost[frame.ticket] = 1'b1;
        ring_done[frame.ticket] = 1'b1;
      end
    end else if (ring_out_frame === 1'b1) begin
      in_reset = 1'b0;
      if (length == 0) start_cycle = ring_cycle;
      if (length < 4) bytes[length] = ring_out_data;
      length++;
    end else if (ring_out_frame === 1'b0) begin
      in_reset = 1'b0;
      if (length > 0) ring_match(bytes, length, start_cycle);
      length = 0;
      // An echo that is overdue by two cycles is lost
      if (ring_flight.size() > 0 && ring_flight[0].sent_cycle + RING_LATENCY + 1 < ring_cycle) begin
        ring_frame_t frame;
        frame = ring_flight.pop_front();
        ring_lost[frame.ticket] = 1'b1;
        ring_done[frame.ticket] = 1'b1;
        if (!frame.optional) report_error($sformatf("ring: no echo for frame to node %0d address 0x%02h",
                                                    frame.node, frame.address));
      end
    end else if (reset_settled) begin
      report_error("ring: ring_out_frame unknown");
    end
  end
end

task automatic ring_wait(int ticket);
  int limit;
  limit = 0;
  while (!ring_done[ticket]) begin
    @(negedge ring_clk);
    limit++;
    if (limit > 5000) begin
      report_error($sformatf("ring: frame %0d never completed", ticket));
      return;
    end
  end
endtask

task automatic ring_write(int node, int address, int value);
  int ticket;
  ticket = ring_post(1'b0, node, address, value, 1'b0);
  ring_wait(ticket);
endtask

task automatic ring_read(int node, int address, output int value);
  int ticket;
  ticket = ring_post(1'b1, node, address, 0, 1'b0);
  ring_wait(ticket);
  value = ring_value.exists(ticket) ? ring_value[ticket] : -1;
endtask

task automatic ring_check(string name, int node, int address, int expected);
  int value;
  ring_read(node, address, value);
  check_value($sformatf("register %s of node %0d", name, node), expected, value);
endtask

// Lets a core change reach the ring-side snapshot, and a ring write reach the core
task automatic ring_settle();
  wait_ring(12);
endtask

// Reads the counters of one lane in a burst of frames and checks them against the model; with figures_only,
// just ACCEPTED_LO (and ACCEPTED_HI once it can be nonzero) and BATCH_MAX
task automatic check_lane_counters(int link, int node, bit figures_only);
  int addresses [9];
  int tickets [9];
  int values [9];
  int count;
  tpf_lane_model model;
  int accepted;
  model = lane_model[link];
  addresses = '{REG_ACCEPTED_LO, REG_BATCH_MAX, REG_ACCEPTED_HI, REG_DROP_FULL, REG_DROP_OUTSIDE, REG_DROP_INDEX,
                REG_FRAMING, REG_RX_RESETS, REG_JOBS};
  count = (!figures_only) ? 9 : (exp_accepted[link] >= 65536 ? 3 : 2);
  values[2] = 0;
  for (int i = 0; i < count; i++) tickets[i] = ring_post(1'b1, node, addresses[i], 0, 1'b0);
  for (int i = 0; i < count; i++) begin
    ring_wait(tickets[i]);
    values[i] = ring_value.exists(tickets[i]) ? ring_value[tickets[i]] : -1;
  end
  accepted = values[0] + values[2] * 65536;
  read_accepted_total += accepted;
  check_value($sformatf("lane %0d ACCEPTED", node), exp_accepted[link], accepted);
  if (model.full_jobs == 0) begin
    check_value($sformatf("lane %0d BATCH_MAX with no job of 16", node), 0, values[1]);
  end else begin
    if (values[1] < 1 || values[1] > 56) report_error($sformatf("lane %0d BATCH_MAX %0d outside 1..56", node, values[1]));
  end
  if (values[1] > batch_figure) batch_figure = values[1];
  if (figures_only) return;
  check_value($sformatf("lane %0d DROP_FULL", node), exp_drop_full[link], values[3]);
  check_value($sformatf("lane %0d DROP_OUTSIDE", node), exp_drop_outside[link], values[4]);
  check_value($sformatf("lane %0d DROP_INDEX", node), exp_drop_index[link], values[5]);
  check_value($sformatf("lane %0d FRAMING", node), exp_framing[link], values[6]);
  check_value($sformatf("lane %0d RX_RESETS", node), exp_rx_resets[link], values[7]);
  check_value($sformatf("lane %0d JOBS", node), model.jobs % 65536, values[8]);
endtask
