// Sort engine for one pixel job: holds the sorted timestamp list, inserts the job's arrivals and finds the
// densest window of width W. Each arrival waits one cycle in a pending register while its compare vector
// against the list is formed, and that vector is shifted with the entries, so the insertion cycle only steers
// the entry muxes. The scan then tests one window start per cycle on the same comparators, keeps the first
// start with the highest count and takes the window sum from a running sum of the entries.
module tpf_sort_engine (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_enable,
    input  wire         load,
    input  wire [511:0] load_list,
    input  wire [5:0]   load_count,
    input  wire [15:0]  load_mode,
    input  wire [15:0]  load_window,
    input  wire         arrival_valid,
    input  wire [15:0]  arrival_time,
    input  wire         arrival_last,
    output wire [511:0] list,
    output wire [5:0]   count,
    output wire         done,
    output wire [15:0]  window_start,
    output wire [5:0]   window_count,
    output wire [20:0]  window_sum,
    output wire [15:0]  median
);

    function [15:0] distance;
        input [15:0] value;
        input [15:0] center;
        begin
            if (value >= center)
                distance = value - center;
            else
                distance = center - value;
        end
    endfunction

    // List state
    reg  [511:0] entries;
    reg  [31:0]  valid;
    reg  [5:0]   entry_count;
    reg  [15:0]  mode;
    reg  [15:0]  window;
    reg  [15:0]  low_distance;
    reg  [15:0]  high_distance;

    // Pending arrival
    reg          pending_valid;
    reg          pending_last;
    reg  [15:0]  pending_time;
    reg  [15:0]  pending_distance;
    reg  [31:0]  pending_above;

    // Window scan
    reg          scan_valid;
    reg  [5:0]   scan_index;
    reg  [5:0]   scan_last_index;
    reg  [16:0]  scan_end;
    reg  [15:0]  scan_value;
    reg  [31:0]  scan_pointer;
    reg  [31:0]  threshold;
    reg  [5:0]   best_count;
    reg  [15:0]  best_start;
    reg  [5:0]   best_end;
    reg  [20:0]  running_sum;
    reg  [20:0]  start_prefix;
    reg  [20:0]  end_prefix;

    // Finish
    reg          sum_valid;
    reg  [18:0]  start_product_low;
    reg  [18:0]  start_product_high;
    reg          total_valid;
    reg  [20:0]  total_sum;
    reg  [15:0]  median_value;
    reg          done_pulse;

    wire list_clk;

    // Comparators, shared by insertion and scan
    wire [16:0] probe = scan_valid ? scan_end : {1'b0, arrival_time};
    wire [31:0] above;
    wire [31:0] arrival_above = above | ~valid;
    wire        pending_over_arrival = pending_time > arrival_time;

    genvar e;
    generate
        for (e = 0; e < 32; e = e + 1) begin : g_compare
            assign above[e] = {1'b0, entries[16*e +: 16]} > probe;
        end
    endgenerate

    // Insertion or eviction
    wire full = valid[31];
    wire discard = (pending_distance >= low_distance) & (pending_distance >= high_distance);
    wire drop_low = low_distance >= high_distance;
    wire insert_up = pending_valid & (~full | (~discard & ~drop_low));
    wire insert_down = pending_valid & full & ~discard & drop_low;
    wire grow = pending_valid & ~full;

    // An upward shift takes entry 31 as above the arrival and a downward shift takes entry 0 as below it.
    // With equal values at the evicted end the compare alone would leave the arrival out.
    wire [31:0] up_above = {1'b1, pending_above[30:0]};
    wire [32:0] down_above = {1'b1, pending_above[31:1], 1'b0};

    wire [31:0] from_below;
    wire [31:0] from_above;
    wire [31:0] take_pending;
    wire [31:0] hold;
    wire [511:0] next_entries;
    wire [31:0] next_above;

    generate
        for (e = 0; e < 32; e = e + 1) begin : g_steer
            wire up_here = up_above[e];
            wire up_prior;
            wire down_here = down_above[e];
            wire down_next = down_above[e + 1];
            wire [15:0] entry_below;
            wire [15:0] entry_above;
            wire flag_below;
            wire flag_above;

            if (e == 0) begin : g_first
                assign up_prior = 1'b0;
                assign entry_below = 16'd0;
                assign flag_below = 1'b0;
            end else begin : g_rest
                assign up_prior = up_above[e - 1];
                assign entry_below = entries[16*(e-1) +: 16];
                assign flag_below = arrival_above[e - 1];
            end

            if (e == 31) begin : g_last
                assign entry_above = 16'd0;
                assign flag_above = 1'b0;
            end else begin : g_inner
                assign entry_above = entries[16*(e+1) +: 16];
                assign flag_above = arrival_above[e + 1];
            end

            assign from_below[e] = insert_up & up_here & up_prior;
            assign from_above[e] = insert_down & ~down_next;
            assign take_pending[e] = (insert_up & up_here & ~up_prior) | (insert_down & down_next & ~down_here);
            assign hold[e] = ~from_below[e] & ~from_above[e] & ~take_pending[e];

            assign next_entries[16*e +: 16] = ({16{from_below[e]}} & entry_below)
                                            | ({16{from_above[e]}} & entry_above)
                                            | ({16{take_pending[e]}} & pending_time)
                                            | ({16{hold[e]}} & entries[16*e +: 16]);

            assign next_above[e] = (from_below[e] & flag_below)
                                 | (from_above[e] & flag_above)
                                 | (take_pending[e] & pending_over_arrival)
                                 | (hold[e] & arrival_above[e]);
        end
    endgenerate

    // List registers, clocked only on a load or an insertion
    tpf_clock_gate u_list_gate (
        .clk         (clk),
        .enable      (load | pending_valid),
        .test_enable (scan_enable),
        .clk_gated   (list_clk)
    );

    always @(posedge list_clk) begin
        if (load)
            entries <= load_list;
        else
            entries <= next_entries;
    end

    // End distances from the mode
    // After a load they are taken from the list one cycle later, which is safe because no insertion can fall
    // in that cycle, and keeps the SRAM read data off the subtractors.
    reg loaded;

    always @(posedge clk) begin
        if (reset)
            loaded <= 1'b0;
        else
            loaded <= load;
    end

    always @(posedge clk) begin
        if (loaded) begin
            low_distance <= distance(entries[15:0], mode);
            high_distance <= distance(entries[511:496], mode);
        end else if (pending_valid) begin
            if (take_pending[0])
                low_distance <= pending_distance;
            else if (from_above[0])
                low_distance <= distance(entries[31:16], mode);
            if (take_pending[31])
                high_distance <= pending_distance;
            else if (from_below[31])
                high_distance <= distance(entries[495:480], mode);
        end
    end

    // Count and job settings
    wire [31:0] load_valid;

    generate
        for (e = 0; e < 32; e = e + 1) begin : g_load_valid
            assign load_valid[e] = load_count > e;
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            valid <= 32'd0;
            entry_count <= 6'd0;
        end else if (load) begin
            valid <= load_valid;
            entry_count <= load_count;
        end else if (grow) begin
            valid <= {valid[30:0], 1'b1};
            entry_count <= entry_count + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (load) begin
            mode <= load_mode;
            window <= load_window;
        end
    end

    // Pending arrival and its compare vector
    always @(posedge clk) begin
        if (reset | load) begin
            pending_valid <= 1'b0;
            pending_last <= 1'b0;
        end else begin
            pending_valid <= arrival_valid;
            pending_last <= arrival_valid & arrival_last;
        end
    end

    always @(posedge clk) begin
        pending_time <= arrival_time;
        pending_distance <= distance(arrival_time, mode);
        pending_above <= next_above;
    end

    // Scan sequencing
    // The last entry never starts a winning window (its count is 1), so the starts end at entry n - 2. The
    // pointer runs two entries further in the finish cycles, so the running sum reaches the end of any window.
    wire        scan_begin = pending_valid & pending_last;
    wire        scan_final = scan_valid & (scan_index == scan_last_index);
    wire        summing = scan_valid | sum_valid;
    wire [5:0]  final_count = entry_count + {5'd0, grow};
    wire [20:0] next_running_sum = running_sum + {5'd0, scan_value};
    wire [16:0] first_end = take_pending[0] ? {1'b0, pending_time} + {1'b0, window}
                          : from_above[0] ? {1'b0, entries[31:16]} + {1'b0, window}
                          : {1'b0, entries[15:0]} + {1'b0, window};
    reg  [15:0] pointed_entry;
    integer pointer_bit;

    always @(*) begin
        pointed_entry = 16'd0;
        for (pointer_bit = 0; pointer_bit < 32; pointer_bit = pointer_bit + 1)
            pointed_entry = pointed_entry | ({16{scan_pointer[pointer_bit]}} & entries[16*pointer_bit +: 16]);
    end

    always @(posedge clk) begin
        if (reset | load)
            scan_valid <= 1'b0;
        else if (scan_begin)
            scan_valid <= 1'b1;
        else if (scan_final)
            scan_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (scan_begin) begin
            scan_index <= 6'd0;
            scan_end <= first_end;
            scan_value <= next_entries[15:0];
            scan_pointer <= 32'd2;
            running_sum <= 21'd0;
            if (final_count > 6'd2)
                scan_last_index <= final_count - 6'd2;
            else
                scan_last_index <= 6'd0;
        end else if (summing) begin
            scan_index <= scan_index + 6'd1;
            scan_end <= {1'b0, pointed_entry} + {1'b0, window};
            scan_value <= pointed_entry;
            scan_pointer <= {scan_pointer[30:0], 1'b0};
            running_sum <= next_running_sum;
        end
    end

    // Best window so far
    // A start wins when its window reaches past entry (start + best count), which is one bit of the compare
    // vector, so the threshold is kept as a one-hot word.
    wire [31:0] reached = ~above & valid;
    wire [31:0] window_end = reached & ~{1'b0, reached[31:1]};
    wire        better = |(reached & threshold);
    reg  [4:0]  end_index;
    integer end_bit;

    always @(*) begin
        end_index = 5'd0;
        for (end_bit = 0; end_bit < 32; end_bit = end_bit + 1)
            end_index = end_index | ({5{window_end[end_bit]}} & end_bit[4:0]);
    end

    always @(posedge clk) begin
        if (scan_begin) begin
            threshold <= 32'd1;
        end else if (scan_valid) begin
            if (better) begin
                threshold <= {window_end[29:0], 2'b00};
                best_count <= {1'b0, end_index} - scan_index + 6'd1;
                best_start <= scan_value;
                best_end <= {1'b0, end_index} + 6'd1;
                start_prefix <= running_sum;
            end else begin
                threshold <= {threshold[30:0], 1'b0};
            end
        end
    end

    // Window sum from the running sum of entries taken at the window's first and past-the-last entry.
    // The end is caught as the running sum steps onto it, so the last finish cycle needs no choice. The first
    // start is caught unconditionally because its window may hold that start alone, and the compare against
    // the best end would still see the previous job's value then.
    wire        end_next = (scan_index + 6'd1 == best_end) | (scan_index == 6'd0);

    always @(posedge clk) begin
        if (summing & end_next)
            end_prefix <= next_running_sum;
    end

    // Median
    wire [5:0]  median_count = entry_count - 6'd1;
    wire [4:0]  median_select = median_count[5:1];
    reg  [15:0] median_entry;
    integer median_bit;

    always @(*) begin
        median_entry = 16'd0;
        for (median_bit = 0; median_bit < 32; median_bit = median_bit + 1)
            median_entry = median_entry | ({16{median_select == median_bit[4:0]}} & entries[16*median_bit +: 16]);
    end

    // Finish
    // The count times the start is formed in two halves of the count to keep the product short.
    always @(posedge clk) begin
        if (reset | load) begin
            sum_valid <= 1'b0;
            total_valid <= 1'b0;
            done_pulse <= 1'b0;
        end else begin
            sum_valid <= scan_final;
            total_valid <= sum_valid;
            done_pulse <= total_valid;
        end
    end

    always @(posedge clk) begin
        if (sum_valid) begin
            start_product_low <= best_count[2:0] * best_start;
            start_product_high <= best_count[5:3] * best_start;
            median_value <= median_entry;
        end
        if (total_valid)
            total_sum <= end_prefix - start_prefix - {2'd0, start_product_low} - {start_product_high[17:0], 3'd0};
    end

    assign list = entries;
    assign count = entry_count;
    assign done = done_pulse;
    assign window_start = best_start;
    assign window_count = best_count;
    assign window_sum = total_sum;
    assign median = median_value;

endmodule
