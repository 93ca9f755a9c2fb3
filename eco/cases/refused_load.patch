A CONTROL write that is refused for its other bits still loads the thresholds.
bench: register 0x0003: got 1536 (0x600), expected 1024 (0x400)

--- a/rtl/nutmeg_control.v
+++ b/rtl/nutmeg_control.v
@@ -242,7 +242,11 @@
 
   // ECO 1: load thresholds, decoded under the accepted write as clear is.
   // It takes effect at the edge of the write's start or stop, in every state.
-  wire apply_load = apply_control & command_load;
+  reg  apply_load;
+
+  always @(posedge clk) begin
+    apply_load <= access & access_write & select_control & command_load & ~reset_q;
+  end
   assign full_pass = apply_control & command_full_pass;
 
   // clock-gate enables
@@ -257,7 +261,7 @@
   wire staging_next = (accept_write_next & (select_stage | select_acc_read)) | apply_table_read;
 
   always @(posedge clk) begin
-    setting_enable <= reset_q | (accept_write_next & (select_setting | (select_control & command_load)));
+    setting_enable <= reset_q | (accept_write_next & select_setting) | (access & access_write & select_control & command_load);
     staging_enable <= reset_q | staging_next;
     response_enable <= reset_q | access;
     tick_count_enable <= reset_q | tick_processed;
