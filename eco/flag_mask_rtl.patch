--- a/rtl/eci.v
+++ b/rtl/eci.v
@@ -84,6 +84,7 @@
   // top registers toward the class table
   wire [11:0] lease;
   wire [3:0]  ct_index;
+  wire [7:0]  flag_mask;
   wire        ct_release_valid;
   wire [3:0]  ct_release_index;
   wire [31:0] ct_entry;
@@ -121,6 +122,7 @@
     .bus_rdata        (rsp_data_band[31:0]),
     .lease            (lease),
     .ct_index         (ct_index),
+    .flag_mask        (flag_mask),
     .ct_release_valid (ct_release_valid),
     .ct_release_index (ct_release_index),
     .ct_entry         (ct_entry),
@@ -136,6 +138,7 @@
     .stream_release (flag_release_band[0]),
     .stream_dest    (flag_dest_band[9:0]),
     .stream_owner   (flag_owner_band[2:0]),
+    .flag_mask      (flag_mask),
     .req_valid      (table_req_valid),
     .req_release    (table_req_release),
     .req_dest       (table_req_dest),
--- a/rtl/eci_cfg.v
+++ b/rtl/eci_cfg.v
@@ -27,6 +27,7 @@
   // class table
   output reg [11:0] lease,
   output reg [3:0]  ct_index,
+  output reg [7:0]  flag_mask,
   output reg        ct_release_valid,
   output reg [3:0]  ct_release_index,
   input      [31:0] ct_entry,
@@ -93,6 +94,7 @@
   wire        slice_write_ok;
   wire        top_read_ok;
   wire        top_write_ok;
+  wire        mask_ok;
   wire        access_ok;
   wire        word_in;
   wire        word_sync;
@@ -126,6 +128,18 @@
   assign top_write_ok = addr == 8'h01 || addr == 8'h02 || addr == 8'h04;
   assign access_ok = header[15:0] == 16'd0 && ((is_read && ((to_top && top_read_ok) || (to_slice && slice_read_ok))) || (is_write && ((to_top && top_write_ok) || ((to_slice || to_all) && slice_write_ok))));
 
+  // flag mask terms
+  // These stay nets of their own in synthesis, so that the change is made in the layout as terms
+  // added to the frozen decode and read-back logic.
+  (* keep *) wire       mask_addr;
+  (* keep *) wire       mask_check;
+  (* keep *) wire [7:0] mask_read;
+
+  assign mask_addr = addr == 8'h09;
+  assign mask_ok = header[15:0] == 16'd0 && to_top && mask_addr && (is_read || is_write);
+  assign mask_check = state == S_CHECK && mask_ok;
+  assign mask_read = flag_mask & {8{rst_n && state == S_EXEC && !error && to_top && is_read && mask_addr}};
+
   // packet words
   assign word_in = cfg_valid && cfg_ready;
   assign word_sync = &cfg_data;
@@ -199,7 +213,7 @@
         end
 
         S_CHECK: begin
-          error <= !access_ok;
+          error <= !access_ok && !mask_check;
           state <= S_EXEC;
         end
 
@@ -276,6 +290,7 @@
     if (!rst_n) begin
       lease <= 12'd64;
       ct_index <= 4'd0;
+      flag_mask <= 8'hFF;
     end else begin
       if (addr == 8'h01 && wdata[11:0] != 12'd0) begin
         lease <= wdata[11:0];
@@ -283,6 +298,9 @@
       if (addr == 8'h02) begin
         ct_index <= wdata[3:0];
       end
+      if (mask_addr) begin
+        flag_mask <= wdata[7:0];
+      end
     end
   end
 
@@ -379,7 +397,7 @@
       rdata <= 32'd0;
     end else if (state == S_EXEC) begin
       if (!error && to_top && is_read) begin
-        rdata <= top_value;
+        rdata <= top_value | {24'd0, mask_read};
       end else begin
         rdata <= 32'd0;
       end
--- a/rtl/eci_flag_arb.v
+++ b/rtl/eci_flag_arb.v
@@ -8,6 +8,9 @@
   input      [9:0] stream_dest,
   input      [2:0] stream_owner,
 
+  // slices whose flag requests are taken
+  input      [7:0] flag_mask,
+
   // one request per cycle into the class table
   output reg       req_valid,
   output reg       req_release,
@@ -15,13 +18,19 @@
   output reg [7:0] req_slice
 );
 
+  // kept for the layout change, as mask_addr in eci_cfg
+  (* keep *) wire taken;
+
   integer i;
 
+  // releases pass whatever the mask holds
+  assign taken = stream_release || flag_mask[stream_owner];
+
   always @(posedge clk) begin
     if (!rst_n) begin
       req_valid <= 1'b0;
     end else begin
-      req_valid <= stream_valid;
+      req_valid <= stream_valid && taken;
     end
   end
 
