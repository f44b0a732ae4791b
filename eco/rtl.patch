--- a/rtl/rxmd_regs.v
+++ b/rtl/rxmd_regs.v
@@ -22,6 +22,7 @@
   input  wire         align_drop,
   input  wire         word_valid,
   input  wire [7:0]   word_flag,
+  input  wire [39:0]  eb_level,
 
   // lane control
   output reg  [7:0]   retrain_start,
@@ -58,6 +59,8 @@
   localparam [9:0] ADDR_ALIGN_DROPS   = 10'h007;
   localparam [9:0] ADDR_SAVE          = 10'h008;
   localparam [9:0] ADDR_FROZEN        = 10'h009;
+  localparam [9:0] ADDR_EB_PEAK_LO    = 10'h00A;
+  localparam [9:0] ADDR_EB_PEAK_HI    = 10'h00B;
   localparam [9:0] ADDR_COEF_ADDR     = 10'h020;
   localparam [9:0] ADDR_COEF_DATA_LO  = 10'h021;
   localparam [9:0] ADDR_COEF_DATA_HI  = 10'h022;
@@ -95,6 +98,7 @@
   reg  [31:0]  align_drops;
   reg  [255:0] invalid_count;
   reg  [63:0]  lane_cfg_adapt;
+  reg  [39:0]  eb_peak;
 
   reg  [31:0] read_value;
   reg         mapped;
@@ -112,6 +116,14 @@
   wire       group_lane_cfg = (access_address[9:3] == GROUP_LANE_CFG);
   wire       store_command  = (access_address == ADDR_COEF_CMD) && (access_wdata[1:0] == 2'd1 || access_wdata[1:0] == 2'd2);
 
+  // peak registers
+  wire        peak_lo_hit = (access_address == ADDR_EB_PEAK_LO);
+  wire        peak_hi_hit = (access_address == ADDR_EB_PEAK_HI);
+  wire        peak_access = (state == DECODE) && (peak_lo_hit || peak_hi_hit);
+  wire        peak_select = rst_n && peak_access && !access_write;
+  wire [19:0] peak_word   = peak_hi_hit ? eb_peak[39:20] : eb_peak[19:0];
+  wire [7:0]  peak_clear  = {{4{write_strobe && peak_hi_hit}}, {4{write_strobe && peak_lo_hit}}};
+
   always @(*) begin
     read_value = 32'd0;
     mapped     = 1'b1;
@@ -218,6 +230,17 @@
         end
       endcase
     end
+
+    // The peak registers are selected after the reset branch, so the released next-state logic
+    // stays whole and one gate ahead of each affected D pin picks the peak bits.
+    if (peak_select) begin
+      apb_rdata[4:0]   <= peak_word[4:0];
+      apb_rdata[12:8]  <= peak_word[9:5];
+      apb_rdata[20:16] <= peak_word[14:10];
+      apb_rdata[28:24] <= peak_word[19:15];
+    end
+    if (peak_access)
+      apb_error <= 1'b0;
   end
 
   // lane requests, written bits of a running request are ignored
@@ -310,6 +333,21 @@
     end
   end
 
+  // highest level of each up lane, a write clears its register and drops that cycle's update
+  always @(posedge clk) begin : peak_levels
+    integer k;
+    if (!rst_n) begin
+      eb_peak <= 40'd0;
+    end else begin
+      for (k = 0; k < 8; k = k + 1) begin
+        if (peak_clear[k])
+          eb_peak[5*k +: 5] <= 5'd0;
+        else if (lane_up[k] && eb_level[5*k +: 5] > eb_peak[5*k +: 5])
+          eb_peak[5*k +: 5] <= eb_level[5*k +: 5];
+      end
+    end
+  end
+
   always @(posedge clk) begin : invalid_counters
     integer k;
     if (!rst_n) begin
--- a/rtl/rxmd_top.v
+++ b/rtl/rxmd_top.v
@@ -265,6 +265,7 @@
     .align_drop      (align_drop),
     .word_valid      (word_valid),
     .word_flag       (word_flag),
+    .eb_level        (lane_eb_level),
     .retrain_start   (retrain_start),
     .retrain_busy    (retrain_busy),
     .save_start      (save_start),
