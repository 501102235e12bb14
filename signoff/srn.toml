# Sign-off configuration of the flat block srn
include = "signoff/srn.limits.toml"
design = "design.json"
# The timing audit of the routed block runs single-threaded for about an hour; in the clean-checkout run
# full3 it did not end within the 60 minutes of the default time-outs, so they are doubled.
patience = 6

# Another layout, such as a saved copy of a run, is judged with -D layout=FOLDER
[vars]
layout = "build/flow/final"
netlist = "build/flow/synth"

[files]
synth = "$netlist/srn.v"
def = "$layout/srn.def"
gds = "$layout/srn.gds"

# The kit's register-file models have other ports than its LEF, so the project
# models both macros itself.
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

# Scan chains are stitched after the first global placement, so the RTL has
# the scan ports with scan_out tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the physical flow after synthesis"

[power]
workload = "test=workload"
