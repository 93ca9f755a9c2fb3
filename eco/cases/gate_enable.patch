The load term is left out of the enable of the settings clock gate, so a load alone never reaches the threshold flops.
bench: register 0x0003: got 1536 (0x600), expected 1024 (0x400)

--- a/rtl/nutmeg_control.v
+++ b/rtl/nutmeg_control.v
@@ -257,7 +257,7 @@
   wire staging_next = (accept_write_next & (select_stage | select_acc_read)) | apply_table_read;
 
   always @(posedge clk) begin
-    setting_enable <= reset_q | (accept_write_next & (select_setting | (select_control & command_load)));
+    setting_enable <= reset_q | (accept_write_next & select_setting);
     staging_enable <= reset_q | staging_next;
     response_enable <= reset_q | access;
     tick_count_enable <= reset_q | tick_processed;
