Release 1.0: the release runs of both revisions (rel10)
========================================================

Release 1.0 is commit 117fbbf. Its layouts were built in a fresh clone of
that commit, with an empty build folder and an empty HOME, on 15 cores
(``make final eco``: synthesis, the base to GDS, the patched copy, its
synthesis and the ECO to GDS, 10 minutes). Sign-off's release run then ran
on each configuration, one at a time, at four jobs::

  signoff run signoff/srn.toml --release -j 4
  signoff run signoff/srn_eco.toml --release -j 4

A release run is a whole run that allows nothing open and compares every
main figure with runs/signoff.csv (the record of run full6, commit
8030900). ``make views-all`` built the hand-off views of both revisions
from the same layouts beside the first run (17 minutes), and a CI run from
another clean clone of the commit passed beside it (39 minutes).

=====================================  ==================  ==========
step                                   time                duration
=====================================  ==================  ==========
both revisions to GDS                  08:36 to 08:46      10 min
release run of ``srn``                 08:47 to 10:27      100 min
release run of ``srn_eco``             10:27 to 12:00      93 min
=====================================  ==================  ==========

Base (srn)
----------

::

  SIGNOFF PASS srn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Excerpts of report.json (``"release": true``, nothing in ``not_run``)::

  setup/func/SS   0.043159 ns, rt_use_entry[45] to u_entry_state.retire_lower_lines[161]$_SDFF_PP0_/D
  setup/func/TT   0.14303 ns
  setup/func/FF   0.19693 ns
  setup/shift/SS  8.9964 ns
  hold/func/SS    0.03578 ns
  hold/func/TT    0.018796 ns
  hold/func/FF    0.007809 ns, gen_port[4].u_port.read_address[50]$_DFF_P_/QN to gen_port[4].u_port.tp_linear[17]$_SDFF_PP0_/SI
  port_skew/func/SS/clk  0.011429 ns (at most 0.0476); 0 of 2716 port registers over
  slew/func/TT    30.074 ps (at most 60); 0 of 10660 pins over
  drop/VDD        2.026 % (at most 3), 14.2 mV
  drop/VSS        2.2843 % (at most 3), 16 mV
  total           275.1 mW on the run test=workload, mode func, corner TT
  opens           0 of 94113 nets open
  die_area_um2    31812 (at most 31813)
  record          20 of 20 figures within their tolerance of runs/signoff.csv;
                  setup_slack_ns 0.043159, hold_slack_ns 0.007809, power_mw 275.08,
                  synth_cells 67642, wire_length_um 6.3853e+05 each equal to the record

Revision B (srn_eco)
--------------------

::

  PASS  frozen       6 of 6 items passed, 645 s
          note: clock_tree: frozen.except allows 7 changes
  SIGNOFF PASS srn_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Excerpts of report.json (``"release": true``, nothing in ``not_run``)::

  setup/func/SS   0.039923 ns, gen_port[1].u_port.check_address[3]$_DFF_P_/QN to gen_port[1].u_port.result_limit$_DFF_P_/D
  setup/func/TT   0.14181 ns
  setup/func/FF   0.19706 ns
  setup/shift/SS  8.9965 ns
  hold/func/SS    0.03578 ns
  hold/func/TT    0.018801 ns
  hold/func/FF    0.007813 ns, gen_port[4].u_port.read_address[50]$_DFF_P_/QN to gen_port[4].u_port.tp_linear[17]$_SDFF_PP0_/SI
  port_skew/func/SS/clk  0.011445 ns (at most 0.0476); 0 of 2716 port registers over
  slew/func/TT    30.074 ps (at most 60); 0 of 10667 pins over
  drop/VDD        2.026 % (at most 3), 14.2 mV
  drop/VSS        2.2873 % (at most 3), 16 mV
  total           275.1 mW on the run test=workload, mode func, corner TT
  opens           0 of 94183 nets open
  frozen          ports, pins, pin_order, outline, clock_tree: 0 changes; 0 except names that match no change
  figures         cells_added 70, cells_moved 0, cells_resized 0, cells_removed 0, nets_rerouted 271
  eco_instances   70 (at most 200)
  die_area_um2    31812 (at most 31813)
  record          21 of 21 figures within their tolerance of runs/signoff.csv;
                  setup_slack_ns 0.039923, hold_slack_ns 0.007813, power_mw 275.14,
                  synth_cells 67229, eco_instances 70 each equal to the record
                  (wire length 639,925 um, recorded as 639925; the report prints
                  it as 6.3993e+05 and the record as 6.3992e+05)

The release run counts one item more than full6 on each configuration: the
record check, which a recording run does not judge.

Every figure of both release runs equals that of run full6, so the
README's table, which gives full6's figures, holds for release 1.0. Setup
at SS, hold at FF, power and drop stay estimates, since the macros have a
typical-only timing view and their power is the specification's.
