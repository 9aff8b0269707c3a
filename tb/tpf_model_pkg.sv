// Reference model of the TPF lane arithmetic and the top's zone format
`timescale 1ns/1ps

package tpf_model_pkg;

  localparam int PIXELS = 80;
  localparam int LIST_SIZE = 32;
  localparam int JOB_SIZE = 16;
  localparam int LANES = 8;
  localparam int ROWS = 4;
  localparam int COLUMNS = 160;
  localparam int ZONES = ROWS * COLUMNS;
  localparam int CAL_WORDS = 1200;
  localparam int WINDOW_DEFAULT = 32;
  localparam int SCALE_DEFAULT = 'h0100;
  localparam int TOP_ID_VALUE = 'h5450;
  localparam int TOP_NODE = 8;

  // Lane registers
  localparam int REG_LANE_ID = 'h00;
  localparam int REG_WINDOW = 'h01;
  localparam int REG_CONTROL = 'h02;
  localparam int REG_LANE_STATUS = 'h03;
  localparam int REG_ACCEPTED_LO = 'h04;
  localparam int REG_ACCEPTED_HI = 'h05;
  localparam int REG_DROP_FULL = 'h06;
  localparam int REG_DROP_OUTSIDE = 'h07;
  localparam int REG_DROP_INDEX = 'h08;
  localparam int REG_FRAMING = 'h09;
  localparam int REG_RX_RESETS = 'h0A;
  localparam int REG_BATCH_MAX = 'h0B;
  localparam int REG_JOBS = 'h0C;

  // Top registers
  localparam int REG_TOP_ID = 'h00;
  localparam int REG_SCALE = 'h01;
  localparam int REG_CAL_ADDR = 'h02;
  localparam int REG_TOP_STATUS = 'h03;
  localparam int REG_BANDS = 'h04;
  localparam int REG_CAL_DATA = 'h10;

  // Xorshift source, so that every simulator and every start state sees the same stimulus
  class tpf_random;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      int unsigned bound;
      bound = limit;
      return int'(next() % bound);
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // Photon time around a return peak, or background over the full range
  function automatic int photon_time(tpf_random source, int peak, int spread, int signal_percent);
    int value;
    if (source.chance(signal_percent)) begin
      value = peak + source.between(-spread, spread) + source.between(-spread, spread);
      if (value < 0) value = 0;
      if (value > 65535) value = 65535;
    end else begin
      value = source.below(65536);
    end
    return value;
  endfunction

  function automatic int distance(int a, int b);
    return (a >= b) ? a - b : b - a;
  endfunction

  // One pixel: sorted list, tracker word, pending timestamps
  class tpf_pixel_model;
    int count;
    int list [LIST_SIZE];
    int mode;
    int median;
    int background;
    bit fresh;
    int pending [$];

    function new();
      clear();
    endfunction

    function void clear();
      fresh = 1;
      count = 0;
      mode = 0;
      median = 0;
      background = 0;
      pending.delete();
      foreach (list[i]) list[i] = 0;
    endfunction

    function void insert_sorted(int value);
      int position;
      position = count;
      while (position > 0 && list[position - 1] > value) begin
        list[position] = list[position - 1];
        position--;
      end
      list[position] = value;
      count++;
    endfunction

    function void remove_at(int position);
      for (int i = position; i < count - 1; i++) list[i] = list[i + 1];
      count--;
    endfunction

    // One job of 1..16 arrivals with window width W
    function void run_job(int arrivals [$], int window);
      int tracked;
      int best_start;
      int best_count;
      int start;
      int window_count;
      longint window_sum;
      int outside;
      int expected;
      longint numerator;
      int denominator;
      int peak;

      if (fresh) begin
        count = 0;
        mode = 0;
        median = 0;
        background = 0;
      end
      tracked = mode;

      // Insert with eviction of the end farthest from the mode
      foreach (arrivals[a]) begin
        if (count < LIST_SIZE) begin
          insert_sorted(arrivals[a]);
        end else begin
          int low_distance;
          int high_distance;
          int arrival_distance;
          low_distance = distance(list[0], tracked);
          high_distance = distance(list[LIST_SIZE - 1], tracked);
          arrival_distance = distance(arrivals[a], tracked);
          if (arrival_distance >= low_distance && arrival_distance >= high_distance) begin
            continue;
          end
          if (low_distance >= high_distance) remove_at(0);
          else remove_at(LIST_SIZE - 1);
          insert_sorted(arrivals[a]);
        end
      end

      // Densest window, earliest start wins a tie
      best_start = 0;
      best_count = -1;
      for (int i = 0; i < count; i++) begin
        window_count = 0;
        for (int j = i; j < count; j++) begin
          if (list[j] <= list[i] + window) window_count++;
        end
        if (window_count > best_count) begin
          best_count = window_count;
          best_start = i;
        end
      end
      start = list[best_start];

      median = list[(count - 1) >> 1];

      // Background-subtracted center of mass
      window_sum = 0;
      for (int j = best_start; j < best_start + best_count; j++) window_sum += list[j] - start;
      outside = count - best_count;
      expected = (outside * window) >>> 16;
      if (expected >= best_count) begin
        peak = start + (window >>> 1);
      end else begin
        numerator = window_sum - longint'(expected) * longint'(window >>> 1);
        if (numerator < 0) numerator = 0;
        denominator = best_count - expected;
        peak = start + int'(numerator / denominator);
      end
      if (peak > 65535) peak = 65535;

      mode = peak;
      background = outside;
      fresh = 0;
    endfunction
  endclass

  // One lane: jobs of 16 in arrival order, the remainder at the end of the exposure
  class tpf_lane_model;
    tpf_pixel_model pixels [PIXELS];
    int window;
    int jobs;
    int full_jobs;
    longint accepted;
    bit rx_reset_flag;

    function new();
      foreach (pixels[p]) pixels[p] = new();
      reset();
    endfunction

    // Core reset
    function void reset();
      foreach (pixels[p]) pixels[p].clear();
      window = WINDOW_DEFAULT;
      jobs = 0;
      full_jobs = 0;
      accepted = 0;
      rx_reset_flag = 0;
    endfunction

    function void band_start();
      foreach (pixels[p]) begin
        tpf_pixel_model target;
        target = pixels[p];
        target.fresh = 1;
        target.pending.delete();
      end
      rx_reset_flag = 0;
    endfunction

    function void dispatch(int pixel);
      tpf_pixel_model target;
      int arrivals [$];
      target = pixels[pixel];
      while (arrivals.size() < JOB_SIZE && target.pending.size() > 0) begin
        arrivals.push_back(target.pending.pop_front());
      end
      if (arrivals.size() == JOB_SIZE) full_jobs++;
      jobs++;
      target.run_job(arrivals, window);
    endfunction

    function void accept(int pixel, int time_value);
      tpf_pixel_model target;
      target = pixels[pixel];
      accepted++;
      target.pending.push_back(time_value);
      if (target.pending.size() == JOB_SIZE) dispatch(pixel);
    endfunction

    function void end_exposure();
      foreach (pixels[p]) begin
        tpf_pixel_model target;
        target = pixels[p];
        while (target.pending.size() > 0) dispatch(p);
      end
    endfunction

    // pix_data of one pixel after the read-out starts
    function logic [46:0] result(int pixel);
      tpf_pixel_model target;
      logic [46:0] data;
      data = '0;
      data[46:40] = pixel[6:0];
      data[39] = rx_reset_flag;
      target = pixels[pixel];
      if (target.fresh) begin
        data[38] = 1'b1;
      end else begin
        data[37:32] = target.count[5:0];
        data[31:16] = target.median[15:0];
        data[15:0] = target.mode[15:0];
      end
      return data;
    endfunction
  endclass

  // Zone result as stored in the band buffer and sent on res_data
  function automatic logic [63:0] zone_result(logic [46:0] pix, int band, int lane, int offset, int scale);
    logic [63:0] zone;
    int pixel;
    int row;
    int column;
    longint difference;
    longint range;

    pixel = int'(pix[46:40]);
    row = pixel / 20;
    column = lane * 20 + pixel % 20;

    difference = longint'(pix[15:0]) - longint'(offset[15:0]);
    if (difference < 0) difference = 0;
    // Rounded to nearest, halves up
    range = (difference * longint'(scale[15:0]) + 128) >>> 8;
    if (pix[38]) range = 0;

    zone = '0;
    zone[23:0] = range[23:0];
    zone[39:24] = pix[31:16];
    zone[45:40] = pix[37:32];
    zone[46] = pix[38];
    zone[47] = pix[39];
    zone[55:48] = column[7:0];
    zone[57:56] = row[1:0];
    zone[62:58] = band[4:0];
    zone[63] = (row == 0 && column == 0);
    return zone;
  endfunction

  function automatic int cal_word_index(int band, int lane, int pixel);
    return band * 40 + lane * 5 + pixel / 16;
  endfunction

endpackage
