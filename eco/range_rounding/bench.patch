diff -ruN a/tb/tpf_model_pkg.sv b/tb/tpf_model_pkg.sv
--- a/tb/tpf_model_pkg.sv
+++ b/tb/tpf_model_pkg.sv
@@ -294,7 +294,7 @@
     int row;
     int column;
     longint difference;
-    longint product;
+    longint range;
 
     pixel = int'(pix[46:40]);
     row = pixel / 20;
@@ -302,11 +302,12 @@
 
     difference = longint'(pix[15:0]) - longint'(offset[15:0]);
     if (difference < 0) difference = 0;
-    product = difference * longint'(scale[15:0]);
-    if (pix[38]) product = 0;
+    // Rounded to nearest, halves up
+    range = (difference * longint'(scale[15:0]) + 128) >>> 8;
+    if (pix[38]) range = 0;
 
     zone = '0;
-    zone[23:0] = product[31:8];
+    zone[23:0] = range[23:0];
     zone[39:24] = pix[31:16];
     zone[45:40] = pix[37:32];
     zone[46] = pix[38];
diff -ruN a/tb/tpf_top_tb.sv b/tb/tpf_top_tb.sv
--- a/tb/tpf_top_tb.sv
+++ b/tb/tpf_top_tb.sv
@@ -266,6 +266,12 @@
     if (cal_commits % cal_change_every == 0) begin
       ticket = cal_stage(((cal_commits / cal_change_every) * 7) % 16, cal_source.below(cal_offset_limit));
     end
+    return cal_commit_staged(word);
+  endfunction
+
+  // Commits the staging registers as they stand
+  function automatic int cal_commit_staged(int word);
+    int ticket;
     ticket = ring_post(1'b0, TOP_NODE, REG_CAL_ADDR, word, 1'b0);
     if (word < CAL_WORDS) begin
       foreach (cal_staging[k]) cal_memory[word][k] = cal_staging[k];
@@ -461,13 +467,16 @@
     close_band(band, -1, -1, 1'b0);
   endtask
 
-  // Bands 0, 1, 0 at 800 M words/s on every link; each band's offsets are written while the band before runs
+  // Bands 0, 1, 0 at 800 M words/s on every link; each band's offsets are written while the band before runs.
+  // SCALE is written once before the first band, because a change between bands would race the results of the
+  // band before through the range unit. Its odd fraction gives ranges that round down, round up and fall on a half.
   task automatic test_workload();
     int band [3];
     int ticket;
     int next_ticket;
     ready_policy = READY_RANDOM;
     cal_change_every = 40;
+    set_scale('h01B3);
 
     take_band(0, band[0]);
     ticket = cal_band(0);
@@ -919,6 +928,77 @@
     ring_check("top STATUS after core reset", TOP_NODE, REG_TOP_STATUS, 'b000001);
   endtask
 
+  // Range rounding at chosen d and SCALE. Each case has a lane and pixel of its own, offset k of every word of
+  // band 12 is 1000 k, and one photon at the offset plus d gives a peak of exactly that. A case with a SCALE of -1
+  // is checked in every band.
+  typedef struct {
+    string name;
+    int link;
+    int pixel;
+    int difference;
+    bit empty;
+    int scale;
+    int range;
+  } range_case_t;
+
+  function automatic int range_case_offset(range_case_t item);
+    return 1000 * (item.pixel % 16);
+  endfunction
+
+  function automatic void check_range_case(range_case_t item, int band, int scale);
+    int zone;
+    logic [23:0] expected;
+    logic [23:0] got;
+    zone = (item.pixel / 20) * COLUMNS + item.link * 20 + item.pixel % 20;
+    expected = expected_zone[band][zone][23:0];
+    got = got_zone[band][zone][23:0];
+    if (got !== expected) begin
+      report_error($sformatf("range case %s, lane %0d pixel %0d, SCALE 0x%04h: model gives 0x%0h, got 0x%0h",
+                             item.name, item.link, item.pixel, scale, expected, got));
+    end
+    if (got !== 24'(item.range)) begin
+      report_error($sformatf("range case %s, lane %0d pixel %0d, SCALE 0x%04h: table gives 0x%0h, got 0x%0h",
+                             item.name, item.link, item.pixel, scale, item.range, got));
+    end
+  endfunction
+
+  task automatic test_range_rounding();
+    range_case_t cases [8];
+    int scales [4];
+    int band [4];
+    int ticket;
+    cases[0] = '{"d 1 SCALE 0x0180", 0, 1, 1, 1'b0, 'h0180, 2};
+    cases[1] = '{"d 3 SCALE 0x0180 (a half)", 1, 23, 3, 1'b0, 'h0180, 5};
+    cases[2] = '{"d 1 SCALE 0x017F", 2, 42, 1, 1'b0, 'h017F, 1};
+    cases[3] = '{"d 1 SCALE 0x0081", 3, 63, 1, 1'b0, 'h0081, 1};
+    cases[4] = '{"d 65535 SCALE 0xFFFF", 4, 0, 65535, 1'b0, 'hFFFF, 'hFFFE00};
+    cases[5] = '{"d 65535 SCALE 0x0081", 5, 64, 65535, 1'b0, 'h0081, 'h80FF};
+    cases[6] = '{"empty", 6, 37, 0, 1'b1, -1, 0};
+    cases[7] = '{"negative d", 7, 78, -10, 1'b0, -1, 0};
+    scales = '{'h0180, 'h017F, 'h0081, 'hFFFF};
+    ready_policy = READY_ALWAYS;
+
+    // Calibration of band 12
+    for (int k = 0; k < 16; k++) ticket = cal_stage(k, 1000 * k);
+    for (int i = 0; i < 40; i++) ticket = cal_commit_staged(12 * 40 + i);
+
+    // One band for each SCALE; the next write waits until the band has left the range unit.
+    // The cases are checked before the whole bands, so that their lines come ahead of the error limit.
+    for (int b = 0; b < 4; b++) begin
+      set_scale(scales[b]);
+      take_band(12, band[b]);
+      foreach (cases[i]) begin
+        if (!cases[i].empty) send_photon(cases[i].link, cases[i].pixel, range_case_offset(cases[i]) + cases[i].difference);
+      end
+      finish_band_after(band[b], ticket);
+      wait_stream(band[b], 400000);
+      foreach (cases[i]) begin
+        if (cases[i].scale == scales[b] || cases[i].scale < 0) check_range_case(cases[i], band[b], scales[b]);
+      end
+    end
+    check_run_end(-2);
+  endtask
+
   // Run selection
 
   initial begin
@@ -938,6 +1018,7 @@
       "cal_write": test_cal_write();
       "registers": test_registers();
       "overrun": test_overrun();
+      "range_rounding": test_range_rounding();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
     wait_core(20);
