--- a/rtl/srn_fill.v
+++ b/rtl/srn_fill.v
@@ -54,6 +54,7 @@
 
   localparam [2:0] MODE_REAL = 3'd0;
   localparam [2:0] MODE_V86 = 3'd1;
+  localparam [2:0] MODE_COMPAT = 3'd3;
   localparam [2:0] MODE_64 = 3'd4;
 
   localparam [2:0] FAULT_NONE = 3'd0;
@@ -138,6 +139,7 @@
       wire is_fs_gs = input_seg[2];
       wire real_like = input_mode == MODE_REAL || input_mode == MODE_V86;
       wire long_mode = input_mode == MODE_64;
+      wire ia32e_mode = (input_mode == MODE_COMPAT) | (input_mode == MODE_64);
 
       wire is_code = desc_type[3];
       wire conforming = desc_type[2];
@@ -161,7 +163,11 @@
       wire ss_type_fault = is_ss & (~writable_data | ~rpl_is_cpl | ~dpl_is_cpl);
       wire data_type_fault = is_data_seg & (execute_only | ((~is_code | ~conforming) & (dpl_below_cpl | dpl_below_rpl)));
       wire cs_type_fault = is_cs & (~is_code | (conforming & dpl_above_cpl) | (~conforming & (~dpl_is_cpl | rpl_above_cpl)));
-      wire protection_fault = system_fault | ss_type_fault | data_type_fault | cs_type_fault;
+
+      // IA-32e mode reserves a code segment with both L and D/B set. It joins the other
+      // protection rows, so it also turns into #TS under fl_task, which CS never sees there.
+      wire cs_reserved_fault = is_cs & ia32e_mode & desc_l & desc_db;
+      wire protection_fault = system_fault | ss_type_fault | data_type_fault | cs_type_fault | cs_reserved_fault;
       wire present_fault = ~desc_p;
 
       reg [2:0] check_fault;
