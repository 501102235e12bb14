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
sign-off of ``srn_eco``                     19:21 to (running)
==========================================  ==================  ==========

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

Running when this record was written.
