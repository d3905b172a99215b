Release 1.1 RTL change: scanner pause with held time, revision ID 0x02
diff --git a/rtl/lamphuna_maa.sv b/rtl/lamphuna_maa.sv
index 19d2d2e..6de49f5 100644
--- a/rtl/lamphuna_maa.sv
+++ b/rtl/lamphuna_maa.sv
@@ -95,12 +95,17 @@ module lamphuna_maa #(
     logic                scan_valid;
     logic [ROW_BITS-1:0] scan_row;
     logic                scan_overrun;
+    logic                scan_paused;
+
+    // An interval of zero pauses the scanner and holds the core time
+    assign scan_paused = scan_interval == 9'd0;
 
     maa_timer timer (
         .tick_clk   (tick_clk),
         .tick_rst_n (timer_rst_n),
         .clk        (clk),
         .rst_n      (core_rst_n),
+        .time_hold  (scan_paused),
         .time_now   (time_now),
         .time_step  (time_step)
     );
diff --git a/rtl/maa_config.sv b/rtl/maa_config.sv
index 566078c..06cffb7 100644
--- a/rtl/maa_config.sv
+++ b/rtl/maa_config.sv
@@ -63,7 +63,7 @@ module maa_config #(
     localparam logic [14:0] TIMEOUT_RESET       = 15'd1000;
     localparam logic [14:0] HOLDOFF_RESET       = 15'd100;
     localparam logic [3:0]  RETRY_LIMIT_RESET   = 4'd3;
-    localparam logic [31:0] ID_VALUE            = {16'h4D41, 8'h01, 8'(BANKS)};
+    localparam logic [31:0] ID_VALUE            = {16'h4D41, 8'h02, 8'(BANKS)};
 
     localparam logic [1:0]  KIND_READ  = 2'd2;
     localparam logic [1:0]  KIND_ERROR = 2'd3;
@@ -81,10 +81,14 @@ module maa_config #(
     assign address    = config_packet[95:84];
     assign write_data = config_packet[67:52];
 
-    // Bits above the register width are dropped before the clamp
+    // A write of zero pauses the scanner. Any other value has the bits above
+    // the register width dropped before the clamp, so 0x200 still gives 3.
     always_comb begin
         interval_written = write_data[8:0];
-        if (interval_written < SCAN_INTERVAL_MIN) begin
+        if (write_data == 16'd0) begin
+            interval_written = 9'd0;
+        end
+        else if (interval_written < SCAN_INTERVAL_MIN) begin
             interval_written = SCAN_INTERVAL_MIN;
         end
         else if (interval_written > SCAN_INTERVAL_MAX) begin
diff --git a/rtl/maa_scanner.sv b/rtl/maa_scanner.sv
index c403b5c..a603234 100644
--- a/rtl/maa_scanner.sv
+++ b/rtl/maa_scanner.sv
@@ -37,7 +37,8 @@ module maa_scanner #(
     logic [16:0] sweep_ticks;
     logic        sweep_overrun;
 
-    assign step_due = tick_count >= scan_interval;
+    // An interval of zero is a pause, in which no step is ever due
+    assign step_due = scan_interval != 9'd0 && tick_count >= scan_interval;
     assign step     = contexts_open
                    && banks_idle
                    && settle == 3'd0
diff --git a/rtl/maa_timer.sv b/rtl/maa_timer.sv
index 0196044..acf4c97 100644
--- a/rtl/maa_timer.sv
+++ b/rtl/maa_timer.sv
@@ -7,6 +7,7 @@ module maa_timer (
     input  logic        tick_rst_n,
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        time_hold,
     output logic [15:0] time_now,
     output logic        time_step
 );
@@ -89,8 +90,10 @@ module maa_timer (
     assign sample_one_step = sample_binary == last_binary + 16'd1;
 
     // A sample taken while the tick counter clears can look one step ahead,
-    // so the running flag is checked one sample either side as well.
-    assign advance = sample_one_step && running_aligned && running_older && running_sample;
+    // so the running flag is checked one sample either side as well. While
+    // the time is held the sample still follows the count, so the time
+    // resumes by single steps.
+    assign advance = sample_one_step && running_aligned && running_older && running_sample && !time_hold;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
