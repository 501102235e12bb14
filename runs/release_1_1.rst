Release 1.1: the release runs of both revisions (rel11)
========================================================

Release 1.1 is commit 58a234b. It holds the flow of commit 4fc280e, which
run full7 signed off (runs/signoff_full7.rst), and the record of that run
(runs/signoff.csv), which a release run compares against. Its layouts were
built in a fresh clone of the commit, with an empty build folder and an
empty HOME, on 15 cores (``make final eco``: synthesis, the base to GDS,
the patched copy, its synthesis and the ECO to GDS). The GDS of both
revisions and the base's final timing report are byte for byte those of
run full7. Sign-off's release run then ran on each configuration, one at a
time, at four jobs, each into its own folder::

  signoff run signoff/srn.toml --release -j 4 --out build/release-srn
  signoff run signoff/srn_eco.toml --release -j 4 --out build/release-srn_eco

A release run is a whole run that allows nothing open and compares every
main figure with runs/signoff.csv. The views were not built again in this
clone: the layouts equal full7's, whose views ``make views-all`` built
(runs/signoff_full7.rst).

=====================================  ====================  ==========
step                                   time                  duration
=====================================  ====================  ==========
both revisions to GDS                  21:27 to 21:35        8 min
release run of ``srn``                 21:43 to 22:55        72 min
release run of ``srn_eco``             22:55 to 00:07        72 min
=====================================  ====================  ==========

Base (srn)
----------

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  drc          3 of 3 items passed, 4110 s
  PASS  mutants      2 of 2 items passed, 4325 s
  PASS  sdc          20 of 20 items passed, 4332 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS srn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Excerpts of report.json (``"release": true``, nothing in ``not_run``)::

  setup/func/SS   0.044269 ns, sq_use_valid[6] to u_entry_state.u_squash_gate.u_cell/ENA
  setup/func/TT   0.14194 ns
  setup/func/FF   0.19657 ns
  setup/shift/SS  8.2257 ns, scan_en to gen_port[5].u_port.u_check_gate.u_cell/SE
  hold/func/SS    0.022287 ns
  hold/func/TT    0.012994 ns
  hold/func/FF    0.006677 ns, u_config.gen_thread[0].u_waits.count[0]$_SDFF_PP0_/QN to u_config.u_fill_faults.count[17]$_SDFF_PP0_/SI
  port_skew/func/SS/clk  0.012161 ns (at most 0.0476); 0 of 2722 port registers over
  slew/func/TT    30.618 ps (at most 60); 0 of 10660 pins over
  clock_skew_ns   0.023578; clock_latency_ns 0.28263 (SS)
  drop/VDD        2.0227 % (at most 3), 14.2 mV
  drop/VSS        2.1944 % (at most 3), 15.4 mV
  total           273.1 mW on the run test=workload, mode func, corner TT;
                  246.7 mW of it in the macros
  placed_cells    78899
  opens           0 of 86129 nets open
  die_area_um2    31812 (at most 31813)
  drc             0 violations beyond 40627 stock markers, on 72 of 360 windows
  record          18 of 18 figures within their tolerance of runs/signoff.csv;
                  setup_slack_ns 0.044269, hold_slack_ns 0.006677, power_mw 273.13,
                  synth_cells 67642, wire_length_um 6.2269e+05 each equal to the record

Revision B (srn_eco)
--------------------

::

  PASS  frozen       6 of 6 items passed, 420 s
          note: clock_tree: frozen.except allows 7 changes
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS srn_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Excerpts of report.json (``"release": true``, nothing in ``not_run``)::

  setup/func/SS   0.044147 ns, sq_use_valid[6] to u_entry_state.u_squash_gate.u_cell/ENA
  setup/func/TT   0.14174 ns
  setup/func/FF   0.1971 ns
  setup/shift/SS  8.2255 ns, scan_en to gen_port[5].u_port.u_check_gate.u_cell/SE
  hold/func/SS    0.022231 ns
  hold/func/TT    0.012994 ns
  hold/func/FF    0.006681 ns, u_config.gen_thread[0].u_waits.count[0]$_SDFF_PP0_/QN to u_config.u_fill_faults.count[17]$_SDFF_PP0_/SI
  port_skew/func/SS/clk  0.012189 ns (at most 0.0476); 0 of 2722 port registers over
  slew/func/TT    30.618 ps (at most 60); 0 of 10667 pins over
  clock_skew_ns   0.023574; clock_latency_ns 0.28266 (SS)
  drop/VDD        2.0227 % (at most 3), 14.2 mV
  drop/VSS        2.1966 % (at most 3), 15.4 mV
  total           273.2 mW on the run test=workload, mode func, corner TT;
                  246.7 mW of it in the macros
  placed_cells    78969
  opens           0 of 86199 nets open
  frozen          ports, pins, pin_order, outline, clock_tree: 0 changes;
                  0 except names that match no change
  eco_instances   70 (at most 200)
  die_area_um2    31812 (at most 31813)
  drc             0 violations beyond 40636 stock markers
  record          19 of 19 figures within their tolerance of runs/signoff.csv;
                  setup_slack_ns 0.044147, hold_slack_ns 0.006681, power_mw 273.18,
                  synth_cells 67229, eco_instances 70 each equal to the record

The hold census of revision B's final database in the same clone
(``make script SCRIPT=scripts/hold_census.tcl
INPUT=build/eco/final/srn.odb``) gives the base's 1,961 hold cells class by
class (pool macros 127, checkpoint macros 86, input-port registers 1,613,
scan-in pins 128, other registers 7): the ECO adds none.

Each record item also counts two checks of the record itself (no figure
missing from runs/signoff.csv, none recorded and not measured), so the
runs print 20 and 21 items. The release runs count one check more than
full7 on each configuration: the record check, which a recording run does
not judge.

Every figure of both release runs equals that of run full7, so the
README's table, which gives full7's figures, holds for release 1.1. Setup
at SS, hold at FF, power and drop stay estimates, since the macros have a
typical-only timing view and their power is the specification's. The
notes that the runs print are those of full7: the rtl item rests 69 of
37,132 compare points of the base on 20,000 random cycles rather than
proof, the DRC deck ran on 72 of the die's 360 windows, and mutant 99
(``rst`` stuck at 0 in ``rtl/srn_fill.v``, line 95) survives in the
control logic, where 95% are killed against the 70% required.
