--- a/rtl/txp.sv
+++ b/rtl/txp.sv
@@ -105,6 +105,7 @@
   logic         byp_hold;
   logic         transit_idle;
   logic         add_active;
+  logic         bypass_disable;
 
   // DROP STREAM
   logic         dp_valid;
@@ -210,6 +211,7 @@
     .admit_secondary(admit_secondary),
     .transit_idle   (transit_idle),
     .add_active     (add_active),
+    .bypass_disable (bypass_disable),
     .qw_valid       (qw_valid),
     .qw_queue       (qw_queue),
     .qw_start       (qw_start),
@@ -451,6 +453,7 @@
     .thresh_low         (thresh_low),
     .thresh_high        (thresh_high),
     .thresh_full        (thresh_full),
+    .bypass_disable     (bypass_disable),
     .grp_wr_en          (grp_wr_en),
     .grp_wr_index       (grp_wr_index),
     .grp_wr_addr        (grp_wr_addr),
--- a/rtl/txp_ingress.sv
+++ b/rtl/txp_ingress.sv
@@ -25,6 +25,7 @@
   input  logic         admit_secondary,
   input  logic         transit_idle,
   input  logic         add_active,
+  input  logic         bypass_disable,
 
   output logic         qw_valid,
   output logic         qw_queue,
@@ -383,7 +384,7 @@
   logic queue_quiet;
 
   assign queue_quiet = transit_idle & !s3_queue & !qw_valid;
-  assign bypass_open_next = !add_active & !(head & go_queue) & (bypass_open | queue_quiet);
+  assign bypass_open_next = !add_active & !bypass_disable & !(head & go_queue) & (bypass_open | queue_quiet);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/txp_regs.sv
+++ b/rtl/txp_regs.sv
@@ -20,6 +20,7 @@
   output logic [9:0]  thresh_low,
   output logic [9:0]  thresh_high,
   output logic [9:0]  thresh_full,
+  output logic        bypass_disable,
 
   // Group table
   output logic        grp_wr_en,
@@ -37,7 +38,7 @@
 );
 
   localparam int COUNTERS = 19;
-  localparam logic [31:0] BLOCK_ID = 32'h5458_5001;
+  localparam logic [31:0] BLOCK_ID = 32'h5458_5002;
 
   logic [9:0]  word;
   logic [5:0]  group_index;
@@ -45,6 +46,7 @@
   logic        sel_id;
   logic        sel_station_lo;
   logic        sel_station_hi;
+  logic        sel_control;
   logic        sel_thresh_low;
   logic        sel_thresh_high;
   logic        sel_thresh_full;
@@ -70,7 +72,7 @@
 
   logic [2:0]  response_wait;     // req_valid delayed over the table read-back
   logic        response_clk;
-  logic [10:0] read_source;       // registered read decode, one bit per source
+  logic [11:0] read_source;       // registered read decode, one bit per source
   logic [4:0]  read_count;        // registered counter index
   logic        read_error;
   logic [31:0] read_data;
@@ -83,6 +85,7 @@
   assign sel_id = word == 10'h000;
   assign sel_station_lo = word == 10'h001;
   assign sel_station_hi = word == 10'h002;
+  assign sel_control = word == 10'h003;
   assign sel_thresh_low = word == 10'h004;
   assign sel_thresh_high = word == 10'h005;
   assign sel_thresh_full = word == 10'h006;
@@ -93,7 +96,8 @@
   assign sel_group_hi = sel_group & req_addr[2];
   assign sel_count = (req_addr[11:8] == 4'h3) & (req_addr[7:2] < 6'(COUNTERS));
 
-  assign writable = sel_station_lo | sel_station_hi | sel_thresh_low | sel_thresh_high | sel_thresh_full | sel_group;
+  assign writable = sel_station_lo | sel_station_hi | sel_control | sel_thresh_low | sel_thresh_high | sel_thresh_full
+                  | sel_group;
   assign readable = writable | sel_id | sel_occupancy | sel_groups | sel_count;
   assign write_accept = req_valid & req_write & writable;
 
@@ -132,6 +136,16 @@
     end
   end
 
+  // CONTROL
+  // An enable flop rather than a gated one, so that the register adds no clock gate to the frozen clock tree.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bypass_disable <= 1'b0;
+    end else if (write_accept & sel_control) begin
+      bypass_disable <= req_wdata[0];
+    end
+  end
+
   // THRESHOLDS
   txp_clock_gate u_thresh_low_gate (
     .clk        (clk),
@@ -219,9 +233,9 @@
       read_count <= 5'd0;
       read_error <= 1'b0;
     end else begin
-      read_source <= {11{~req_write}} & {sel_count, sel_group_hi, sel_group_lo, sel_groups, sel_occupancy,
-                                         sel_thresh_full, sel_thresh_high, sel_thresh_low, sel_station_hi,
-                                         sel_station_lo, sel_id};
+      read_source <= {12{~req_write}} & {sel_control, sel_count, sel_group_hi, sel_group_lo, sel_groups,
+                                         sel_occupancy, sel_thresh_full, sel_thresh_high, sel_thresh_low,
+                                         sel_station_hi, sel_station_lo, sel_id};
       read_count <= req_addr[6:2];
       read_error <= req_write ? ~writable : ~readable;
     end
@@ -237,7 +251,8 @@
                    | ({32{read_source[7]}} & 32'(GROUP_ENTRIES))
                    | ({32{read_source[8]}} & grp_rd_addr[31:0])
                    | ({32{read_source[9]}} & {grp_rd_valid, 15'd0, grp_rd_addr[47:32]})
-                   | ({32{read_source[10]}} & count_value[read_count]);
+                   | ({32{read_source[10]}} & count_value[read_count])
+                   | ({32{read_source[11]}} & {31'd0, bypass_disable});
 
   // RESPONSE
   // Writes take effect at the edge that samples req_valid. The response is loaded three edges later, once the
