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

The block is **signed off**: the whole sign-off run `full5` ended SIGNOFF
PASS, 28 checks passed and none failed, on the layout that the flow of
commit efe133f builds (RTL frozen at 15ed27f); signoff/pending is empty.
The figures below are from that run unless the table says otherwise
([runs/signoff_full5.rst](runs/signoff_full5.rst), runs/signoff.csv), and
the layout picture comes from the same build. `make signoff` has run end to
end from a clean checkout (run `full3`, commit 5791bb8, 107 minutes); that
run failed on a slew and on a time-out, both fixed before full5
([runs/signoff_full3.rst](runs/signoff_full3.rst)).

| target | specification | measured | run |
|---|---|---|---|
| clock, functional mode | 952 ps at SS (0.63 V, 100 C), 5% OCV, 30 ps setup uncertainty | setup slack +43.2 ps at SS, +143.0 at TT, +196.9 at FF; TNS 0 | full5 |
| hold | 8 ps uncertainty, SS and FF | hold slack +35.8 ps at SS, +18.8 at TT, +7.8 at FF | full5 |
| shift mode | 10 ns, scan_en held 1 | setup slack +9.00 ns, hold +7.8 ps | full5 |
| port budgets | 380, 430, 475, 520 ps by interface | met in every mode and corner (sdc, slack) | full5 |
| sustained rates | 8 lookups, 2 allocations, 2 fills, 7 translations a cycle | 8.00, 2.00, 2.00, 7.00 | full5, bench `workload` |
| translation latency | at most 5 cycles | 5 | full5, bench `workload` |
| size | about 80,000 placed instances, 30 macros | 86,882 placed cells in the routed layout (fill and taps left out), 81,489 instances after placement, 30 macros; 67,642 synthesized cells | full5; full3; runs/entries.rst |
| outline | about 5:1 from 56% | die 392.742 x 81.0 um (31,812 um2, 4.85:1), core 390.582 x 78.84 um, fixed at RTL freeze | full5 |
| routing layers | signals on M1 to M7 | M2 to M7 used (routing) | full5 |
| SLVT share | at most 28% of cells | 8.1% of 81,489 cells after placement | check_floorplan in full3 |
| static IR drop | at most 3% per rail | VDD 2.03%, VSS 2.28% (16.0 mV) | full5 |
| clock skew at the flops | at most 30 ps | 21.5 ps (sign-off's clock_skew_ns); 23.8 ps by the project's own measure at SS | full5; runs/clock_eco.rst |
| port registers | within 5% of the period of the mean arrival | within 11.4 ps of the mean (limit 47.6 ps) | full5 |
| DRC, LVS | no class beyond a stock block's; no error | DRC clean (0 beyond the stock markers); LVS clean | full5 |
| coverage | 90% of lines and branches | 100%, 100% | full5 |
| mutants | 85% of 30, 70% of 20 in control logic | 100%, 95% | full5 |
| power | (reported) | 275.1 mW at TT on the workload, 246.7 mW of it in the macros | full5 |

Each figure names its run, and runs/runs.csv gives the commit of every run.

Closed: function and the bench's figures, timing in both modes at every
corner, clock skew, equivalence of the synthesized and the routed netlist
with the RTL, structure, crossings, placement, routing, DRC, LVS, power and
static drop, and the project's own scan, reset, floorplan and route checks.

Weaknesses that remain without a failing check: hold at FF is +7.8 ps, and
timing at the next level up can read hold inside a block a few ps worse; the
clock ECO's slew and hold repair added 1,236 buffers (runs/clock_eco.rst); the routed layout
holds 86,882 placed cells against the estimate of about 80,000; sign-off's
DRC deck ran on 72 of the die's 360 windows, as it draws them.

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
reset check, the flow at full size through detailed routing and the clock
ECO, the early sign-off on the placed DEF, the route check (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro,
an unconnected supply, an unrouted net, a router violation, a pin over its
slew or capacitance limit, or negative slack that signoff/pending does not
list), the equivalence proof of the routed netlist and the scan shift
through it. `.ci/run` installs what it needs and calls it; a run from a
clean clone of commit 2da3d32 took 25 minutes on 15 cores, beside a
sign-off run. `make signoff` runs outside CI; from a clean checkout it took
107 minutes (run full3).

`build/` is the build area. On a workstation it is best a link to a cache
folder, so that a clean clone starts empty.
