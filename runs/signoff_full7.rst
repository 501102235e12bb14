Whole sign-off of both revisions from a clean checkout (full7)
==============================================================

``make signoff`` ran in a fresh clone of commit 4fc280e, with an empty
build folder and an empty HOME, on 15 cores. It synthesized the RTL, built
the base to GDS with the hold repair of release 1.1 (runs/hold_census.rst),
made revision B by the ECO on the base's final database, then ran the whole
sign-off at four jobs with ``--record`` and the project's own checks, first
on the base (``srn``) and then on revision B (``srn_eco``). A CI run from
another clean clone (ci11) passed in 40 minutes beside it, and ``make
views-all`` built both revisions' views from this clone's layouts during
the base's sign-off (9 minutes; both modes' hand-off SDC read cleanly for
both revisions).

==========================================  ==================  ==========
step                                        time                duration
==========================================  ==================  ==========
synthesis, base flow to GDS, ECO to GDS     17:40 to 17:50      10 min
sign-off of ``srn``                         17:51 to 19:20      90 min
project checks on the base                  19:20 to 19:30      10 min
sign-off of ``srn_eco``                     19:30 to 20:46      76 min
project checks on revision B                20:46 to 20:53      7 min
whole ``make signoff``, exit 0              17:40 to 20:53      193 min
==========================================  ==================  ==========

The layouts are the same as those of the working build hold11: the census
of the final database gives the same 1,961 hold cells class by class. The
layout picture doc/layout.png shows this run's base.

Base (srn)
----------

::

  PASS  lvs          7 of 7 items passed, 630 s
  PASS  equiv        6 of 6 items passed, 828 s
  PASS  electrical   13 of 13 items passed, 2062 s
  PASS  slack        36 of 36 items passed, 2066 s
  PASS  ir           2 of 2 items passed, 2713 s
  PASS  drc          3 of 3 items passed, 4431 s
  PASS  mutants      2 of 2 items passed, 4795 s
  PASS  sdc          20 of 20 items passed, 5373 s
  SIGNOFF PASS srn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpts of report.json::

  setup/func/SS   0.044269 ns, sq_use_valid[6] to u_entry_state.u_squash_gate.u_cell/ENA
  hold/func/FF    0.006677 ns, u_config.gen_thread[0].u_waits.count[0]$_SDFF_PP0_/QN to u_config.u_fill_faults.count[17]$_SDFF_PP0_/SI
  setup/shift/SS  8.22567 ns, scan_en to gen_port[5].u_port.u_check_gate.u_cell/SE
  port_skew/func/SS/clk  0.012161 ns (at most 0.0476), gen_port[4].u_port.tp_linear[27]$_SDFF_PP0_/CLK at 0.2705, mean 0.2826; 0 of 2722 port registers over
  slew/func/TT    30.618 ps (at most 60); 0 of 10660 pins over
  drop/VDD        2.0227 % (at most 3), 14.2 mV
  drop/VSS        2.1944 % (at most 3), 15.4 mV
  total           273.1 mW on the run test=workload, mode func, corner TT
  opens           0 of 86129 nets open
  die_area_um2    31812 (at most 31813)

The project's checks on the base all passed: the floorplan check, the
route check in both modes (0 misses), the four-state reset check, the
bench at 96, 258 and 384 entries, the equivalence proof of the routed
netlist with the RTL (41 s) and the scan shift through all 16 chains.

The worst setup path at SS is now a squash input through its predecode into
the squash clock gate's enable, an input path that carries a delay cell
behind its port buffer. The worst shift path is ``scan_en`` into a clock
gate's SE pin, which the shift constraints now time (8.23 ns against
9.00 ns in run full6, where the constant on the port hid it). The worst
hold path at FF is a scan-in link between two counters of the
configuration unit.

Revision B (srn_eco)
--------------------

::

  PASS  frozen       6 of 6 items passed, 509 s
          note: clock_tree: frozen.except allows 7 changes
  PASS  slack        36 of 36 items passed, 1544 s
  PASS  ir           2 of 2 items passed, 2258 s
  PASS  gatesim      24 of 24 items passed, 2952 s
  PASS  drc          3 of 3 items passed, 4332 s
  SIGNOFF PASS srn_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Excerpts of report.json::

  setup/func/SS   0.044147 ns, sq_use_valid[6] to u_entry_state.u_squash_gate.u_cell/ENA
  hold/func/FF    0.006681 ns, u_config.gen_thread[0].u_waits.count[0]$_SDFF_PP0_/QN to u_config.u_fill_faults.count[17]$_SDFF_PP0_/SI
  frozen          ports, pins, pin_order, outline, clock_tree: 0 changes; 0 except names that match no change
  eco_instances   70 (at most 200)
  port_skew/func/SS/clk  0.012189 ns (at most 0.0476); 0 of 2722 port registers over
  drop/VSS        2.1966 % (at most 3), 15.4 mV
  total           273.2 mW on the run test=workload, mode func, corner TT
  rtl             not a full proof: 71 of 37153 compare points rest on 20000 random cycles

The ECO added 70 instances and moved, resized and removed none. By its own
extraction the worst limit-check path into ``result_limit`` is port 2's,
+65.0 ps before the change and +38.1 ps after; sign-off's worst setup path
of revision B is the base's. The project's checks on revision B all
passed: the macros and grid against the base (30 macros, 86,943 lines of
special nets unchanged), the route check in both modes, the four-state
reset check and the bench at 96, 258 and 384 entries on the patched copy,
the equivalence proof of the ECO's netlist with the patched RTL (50 s) and
the scan shift through all 16 chains of 666 to 669 stages (10,667 flops).

Figures of both runs
--------------------

====================================  ====================  ====================  ====================
figure                                srn (full6)           srn (full7)           srn_eco (full7)
====================================  ====================  ====================  ====================
setup slack, func, SS / TT / FF (ps)  43.2 / 143.0 / 196.9  44.3 / 141.9 / 196.6  44.1 / 141.7 / 197.1
hold slack, func, SS / TT / FF (ps)   35.8 / 18.8 / 7.8     22.3 / 13.0 / 6.7     22.2 / 13.0 / 6.7
setup slack, shift, SS (ns)           9.00                  8.23                  8.23
clock skew (ps)                       21.5                  23.6                  23.6
port registers from the mean (ps)     11.4                  12.2                  12.2
clock slew at TT (ps)                 30.1                  30.6                  30.6
clock latency at SS (ps)              283.3                 282.6                 282.7
static drop VDD / VSS (%)             2.03 / 2.28           2.02 / 2.19           2.02 / 2.20
power at TT, workload (mW)            275.1                 273.1                 273.2
placed cells                          86,882                78,899                78,969
hold cells (census)                   9,877                 1,961                 1,961
wire length (um)                      638,533               622,690               624,005
DRC beyond stock markers, LVS         0, clean              0, clean              0, clean
coverage, mutants (%)                 100/100, 100/95       100/100, 100/95       100/100, 100/95
====================================  ====================  ====================  ====================

Setup at SS, hold at FF, power and drop are estimates, since the macros
have a typical-only timing view and their power is the specification's.
Hold slack is lower at every corner than in release 1.0, because the
repair stops at its margin instead of padding past it; at FF it keeps the
plan's 6 ps for the next level. Clock skew rose by 2.1 ps, under the plan's
30 ps.

Not run here: the release runs (``signoff run --release``) of either
configuration, which compare each figure with runs/signoff.csv and so come
after this record is committed.
