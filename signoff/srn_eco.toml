# Sign-off configuration of revision B: the base's routed database with the expand-down bound changed by ECO
include = "signoff/srn.limits.toml"
design = "eco/design.json"
patience = 6

[vars]
layout = "build/eco/final"
netlist = "build/eco/synth"
base = "build/flow/final"

[files]
synth = "$netlist/srn.v"
def = "$layout/srn.def"
gds = "$layout/srn.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/srn_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srn_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the physical flow after synthesis"

[power]
workload = "test=workload"

# What the requirements freeze for the change: ports, pins and their order, outline and clock tree
# The new check_db flops are new sinks of the leaf that already clocks their port's check registers, as the
# requirements ask; the tree's cells, places and other sinks are compared in full.
[frozen]
start = "$base/srn.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["gen_port[*].u_port.check_db$_DFF_P_"]
reason = "revision B is an ECO on the base's routed database; each port's new check_db flop joins the clock leaf of that port's check registers"

# At most 200 instances added or moved, hold and slew repair included
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 200
