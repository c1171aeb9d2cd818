--- a/rtl/eci_delay.v
+++ b/rtl/eci_delay.v
@@ -41,6 +41,7 @@
   reg d2_valid;
   reg [9:0] d2_dest;
   reg [15:0] d2_part;
+  reg [3:0] d2_shift;
   reg [7:0] d2_count;
 
   always @(posedge clk) begin
@@ -55,6 +56,8 @@
     end
     d2_dest <= pick_dest;
     d2_part <= pick_delay >> shift;
+    // the sample carries its SHIFT, so a write cannot split one update
+    d2_shift <= shift;
     d2_count <= pick_count;
   end
 
@@ -102,7 +105,7 @@
   // adder; the +1 fills the free low bit of the carry row, and the bits above
   // 15 are dropped because the true result is below 65,536
   wire [15:0] term_a = average;
-  wire [15:0] term_b = ~(average >> shift);
+  wire [15:0] term_b = ~(average >> d2_shift);
   wire [15:0] term_c = d2_part;
   wire [15:0] sum_row = term_a ^ term_b ^ term_c;
   wire [14:0] carry_row = (term_a[14:0] & term_b[14:0]) | (term_a[14:0] & term_c[14:0]) | (term_b[14:0] & term_c[14:0]);
--- a/rtl/eci_slice.v
+++ b/rtl/eci_slice.v
@@ -86,6 +86,7 @@
   wire [16*BUCKETS-1:0] burst;
   wire [25*BUCKETS-1:0] headroom;
   wire clear;
+  wire flag_clear;
   wire stop;
   wire allow;
   wire discard;
@@ -131,7 +132,8 @@
     .sweep_count(sweep_count),
     .sweep_table(sweep_table),
     .sweep_addr(sweep_addr),
-    .slice_open(slice_open)
+    .slice_open(slice_open),
+    .flag_clear(flag_clear)
   );
 
   wire [15:0] stamp;
@@ -164,7 +166,7 @@
 
   eci_verdict u_verdict (
     .clk(clk),
-    .clear(clear),
+    .clear(flag_clear),
     .avg_on(avg_on),
     .avg_off(avg_off),
     .count_on(count_on),
--- a/rtl/eci_slice_regs.v
+++ b/rtl/eci_slice_regs.v
@@ -23,7 +23,7 @@
   output reg [11:0] renew,
   output [16*`ECI_BUCKETS-1:0] rate,
   output [16*`ECI_BUCKETS-1:0] burst,
-  output reg [25*`ECI_BUCKETS-1:0] headroom,
+  output [25*`ECI_BUCKETS-1:0] headroom,
   output reg clear,
   output reg stop,
   output reg allow,
@@ -31,10 +31,14 @@
   output reg sweep_count,
   output reg sweep_table,
   output reg [6:0] sweep_addr,
-  output reg slice_open
+  output reg slice_open,
+  output flag_clear
 );
 
   localparam BUCKETS = `ECI_BUCKETS;
+  localparam [15:0] RATE_RESET = 16'h0400;
+  localparam [15:0] BURST_RESET = 16'h2000;
+  localparam [24:0] HEADROOM_RESET = {1'b0, BURST_RESET, 8'd0} - {9'd0, RATE_RESET};
 
   localparam [2:0] RUN = 3'd0;
   localparam [2:0] DRAIN = 3'd1;
@@ -149,6 +153,11 @@
 
   wire clearing = (state == STOP) | (state == WIPE);
 
+  // The flag path clears from the first cycle of a core reset, while the lanes
+  // still drain. The top leaves a short reset before the drain ends, and a flag
+  // request or broadcast from before the reset must not cross the band then.
+  assign flag_clear = clear | ~core_ok | (state == DRAIN);
+
   // limit registers
   wire avg_on_clk;
   wire avg_off_clk;
@@ -253,24 +262,60 @@
       );
 
       always @(posedge rate_clk) begin
-        rate_value <= clear ? 16'h0400 : access_data[15:0];
+        rate_value <= clear ? RATE_RESET : access_data[15:0];
       end
 
       always @(posedge burst_clk) begin
-        burst_value <= clear ? 16'h2000 : access_data[15:0];
+        burst_value <= clear ? BURST_RESET : access_data[15:0];
       end
     end
   endgenerate
 
-  // burst * 256 - rate of every bucket, taken out of the bucket loop
+  // burst * 256 - rate of every bucket, taken out of the bucket loop. It is
+  // loaded on the edge that loads RATE[k] or BURST[k], from the value that
+  // the write leaves, because the pacer reads all three together.
+  reg [15:0] rate_held;
+  reg [15:0] burst_held;
   integer h;
 
-  always @(posedge clk) begin
+  always @(*) begin
+    rate_held = 16'd0;
+    burst_held = 16'd0;
     for (h = 0; h < BUCKETS; h = h + 1) begin
-      headroom[25*h +: 25] <= {1'b0, burst[16*h +: 16], 8'd0} - {9'd0, rate[16*h +: 16]};
+      if (access_addr[3:0] == h[3:0]) begin
+        rate_held = rate[16*h +: 16];
+        burst_held = burst[16*h +: 16];
+      end
     end
   end
 
+  wire rate_written = (access_addr[7:4] == 4'h1);
+  wire [15:0] rate_next = rate_written ? access_data : rate_held;
+  wire [15:0] burst_next = rate_written ? burst_held : access_data;
+  wire [24:0] headroom_next = clear ? HEADROOM_RESET : {1'b0, burst_next, 8'd0} - {9'd0, rate_next};
+
+  generate
+    for (k = 0; k < BUCKETS; k = k + 1) begin : gen_headroom
+      localparam [7:0] RATE_ADDR = 8'h10 + k;
+      localparam [7:0] BURST_ADDR = 8'h20 + k;
+      wire headroom_clk;
+      reg [24:0] headroom_value;
+
+      assign headroom[25*k +: 25] = headroom_value;
+
+      eci_clock_gate u_headroom_gate (
+        .clk(clk),
+        .enable(clear | (write & ((access_addr == RATE_ADDR) | (access_addr == BURST_ADDR)))),
+        .scan_en(scan_en),
+        .gclk(headroom_clk)
+      );
+
+      always @(posedge headroom_clk) begin
+        headroom_value <= headroom_next;
+      end
+    end
+  endgenerate
+
   // event counters
   function [2:0] ones;
     input [3:0] bits;
