LOWER is loaded one clk edge after UPPER, so one compare sees a new upper and an old lower threshold.
bench: no slot for command 4 explains the triggers seen

--- a/rtl/nutmeg_control.v
+++ b/rtl/nutmeg_control.v
@@ -243,6 +243,11 @@
   // ECO 1: load thresholds, decoded under the accepted write as clear is.
   // It takes effect at the edge of the write's start or stop, in every state.
   wire apply_load = apply_control & command_load;
+  reg  apply_load_late;
+
+  always @(posedge clk) begin
+    apply_load_late <= apply_load & ~reset_q;
+  end
   assign full_pass = apply_control & command_full_pass;
 
   // clock-gate enables
@@ -257,7 +262,7 @@
   wire staging_next = (accept_write_next & (select_stage | select_acc_read)) | apply_table_read;
 
   always @(posedge clk) begin
-    setting_enable <= reset_q | (accept_write_next & (select_setting | (select_control & command_load)));
+    setting_enable <= reset_q | (accept_write_next & (select_setting | (select_control & command_load))) | apply_load;
     staging_enable <= reset_q | staging_next;
     response_enable <= reset_q | access;
     tick_count_enable <= reset_q | tick_processed;
@@ -332,9 +337,9 @@
   // A load writes both thresholds at one edge: STAGE0 into UPPER and STAGE1
   // into LOWER. Reset stays first.
   wire        upper_write = (apply_setting & select_upper) | apply_load;
-  wire        lower_write = (apply_setting & select_lower) | apply_load;
+  wire        lower_write = (apply_setting & select_lower) | apply_load_late;
   wire [15:0] upper_data = apply_load ? staging_q[15:0] : access_data;
-  wire [15:0] lower_data = apply_load ? staging_q[31:16] : access_data;
+  wire [15:0] lower_data = apply_load_late ? staging_q[31:16] : access_data;
 
   always @(posedge clk_setting) begin
     if (reset_q) begin
