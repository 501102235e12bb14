Whole sign-off of both revisions from a clean checkout (full6)
==============================================================

``make signoff`` ran in a fresh clone of commit 8030900, with an empty
build folder and an empty HOME, on 15 cores. It synthesized the RTL, built
the base to GDS, made revision B by the ECO on the base's final database
(patched copy, its synthesis, the ECO script, GDS), then ran the whole
sign-off at four jobs and the project's own checks, first on the base
(``srn``) and then on revision B (``srn_eco``). A CI run from another clean
clone ran beside it for 32 minutes during the base's sign-off.

==========================================  ==================  ==========
step                                        time                duration
==========================================  ==================  ==========
synthesis, base flow to GDS, ECO to GDS     03:29 to 03:37      8 min
sign-off of ``srn``                         03:37 to 05:09      92 min
project checks on the base                  05:09 to 05:18      9 min
sign-off of ``srn_eco``                     05:18 to 06:40      81 min
project checks on revision B                06:40 to 06:47      7 min
whole ``make signoff``, exit 0              03:29 to 06:47      197 min
==========================================  ==================  ==========

The layouts are the same, byte for byte, as those of the working build of
commit efe133f (run full5) and of the ECO run eco_dev: the final DEFs of
both revisions compare equal, and so do the Liberty views that ``make
views-all`` built from them. The layout picture doc/layout.png therefore
shows this run's base.

Base (srn)
----------

::

  PASS  equiv        6 of 6 items passed, 323 s
  PASS  lvs          7 of 7 items passed, 687 s
  PASS  slack        36 of 36 items passed, 1835 s
  PASS  ir           2 of 2 items passed, 3554 s
  PASS  drc          3 of 3 items passed, 4605 s
  PASS  mutants      2 of 2 items passed, 5058 s
  PASS  sdc          20 of 20 items passed, 5490 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS srn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpts of report.json::

  setup/func/SS   0.043159 ns, rt_use_entry[45] to u_entry_state.retire_lower_lines[161]$_SDFF_PP0_/D
  hold/func/FF    0.007809 ns, gen_port[4].u_port.read_address[50]$_DFF_P_/QN to gen_port[4].u_port.tp_linear[17]$_SDFF_PP0_/SI
  port_skew/func/SS/clk  0.011429 ns (at most 0.0476); 0 of 2716 port registers over
  slew/func/TT    30.074 ps (at most 60); 0 of 10660 pins over
  drop/VDD        2.026 % (at most 3), 14.2 mV
  drop/VSS        2.2843 % (at most 3), 16 mV
  total           275.1 mW on the run test=workload, mode func, corner TT
  opens           0 of 94113 nets open
  die_area_um2    31812 (at most 31813)

The project's checks on the base all passed: the floorplan check, the
route check in both modes (0 misses), the four-state reset check, the
bench at 96, 258 and 384 entries, the equivalence proof of the routed
netlist with the RTL (38 s) and the scan shift through all 16 chains.

Revision B (srn_eco)
--------------------

::

  PASS  frozen       6 of 6 items passed, 588 s
          note: clock_tree: frozen.except allows 7 changes
  PASS  slack        36 of 36 items passed, 1224 s
  PASS  equiv        6 of 6 items passed, 1380 s
  PASS  rtl          7 of 7 items passed, 1774 s
          note: not a full proof: 70 of 37153 compare points rest on 20000 random cycles (u_config.rn_cfg_rdata[1] ... and 67 more)
  PASS  gatesim      24 of 24 items passed, 4726 s
  PASS  drc          3 of 3 items passed, 4860 s
  PASS  mutants      2 of 2 items passed, 5022 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS srn_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Excerpts of report.json::

  setup/func/SS   0.039923 ns, gen_port[1].u_port.check_address[3]$_DFF_P_/QN to gen_port[1].u_port.result_limit$_DFF_P_/D
  hold/func/FF    0.007813 ns, gen_port[4].u_port.read_address[50]$_DFF_P_/QN to gen_port[4].u_port.tp_linear[17]$_SDFF_PP0_/SI
  frozen          ports, pins, pin_order, outline, clock_tree: 0 changes; 0 except names that match no change
  eco_instances   70 (at most 200)
  cells_added 70, cells_moved 0, cells_resized 0, cells_removed 0, nets_rerouted 271
  drop/VSS        2.2873 % (at most 3), 16 mV
  opens           0 of 94183 nets open

The worst setup path of revision B is port 1's limit check into
``result_limit``, 3.2 ps under the base's worst path. The project's checks
on revision B all passed: the macros and grid against the base (30 macros,
86,943 lines of special nets unchanged), the route check in both modes,
the four-state reset check and the bench at 96, 258 and 384 entries on the
patched copy, the equivalence proof of the ECO's netlist with the patched
RTL (44 s) and the scan shift through all 16 chains of 666 to 669 stages.

Figures of both runs
--------------------

====================================  ====================  ====================
figure                                srn                   srn_eco
====================================  ====================  ====================
setup slack, func, SS / TT / FF (ps)  43.2 / 143.0 / 196.9  39.9 / 141.8 / 197.1
hold slack, func, SS / TT / FF (ps)   35.8 / 18.8 / 7.8     35.8 / 18.8 / 7.8
setup slack, shift, SS (ns)           9.00                  9.00
clock skew (ps)                       21.5                  21.5
port registers from the mean (ps)     11.4                  11.4
clock slew at TT (ps)                 30.1                  30.1
static drop VDD / VSS (%)             2.03 / 2.28           2.03 / 2.29
power at TT, workload (mW)            275.1                 275.1
placed cells                          86,882                86,952
DRC beyond stock markers, LVS         0, clean              0, clean
coverage, mutants (%)                 100/100, 100/95       100/100, 100/95
====================================  ====================  ====================

Setup at SS, hold at FF, power and drop are estimates, since the macros
have a typical-only timing view and their power is the specification's.

Not run here: the release runs (``signoff run --release``) of either
configuration, which compare each figure with runs/signoff.csv and so come
after this record is committed.
