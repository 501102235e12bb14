# Sign-off configuration of revision B1: revision B's routed database with the reserved code-segment check added by a metal-only ECO
include = "signoff/srn.limits.toml"
design = "eco/design_b1.json"
patience = 6

[vars]
layout = "build/eco_b1/final"
netlist = "build/eco_b1/synth"
base = "build/eco/final"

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

# Only metal may change: every cell of revision B stays where it is, with its pins, ports, outline and clock tree
[frozen]
start = "$base/srn.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "revision B1 is a metal-only ECO on revision B's routed database that rewires spare cells placed in the base"

[[goal]]
figure = "cell_changes"
value = "cells_added + cells_moved + cells_resized + cells_removed"
max = 0
