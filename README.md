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

The base of this work carries 49 groups of spare cells, 1,323 cells, for
fixes in the metal and via layers (plan, section Spare cells;
[runs/spare_cells.rst](runs/spare_cells.rst)). They are left out of the
size figure below. Revision B's change was made again, in a scratch run,
from the port spares alone, with no cell added, moved or resized
([runs/spare_trial.rst](runs/spare_trial.rst)).

RELEASE_STATUS

**Release 1.1 is commit 58a234b** (base and revision B, without spare
cells, signed off with release runs, run `rel11`,
[runs/release_1_1.rst](runs/release_1_1.rst)); release 1.0 is commit
117fbbf. Their layouts are replaced by the layouts with spares below.

FIGURE_TABLE

Figures marked as estimates rest on the register files' typical-only timing
view (derated by 10%, twice the cells' 5%) and on the specification's 2.5
and 1.5 mW per macro: setup at SS and hold at FF run through the macros,
and power and drop take the macros' power from the specification.

FIGURE_NOTES

Mutant 99 (the fill's input-valid register without its reset term) survives
on every revision, and no legal input shows it. With `rst_n` low in cycles
a to b, the fill accepts a transfer in a+2, when the region reset is
already high. The mutant differs from the RTL only in cycle a+3, when reset
is still high, and in that cycle every consumer of `input_valid` and
`mark_valid` either resets or loads the same value in both designs. Only a
one-cycle reset, which the interface forbids, shows it. The reset run now
accepts fills in cycles a to a+2 and checks that none of them shows after
the reset; [tb/README.rst](tb/README.rst) gives the argument cycle by
cycle.

OPEN_CLOSED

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
| signoff/ | the sign-off configurations of the three revisions, the locked limits and the pending list |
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
