Release 1.2: the release runs of the three revisions (rel12)
=============================================================

Release 1.2 is commit 8340e55. It holds the flow of commit 2795a34, which
run full11 signed off (runs/signoff_full11.rst), and the record of that run
(runs/signoff.csv), which a release run compares against. Its layouts were
built in a fresh clone, with an empty build folder and an empty HOME, on
15 cores (``make final eco eco-b1 THREADS=8``: synthesis, the base to GDS,
the patched copies, their synthesis, revision B's ECO and revision B1's
metal-only ECO). The three final databases are byte for byte those of run
full11, and the three GDS files equal them but for the dates in their
library and structure headers (compared record by record). Sign-off's
release run then ran on each configuration into its own folder, at four
jobs, two at a time, and each ended SIGNOFF PASS::

  signoff run signoff/srn.toml --release -j 4 --out build/release-srn
  signoff run signoff/srn_b1.toml --release -j 4 --out build/release-srn_b1
  signoff run signoff/srn_eco.toml --release -j 4 --out build/release-srn_eco

The clone was made at commit 858aa90, which held full11's record of the
base and revision B1, and the base's release run started there. While it
ran, the clone was fast-forwarded to 8340e55, which adds revision B's
record and documents only: no file that the flow or the base's
configuration reads changed but revision B's rows of runs/signoff.csv. The
release runs of revisions B1 and B started at 8340e55.

A release run is a whole run that allows nothing open and compares every
main figure with runs/signoff.csv. The hand-off views of the three
revisions were built by ``make views-all THREADS=8`` in run full11's clone
from the same layouts, in 8 minutes; each of the six SDC files read back
cleanly in a fresh timing session, and the LEF views of the three
revisions are byte for byte equal.

=====================================  ====================  ==========
step                                   time                  duration
=====================================  ====================  ==========
three revisions to GDS                 19:31 to 19:38        7 min
release run of ``srn``                 19:38 to 20:46        68 min
release run of ``srn_b1``              20:32 to 21:45        73 min
release run of ``srn_eco``             20:46 to 22:03        77 min
=====================================  ====================  ==========

Base (srn)
----------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 3871 s
  PASS  sdc          20 of 20 items passed, 3957 s
  PASS  mutants      2 of 2 items passed, 4072 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS srn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Excerpts of report.json (``"release": true``, nothing in ``not_run``)::

  setup/func/SS   0.059668 ns, rt_use_valid[7] to u_entry_state.u_retire_gate.u_cell/ENA
  setup/func/TT   0.15482 ns
  setup/func/FF   0.20664 ns
  setup/shift/SS  8.0677 ns
  hold/func/SS    0.024274 ns
  hold/func/TT    0.013812 ns
  hold/func/FF    0.006087 ns, u_fill.gen_lane[1].pool_base[58]$_DFF_P_/QN to gen_port[5].u_port.u_base_bank1.gen_macro[0].gen_128.u_macro/wdata_in[58]
  port_skew/func/SS/clk  0.011615 ns (at most 0.0476); 0 of 2726 port registers over
  slew/func/TT    31.077 ps (at most 60); 0 of 10709 pins over
  clock_skew_ns   0.022627; clock_latency_ns 0.26937 (SS)
  drop/VDD        2.0227 % (at most 3), 14.2 mV
  drop/VSS        2.1739 % (at most 3), 15.2 mV
  total           273.2 mW on the run test=workload, mode func, corner TT;
                  246.7 mW of it in the macros
  placed_cells    80806 (1,323 spare cells among them)
  opens           0 of 86857 signal nets open
  die_area_um2    31812 (at most 31813)

Every figure equals run full11's.

Revision B1 (srn_b1)
--------------------

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       6 of 6 items passed, 594 s
  PASS  drc          3 of 3 items passed, 4050 s
  PASS  sdc          20 of 20 items passed, 4156 s
  PASS  mutants      2 of 2 items passed, 4306 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS srn_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Excerpts of report.json (``"release": true``, nothing in ``not_run``)::

  frozen: base_layers, ports, pins, pin_order, outline, clock_tree 0 changes
          cells_added 0, cells_moved 0, cells_resized 0, cells_removed 0, nets_rerouted 36
  goal cell_changes = 0 (at most 0)
  setup/func/SS   0.048765 ns, gen_port[1].u_port.check_address[2]$_DFF_P_/QN to gen_port[1].u_port.result_limit$_DFF_P_/D
  setup/func/FF   0.206 ns
  hold/func/SS    0.024274 ns
  hold/func/FF    0.006107 ns, u_fill.gen_lane[1].pool_base[58]$_DFF_P_/QN to gen_port[5].u_port.u_base_bank1.gen_macro[0].gen_128.u_macro/wdata_in[58]
  drop/VDD 2.0229 %, drop/VSS 2.1793 % (15.3 mV); total 273.3 mW
  skew 22.7 ps; port registers 11.6 ps; placed_cells 80876

Every figure equals run full11's.

Revision B (srn_eco)
--------------------

::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  frozen       6 of 6 items passed, 422 s
  PASS  drc          3 of 3 items passed, 3604 s
  PASS  mutants      2 of 2 items passed, 4007 s
  PASS  sdc          20 of 20 items passed, 4560 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS srn_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Excerpts of report.json (``"release": true``, nothing in ``not_run``)::

  frozen: cells_added 70, cells_moved 0, cells_resized 0, cells_removed 0, nets_rerouted 277
  goal eco_instances 70 (at most 200)
  setup/func/SS   0.048765 ns, gen_port[1].u_port.check_address[2]$_DFF_P_/QN to gen_port[1].u_port.result_limit$_DFF_P_/D
  setup/func/FF   0.20609 ns
  hold/func/SS    0.024274 ns
  hold/func/FF    0.006097 ns, u_fill.gen_lane[1].pool_base[58]$_DFF_P_/QN to gen_port[5].u_port.u_base_bank1.gen_macro[0].gen_128.u_macro/wdata_in[58]
  drop/VDD 2.0229 %, drop/VSS 2.1783 % (15.2 mV); total 273.3 mW
  skew 22.6 ps; port registers 11.6 ps; placed_cells 80876

Every figure equals run full11's.
