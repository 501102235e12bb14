--- a/model/srn_desc_pkg.sv
+++ b/model/srn_desc_pkg.sv
@@ -158,6 +158,9 @@
     end else if (seg == SEG_CS && (!is_code || (conforming && entry.dpl > cpl) ||
                                    (!conforming && (entry.dpl != cpl || rpl > cpl)))) begin
       fault = FAULT_GP;
+    end else if (seg == SEG_CS && (mode == MODE_COMPAT || mode == MODE_LONG) && entry.l && entry.db) begin
+      // L and D/B both set are reserved for code in IA-32e mode
+      fault = FAULT_GP;
     end else if (!entry.p) begin
       fault = (seg == SEG_SS) ? FAULT_SS : FAULT_NP;
     end
@@ -239,6 +242,7 @@
     logic [2:0]  mode;
     logic [31:0] base_hi;
     logic        task_switch;
+    int          lane;
     // expected
     logic [2:0]  fault;
     logic [15:0] error;
@@ -267,6 +271,7 @@
     logic [2:0]  mode;
     logic [31:0] base_hi;
     logic [2:0]  fill_fault;
+    int          lane;
     logic [2:0]  port;
     logic [2:0]  seg;
     logic        flat;
@@ -285,11 +290,13 @@
   int             xlate_setups;
 
   // one fill and its expected result, base and limit compared only when it does not fault
+  // The bench picks the fill lane unless both_lanes asks for the vector on each lane.
   function automatic void fill_case(string name, logic [63:0] desc, logic [15:0] selector,
                                     logic [2:0] seg, logic [1:0] cpl, logic [2:0] mode,
                                     logic [31:0] base_hi, logic task_switch,
                                     logic [2:0] fault, logic [15:0] error, logic unusable,
-                                    logic [63:0] base, logic [31:0] limit);
+                                    logic [63:0] base, logic [31:0] limit,
+                                    bit both_lanes = 1'b0);
     srn_fill_vec_t vec;
     vec              = '{default: '0, name: ""};
     vec.name         = name;
@@ -306,6 +313,12 @@
     vec.check_entry  = (fault == FAULT_NONE);
     vec.base         = base;
     vec.limit        = limit;
+    vec.lane         = -1;
+    if (both_lanes) begin
+      vec.lane = 0;
+      fill_vectors.push_back(vec);
+      vec.lane = 1;
+    end
     fill_vectors.push_back(vec);
   endfunction
 
@@ -326,10 +339,12 @@
     fill_vectors.push_back(vec);
   endfunction
 
-  // the entry that the following xlate_case lines translate through
+  // the entry that the following xlate_case lines translate through, on fill lane `lane`
+  // (-1 lets the bench pick)
   function automatic void xlate_entry(string name, logic [63:0] desc, logic [15:0] selector,
                                       logic [2:0] seg, logic [1:0] cpl, logic [2:0] mode,
-                                      logic [31:0] base_hi, logic [2:0] fill_fault);
+                                      logic [31:0] base_hi, logic [2:0] fill_fault,
+                                      int lane = -1);
     xlate_setups++;
     xlate_current            = '{default: '0, name: ""};
     xlate_current.setup      = xlate_setups;
@@ -341,6 +356,7 @@
     xlate_current.mode       = mode;
     xlate_current.base_hi    = base_hi;
     xlate_current.fill_fault = fill_fault;
