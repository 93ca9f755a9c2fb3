--- a/rtl/nutmeg_control.v
+++ b/rtl/nutmeg_control.v
@@ -109,6 +109,7 @@
   wire command_stop = access_data[1];
   wire command_full_pass = access_data[2];
   wire command_clear = access_data[3];
+  wire command_load = access_data[4];
 
   wire bad_control = select_control & ((command_start & command_stop) | (command_clear & ~stopped));
   wire bad_credit = select_sweep_credit & (access_data[1:0] == 2'd3);
@@ -238,6 +239,10 @@
   assign running = running_q;
   assign front_enable = front_enable_q;
   assign start = apply_start & (state != RUNNING);
+
+  // ECO 1: load thresholds, decoded under the accepted write as clear is.
+  // It takes effect at the edge of the write's start or stop, in every state.
+  wire apply_load = apply_control & command_load;
   assign full_pass = apply_control & command_full_pass;
 
   // clock-gate enables
@@ -252,7 +257,7 @@
   wire staging_next = (accept_write_next & (select_stage | select_acc_read)) | apply_table_read;
 
   always @(posedge clk) begin
-    setting_enable <= reset_q | (accept_write_next & select_setting);
+    setting_enable <= reset_q | (accept_write_next & (select_setting | (select_control & command_load)));
     staging_enable <= reset_q | staging_next;
     response_enable <= reset_q | access;
     tick_count_enable <= reset_q | tick_processed;
@@ -322,21 +327,29 @@
   reg [1:0]  sweep_credit_q;
   reg [15:0] upper_q;
   reg [15:0] lower_q;
+  reg [191:0] staging_q;
+
+  // A load writes both thresholds at one edge: STAGE0 into UPPER and STAGE1
+  // into LOWER. Reset stays first.
+  wire        upper_write = (apply_setting & select_upper) | apply_load;
+  wire        lower_write = (apply_setting & select_lower) | apply_load;
+  wire [15:0] upper_data = apply_load ? staging_q[15:0] : access_data;
+  wire [15:0] lower_data = apply_load ? staging_q[31:16] : access_data;
 
   always @(posedge clk_setting) begin
     if (reset_q) begin
       sweep_credit_q <= 2'd2;
       upper_q <= 16'h7fff;
       lower_q <= 16'h8000;
-    end else if (apply_setting) begin
-      if (select_sweep_credit) begin
+    end else begin
+      if (apply_setting & select_sweep_credit) begin
         sweep_credit_q <= access_data[1:0];
       end
-      if (select_upper) begin
-        upper_q <= access_data;
+      if (upper_write) begin
+        upper_q <= upper_data;
       end
-      if (select_lower) begin
-        lower_q <= access_data;
+      if (lower_write) begin
+        lower_q <= lower_data;
       end
     end
   end
@@ -401,8 +414,7 @@
     end
   end
 
-  // staging row
-  reg [191:0] staging_q;
+  // staging row, declared with the thresholds that a load copies from it
 
   wire [39:0] accumulator_selected = accumulators[40*access_data[3:0] +: 40];
   wire [63:0] state_read_data = access_data[0] ? state_read_data_odd : state_read_data_even;
