Whole sign-off of the three revisions from a clean checkout (full14)
====================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 686800b, with an
empty build folder and an empty HOME, on 15 cores. It synthesized the RTL,
built the base with its spare cells to GDS, made revision B by its ECO
script on the base and revision B1 by its metal-only ECO on revision B,
then ran the whole sign-off at four jobs with ``--record`` and the
project's own checks on each. The base and revision B1 ran side by side,
and revision B when the first of them ended.

Why the layouts were made again
-------------------------------

The ready registers now take the pin stage of the reset as well as their
region's reset (commit f230bda), so that every ready output is low from
cycle a+2 of a reset and no transfer is accepted in a cycle whose state
the reset erases (interface specification, section Reset and ready
outputs). That changed the RTL of the base and of both revisions, so the
base was synthesized and laid out again and revisions B and B1 were made
again by their ECO scripts on it. Three things followed on the way, in
working builds of the main checkout (rows ready1, ready1_timing and
ready2_timing of runs.csv):

* Revision B1's ECO script stopped: lane 0's fill checks read the S bit
  through an inverter of ``s_n`` that also feeds ``pool_attr[36]``. The
  script now gives that inverter's check-side loads the AOI21's output,
  the same function of the other polarity (commit 2504328, plan, section
  Revision B1). B1 takes 15 spares where it took 16.
* The spare stage's cover of the entry state needs 22 groups where it
  needed 24, and the floorplan check failed on the two groups that its
  table still held (40 misses). The table holds 22 now (commit 2504328).
* Sign-off's timing read hold at FF +5.8 ps at one register-file input,
  under the plan's 6 ps. The clock ECO now repairs the macro inputs with
  3 ps more hold uncertainty (commit 686800b, runs/hold_macros.rst).

A first whole run, full12 of commit 2504328, was stopped 17 minutes in,
during its sign-off runs, when the hold figure above came in. A second,
full13 of commit 686800b, ended SIGNOFF PASS on the base (28 checks) and
on revision B1 (29), with their project checks passing, and was cut off
during revision B's sign-off when its machine was shut down; its build
folder and reports were lost with the machine. Run full14 is the same
commit from a fresh clone on a new machine.

Steps
-----

==========================================  ==================  ==========
step                                        time                duration
==========================================  ==================  ==========
synthesis, base, revision B and B1 to GDS   07:25 to 07:29      4 min
sign-off of ``srn``                         07:29 to 08:03      34 min
sign-off of ``srn_b1``, beside it           07:29 to 08:04      35 min
project checks on the base and on B1        08:03 to 08:08      5 min
sign-off of ``srn_eco``                     08:07 to 08:42      35 min
project checks on revision B                08:42 to 08:46      4 min
whole ``make signoff``, exit 0              07:25 to 08:46      81 min
==========================================  ==================  ==========

The run wrote the record runs/signoff.csv. The three final databases of a
working build of the same commit in the main checkout (rows ready2 and
views14 of runs.csv) are byte for byte equal to this run's.

Base (srn)
----------

::

  PASS  equiv        6 of 6 items passed, 226 s
  PASS  lvs          7 of 7 items passed, 280 s
  PASS  drc          3 of 3 items passed, 1926 s
  PASS  mutants      2 of 2 items passed, 2024 s
  PASS  constrained  19 of 19 items passed, 1992 s
  PASS  sdc          20 of 20 items passed, 1994 s
  SIGNOFF PASS srn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpts of report.json::

  setup/func/SS   0.049084 ns, sq_load_entry[11] to u_entry_state.squash_release_lines[31]$_SDFF_PP0_/D
  setup/func/TT   0.15048 ns;  setup/func/FF 0.20055 ns
  hold/func/SS    0.017166 ns, sq_restore_src to u_checkpoint.pending_source$_DFF_P_/D
  hold/func/TT    0.013825 ns
  hold/func/FF    0.006711 ns, gen_port[0].u_port.read_address[22]$_DFF_P_/QN to u_entry_state.gen_entry[80].u_entry.count_carry[4]$_SDFF_PP0_/SI
  setup/shift/SS  7.8321 ns, scan_en to gen_port[2].u_port.u_result_gate.u_cell/SE
  output_setup/func/SS  0.11441 ns, rt_ready$_SDFF_PP0_/QN to rt_ready
  port_skew/func/SS/clk  0.011001 ns (at most 0.0476); 0 of 2729 port registers over
  slew/func/TT    27.327 ps (at most 60); 0 of 10707 pins over
  clock_skew_ns   0.022317; clock latency 0.26938 ns (SS)
  drop/VDD        2.1993 % (at most 3), 15.4 mV
  drop/VSS        2.0836 % (at most 3), 14.6 mV
  total           273.7 mW on the run test=workload, mode func, corner TT;
                  246.7 mW of it in the macros
  mutants         30 of 30 caught; control 20 of 20 caught (2 others proved equivalent)
  drc             0 violations beyond 41,234 stock markers; the deck ran on 72 of the die's 360 windows
  placed_cells    80978 (1,269 spare cells among them)
  die_area_um2    31777 (at most 31813)

The project's checks on the base all passed: the floorplan check (die
4.84:1, 30 macros as planned, 10,707 scan flops in 16 chains of 669 and
670, 1,269 spare cells in 47 groups, each with its kinds, fixed and tied,
SLVT share 7.0% of 82,556 cells), the route check in both modes (0
misses), the four-state reset check, the bench at 96, 258 and 384
entries, the equivalence proof of the routed netlist with the RTL (21 s)
and the scan shift through all 16 chains.

