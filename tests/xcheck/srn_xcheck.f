-y rtl
-y macros
+libext+.v+.sv
rtl/srn.v
tests/xcheck/srn_xcheck_tb.sv
