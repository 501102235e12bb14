+incdir+tb
+incdir+tests/cases
--timescale 1ns/1ps
macros/fakeregfile_128x64.v
macros/fakeregfile_64x64.v
model/srn_desc_pkg.sv
model/srn_model.sv
tb/srn_core.sv
tb/srn_tb.sv
