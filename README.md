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

Three revisions are delivered. The base is first silicon. Revision B, the
next stepping, is the base's routed database with one functional change
made by ECO: for expand-down data segments with D/B clear, every port's
limit check takes 64 KiB as the upper bound instead of 4 GiB. Revision B1
is revision B's routed database with one more change made in the metal and
via layers alone, by rewiring spare cells of the base: in IA-32e mode a CS
load of a code descriptor with both L and D/B set faults with #GP. All
three come from one checkout: `make signoff` builds the base to GDS, makes
revision B and then revision B1 by their ECO scripts, and signs off each.

The base of this work carries 47 groups of spare cells, 1,269 cells, for
fixes in the metal and via layers (plan, section Spare cells;
[runs/spare_cells.rst](runs/spare_cells.rst)). They are left out of the
size figure below. Revision B's change was made again, in a scratch run
on an earlier base (run spare3, commit 4a2b2a5), from the port spares
alone, with no cell added, moved or resized
([runs/spare_trial.rst](runs/spare_trial.rst)); `make spare-trial` runs it
and is not part of CI or `make signoff`.

Every ready output is low from cycle a+2 of a reset, so no transfer is
accepted in a cycle whose state the reset erases (interface specification,
section Reset and ready outputs). That changed the RTL of all three
revisions, so the base was laid out again and revisions B and B1 made
again on it by their ECO scripts. The figures come from commit 686800b,
whose `make signoff` from a clean clone (run `full14`,
[runs/signoff_full14.rst](runs/signoff_full14.rst), 81 minutes)
ended SIGNOFF PASS on `srn` (28 checks), `srn_eco` and `srn_b1` (29
checks each, the frozen check included), with every project check
passing, and wrote the record runs/signoff.csv. Nothing is pending. The
table gives run full14's figures, with release 1.2's (run full11) in
brackets where they moved. The layout picture shows full14's base. The
hand-off views of the three revisions were built from the same layouts
(run views14, `make views-all`, 3 minutes, in a build whose final
databases are byte for byte equal to run full14's): every SDC reads back cleanly
and the LEF is equal across the revisions. No release run has been made
on these layouts.

Releases: **release 1.2 is commit 8340e55** (run `rel12`,
[runs/release_1_2.rst](runs/release_1_2.rst)), release 1.1 is commit
58a234b (run `rel11`) and release 1.0 is commit 117fbbf. All three
predate the change of the ready outputs above, and their layouts are
replaced by run full14's. The die is 0.432 um narrower than release 1.2's,
because the floorplan sizes the core from the synthesized area.

| target | specification | base | revision B | revision B1 |
|---|---|---|---|---|
| clock, functional mode | 952 ps at SS (0.63 V, 100 C), 5% OCV, 30 ps setup uncertainty | setup slack +49.1 ps at SS (estimate), +150.5 at TT, +200.6 at FF (+59.7, +154.8, +206.6); TNS 0 | setup slack +34.2 ps at SS (estimate), +150.0 at TT, +200.8 at FF (+48.8, +154.6, +206.1); TNS 0 | setup slack +34.2 ps at SS (estimate), +149.4 at TT, +200.7 at FF (+48.8, +154.5, +206.0); TNS 0 |
| hold | 8 ps uncertainty, SS and FF; the plan keeps 6 ps more at FF | hold slack +17.2 ps at SS, +13.8 at TT, +6.71 at FF (estimate) (+24.3, +13.8, +6.09) | hold slack +18.7 ps at SS, +13.8 at TT, +6.72 at FF (estimate) (+24.3, +13.8, +6.10) | hold slack +19.3 ps at SS, +13.8 at TT, +6.72 at FF (estimate) (+24.3, +13.8, +6.11) |
| shift mode | 10 ns, scan_en held 1 | setup slack +7.83 ns (+8.07), hold as above | setup slack +7.83 ns (+8.07), hold as above | setup slack +7.83 ns (+8.07), hold as above |
| port budgets | 380, 430, 475, 520 ps by interface | met in every mode and corner (sdc, slack) | met in every mode and corner | met in every mode and corner |
| sustained rates | 8 lookups, 2 allocations, 2 fills, 7 translations a cycle | 8.00, 2.00, 2.00, 7.00 (bench `workload`) | 8.00, 2.00, 2.00, 7.00 | 8.00, 2.00, 2.00, 7.00; the reserved-CS vectors on both fill lanes |
| translation latency | at most 5 cycles | 5 | 5 | 5 |
| size | about 80,000 placed instances, 30 macros | 79,709 placed cells and 1,269 spare cells, 80,978 in all (79,483 and 1,323, 80,806; fill and taps left out); 67,461 synthesized cells (67,642); 30 macros | 79,779 placed cells (70 added, none moved; 79,553) and the same 1,269 spares; 67,990 synthesized cells from the patched RTL (67,229) | 79,779 placed cells and the same 1,269 spares, 15 of them taken (16); 66,943 synthesized cells from the patched RTL (68,457) |
| outline | locked: die at most 31,813 um2 | die 392.31 x 81.0 um (31,777 um2), core 390.15 x 78.84 um (392.742 x 81.0, 31,812 um2) | the same (frozen check) | the same (frozen check) |
| routing layers | signals on M1 to M7 | M2 to M7 used | M2 to M7 used | M2 to M7 used; wires or vias changed on M2 to M7 and V1 to V6 |
| SLVT share | at most 28% of cells | 7.0% of 82,556 cells after placement (12.3%), 8.2% of the 80,978 placed cells at the end | the same placement, 7 SLVT cells added | the same cells |
| static IR drop | at most 3% per rail | VDD 2.20% (15.4 mV), VSS 2.08% (estimate) (2.02%, 2.17%) | VDD 2.20%, VSS 2.09% (estimate) (2.02%, 2.18%) | VDD 2.20% (15.4 mV), VSS 2.09% (estimate) (2.02%, 2.18%) |
| clock skew at the flops | at most 30 ps | 22.4 ps (22.6) | 22.4 ps (22.6); the tree unchanged but for the 7 new sinks | 22.3 ps (22.7); the tree unchanged |
| port registers | within 5% of the period of the mean arrival (47.6 ps) | within 11.0 ps of the mean (11.6) | within 11.0 ps of the mean (11.6) | within 11.1 ps of the mean (11.6) |
| clock | slew at most 60 ps at TT | 27.3 ps (31.1); latency 269 ps at SS | 27.9 ps (31.1); latency 269 ps at SS | 27.9 ps (31.1); latency 269 ps at SS |
| DRC, LVS | no class beyond a stock block's; no error | DRC 0 beyond the 41,234 stock markers; LVS clean | DRC 0 beyond the 41,267 stock markers; LVS clean; macros and grid unchanged (own check) | DRC 0 beyond the 41,287 stock markers; LVS clean; macros and grid unchanged (own check) |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% |
| mutants | 85% of 30, 70% of 20 in control logic | 100%, 100% (100%, 95%) | 100%, 100% (100%, 95%) | 100%, 100% (100%, 95%) |
| power | (reported) | 273.7 mW at TT on the workload (273.2), 246.7 mW in the macros (estimate) | 273.8 mW at TT on the workload (273.3), 246.7 mW in the macros (estimate) | 273.8 mW at TT on the workload (273.3), 246.7 mW in the macros (estimate) |
| ECO | B: at most 200 instances added or moved; macros, pins, clock tree, grid frozen. B1: no cell added, moved, resized or removed | (base) | 70 instances added, 0 moved, 0 resized, 0 removed; 270 nets routed again; worst setup path at SS is its limit check of port 4 (+34.2 ps) | 0 cells added, moved, resized or removed; 15 spare cells rewired; 36 nets routed again; frozen: base layers, ports, pins, pin order, outline and clock tree unchanged; worst setup through the new logic +212.8 ps at SS and hold +96.1 ps at FF by the ECO's own extraction |

Figures marked as estimates rest on the register files' typical-only timing
view (derated by 10%, twice the cells' 5%) and on the specification's 2.5
and 1.5 mW per macro: setup at SS and hold at FF run through the macros,
and power and drop take the macros' power from the specification.

The clock ECO repairs input paths with 6 ps more than the other ends and
the register files' inputs with 3 ps more (plan, section Hold margin;
[runs/hold_inputs.rst](runs/hold_inputs.rst),
[runs/hold_macros.rst](runs/hold_macros.rst)). The worst hold end at FF
is port 0's `read_address[22]` into the scan input of an entry-state
register, +6.71 ps, so hold keeps the block's 6 ps margin for the next
level on all three revisions. On revisions B and B1 the worst setup path
at SS is revision B's limit check of port 4 (+34.2 ps).

Sign-off proves two of the control-logic mutants equivalent to the RTL, so
no input can show them: mutant 95 sets a value that is already 1, and
mutant 99 takes the reset term out of the fill's input-valid register.
Every ready output is low from the cycle in which the region resets are
first high, so the fill accepts nothing while its reset is high and the
term never acts; [tb/README.rst](tb/README.rst) gives the argument cycle
by cycle.

Closed in run full14: function and the bench's figures, timing in both
modes at every corner against sign-off's zero, clock skew, equivalence of
the synthesized and the routed netlist with the RTL, structure, crossings,
placement, routing, DRC, LVS, power and static drop, and the project's own
scan, reset, floorplan and route checks, for the three revisions; for
revisions B and B1 also the frozen items, the ECO's instance count
(B) and the zero cell changes (B1), and the project's check of the macros
and the grid against the base. The spare cells are counted by region and
kind by the floorplan check in CI, and the design review of their plan and
of revision B1's method is in [doc/design_review.rst](doc/design_review.rst).

Open: nothing that a check judges. Weaknesses that remain without a failing
check: hold at FF keeps the 6 ps margin by 0.7 ps, on allowances that rest
on one measured end each; the spare flops share the ungated register
leaves instead of a leaf of their own, since two forms of an own leaf
failed (plan, section Spare cells); the reaches of the west regions rest on
the 10th percentile of their ends' slack, so a fix on the tightest tenth of
those paths finds no spare that serves it; the spare-cell trial of
revision B's change was not repeated on this base; sign-off's DRC deck
runs on a part of the die's windows, as it draws them; the rtl item rests
some compare points on random cycles rather than proof; global routing
ends over the capacity that it keeps for detailed routing on some gcell
edges, and detailed routing ends with no violation.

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
| flow/ | one layout script per stage, the spare-cell stage, and the ECO scripts of revisions B and B1, in OpenROAD's commands |
| scripts/ | the project's own checks |
| signoff/ | the sign-off configurations of the three revisions, the locked limits and, while an item is open, the pending list |
| eco/ | revision B's and B1's RTL and bench patches and the design descriptions of the patched copies |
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
| `make eco-b1` | revision B1: its patched copy, its synthesis, and the metal-only ECO on revision B's final database |
| `make spare-trial` | revision B's change made again on the base from spare cells alone, in a scratch folder |
| `make views`, `make views REVISION=b` or `b1` | the hand-off views of one revision in build/views/: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC (`make views-all` for all three) |
| `make signoff` | the three revisions to GDS, every sign-off check on each, then the project's own checks on each |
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
It then makes revision B1 by its metal-only ECO on revision B and runs
the same checks on it, with sign-off's frozen check.
`.ci/run` installs what it needs and calls it; a run from a clean clone of
commit 13ebf42 passed in 19 minutes on 15 cores (run ci16), and one of
commit 686800b in 23 minutes beside two sign-off runs (run ci15).
`make signoff` runs outside CI; from a clean checkout of commit 686800b it
took 81 minutes for the three revisions (run full14): 4 minutes to build
them to GDS, then the base and revision B1 side by side and revision B
after them. The release runs (`signoff run CONFIG --release`) are whole
runs too: 68 to 77 minutes each at four jobs, two at a time, for release
1.2 (run rel12).

`build/` is the build area. On a workstation it is best a link to a cache
folder, so that a clean clone starts empty.
