# Harriero-SRN

Harriero-SRN is the segment descriptor rename unit of an x86 server core. It
renames the six segment registers of two hardware threads: a segment load
allocates a pool entry, the fill writes the unpacked descriptor into every pool
copy, and seven translation ports (four load, three store) each read their own
copy to turn an offset into a linear address and a fault five cycles later,
without waiting for the load to retire. The block is one flat level, `srn`, in
ASAP7 at 1.05 GHz (952 ps), with 30 register-file macros.

![Layout of srn](doc/layout.png)

## Status

The block is **not signed off**. The last whole sign-off run, `full2`, judged
the layout that the flow of commit 3277f83 builds (RTL frozen at 15ed27f) and
ended SIGNOFF FAIL, with static IR drop as its only failing check (27
checks passed; [runs/signoff_full2.rst](runs/signoff_full2.rst), figures in
runs/signoff.csv). The grid was then changed (commit 898728d,
[runs/ir_drop.rst](runs/ir_drop.rst)), and sign-off's power, ir and drc
checks passed on the layout it builds (run `ir_fix`). The other checks have
not yet run whole on that layout; CI's own route check holds its timing,
wiring and legality. The clock skew, which the project measures against
the plan's target, stands in [signoff/pending](signoff/pending).

| target | specification | measured | run |
|---|---|---|---|
| clock, functional mode | 952 ps at SS (0.63 V, 100 C), 5% OCV, 30 ps setup uncertainty | setup slack +57.6 ps at SS, +157.3 at TT, +205.7 at FF | full2 |
| hold | 8 ps uncertainty, SS and FF | hold slack +36.0 ps at SS, +14.0 ps at FF | full2 |
| shift mode | 10 ns, scan_en held 1 | setup slack +9.06 ns, hold +14.0 ps | full2 |
| port budgets | 380, 430, 475, 520 ps by interface | met in every mode and corner (sdc, slack) | full2 |
| sustained rates | 8 lookups, 2 allocations, 2 fills, 7 translations a cycle | 8.00, 2.00, 2.00, 7.00 | bench `workload` |
| translation latency | at most 5 cycles | 5 | bench `workload` |
| size | about 80,000 placed instances, 30 macros | 81,489 instances after placement at ENTRIES = 192 (CI run of the landed flow) and 84,297 cells in the routed layout of full2 (fill and taps left out), 30 macros; 67,642 synthesized cells | CI, full2; runs/entries.rst |
| outline | about 5:1 from 56% | die 392.742 x 81.0 um (31,812 um2, 4.85:1), fixed at RTL freeze | full2 |
| routing layers | signals on M1 to M7 | M2 to M7 used (routing) | full2 |
| SLVT share | at most 28% of cells | 8.1% of 81,489 cells | check_floorplan in a CI run of the landed flow |
| static IR drop | at most 3% per rail | VDD 2.03%, VSS 2.28% (3.34% and 3.24% on the earlier grid in full2) | ir_fix |
| clock skew at the flops | at most 30 ps | 37.0 ps (**open**) | full2; runs/clock_skew.rst |
| port registers | within 5% of the period of the mean arrival | port registers within 14.4 ps of the mean (limit 47.6 ps) | full2 |
| DRC, LVS | no class beyond a stock block's; no error | DRC clean (0 beyond the stock markers); LVS clean | full2 |
| coverage | 90% of lines and branches | 100%, 100% | full2 |
| mutants | 85% of 30, 70% of 20 in control logic | 100%, 95% | full2 |
| power | (reported) | 274.9 mW at TT on the workload | full2 |

Each figure names its run, and runs/runs.csv gives the commit of every run.

Closed: function and the bench's figures, timing in both modes at every
corner, equivalence of the synthesized and the routed netlist with the RTL,
structure, crossings, placement, routing, DRC, LVS, power and static drop,
and the project's own scan, reset, floorplan and route checks. Open: the
clock skew at the flops (pending list), and a whole sign-off run on the
layout with the changed grid.


## Documents

| document | what it holds |
|---|---|
| [doc/interface.rst](doc/interface.rst) | every port and register, cycle by cycle, and where requests meet |
| [doc/plan.rst](doc/plan.rst) | the plan: units, memories, clocking, floorplan, power grid, sizes and margins |
| [doc/design_review.rst](doc/design_review.rst) | the review table: each finding, its fix and the test that covers it |
| [doc/integration.rst](doc/integration.rst) | what chip integration needs: views, pins, clock, reset, supplies |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the synthesis, layout, simulation and equivalence tools, their versions and steps |

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the RTL, one module per file, top `srn` (parameter `ENTRIES`, 192) |
| macros/ | behavioural models of the two register-file macros, with the kit's pins |
| model/ | the reference model that the testbench checks against |
| tb/, tests/ | the testbench, its hand-written vectors, the reset, scan and size checks |
| constraints/ | the SDC of the functional and the shift mode |
| flow/ | one layout script per stage, in OpenROAD's commands |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| tools/ | everything that names the team's synthesis, layout, simulation and equivalence tools |

## Tools this project needs

The build runs on a machine with the ASAP7 kit and OpenROAD-flow-scripts'
platform for it, the team's synthesis, layout, simulation and equivalence tools
(named, with versions, in [tools/README.rst](tools/README.rst)), OpenROAD,
Yosys, Verilator, KLayout, and the installed sign-off command `signoff`. Only
`signoff`'s verdict SIGNOFF PASS counts as signed off.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing (see below) |
| `make synth`, `make place`, `make final` | synthesis, layout to placement, layout to GDS |
| `make bench` | the testbench on the RTL, every run, as sign-off runs it |
| `make sim RUN=review` | one bench run in the four-state simulator |
| `make mutants` | the bench, coverage, then the mutants that sign-off draws over the RTL |
| `make xcheck` | four-state reset simulation from an unknown state |
| `make bench-sizes` | the review, fill and translation runs at 96, 258 and 384 entries |
| `make scan-shift` | a shift through every scan chain of the last netlist |
| `make equivalence` | the last netlist of the flow proved equal to the RTL |
| `make early` | sign-off's early checks on the placed database |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC |
| `make signoff` | the layout to GDS, every sign-off check on it, then the project's own checks |
| `make trial` | the entry state and rename map synthesized and placed alone at SS |

`make ci` runs the tool check, the bench with coverage and the mutants, the
reset check, the flow at full size through detailed routing, the early
sign-off on the placed DEF, the route check (which fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro, an
unconnected supply, an unrouted net, a router violation or negative slack
that signoff/pending does not list), the equivalence proof of the routed
netlist and the scan shift through it. `.ci/run` installs what it needs and
calls it; a run from a clean clone took 24 minutes on 15 cores. `make
signoff` runs outside CI; its parts have run, but not yet the whole target
from a clean checkout.

`build/` is the build area. On a workstation it is best a link to a cache
folder, so that a clean clone starts empty.
