diff --git a/rtl/centroid_unit.v b/rtl/centroid_unit.v
index 52af0cf..1eccd0a 100644
--- a/rtl/centroid_unit.v
+++ b/rtl/centroid_unit.v
@@ -5,8 +5,8 @@ module centroid_unit (
     input  wire [2:0]  fill_shift,
     input  wire [19:0] min_count,
     input  wire        peak_valid,
-    input  wire [18:0] peak_total,
-    input  wire [19:0] peak_moment,
+    input  wire [21:0] peak_total,
+    input  wire [26:0] peak_moment,
     input  wire [7:0]  peak_bin,
     input  wire        stream_done,
     output reg         append_valid,
@@ -18,25 +18,31 @@ module centroid_unit (
     reg  [151:0] total_store;
     reg  [159:0] moment_store;
     reg  [63:0]  bin_store;
+    // the bits that runs add to a peak are kept beside the five-bin window's store, whose layout stays as it was
+    reg  [23:0]  total_high;
+    reg  [55:0]  moment_high;
     reg  [3:0]   found;
     reg  [3:0]   taken;
     reg  [2:0]   shift;
     reg          dividing;
     reg          finishing;
-    reg  [3:0]   steps;
-    reg  [18:0]  remainder;
-    reg  [14:0]  bits;
-    reg  [18:0]  divisor;
+    reg  [4:0]   steps;
+    reg  [21:0]  remainder;
+    reg  [17:0]  bits;
+    reg  [21:0]  divisor;
     reg  [7:0]   bin;
     wire         keep;
     wire         load;
-    wire [18:0]  next_total;
-    wire [19:0]  next_moment;
+    wire         run_mode;
+    wire [21:0]  next_total;
+    wire [26:0]  next_moment;
     wire [7:0]   next_bin;
-    wire [19:0]  shifted;
-    wire [20:0]  trial;
+    wire [22:0]  shifted;
+    wire [23:0]  trial;
     wire         fits;
     wire [19:0]  half_offset;
+    reg  [19:0]  offset_held;
+    reg          appending;
     wire [26:0]  scaled;
     wire [26:0]  centroid;
     integer      i;
@@ -49,6 +55,8 @@ module centroid_unit (
             total_store <= 152'd0;
             moment_store <= 160'd0;
             bin_store <= 64'd0;
+            total_high <= 24'd0;
+            moment_high <= 56'd0;
             found <= 4'd0;
             count_ok <= 1'b0;
             shift <= 3'd0;
@@ -59,57 +67,67 @@ module centroid_unit (
         end else if (keep) begin
             for (i = 0; i < 8; i = i + 1) begin
                 if (found[2:0] == i[2:0]) begin
-                    total_store[19 * i +: 19] <= peak_total;
-                    moment_store[20 * i +: 20] <= peak_moment;
+                    total_store[19 * i +: 19] <= peak_total[18:0];
+                    moment_store[20 * i +: 20] <= peak_moment[19:0];
                     bin_store[8 * i +: 8] <= peak_bin;
+                    total_high[3 * i +: 3] <= peak_total[21:19];
+                    moment_high[7 * i +: 7] <= peak_moment[26:20];
                 end
             end
             found <= found + 4'd1;
-            if ({1'b0, peak_total} >= min_count) begin
+            if (peak_total >= {2'b00, min_count}) begin
                 count_ok <= 1'b1;
             end
         end
     end
 
-    // centroid offset in the window, moment * 4096 / total, 15 quotient bits
+    // moment * 4096 / total: the centroid's offset in a five-bin window, 15 quotient bits, or at k = 7 its
+    // distance before the last bin of a run, 18 quotient bits
+    assign run_mode = shift == 3'd7;
     assign load = !dividing && taken != found;
-    assign next_total = total_store[19 * taken[2:0] +: 19];
-    assign next_moment = moment_store[20 * taken[2:0] +: 20];
+    assign next_total = {total_high[3 * taken[2:0] +: 3], total_store[19 * taken[2:0] +: 19]};
+    assign next_moment = {moment_high[7 * taken[2:0] +: 7], moment_store[20 * taken[2:0] +: 20]};
     assign next_bin = bin_store[8 * taken[2:0] +: 8];
-    assign shifted = {remainder, bits[14]};
+    assign shifted = {remainder, bits[17]};
     assign trial = {1'b0, shifted} - {2'b00, divisor};
-    assign fits = !trial[20];
+    assign fits = !trial[23];
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             taken <= 4'd0;
             dividing <= 1'b0;
             finishing <= 1'b0;
-            steps <= 4'd0;
-            remainder <= 19'd0;
-            bits <= 15'd0;
-            divisor <= 19'd0;
+            steps <= 5'd0;
+            remainder <= 22'd0;
+            bits <= 18'd0;
+            divisor <= 22'd0;
             bin <= 8'd0;
         end else if (fill_start) begin
             taken <= 4'd0;
             dividing <= 1'b0;
             finishing <= 1'b0;
-            steps <= 4'd0;
+            steps <= 5'd0;
         end else begin
             finishing <= 1'b0;
             if (load) begin
-                remainder <= {2'b00, next_moment[19:3]};
-                bits <= {next_moment[2:0], 12'd0};
+                if (run_mode) begin
+                    remainder <= {1'b0, next_moment[26:6]};
+                    bits <= {next_moment[5:0], 12'd0};
+                    steps <= 5'd18;
+                end else begin
+                    remainder <= {5'd0, next_moment[19:3]};
+                    bits <= {next_moment[2:0], 15'd0};
+                    steps <= 5'd15;
+                end
                 divisor <= next_total;
                 bin <= next_bin;
-                steps <= 4'd15;
                 dividing <= 1'b1;
                 taken <= taken + 4'd1;
             end else if (dividing) begin
-                remainder <= fits ? trial[18:0] : shifted[18:0];
-                bits <= {bits[13:0], fits};
-                steps <= steps - 4'd1;
-                if (steps == 4'd1) begin
+                remainder <= fits ? trial[21:0] : shifted[21:0];
+                bits <= {bits[16:0], fits};
+                steps <= steps - 5'd1;
+                if (steps == 5'd1) begin
                     dividing <= 1'b0;
                     finishing <= 1'b1;
                 end
@@ -117,24 +135,32 @@ module centroid_unit (
         end
     end
 
-    // centroid in samples, ((bin - 2 + offset + 0.5) << k) - 0.5
+    // centroid in samples, ((bin - 2 + offset + 0.5) << k) - 0.5, or ((bin - distance + 0.5) << k) - 0.5
     // the quotient is still in bits while the next peak is loaded in the same cycle
-    assign half_offset = {bin, 12'd0} + {5'd0, bits} - 20'd6144;
-    assign scaled = {7'd0, half_offset} << shift;
+    assign half_offset = run_mode ? {bin, 12'd0} - {2'd0, bits} + 20'd2048
+                                  : {bin, 12'd0} + {5'd0, bits[14:0]} - 20'd6144;
+    // the offset is held a cycle before the shift, so that neither sum follows the other in one cycle
+    assign scaled = {7'd0, offset_held} << shift;
     assign centroid = scaled - 27'd2048;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
+            appending <= 1'b0;
+            offset_held <= 20'd0;
             append_valid <= 1'b0;
             append_centroid <= 27'd0;
         end else begin
-            append_valid <= finishing && !fill_start;
+            appending <= finishing && !fill_start;
             if (finishing) begin
+                offset_held <= half_offset;
+            end
+            append_valid <= appending && !fill_start;
+            if (appending) begin
                 append_centroid <= centroid;
             end
         end
     end
 
-    assign fill_done = stream_done && taken == found && !dividing && !finishing && !append_valid;
+    assign fill_done = stream_done && taken == found && !dividing && !finishing && !appending && !append_valid;
 
 endmodule
diff --git a/rtl/peak_finder.v b/rtl/peak_finder.v
index 6990f12..b25204e 100644
--- a/rtl/peak_finder.v
+++ b/rtl/peak_finder.v
@@ -3,12 +3,13 @@ module peak_finder (
     input  wire        rst_n,
     input  wire        fill_start,
     input  wire [1:0]  fill_partition,
+    input  wire        run_mode,
     input  wire [15:0] threshold,
     input  wire [3:0]  hs_valid,
     input  wire [63:0] hs_data,
     output reg         peak_valid,
-    output reg  [18:0] peak_total,
-    output reg  [19:0] peak_moment,
+    output reg  [21:0] peak_total,
+    output reg  [26:0] peak_moment,
     output reg  [7:0]  peak_bin,
     output reg         stream_done
 );
@@ -20,22 +21,40 @@ module peak_finder (
     reg  [15:0] window3;
     reg  [15:0] window4;
     reg  [7:0]  centre;
+    reg  [8:0]  newest;
     reg         evaluate;
+    reg         active;
+    reg  [5:0]  offset;
+    reg  [1:0]  low;
+    reg  [21:0] run_total;
+    reg  [26:0] run_moment;
+    reg         staged;
+    reg         staged_high;
+    reg  [15:0] staged_count;
+    reg  [17:0] staged_total;
+    reg  [18:0] staged_moment;
+    reg  [7:0]  staged_newest;
     wire        data_valid;
     wire [15:0] data;
     wire        push;
+    wire [8:0]  last_push;
     wire [15:0] push_count;
     wire        centre_peak;
     wire [18:0] total;
     wire [19:0] moment;
+    wire        high;
+    wire        run_start;
+    wire        run_end;
+    wire        run_full;
 
     // input from the lane's partition
     assign data_valid = hs_valid[fill_partition];
     assign data = hs_data[16 * fill_partition +: 16];
 
-    // bins 0 to 255, then one empty bin so that bin 254 is evaluated
-    // bin 255 holds the long intervals and is taken as empty
-    assign push = (data_valid && pushed[8] == 1'b0) || pushed == 9'd256;
+    // bins 0 to 255, then one empty bin so that bin 254 is evaluated, or three so that a run ending at bin
+    // 254 is closed; bin 255 holds the long intervals and is taken as empty
+    assign last_push = run_mode ? 9'd258 : 9'd256;
+    assign push = (data_valid && pushed[8] == 1'b0) || (pushed[8] && pushed <= last_push);
     assign push_count = (pushed[8] || pushed[7:0] == 8'd255) ? 16'd0 : data;
 
     always @(posedge clk or negedge rst_n) begin
@@ -47,6 +66,7 @@ module peak_finder (
             window3 <= 16'd0;
             window4 <= 16'd0;
             centre <= 8'd0;
+            newest <= 9'd0;
             evaluate <= 1'b0;
         end else if (fill_start) begin
             pushed <= 9'd0;
@@ -56,6 +76,7 @@ module peak_finder (
             window3 <= 16'd0;
             window4 <= 16'd0;
             centre <= 8'd0;
+            newest <= 9'd0;
             evaluate <= 1'b0;
         end else begin
             evaluate <= push;
@@ -67,6 +88,7 @@ module peak_finder (
                 window3 <= window4;
                 window4 <= push_count;
                 centre <= pushed[7:0] - 8'd2;
+                newest <= pushed;
             end
         end
     end
@@ -77,24 +99,93 @@ module peak_finder (
     assign moment = {4'd0, window1} + {3'd0, window2, 1'b0} + {3'd0, window3, 1'b0} + {4'd0, window3}
                   + {2'd0, window4, 2'b00};
 
+    // at k = 7 a peak is a run of bins above the threshold that may hold up to three bins at or below it, with
+    // three more bins at each end. The run's moment sums each count times its distance from the newest bin.
+    // The window's test against the threshold and the sums that start a run are registered first, so that the
+    // run's own sums, one cycle later, start from registers
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            staged <= 1'b0;
+            staged_high <= 1'b0;
+            staged_count <= 16'd0;
+            staged_total <= 18'd0;
+            staged_moment <= 19'd0;
+            staged_newest <= 8'd0;
+        end else if (fill_start) begin
+            staged <= 1'b0;
+        end else begin
+            staged <= evaluate && run_mode;
+            if (evaluate) begin
+                staged_high <= window4 > threshold;
+                staged_count <= window4;
+                staged_total <= {2'd0, window1} + {2'd0, window2} + {2'd0, window3} + {2'd0, window4};
+                staged_moment <= {3'd0, window1} + {2'd0, window1, 1'b0} + {2'd0, window2, 1'b0} + {3'd0, window3};
+                staged_newest <= newest[7:0];
+            end
+        end
+    end
+
+    assign high = staged_high;
+    assign run_start = !active && high;
+    assign run_end = active && !high && low == 2'd3;
+    assign run_full = active && offset == 6'd62;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            active <= 1'b0;
+            offset <= 6'd0;
+            low <= 2'd0;
+            run_total <= 22'd0;
+            run_moment <= 27'd0;
+        end else if (fill_start) begin
+            active <= 1'b0;
+        end else if (staged) begin
+            if (run_start) begin
+                active <= 1'b1;
+                offset <= 6'd3;
+                low <= 2'd0;
+                run_total <= {4'd0, staged_total};
+                run_moment <= {8'd0, staged_moment};
+            end else if (run_end || run_full) begin
+                active <= 1'b0;
+            end else if (active) begin
+                offset <= offset + 6'd1;
+                low <= high ? 2'd0 : low + 2'd1;
+                run_total <= run_total + {6'd0, staged_count};
+                run_moment <= run_moment + {5'd0, run_total};
+            end
+        end
+    end
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             peak_valid <= 1'b0;
-            peak_total <= 19'd0;
-            peak_moment <= 20'd0;
+            peak_total <= 22'd0;
+            peak_moment <= 27'd0;
             peak_bin <= 8'd0;
             stream_done <= 1'b0;
         end else if (fill_start) begin
             peak_valid <= 1'b0;
             stream_done <= 1'b0;
         end else begin
-            peak_valid <= evaluate && centre_peak;
-            if (evaluate) begin
-                peak_total <= total;
-                peak_moment <= moment;
+            // the bin is kept modulo 256: a run's window can end at bin 256 or 257, and the centroid, a 27-bit
+            // value of samples times 4096 at k = 7, drops the bin's ninth bit
+            peak_valid <= (evaluate && !run_mode && centre_peak) || (staged && (run_end || run_full));
+            if (evaluate && !run_mode) begin
+                peak_total <= {3'd0, total};
+                peak_moment <= {7'd0, moment};
                 peak_bin <= centre;
+            end else if (staged && run_end) begin
+                peak_total <= run_total;
+                peak_moment <= run_moment;
+                peak_bin <= staged_newest - 8'd1;
+            end else if (staged && run_full) begin
+                peak_total <= run_total + {6'd0, staged_count};
+                peak_moment <= run_moment + {5'd0, run_total};
+                peak_bin <= staged_newest;
             end
-            stream_done <= pushed == 9'd257 && !evaluate;
+            // the stream ends after the last bin's run test
+            stream_done <= pushed == last_push + 9'd1 && !evaluate && !staged;
         end
     end
 
diff --git a/rtl/rate_search.v b/rtl/rate_search.v
index 0b03cf1..3b91b96 100644
--- a/rtl/rate_search.v
+++ b/rtl/rate_search.v
@@ -37,8 +37,8 @@ module rate_search (
     wire [3:0]  release_lane;
     wire        release_seeded;
     wire        peak_valid;
-    wire [18:0] peak_total;
-    wire [19:0] peak_moment;
+    wire [21:0] peak_total;
+    wire [26:0] peak_moment;
     wire [7:0]  peak_bin;
     wire        stream_done;
     wire        append_valid;
@@ -108,6 +108,7 @@ module rate_search (
         .rst_n          (rst_n),
         .fill_start     (fill_start),
         .fill_partition (fill_lane[3:2]),
+        .run_mode       (fill_shift == 3'd7),
         .threshold      (threshold_held),
         .hs_valid       (hs_valid),
         .hs_data        (hs_data),
diff --git a/tb/hornby_cdr_tb.sv b/tb/hornby_cdr_tb.sv
index 7f0d290..38067ae 100644
--- a/tb/hornby_cdr_tb.sv
+++ b/tb/hornby_cdr_tb.sv
@@ -155,7 +155,7 @@ module hornby_cdr_tb;
   int gen_mode [16];
   bit gen_alternate [16];
   logic [31:0] gen_random [16];
-  real gen_interval [16][32];
+  real gen_interval [16][47];
   int gen_intervals [16];
   int gen_step [16];
 
@@ -820,7 +820,7 @@ module hornby_cdr_tb;
       "freeze": watchdog_cycles = 26000;
       "lock": watchdog_cycles = 8000;
       "test_mode": watchdog_cycles = 6000;
-      "search": watchdog_cycles = 30000;
+      "search": watchdog_cycles = 130000;
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     note($sformatf("test %s, clk_core %0.3f ns, clk_ctrl %0.3f ns", test_name, core_period, ctrl_period));
@@ -1871,6 +1871,104 @@ module hornby_cdr_tb;
                                 195.0, 196.0, 196.0, 196.0, 196.0, 196.0, 196.0, 196.0, 235.0, 235.0, 235.0,
                                 235.0, 235.0, 235.0, 235.0, 235.0, 236.0};
 
+
+  // slow channels at k = 7, one list of 47 intervals each from model/slow_cases.py, in which the five-bin
+  // window of release 1.3 misses 1%, and a sixth at the top of the histogram, whose run's window ends beyond
+  // bin 255, so that the ninth bit of the stored bin counts
+  real slow_period [6];
+  logic [31:0] slow_expected [6];
+  real slow_intervals [6][$];
+
+  initial begin
+    // 17000.0 samples a bit, draw 162: release 1.3 -1.75%, runs +0.002%, PERIOD 0x04268600
+    slow_period[0] = 17000.0;
+    slow_expected[0] = 32'h0426_8600;
+    slow_intervals[0] = '{17664.0, 16454.0, 16998.0, 17232.0, 17087.0, 17298.0, 16455.0, 17129.0, 16784.0, 17186.0,
+                          16919.0, 17462.0, 16338.0, 17401.0, 17058.0, 17094.0, 16613.0, 16900.0, 17246.0, 17416.0,
+                          16905.0, 17034.0, 17032.0, 16828.0, 16819.0, 17352.0, 16742.0, 16863.0, 16848.0, 17240.0,
+                          17295.0, 16581.0, 17267.0, 16612.0, 17014.0, 16940.0, 17491.0, 16902.0, 16734.0, 17394.0,
+                          16860.0, 16956.0, 16535.0, 17597.0, 17131.0, 16275.0, 17018.0};
+    // 18476.512 samples a bit, draw 1095: release 1.3 -1.57%, runs -0.000%, PERIOD 0x0482c700
+    slow_period[1] = 18476.512;
+    slow_expected[1] = 32'h0482_c700;
+    slow_intervals[1] = '{18477.0, 18398.0, 18892.0, 18443.0, 18427.0, 18379.0, 18647.0, 18731.0, 18087.0, 18501.0,
+                          18345.0, 18387.0, 18938.0, 18367.0, 18718.0, 18407.0, 18622.0, 17821.0, 19126.0, 18005.0,
+                          18637.0, 18765.0, 18068.0, 18884.0, 17954.0, 18445.0, 18725.0, 18448.0, 18456.0, 18349.0,
+                          18664.0, 18074.0, 19054.0, 18611.0, 17874.0, 18828.0, 17895.0, 18916.0, 18184.0, 18783.0,
+                          18348.0, 18263.0, 18765.0, 18079.0, 18643.0, 19043.0, 17918.0};
+    // 21336.343 samples a bit, draw 2164: release 1.3 -2.15%, runs +0.024%, PERIOD 0x0535d780
+    slow_period[2] = 21336.343;
+    slow_expected[2] = 32'h0535_d780;
+    slow_intervals[2] = '{21725.0, 21512.0, 21092.0, 20929.0, 21152.0, 21525.0, 21639.0, 21324.0, 21581.0, 20751.0,
+                          22076.0, 21257.0, 20813.0, 21396.0, 21145.0, 21470.0, 21550.0, 21804.0, 21120.0, 20972.0,
+                          21282.0, 21229.0, 21505.0, 21842.0, 20472.0, 21562.0, 21287.0, 21308.0, 21380.0, 21275.0,
+                          21392.0, 22011.0, 21188.0, 21087.0, 21752.0, 21085.0, 21174.0, 21318.0, 21555.0, 21417.0,
+                          21465.0, 20953.0, 21003.0, 21329.0, 21163.0, 21454.0, 21487.0};
+    // 24638.824 samples a bit, draw 3128: release 1.3 +1.68%, runs +0.014%, PERIOD 0x06042400
+    slow_period[3] = 24638.824;
+    slow_expected[3] = 32'h0604_2400;
+    slow_intervals[3] = '{25175.0, 24607.0, 24813.0, 24231.0, 24588.0, 24397.0, 25737.0, 24607.0, 24600.0, 24319.0,
+                          24174.0, 24911.0, 24656.0, 25196.0, 24000.0, 24425.0, 24673.0, 24725.0, 24391.0, 24682.0,
+                          24613.0, 24579.0, 24664.0, 25516.0, 24269.0, 24217.0, 25510.0, 24138.0, 24567.0, 25154.0,
+                          24193.0, 24739.0, 24653.0, 24570.0, 24428.0, 24357.0, 25144.0, 24716.0, 24812.0, 24215.0,
+                          24219.0, 25098.0, 24477.0, 24411.0, 25114.0, 24451.0, 24295.0};
+    // 28452.471 samples a bit, draw 4199: release 1.3 -1.41%, runs +0.018%, PERIOD 0x06f29b80
+    slow_period[4] = 28452.471;
+    slow_expected[4] = 32'h06f2_9b80;
+    slow_intervals[4] = '{27961.0, 28855.0, 28865.0, 28095.0, 28951.0, 28506.0, 27638.0, 28164.0, 29353.0, 28479.0,
+                          27486.0, 28497.0, 28975.0, 28558.0, 27707.0, 28481.0, 29219.0, 27875.0, 29076.0, 27898.0,
+                          28828.0, 28976.0, 28047.0, 28847.0, 27634.0, 28764.0, 28630.0, 28881.0, 27228.0, 29408.0,
+                          27424.0, 29278.0, 28053.0, 29097.0, 28497.0, 27448.0, 28780.0, 28557.0, 28440.0, 28718.0,
+                          27912.0, 28933.0, 28454.0, 27918.0, 28427.0, 28776.0, 28671.0};
+    // 31000.0 samples a bit, draw 5010: the run's window ends at bin 256, runs -0.022%, PERIOD 0x07911380
+    slow_period[5] = 31000.0;
+    slow_expected[5] = 32'h0791_1380;
+    slow_intervals[5] = '{29652.0, 32399.0, 30512.0, 31320.0, 30571.0, 31300.0, 30816.0, 30698.0, 30472.0, 31679.0,
+                          30749.0, 31049.0, 31696.0, 29913.0, 31724.0, 31433.0, 30569.0, 30416.0, 31276.0, 31167.0,
+                          30451.0, 31225.0, 31627.0, 29931.0, 31557.0, 30856.0, 31264.0, 30506.0, 31039.0, 31663.0,
+                          30582.0, 31114.0, 31327.0, 31339.0, 31039.0, 29850.0, 32059.0, 31104.0, 29927.0, 31700.0,
+                          30322.0, 30769.0, 31349.0, 31479.0, 30423.0, 30822.0, 32265.0};
+  end
+
+  task automatic run_search_slow();
+    real seen;
+    real error;
+    real worst = 0.0;
+    top_write(TOP_SEARCH_THRESHOLD, 32'h0000_0000);
+    top_write(TOP_SEARCH_MIN_COUNT, 32'h0000_0010);
+    top_write(TOP_SEARCH_TOLERANCE, 32'h0000_0200);
+    for (int lane = 0; lane < 6; lane++) begin
+      gen_cycle(lane, slow_intervals[lane]);
+      setup_lane(lane, 7, gain_for(slow_period[lane]), 0, 32'h0000_0c00, 64);
+    end
+    wait_sent();
+
+    // each list runs once after the clear: its first boundary is the first edge, and the signal stops at its
+    // low level on the boundary after the last interval, which the odd length of the list puts at entry 1
+    wait_core(300);
+    for (int lane = 0; lane < 6; lane++)
+      gen_mode[lane] = GEN_RUN;
+    wait_core(100);
+    for (int lane = 0; lane < 6; lane++)
+      stop_after(lane, 1);
+    wait_core(20);
+
+    rescan_send(16'h003f);
+    expect_rescan(16'h003f, 16'h0000);
+    for (int lane = 0; lane < 6; lane++) begin
+      expect_lane_register(lane, REG_PERIOD, slow_expected[lane]);
+      expect_period_near(lane, slow_period[lane], 1.0);
+      lane_read(lane, REG_PERIOD, 1);
+      seen = real'(read_data[0]) / 4096.0;
+      error = 100.0 * (seen / slow_period[lane] - 1.0);
+      if (error < 0.0)
+        error = -error;
+      if (error > worst)
+        worst = error;
+    end
+    note($sformatf("FIGURE slow_seed_error_pct %0.3f", worst));
+  endtask
+
   task automatic run_search();
     logic [31:0] period_before;
     for (int lane = 0; lane < 4; lane++) begin
@@ -1984,6 +2082,8 @@ module hornby_cdr_tb;
     expect_rescan(16'h0080, 16'h0000);
     expect_lane_register(7, REG_PERIOD, 32'h0006_4666);
     expect_top_register(TOP_RESCAN_RESULT, 32'h0000_0080);
+
+    run_search_slow();
   endtask
 
 endmodule