+    xlate_current.lane       = lane;
   endfunction
 
   function automatic void xlate_case(logic [2:0] port, logic [2:0] seg, logic flat,
--- a/tb/srn_tb_fill_translate.svh
+++ b/tb/srn_tb_fill_translate.svh
@@ -17,7 +17,7 @@
       int            port = i % 7;
       logic [1:0]    unusable_fault = (vec.seg == SEG_SS) ? XFAULT_SS : XFAULT_GP;
 
-      tb_alloc(thread, vec.seg, (i / 2) % 2, entry);
+      tb_alloc(thread, vec.seg, (vec.lane >= 0) ? vec.lane : (i / 2) % 2, entry);
       if (entry < 0)
         return;
       tb_fill(entry, vec.desc, vec.selector, vec.seg, vec.cpl, vec.mode, vec.base_hi,
@@ -86,7 +86,7 @@
       if (vec.setup != setup) begin
         finish_translations(requests, vector_of);
         setup = vec.setup;
-        tb_alloc(setup % 2, vec.fill_seg, (setup / 2) % 2, entry);
+        tb_alloc(setup % 2, vec.fill_seg, (vec.lane >= 0) ? vec.lane : (setup / 2) % 2, entry);
         if (entry < 0)
           return;
         tb_fill(entry, vec.desc, vec.selector, vec.fill_seg, vec.cpl, vec.mode, vec.base_hi, 0,
--- a/tests/cases/fill_cases.svh
+++ b/tests/cases/fill_cases.svh
@@ -20,6 +20,10 @@
 logic [63:0] np_ro0   = descriptor(32'h0005_0000, 20'h0_FFFF, 4'h1, 1, 0, 0, 1, 0);
 logic [63:0] np_code0 = descriptor(32'h0040_0000, 20'hF_FFFF, 4'hB, 1, 0, 0, 1, 1);
 logic [63:0] ones     = 64'hFFFF_FFFF_FFFF_FFFF;
+logic [63:0] code_l_db0    = descriptor(32'h0040_0000, 20'hF_FFFF, 4'hB, 1, 0, 1, 1, 1, 1);
+logic [63:0] code_l0       = descriptor(32'h0040_0000, 20'hF_FFFF, 4'hB, 1, 0, 1, 0, 1, 1);
+logic [63:0] code_db0      = descriptor(32'h0040_0000, 20'hF_FFFF, 4'hB, 1, 0, 1, 1, 1, 0);
+logic [63:0] np_code_l_db0 = descriptor(32'h0040_0000, 20'hF_FFFF, 4'hB, 1, 0, 0, 1, 1, 1);
 
 //        name                      desc      sel       seg     cpl mode         base_hi       task  fault       error     unus base                    limit
 
@@ -198,3 +202,16 @@
 fill_case("raw base ffffffff",      64'hFF00_93FF_FFFF_0000, 16'h0010, SEG_GS, 0, MODE_PROT, 32'h0, 0, FAULT_NONE, 16'h0000, 0, 64'hFFFF_FFFF,            32'h0000_0000);
 fill_case("raw FS long user",       64'h12CF_F234_5678_FFFF, 16'h0033, SEG_FS, 3, MODE_LONG, 32'h0000_7F00, 0, FAULT_NONE, 16'h0000, 0, 64'h0000_7F00_1234_5678, 32'hFFFF_FFFF);
 fill_fields(4'h2, 1, 3, 1, 0, 0, 1, 1);
+
+// L and D/B both set in a code segment, on both lanes: CS faults in compatibility and 64-bit mode only
+//        name                      desc           sel       seg     cpl mode         base_hi task fault       error     unus base           limit          both
+fill_case("CS L D/B long",          code_l_db0,    16'h00A8, SEG_CS, 0,  MODE_LONG,   32'h0,  0,   FAULT_GP,   16'h00A8, 1,   64'h0,         32'h0,         1);
+fill_case("CS L D/B compat",        code_l_db0,    16'h00A8, SEG_CS, 0,  MODE_COMPAT, 32'h0,  0,   FAULT_GP,   16'h00A8, 1,   64'h0,         32'h0,         1);
+fill_case("CS L long",              code_l0,       16'h00B0, SEG_CS, 0,  MODE_LONG,   32'h0,  0,   FAULT_NONE, 16'h0000, 0,   64'h0040_0000, 32'hFFFF_FFFF, 1);
+fill_case("CS D/B long",            code_db0,      16'h00B0, SEG_CS, 0,  MODE_LONG,   32'h0,  0,   FAULT_NONE, 16'h0000, 0,   64'h0040_0000, 32'hFFFF_FFFF, 1);
+fill_case("CS L compat",            code_l0,       16'h00B0, SEG_CS, 0,  MODE_COMPAT, 32'h0,  0,   FAULT_NONE, 16'h0000, 0,   64'h0040_0000, 32'hFFFF_FFFF, 1);
+fill_case("CS D/B compat",          code_db0,      16'h00B0, SEG_CS, 0,  MODE_COMPAT, 32'h0,  0,   FAULT_NONE, 16'h0000, 0,   64'h0040_0000, 32'hFFFF_FFFF, 1);
+fill_case("CS L D/B prot",          code_l_db0,    16'h00B8, SEG_CS, 0,  MODE_PROT,   32'h0,  0,   FAULT_NONE, 16'h0000, 0,   64'h0040_0000, 32'hFFFF_FFFF, 1);
+fill_case("CS L D/B not present",   np_code_l_db0, 16'h00C0, SEG_CS, 0,  MODE_LONG,   32'h0,  0,   FAULT_GP,   16'h00C0, 1,   64'h0,         32'h0,         1);
+fill_case("DS code L D/B long",     code_l_db0,    16'h00C8, SEG_DS, 0,  MODE_LONG,   32'h0,  0,   FAULT_NONE, 16'h0000, 0,   64'h0040_0000, 32'hFFFF_FFFF, 1);
+fill_case("null CS L D/B long",     code_l_db0,    16'h0000, SEG_CS, 0,  MODE_LONG,   32'h0,  0,   FAULT_GP,   16'h0000, 1,   64'h0,         32'h0,         1);
--- a/tests/cases/translate_cases.svh
+++ b/tests/cases/translate_cases.svh
@@ -351,6 +351,23 @@
 xlate_case(0, SEG_DS, 0, 0, 64'h0000_FFFF,           0, 1, 64'h0800_FFFF,           XFAULT_NONE);
 xlate_case(4, SEG_DS, 0, 0, 64'h0001_0000,           0, 1, 64'h0801_0000,           XFAULT_GP);
 
+// CS with L and D/B set, faulted in compatibility mode: only a checked translation sees the unusable mark
+xlate_entry("CS compat L D/B lane 0", descriptor(32'h0040_0000, 20'hF_FFFF, 4'hB, 1, 0, 1, 1, 1, 1),
+            16'h00A8, SEG_CS, 0, MODE_COMPAT, 32'h0, FAULT_GP, 0);
+xlate_case(0, SEG_CS, 0, 0, 64'h0000_1000,           0, 1, 64'h0040_1000,           XFAULT_GP);
+xlate_case(1, SEG_CS, 0, 1, 64'h0000_0000_0000_1000, 0, 2, 64'h0000_0000_0000_1000, XFAULT_NONE);
+xlate_case(2, SEG_CS, 1, 0, 64'h0000_1000,           0, 1, 64'h0000_1000,           XFAULT_NONE);
+xlate_case(4, SEG_CS, 0, 1, 64'h0000_0000_0000_1000, 0, 2, 64'h0000_0000_0000_1000, XFAULT_NONE);
+xlate_case(5, SEG_CS, 1, 0, 64'h0000_1000,           0, 1, 64'h0000_1000,           XFAULT_NONE);
+
+xlate_entry("CS compat L D/B lane 1", descriptor(32'h0040_0000, 20'hF_FFFF, 4'hB, 1, 0, 1, 1, 1, 1),
+            16'h00A8, SEG_CS, 0, MODE_COMPAT, 32'h0, FAULT_GP, 1);
+xlate_case(0, SEG_CS, 0, 0, 64'h0000_1000,           0, 1, 64'h0040_1000,           XFAULT_GP);
+xlate_case(1, SEG_CS, 0, 1, 64'h0000_0000_0000_1000, 0, 2, 64'h0000_0000_0000_1000, XFAULT_NONE);
+xlate_case(2, SEG_CS, 1, 0, 64'h0000_1000,           0, 1, 64'h0000_1000,           XFAULT_NONE);
+xlate_case(4, SEG_CS, 0, 1, 64'h0000_0000_0000_1000, 0, 2, 64'h0000_0000_0000_1000, XFAULT_NONE);
+xlate_case(5, SEG_CS, 1, 0, 64'h0000_1000,           0, 1, 64'h0000_1000,           XFAULT_NONE);
+
 xlate_entry("GS base fffff000 wrap", descriptor(32'hFFFF_F000, 20'hF_FFFF, 4'h3, 1, 0, 1, 1, 1),
             16'h0010, SEG_GS, 0, MODE_PROT, 32'h0, FAULT_NONE);
 xlate_case(0, SEG_GS, 0, 0, 64'h0000_1000,           2, 1, 64'h0000_0000,           XFAULT_NONE);
