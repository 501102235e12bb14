Whole sign-off of the three revisions from a clean checkout (full11)
====================================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 2795a34, with an
empty build folder and an empty HOME, on 15 cores. It synthesized the RTL,
built the base with its 49 spare-cell groups to GDS, made revision B by
its ECO script on the base and revision B1 by its metal-only ECO on
revision B, then ran the whole sign-off at four jobs with ``--record`` and
the project's own checks on each. The base and revision B1 ran side by
side, and revision B when the first of them ended. Commit 2795a34 holds
the clock ECO of commits 29e6117 (input paths repaired for hold with a
6 ps allowance) and ef63355 (cells on input port nets held through that
repair).

==========================================  ==================  ==========
step                                        time                duration
==========================================  ==================  ==========
synthesis, base, revision B and B1 to GDS   17:39 to 17:49      10 min
sign-off of ``srn``                         17:49 to 19:04      75 min
sign-off of ``srn_b1``, beside it           17:49 to 19:12      83 min
project checks on the base and on B1        19:04 to 19:21      17 min
sign-off of ``srn_eco``                     19:21 to 20:19      58 min
project checks on revision B                20:19 to 20:30      11 min
whole ``make signoff``, exit 0              17:39 to 20:30      171 min
==========================================  ==================  ==========

The run wrote the record runs/signoff.csv. Its layouts were built again
from an empty build folder in a second clone for the release runs
(runs/release_1_2.rst): the three final databases are byte for byte
equal, and the three GDS files equal but for the dates in their library
and structure headers.

Base (srn)
----------

::

  PASS  lvs          7 of 7 items passed, 620 s
  PASS  equiv        6 of 6 items passed, 514 s
  PASS  drc          3 of 3 items passed, 3983 s
  PASS  mutants      2 of 2 items passed, 4303 s
  PASS  constrained  19 of 19 items passed, 4455 s
  PASS  sdc          20 of 20 items passed, 4458 s
  SIGNOFF PASS srn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpts of report.json::

  setup/func/SS   0.059668 ns, rt_use_valid[7] to u_entry_state.u_retire_gate.u_cell/ENA
  setup/func/TT   0.15482 ns;  setup/func/FF 0.20664 ns
  hold/func/SS    0.024274 ns, u_entry_state.retire_lower_lines[8]$_SDFF_PP0_/QN to u_entry_state.retire_lower_lines[85]$_SDFF_PP0_/SI
  hold/func/TT    0.013812 ns
  hold/func/FF    0.006087 ns, u_fill.gen_lane[1].pool_base[58]$_DFF_P_/QN to gen_port[5].u_port.u_base_bank1.gen_macro[0].gen_128.u_macro/wdata_in[58]
  setup/shift/SS  8.0677 ns, scan_en to gen_port[5].u_port.u_check_gate.u_cell/SE
  port_skew/func/SS/clk  0.011615 ns (at most 0.0476); 0 of 2726 port registers over
  slew/func/TT    31.077 ps (at most 60); 0 of 10709 pins over
  clock_skew_ns   0.022627; clock_latency_ns 0.26937 (SS)
  drop/VDD        2.0227 % (at most 3), 14.2 mV
  drop/VSS        2.1739 % (at most 3), 15.2 mV
  total           273.2 mW on the run test=workload, mode func, corner TT;
                  246.7 mW of it in the macros
  placed_cells    80806 (1,323 spare cells among them)
  die_area_um2    31812 (at most 31813)

The project's checks on the base all passed: the floorplan check with the
spare cells (1,323 cells in 49 groups, each with its kinds, fixed and
tied), the route check in both modes (0 misses), the four-state reset
check, the bench at 96, 258 and 384 entries, the equivalence proof of the
routed netlist with the RTL and the scan shift through all 16 chains
(10,709 scan flops, 669 to 670 stages).

Revision B1 (srn_b1)
--------------------

::

  PASS  frozen       6 of 6 items passed, 460 s
  PASS  drc          3 of 3 items passed, 4057 s
  PASS  constrained  19 of 19 items passed, 4929 s
  PASS  sdc          20 of 20 items passed, 4932 s
  SIGNOFF PASS srn_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  frozen: base_layers, ports, pins, pin_order, outline, clock_tree 0 changes
          cells_added 0, cells_moved 0, cells_resized 0, cells_removed 0, nets_rerouted 36
  goal cell_changes = 0 (at most 0)
  setup/func/SS   0.048765 ns, gen_port[1].u_port.check_address[2]$_DFF_P_/QN to gen_port[1].u_port.result_limit$_DFF_P_/D
  setup/func/TT, FF  0.15454 ns, 0.206 ns
  hold/func/SS, TT   0.024274 ns, 0.013812 ns
  hold/func/FF    0.006107 ns, u_fill.gen_lane[1].pool_base[58]$_DFF_P_/QN to gen_port[5].u_port.u_base_bank1.gen_macro[0].gen_128.u_macro/wdata_in[58]
  drop/VDD 2.0229 %, drop/VSS 2.1793 %; total 273.3 mW (246.7 mW macros)
  skew 22.7 ps; port registers 11.6 ps; placed_cells 80876

