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

Two revisions are delivered. The base is first silicon. Revision B, the
next stepping, is the base's routed database with one functional change
made by ECO: for expand-down data segments with D/B clear, every port's
limit check takes 64 KiB as the upper bound instead of 4 GiB. Both come
from one checkout: `make signoff` builds the base to GDS, makes revision B
on it by the ECO script, and signs off each.

**Release 1.1 is commit 58a234b**, and both revisions are **signed off**
in it: sign-off's release runs (`signoff run CONFIG --release`) passed on
`srn` and on `srn_eco` from a clean clone of that commit (run `rel11`,
[runs/release_1_1.rst](runs/release_1_1.rst)), with every figure equal to
the record. The previous release, 1.0, is commit 117fbbf. Release 1.1 takes
the hold repair to its causes, so that the base holds 1,961 hold cells
instead of 9,877 and 78,899 placed cells instead of 86,882
([runs/hold_census.rst](runs/hold_census.rst)); function, RTL, port
budgets and every target are unchanged. Its flow is that of commit
4fc280e: one `make signoff` from a clean clone of it (run `full7`,
[runs/signoff_full7.rst](runs/signoff_full7.rst)) ended SIGNOFF PASS on
`srn` (28 checks) and on `srn_eco` (29 checks, the frozen check included),
every project check passed on both, and it wrote the record
runs/signoff.csv; commit 58a234b adds only that record and the documents.
signoff/pending is empty. The table gives full7's figures (commit 4fc280e,
runs/signoff.csv), which the release runs of commit 58a234b repeated
exactly, with release 1.0's (run full6, commit 8030900) in brackets where
they moved. The layout picture shows this run's base.

| target | specification | base | revision B |
|---|---|---|---|
| clock, functional mode | 952 ps at SS (0.63 V, 100 C), 5% OCV, 30 ps setup uncertainty | setup slack +44.3 ps at SS (estimate), +141.9 at TT, +196.6 at FF (+43.2, +143.0, +196.9); TNS 0 | setup slack +44.1 ps at SS (estimate), +141.7 at TT, +197.1 at FF (+39.9, +141.8, +197.1); TNS 0 |
| hold | 8 ps uncertainty, SS and FF | hold slack +22.3 ps at SS, +13.0 at TT, +6.7 at FF (estimate) (+35.8, +18.8, +7.8) | hold slack +22.2 ps at SS, +13.0 at TT, +6.7 at FF (estimate) (+35.8, +18.8, +7.8) |
| shift mode | 10 ns, scan_en held 1 | setup slack +8.23 ns (+9.00; scan_en into the clock gates is now timed), hold as above | setup slack +8.23 ns (+9.00), hold as above |
| port budgets | 380, 430, 475, 520 ps by interface | met in every mode and corner (sdc, slack) | met in every mode and corner |
| sustained rates | 8 lookups, 2 allocations, 2 fills, 7 translations a cycle | 8.00, 2.00, 2.00, 7.00 (bench `workload`) | 8.00, 2.00, 2.00, 7.00; 47 directed vectors of the new bound, each on every port of its kind |
| translation latency | at most 5 cycles | 5 | 5 |
| size | about 80,000 placed instances, 30 macros | 78,899 placed cells (86,882; fill and taps left out), 1,961 of them hold cells (9,877); 67,642 synthesized cells; 30 macros | 78,969 placed cells (70 added, none moved; 86,952), the same 1,961 hold cells; 67,229 synthesized cells from the patched RTL |
| outline | locked: die at most 31,813 um2 | die 392.742 x 81.0 um (31,812 um2), core 390.582 x 78.84 um | the same (frozen check: ports, pins, pin order, outline unchanged) |
| routing layers | signals on M1 to M7 | M2 to M7 used | M2 to M7 used |
| SLVT share | at most 28% of cells | 8.1% of 81,489 cells after placement (floorplan check) | the same placement, 7 SLVT cells added |
| static IR drop | at most 3% per rail | VDD 2.02%, VSS 2.19% (15.4 mV) (estimate) (2.03%, 2.28%) | VDD 2.02%, VSS 2.20% (15.4 mV) (estimate) (2.03%, 2.29%) |
| clock skew at the flops | at most 30 ps | 23.6 ps (21.5) | 23.6 ps (21.5); the tree unchanged but for the 7 new sinks |
| port registers | within 5% of the period of the mean arrival (47.6 ps) | within 12.2 ps of the mean (11.4) | within 12.2 ps of the mean (11.4) |
| clock | slew at most 60 ps at TT | 30.6 ps (30.1); latency 283 ps at SS | 30.6 ps (30.1); latency 283 ps at SS |
| DRC, LVS | no class beyond a stock block's; no error | DRC 0 beyond the 40,627 stock markers; LVS clean | DRC 0 beyond the 40,636 stock markers; LVS clean; macros and grid unchanged (own check) |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 100% |
| mutants | 85% of 30, 70% of 20 in control logic | 100%, 95% | 100%, 95% |
| power | (reported) | 273.1 mW at TT on the workload (275.1), 246.7 mW in the macros (estimate) | 273.2 mW at TT on the workload (275.1), 246.7 mW in the macros (estimate) |
| ECO | at most 200 instances added or moved; macros, pins, clock tree, grid frozen | (base) | 70 instances added, 0 moved, 0 resized, 0 removed; worst limit-check path +38.1 ps at SS by the ECO's own extraction (port 2, +65.0 before the change), and sign-off's worst setup path is the base's |

