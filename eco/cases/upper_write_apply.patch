UPPER is written whenever the settings clock runs with UPPER's address held, so the edge after a core reset copies the last access's data into it.
bench: register 0x0003: got 801 (0x321), expected 32767 (0x7fff)

--- a/rtl/nutmeg_control.v
+++ b/rtl/nutmeg_control.v
@@ -331,7 +331,7 @@
 
   // A load writes both thresholds at one edge: STAGE0 into UPPER and STAGE1
   // into LOWER. Reset stays first.
-  wire        upper_write = (apply_setting & select_upper) | apply_load;
+  wire        upper_write = select_upper | apply_load;
   wire        lower_write = (apply_setting & select_lower) | apply_load;
   wire [15:0] upper_data = apply_load ? staging_q[15:0] : access_data;
   wire [15:0] lower_data = apply_load ? staging_q[31:16] : access_data;
