+incdir+tb
+incdir+tests/cases
-y rtl
-y macros
+libext+.v
--timescale 1ns/1ps
model/srn_desc_pkg.sv
model/srn_model.sv
tb/srn_core.sv
tb/srn_tb.sv