Figures marked as estimates rest on the register files' typical-only timing
view (derated by 10%, twice the cells' 5%) and on the specification's 2.5
and 1.5 mW per macro: setup at SS and hold at FF run through the macros,
and power and drop take the macros' power from the specification. Hold
slack fell at every corner because the repair now stops at its margin
instead of padding past it; at FF it keeps the plan's 6 ps for the next
level with 0.7 ps to spare. Clock skew rose by 2.1 ps and stays under the
plan's 30 ps.

Closed: sign-off's release runs of release 1.1 on both revisions,
function and the bench's figures, timing in both modes at every
corner, clock skew, equivalence of the synthesized and the routed netlist
with the RTL, structure, crossings, placement, routing, DRC, LVS, power and
static drop, and the project's own scan, reset, floorplan and route checks,
for both revisions; for revision B also the frozen items, the ECO's
instance count and the project's check of the macros and the grid against
the base. The hold cells are counted by class before and after, with each
class's cause and fix ([runs/hold_census.rst](runs/hold_census.rst)).
The hand-off SDC of both modes is written as the timer resolved it and
read back cleanly in a fresh timing session ([runs/views_sdc.rst](runs/views_sdc.rst));
`make views-all` built the views of both revisions from full7's layouts.

Open: nothing that a check judges. Weaknesses that remain without a
failing check: hold at FF is +6.7 ps, 0.7 ps over the block's own 6 ps
margin for the next level up; sign-off's DRC deck ran on 72 of the die's
360 windows, as it draws them; the rtl item rests 69 of 37,132 compare
points of the base (71 of 37,153 of revision B) on random cycles rather
than proof; mutant 99 in the control logic survives; global routing ends
1,456 tracks over the capacity that it keeps for detailed routing, on
1,200 gcell edges that still have physical tracks free, so detailed routing
starts with that overflow and ends with no violation (run full7, plan
section Floorplan).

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
| flow/ | one layout script per stage, and the ECO script of revision B, in OpenROAD's commands |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configurations of both revisions, the locked limits and the pending list |
| eco/ | revision B's RTL and bench patches and the design description of the patched copy |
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
| `make eco` | revision B: the patched copy of the sources, its synthesis, and the ECO on the base's final database |
| `make views`, `make views REVISION=b` | the hand-off views of one revision in build/views/: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC |
| `make signoff` | both revisions to GDS, every sign-off check on each, then the project's own checks on each |
| `make trial` | the entry state and rename map synthesized and placed alone at SS |

`make ci` runs the tool check, the bench with coverage and the mutants, the
reset check, the flow at full size through detailed routing and the clock
ECO, the early sign-off on the placed DEF, the route check (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro,
an unconnected supply, an unrouted net, a router violation, a pin over its
slew or capacitance limit, or negative slack that signoff/pending does not
list), the equivalence proof of the routed netlist and the scan shift
through it. It then makes revision B by the ECO on that layout and runs
revision B's bench, the macro and grid check against the base, the route
check, the equivalence proof against the patched RTL and the scan shift.
`.ci/run` installs what it needs and calls it; a run from a clean clone of
commit 4fc280e took 40 minutes on 15 cores, beside a sign-off run (run
ci11).
`make signoff` runs outside CI; from a clean checkout it took 193 minutes for both
revisions (run full7): 10 minutes to build both to GDS, then one whole
sign-off at a time. The release runs (`signoff run CONFIG --release`) are
whole runs too: 72 minutes each at four jobs for release 1.1 (run rel11;
100 and 93 for release 1.0, run rel10).

`build/` is the build area. On a workstation it is best a link to a cache
folder, so that a clean clone starts empty.