Revision B1 (srn_b1)
--------------------

::

  PASS  frozen       6 of 6 items passed, 238 s
  PASS  equiv        6 of 6 items passed, 772 s
  PASS  drc          3 of 3 items passed, 2011 s
  PASS  constrained  19 of 19 items passed, 2124 s
  PASS  sdc          20 of 20 items passed, 2126 s
  SIGNOFF PASS srn_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  frozen: base_layers, ports, pins, pin_order, outline, clock_tree 0 changes
          cells_added 0, cells_moved 0, cells_resized 0, cells_removed 0, nets_rerouted 36
  goal cell_changes = 0 (at most 0)
  setup/func/SS   0.034165 ns, gen_port[4].u_port.check_limit[3]$_DFF_P_/QN to gen_port[4].u_port.result_limit$_DFF_P_/D
  setup/func/TT, FF  0.14937 ns, 0.20068 ns
  hold/func/SS, TT   0.019328 ns, 0.013825 ns
  hold/func/FF    0.006718 ns, the same end as the base's
  drop/VDD 2.2023 %, drop/VSS 2.0873 %; total 273.8 mW (246.7 mW macros)
  skew 22.3 ps; port registers 11.1 ps; clock slew 27.9 ps; placed_cells 81048

The project's checks on revision B1 all passed: the macros and the grid
against the base (30 macros in the same places and orientations, 85,279
lines of special nets unchanged), the route check in both modes (0
misses), the reset check and the bench sizes on the patched copy, the
equivalence proof of B1's netlist with the patched RTL (20 s) and the scan
shift through all 16 chains (10,714 scan flops, 669 to 671 stages).
``scripts/route_changes`` on revision B's and B1's DEF gives 15 nets added
and 21 changed, with wires or vias added or removed on M2 to M7 and V1 to
V6. On the ECO's own extraction (``eco_b1/final/check_paths.txt``) the
worst setup path through the new nets has +212.8 ps at SS and the worst
hold path +96.1 ps at FF.

Revision B (srn_eco)
--------------------

::

  PASS  drc          3 of 3 items passed, 1817 s
  PASS  mutants      2 of 2 items passed, 1941 s
  PASS  constrained  19 of 19 items passed, 2121 s
  PASS  sdc          20 of 20 items passed, 2122 s
  SIGNOFF PASS srn_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  frozen: ports, pins, pin_order, outline, clock_tree 0 changes
          cells_added 70, cells_moved 0, cells_resized 0, cells_removed 0, nets_rerouted 270
  goal eco_instances 70 (at most 200)
  setup/func/SS   0.034172 ns, gen_port[4].u_port.check_limit[3]$_DFF_P_/QN to gen_port[4].u_port.result_limit$_DFF_P_/D
  setup/func/TT, FF  0.14998 ns, 0.20078 ns
  hold/func/SS, TT   0.01871 ns, 0.013825 ns
  hold/func/FF    0.006718 ns, the same end as the base's
  setup/shift/SS  7.8335 ns
  drop/VDD 2.2001 %, drop/VSS 2.0863 %; total 273.8 mW (246.7 mW macros)
  skew 22.4 ps; port registers 11.0 ps; clock slew 27.9 ps; placed_cells 81048
  drc 0 violations beyond 41,267 stock markers

The project's checks on revision B all passed: macros and grid against the
base (30 macros in place, 85,279 lines of special nets unchanged), the
route check in both modes (0 misses), the reset check and the bench sizes
on the patched copy, the equivalence proof of revision B's netlist with
the patched RTL (19 s) and the scan shift through all 16 chains (10,714
scan flops, 669 to 671 stages). The ECO added 70 cells, 7 of them SLVT
(one AO31 a port), with no repair cell and 0 router violations.

What moved against run full11 (release 1.2)
-------------------------------------------

================================  ==============  ==============  ==============
figure                            full11 base     full14 base     full14 B / B1
================================  ==============  ==============  ==============
setup at SS / TT / FF (ps)        +59.7 / +154.8  +49.1 / +150.5  +34.2 / +150.0
                                  / +206.6        / +200.6        / +200.8; B1
                                                                  +34.2 / +149.4
                                                                  / +200.7
hold at SS / TT / FF (ps)         +24.3 / +13.8   +17.2 / +13.8   +18.7 / +13.8
                                  / +6.09         / +6.71         / +6.72; B1
                                                                  +19.3 at SS
placed instances, spares apart    79,483          79,709          79,779
spare cells                       1,323           1,269           1,269 (B1: 15
                                                                  taken)
die (um)                          392.742 x 81.0  392.31 x 81.0   the same
clock skew (ps)                   22.6            22.4            22.4 / 22.3
port registers from the mean      11.6            11.0            11.0 / 11.1
clock slew at TT (ps)             31.1            27.3            27.9 / 27.9
static drop VDD / VSS             2.02 / 2.17%    2.20 / 2.08%    2.20 / 2.09%
power at TT                       273.2 mW        273.7 mW        273.8 mW
================================  ==============  ==============  ==============

The RTL change gives a new synthesis and so a new placement, tree and
routing; no figure of run full11 carries over. Setup at SS fell by 10.6 ps
on the base and by 14.6 ps on revisions B and B1, where revision B's limit
check of port 4 is now the worst path; all three keep positive slack at
every corner. Hold at FF rose by 0.6 ps, with the register files' inputs
repaired with 3 ps more uncertainty (runs/hold_macros.rst), and keeps the
block's 6 ps margin by 0.71 ps. The base carries 47 spare groups where it
carried 49, since the entry state's cover needs 22 groups on this
placement.
