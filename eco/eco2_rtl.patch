diff -ru a/rtl/txp.sv b/rtl/txp.sv
--- a/rtl/txp.sv
+++ b/rtl/txp.sv
@@ -106,6 +106,7 @@
   logic         transit_idle;
   logic         add_active;
   logic         bypass_disable;
+  logic         add_disable;
 
   // DROP STREAM
   logic         dp_valid;
@@ -391,6 +392,7 @@
     .byp_empty          (byp_empty),
     .byp_data           (byp_data),
     .byp_hold           (byp_hold),
+    .add_disable        (add_disable),
     .qw_valid           (qw_valid),
     .transit_idle       (transit_idle),
     .add_active         (add_active),
@@ -454,6 +456,7 @@
     .thresh_high        (thresh_high),
     .thresh_full        (thresh_full),
     .bypass_disable     (bypass_disable),
+    .add_disable        (add_disable),
     .grp_wr_en          (grp_wr_en),
     .grp_wr_index       (grp_wr_index),
     .grp_wr_addr        (grp_wr_addr),
diff -ru a/rtl/txp_egress.sv b/rtl/txp_egress.sv
--- a/rtl/txp_egress.sv
+++ b/rtl/txp_egress.sv
@@ -16,6 +16,7 @@
   input  logic [3:0]   byp_empty,
   input  logic [127:0] byp_data,
   input  logic         byp_hold,
+  input  logic         add_disable,
 
   // Bypass-open bit terms
   input  logic         qw_valid,
@@ -173,7 +174,7 @@
   end
 
   assign bypass_first = byp_valid & byp_start;
-  assign add_allowed = add_active & ~byp_hold & ~byp_valid;
+  assign add_allowed = add_active & ~add_disable & ~byp_hold & ~byp_valid;
   assign add_a_wins = add_allowed & add_a_eligible & (band != 2'd3);
   assign add_b_early = add_allowed & add_b_eligible & ~band[1];
   assign add_c_early = add_allowed & add_c_eligible & (band == 2'd0);
@@ -296,7 +297,7 @@
   // BYPASS-OPEN TERMS AND COUNTERS
   logic add_eligible;
 
-  assign add_eligible = add_a_eligible | add_b_eligible | add_c_eligible;
+  assign add_eligible = (add_a_eligible | add_b_eligible | add_c_eligible) & ~add_disable;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ru a/rtl/txp_regs.sv b/rtl/txp_regs.sv
--- a/rtl/txp_regs.sv
+++ b/rtl/txp_regs.sv
@@ -21,6 +21,7 @@
   output logic [9:0]  thresh_high,
   output logic [9:0]  thresh_full,
   output logic        bypass_disable,
+  output logic        add_disable,
 
   // Group table
   output logic        grp_wr_en,
@@ -38,7 +39,7 @@
 );
 
   localparam int COUNTERS = 19;
-  localparam logic [31:0] BLOCK_ID = 32'h5458_5002;
+  localparam logic [31:0] BLOCK_ID = 32'h5458_5003;
 
   logic [9:0]  word;
   logic [5:0]  group_index;
@@ -141,8 +142,10 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       bypass_disable <= 1'b0;
+      add_disable <= 1'b0;
     end else if (write_accept & sel_control) begin
       bypass_disable <= req_wdata[0];
+      add_disable <= req_wdata[1];
     end
   end
 
@@ -252,7 +255,7 @@
                    | ({32{read_source[8]}} & grp_rd_addr[31:0])
                    | ({32{read_source[9]}} & {grp_rd_valid, 15'd0, grp_rd_addr[47:32]})
                    | ({32{read_source[10]}} & count_value[read_count])
-                   | ({32{read_source[11]}} & {31'd0, bypass_disable});
+                   | ({32{read_source[11]}} & {30'd0, add_disable, bypass_disable});
 
   // RESPONSE
   // Writes take effect at the edge that samples req_valid. The response is loaded three edges later, once the
