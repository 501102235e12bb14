--- a/rtl/srn_port.v
+++ b/rtl/srn_port.v
@@ -178,11 +178,7 @@
   wire [3:1] read_type = read_attr[35:33];
   wire read_unusable = read_attr[44];
 
-  // D/B ends here in this revision, because the expand-down upper bound is 4 GiB
-  // whatever its value. It keeps its name for the 64 KiB bound of the next stepping.
-  /* verilator lint_off UNUSEDSIGNAL */
   wire read_db = read_attr[42];
-  /* verilator lint_on UNUSEDSIGNAL */
 
   wire [63:0] read_base_term = read_add64 ? read_base : read_checked ? {32'h0, read_base[31:0]} : 64'h0;
 
@@ -193,6 +189,7 @@
   reg [63:0] check_address;
   reg [31:0] check_end;
   reg check_above_4g;
+  reg check_db;
   reg [31:0] check_limit;
   reg [3:1] check_type;
   reg check_unusable;
@@ -216,6 +213,7 @@
     check_address <= read_address;
     check_end <= read_end;
     check_above_4g <= read_above_4g;
+    check_db <= read_db;
     check_limit <= read_limit;
     check_type <= read_type;
     check_unusable <= read_unusable;
@@ -230,7 +228,10 @@
   wire end_above_limit = check_end > check_limit;
   wire offset_above_limit = check_address[31:0] > check_limit;
   wire up_fault = check_above_4g | end_above_limit;
-  wire down_upper_fault = check_above_4g;
+
+  // Expand-down upper bound: 4 GiB with D/B set, 64 KiB with it clear
+  wire down_upper_fault = check_above_4g | (~check_db & |check_end[31:16]);
+
   wire down_fault = down_upper_fault | ~offset_above_limit;
   wire limit_fault = expand_down ? down_fault : up_fault;
   wire execute_only = check_type[3] & ~check_type[1];