The project's checks on revision B1 all passed: the macros and the grid
against the base (30 macros in the same places and orientations, 86,943
lines of special nets unchanged), the route check in both modes (0
misses), the reset check and the bench sizes on the patched copy, the
equivalence proof of B1's netlist with the patched RTL and the scan shift
through all 16 chains (10,716 scan flops, 669 to 672 stages).

Revision B (srn_eco)
--------------------

::

  PASS  frozen       6 of 6 items passed, 490 s
  PASS  drc          3 of 3 items passed, 3627 s
  PASS  mutants      2 of 2 items passed, 3926 s
  PASS  constrained  19 of 19 items passed, 4118 s
  PASS  sdc          20 of 20 items passed, 4122 s
  SIGNOFF PASS srn_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  frozen: ports, pins, pin_order, outline, clock_tree 0 changes
          cells_added 70, cells_moved 0, cells_resized 0, cells_removed 0, nets_rerouted 277
  goal eco_instances 70 (at most 200)
  setup/func/SS   0.048765 ns, gen_port[1].u_port.check_address[2]$_DFF_P_/QN to gen_port[1].u_port.result_limit$_DFF_P_/D
  setup/func/TT, FF  0.15463 ns, 0.20609 ns
  hold/func/SS, TT   0.024274 ns, 0.013812 ns
  hold/func/FF    0.006097 ns, u_fill.gen_lane[1].pool_base[58]$_DFF_P_/QN to gen_port[5].u_port.u_base_bank1.gen_macro[0].gen_128.u_macro/wdata_in[58]
  setup/shift/SS  8.0689 ns
  drop/VDD 2.0229 %, drop/VSS 2.1783 %; total 273.3 mW (246.7 mW macros)
  skew 22.6 ps; port registers 11.6 ps; placed_cells 80876

The project's checks on revision B all passed: macros and grid against the
base (30 macros in place, 86,943 lines of special nets unchanged), the
route check in both modes (0 misses), the reset check and the bench sizes
on the patched copy, the equivalence proof of revision B's netlist with
the patched RTL (42 s) and the scan shift through all 16 chains (10,716
scan flops, 669 to 672 stages).

What moved against run full9
----------------------------

================================  ==============  ==============  ==============
figure                            full9 base      full11 base     full11 B / B1
================================  ==============  ==============  ==============
setup at SS / TT / FF (ps)        +61.0 / +152.9  +59.7 / +154.8  +48.8 / +154.6
                                  / +206.1        / +206.6        / +206.1;
                                                                  B1 +48.8 /
                                                                  +154.5 / +206.0
hold at SS / TT / FF (ps)         +14.6 / +7.6    +24.3 / +13.8   +24.3 / +13.8
                                  / +3.8          / +6.09         / +6.10; B1
                                                                  +6.11 at FF
placed instances, spares apart    78,862          79,483          79,553
spare cells                       1,323           1,323           1,323 (B1: 16
                                                                  taken)
clock skew (ps)                   22.6            22.6            22.6 / 22.7
port registers from the mean      11.6            11.6            11.6 / 11.6
static drop VDD / VSS             2.02 / 2.17%    2.02 / 2.17%    2.02 / 2.18%
power at TT                       273.2 mW        273.2 mW        273.3 mW
================================  ==============  ==============  ==============

Hold rose at every corner because the clock ECO now repairs input paths
with a 6 ps allowance (runs/hold_inputs.rst): 941 hold cells where there
were 320, which is the 621 placed instances that the base gained. The
worst end at FF is no longer an input path but fill lane 1's pool register
into port 5's base register file, +6.09 ps, an estimate, since the macro's
timing view is typical only. Hold at FF thus keeps the block's 6 ps margin
on all three revisions, with 0.09 to 0.11 ps to spare. Setup at SS moved
by 1.3 ps on the base and not at all on revisions B and B1; the drop, the
skew, the port-register spread and the power moved by less than their
last digit but one.
