--- a/tb/rxmd_top_tb.sv
+++ b/tb/rxmd_top_tb.sv
@@ -20,6 +20,8 @@
   localparam logic [11:0] ADDR_ALIGN_DROPS = 12'h01C;
   localparam logic [11:0] ADDR_SAVE = 12'h020;
   localparam logic [11:0] ADDR_FROZEN = 12'h024;
+  localparam logic [11:0] ADDR_EB_PEAK_LO = 12'h028;
+  localparam logic [11:0] ADDR_EB_PEAK_HI = 12'h02C;
   localparam logic [11:0] ADDR_INVALID = 12'h040;
   localparam logic [11:0] ADDR_LANE_CFG = 12'h060;
   localparam logic [11:0] ADDR_COEF_ADDR = 12'h080;
@@ -924,6 +926,164 @@
     wait_stream_words(stream_checked + 500, 2000.0);
     $display("%0d aligned words checked at %0d ppm, first alignment at %0.1f ns", stream_checked, ppm,
              last_alignment_time);
+    peaks_in_traffic($sformatf("%0d ppm", ppm));
+    if (ppm < 0)
+      peak_writes();
+    else
+      peak_core_resets();
+  endtask
+
+  // elastic-buffer peaks
+  int peak_figure = 0;
+
+  task automatic read_peaks(output logic [4:0] peaks [LANES]);
+    logic [31:0] data [2];
+    apb_read(ADDR_EB_PEAK_LO, data[0]);
+    apb_read(ADDR_EB_PEAK_HI, data[1]);
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (data[lane / 4][8 * (lane % 4) + 5 +: 3] != 0)
+        fail($sformatf("EB_PEAK_%s reads %08h, bits 7:5 of a byte set", lane < 4 ? "LO" : "HI", data[lane / 4]));
+      peaks[lane] = data[lane / 4][8 * (lane % 4) +: 5];
+    end
+  endtask
+
+  // aligned traffic leaves every buffer at 1 to 13 entries
+  task automatic peaks_in_traffic(input string name);
+    logic [4:0] peaks [LANES];
+    string text;
+    read_peaks(peaks);
+    text = "";
+    for (int lane = 0; lane < LANES; lane++) begin
+      text = {text, $sformatf(" %0d", peaks[lane])};
+      if (peaks[lane] < 1 || peaks[lane] > 13)
+        fail($sformatf("lane %0d peak %0d after traffic at %s, 1 to 13 expected", lane, peaks[lane], name));
+      if (peaks[lane] > peak_figure)
+        peak_figure = peaks[lane];
+    end
+    $display("peaks at %s:%s", name, text);
+  endtask
+
+  // a burst puts a lane three words ahead until it is repaid
+  task automatic peak_burst(input int lane, output logic [4:0] raised);
+    logic [4:0] earlier [LANES];
+    logic [4:0] later [LANES];
+    read_peaks(earlier);
+    lane_repay_time[lane] = $realtime + 150.0;
+    lane_fast[lane] = 1;
+    wait_ns(100.0);
+    read_peaks(later);
+    if (later[lane] < earlier[lane] + 2)
+      fail($sformatf("lane %0d peak %0d after a burst of three words, %0d before", lane, later[lane], earlier[lane]));
+    raised = later[lane];
+    wait (lane_owed[lane] == 0);
+    wait_stream_words(stream_checked + 200, 1000.0);
+  endtask
+
+  // A write clears its own register alone, and no level from before it shows
+  // again. Writes meet updates in mid-traffic at eight pclk phases, which the
+  // pins cannot place to the cycle.
+  task automatic peak_writes();
+    logic [4:0] raised_low;
+    logic [4:0] raised_high;
+    logic [4:0] earlier [LANES];
+    logic [4:0] later [LANES];
+    step("EB_PEAK writes in mid-traffic");
+    peak_burst(2, raised_low);
+    peak_burst(6, raised_high);
+    read_peaks(earlier);
+    apb_write(ADDR_EB_PEAK_LO, 32'hFFFF_FFFF);
+    read_peaks(later);
+    for (int lane = 0; lane < LANES; lane++)
+      if (lane < 4 ? later[lane] > earlier[lane] : later[lane] < earlier[lane])
+        fail($sformatf("lane %0d peak %0d after a write of EB_PEAK_LO, %0d before", lane, later[lane], earlier[lane]));
+    if (later[2] >= raised_low)
+      fail($sformatf("lane 2 peak %0d after the write, its burst level %0d shows", later[2], raised_low));
+    if (later[6] != earlier[6])
+      fail($sformatf("lane 6 peak %0d after a write of EB_PEAK_LO, %0d before", later[6], earlier[6]));
+    for (int index = 0; index < 8; index++) begin
+      pclk_stretch = real'($urandom_range(9999)) / 1000.0;
+      apb_write(ADDR_EB_PEAK_HI, 32'(index));
+      read_peaks(later);
+      if (later[6] >= raised_high)
+        fail($sformatf("lane 6 peak %0d after write %0d of EB_PEAK_HI, its burst level %0d shows", later[6], index,
+                       raised_high));
+    end
+    wait_stream_words(stream_checked + 200, 1000.0);
+    peaks_in_traffic("-300 ppm after the writes");
+  endtask
+
+  // A core reset clears both registers, and an access that meets it is
+  // carried out after the release, when no lane is up yet.
+  task automatic peak_core_resets();
+    logic [31:0] data;
+    logic [4:0] peaks [LANES];
+    bit error;
+    realtime ended;
+    int alignments;
+    step("EB_PEAK against core resets");
+    stream_gap_allowed = 1'b0;
+    for (int offset = 0; offset < 48; offset += 16) begin
+      alignments = stream_alignments;
+      fork
+        begin
+          apb_access(1'b0, ADDR_EB_PEAK_LO, 32'h0, data, error);
+          ended = access_end_time;
+        end
+        begin
+          @(posedge apb_psel);
+          repeat (offset) @(posedge core_clk);
+          #0.1;
+          pulse_rst_n(100.0);
+        end
+      join
+      if (error)
+        fail("pslverr on a read of EB_PEAK_LO that met a core reset");
+      wait (rst_n);
+      if (ended >= rst_fall_time + 30.0 && data != 0)
+        fail($sformatf("EB_PEAK_LO read carried out after the reset returned %08h", data));
+      $display("EB_PEAK_LO read %0d core cycles into the access: %08h, ended %s the reset", offset, data,
+               ended < rst_fall_time + 30.0 ? "before" : "after");
+      // first access after the release
+      apb_access(1'b0, ADDR_EB_PEAK_HI, 32'h0, data, error);
+      if (error || data != 0)
+        fail($sformatf("EB_PEAK_HI reads %08h (pslverr %0b) in the first access after rst_n", data, error));
+      apb_access(1'b1, ADDR_EB_PEAK_LO, 32'h0, data, error);
+      if (error)
+        fail("pslverr on a write of EB_PEAK_LO right after rst_n");
+      wait_realigned(alignments + 1, 4000.0);
+      wait_stream_words(stream_checked + 300, 1000.0);
+      peaks_in_traffic($sformatf("+300 ppm after rst_n %0d", offset));
+    end
+  endtask
+
+  // presetn and a retrain leave the peaks alone
+  task automatic peak_other_resets();
+    logic [4:0] earlier [LANES];
+    logic [4:0] later [LANES];
+    logic [31:0] data;
+    bit error;
+    int alignments;
+    step("EB_PEAK against presetn and a retrain");
+    read_peaks(earlier);
+    pulse_presetn(4);
+    read_peaks(later);
+    for (int lane = 0; lane < LANES; lane++)
+      if (later[lane] < earlier[lane])
+        fail($sformatf("lane %0d peak %0d after presetn, %0d before", lane, later[lane], earlier[lane]));
+
+    stream_gap_allowed = 1'b1;
+    alignments = stream_alignments;
+    read_peaks(earlier);
+    apb_write(ADDR_RETRAIN, 32'h08);
+    wait_register_zero(ADDR_RETRAIN, 32'hFF, 2000.0, "RETRAIN");
+    apb_access(1'b0, ADDR_EB_PEAK_LO, 32'h0, data, error);
+    if (error || data[28:24] < earlier[3])
+      fail($sformatf("EB_PEAK_LO reads %08h (pslverr %0b) in the first access after a retrain of lane 3, lane 3 was %0d",
+                     data, error, earlier[3]));
+    wait_realigned(alignments + 1, 3000.0);
+    wait_stream_words(stream_checked + 300, 1000.0);
+    stream_gap_allowed = 1'b0;
+    peaks_in_traffic("0 ppm after presetn and a retrain");
   endtask
 
   task automatic run_workload();
@@ -948,6 +1108,8 @@
       fail($sformatf("stream at %0.2f Gb/s, at least 89.9 required", gbps));
 
     frozen_sets_hold();
+    peak_other_resets();
+    $display("FIGURE eb_peak_level %0d", peak_figure);
   endtask
 
   // adapting lanes frozen by LANE_CFG, saved twice 1 us apart; a frozen set must not move
@@ -1411,7 +1573,7 @@
     logic [255:0] live;
     logic [255:0] saved;
     logic [255:0] mask;
-    logic [11:0] unmapped [6] = '{12'h004, 12'h028, 12'h03C, 12'h0A0, 12'h090, 12'hFFC};
+    logic [11:0] unmapped [6] = '{12'h004, 12'h030, 12'h03C, 12'h0A0, 12'h090, 12'hFFC};
     start_bench("clean", 0);
     wait_stream_words(100, 6000.0);
 
