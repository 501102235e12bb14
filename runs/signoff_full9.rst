Whole sign-off of the three revisions from a clean checkout (full9)
===================================================================

``make signoff`` ran in a fresh clone of commit 4a2b2a5, with an empty
build folder and an empty HOME, on 15 cores. It synthesized the RTL, built
the base with its 49 spare-cell groups to GDS, made revision B by its ECO
script on the base and revision B1 by its metal-only ECO on revision B,
then ran the whole sign-off at four jobs with ``--record`` and the
project's own checks on each. The base and revision B1 ran side by side,
and revision B when the first of them ended. A CI run from another clean
clone (ci13) passed in 42 minutes beside it. The layouts are byte for byte
those of the working build spare3.

==========================================  ==================  ==========
step                                        time                duration
==========================================  ==================  ==========
synthesis, base, revision B and B1 to GDS   04:28 to 04:37      9 min
sign-off of ``srn``                         04:37 to 05:58      80 min
sign-off of ``srn_b1``, beside it           04:37 to 05:56      79 min
project checks on B1 and on the base        05:56 to 06:06      10 min
sign-off of ``srn_eco``                     06:05 to 07:28      83 min
project checks on revision B                07:28 to 07:34      6 min
whole ``make signoff``, exit 0              04:28 to 07:34      186 min
==========================================  ==================  ==========

Run full8, on commit d0a961c, was stopped when the read-back of the base's
hand-off SDC found 49 scan endpoints unconstrained behind the spare flops'
clock gates (runs/spare_cells.rst). Until it was stopped, 21 checks had
passed on the base and on revision B1.

Base (srn)
----------

::

  PASS  lvs          7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  drc          3 of 3 items passed, 4534 s
  PASS  mutants      2 of 2 items passed
  PASS  constrained  19 of 19 items passed, 4803 s
  PASS  sdc          20 of 20 items passed, 4807 s
  SIGNOFF PASS srn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpts of report.json::

  setup/func/SS   0.061014 ns, rt_use_valid[7] to u_entry_state.u_retire_gate.u_cell/ENA
  hold/func/SS    0.014575 ns, sq_load_entry[25] to u_entry_state.squash_release_lines[86]$_SDFF_PP0_/D
  hold/func/FF    0.003816 ns, fl_entry[12] to u_fill.gen_lane[1].input_entry[4]$_DFF_P_/D
  setup/shift/SS  8.0695 ns, scan_en to gen_port[5].u_port.u_check_gate.u_cell/SE
  port_skew/func/SS/clk  0.011551 ns (at most 0.0476); 0 of 2726 port registers over
  slew/func/TT    31.072 ps (at most 60); 0 of 10709 pins over
  drop/VDD        2.0227 % (at most 3), 14.2 mV
  drop/VSS        2.1727 % (at most 3), 15.2 mV
  total           273.2 mW on the run test=workload, mode func, corner TT
  die_area_um2    31812 (at most 31813)

The project's checks on the base all passed: the floorplan check with the
spare cells, the route check in both modes (0 misses), the four-state reset
check, the bench at 96, 258 and 384 entries, the equivalence proof of the
routed netlist with the RTL (43 s) and the scan shift through all 16
chains.

Revision B1 (srn_b1)
--------------------

::

  PASS  frozen       6 of 6 items passed, 513 s
  PASS  constrained  19 of 19 items passed, 4600 s
  SIGNOFF PASS srn_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  frozen: base_layers, ports, pins, pin_order, outline, clock_tree 0 changes
          cells_added 0, cells_moved 0, cells_resized 0, cells_removed 0, nets_rerouted 36
  goal cell_changes = 0 (at most 0)
  setup/func/SS   0.048772 ns, gen_port[1].u_port.check_address[2]$_DFF_P_/QN to gen_port[1].u_port.result_limit$_DFF_P_/D
  hold/func/FF    0.00456 ns, fl_entry[12] to u_fill.gen_lane[1].input_entry[4]$_DFF_P_/D
  drop/VDD 2.0229 %, drop/VSS 2.1781 %; total 273.2 mW

The project's checks on revision B1 all passed: the macros and the grid
against the base (30 macros in place, 86,943 lines of special nets equal),
the route check in both modes, the reset check and the bench sizes on the
patched copy, the equivalence proof of B1's netlist with the patched RTL
(45 s) and the scan shift through all 16 chains (669 to 672 stages).

Revision B (srn_eco)
--------------------

::

  PASS  frozen       6 of 6 items passed, 598 s
  PASS  drc          3 of 3 items passed, 4056 s
  PASS  sdc          20 of 20 items passed, 4939 s
  SIGNOFF PASS srn_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  frozen: cells_added 70, cells_moved 0, cells_resized 0, cells_removed 0, nets_rerouted 277
  goal eco_instances 70 (at most 200)
  setup/func/SS   0.048772 ns, gen_port[1].u_port.check_address[2]$_DFF_P_/QN to gen_port[1].u_port.result_limit$_DFF_P_/D
  setup/func/TT, FF  0.1529 ns, 0.2045 ns
  hold/func/SS, TT   0.0135 ns, 0.0077 ns
  hold/func/FF    0.002176 ns, fl_entry[12] to u_fill.gen_lane[1].input_entry[4]$_DFF_P_/D
  drop/VDD 2.0227 %, drop/VSS 2.1771 %; total 273.2 mW; skew 22.6 ps; port registers 11.6 ps

The project's checks on revision B all passed: macros and grid against the
base, the route check in both modes, the reset check and bench sizes on the
patched copy, the equivalence proof with the patched RTL (40 s) and the
scan shift through all 16 chains.

What moved against release 1.1
-------------------------------

================================  ==============  ==============  ==============
figure                            full7 (1.1)     full9 base      full9 B1
================================  ==============  ==============  ==============
setup at SS / TT / FF (ps)        +44.3 / +141.9  +61.0 / +152.9  +48.8 / +152.9
                                  / +196.6        / +206.1        / +206.8
hold at SS / TT / FF (ps)         +22.3 / +13.0   +14.6 / +7.6    +12.9 / +7.7
                                  / +6.7          / +3.8          / +4.6
shift setup (ns)                  +8.23           +8.07           +8.07
clock skew (ps)                   23.6            22.6            22.6
port registers from the mean      12.2            11.6            11.5
placed instances                  78,899          78,862 and      78,932 and
                                                  1,323 spares    1,323 spares
static drop VDD / VSS             2.02 / 2.19%    2.02 / 2.17%    2.02 / 2.18%
power at TT                       273.1 mW        273.2 mW        273.2 mW
================================  ==============  ==============  ==============

Setup at SS gained 16.7 ps on the base, where the worst path is now a retire
input into the retire clock gate's enable; revision B1's worst path is
revision B's limit check of port 1 (+48.8 ps). Hold at FF fell to +3.8 ps
on the base, +2.2 ps on revision B and +4.6 ps on B1, under the 6 ps that the block keeps for the
next level, so that target is open (signoff/pending, row ``hold_margin``).
The two worst ends are input ports with a delay cell behind their buffer,
``fl_entry[12]`` into the fill's ``input_entry[4]`` (+3.8 ps) and
``sq_load_entry[16]`` (+5.3 ps). The flow's own extraction read every end
at 8.0 ps or more, so sign-off reads these input paths about 4 ps worse.
The same path on the clock ECO's own extraction, read back into both
corners, against sign-off's report at FF (ps):

=====================================  ===========  ===========
                                       clock ECO    sign-off
=====================================  ===========  ===========
reference arrival (input delay 0)      153.0        153.1
data at the register's D               193.1        194.4
capture clock arrival                  175.2        177.9
library hold time                      4.2          4.6
slack                                  +8.0         +3.8
=====================================  ===========  ===========

Sign-off's extraction puts the capture register's clock 2.7 ps later and
its hold time 0.4 ps longer, where the repair's 8 ps margin allows 0.8 ps
for the difference between the two extractions (measured in run full6).
A clock ECO margin of 12 ps for every end, tried on the working build
after this run, added 1,029 buffers where 8 ps had added 320, and the
router left 34 violations, so the extraction stopped and the try was
dropped. A repair that covers only the input paths with delay cells, or
that measures them as sign-off does, remains to be made. The port-register spread and the skew moved
by about a picosecond. Setup repair settled on more SLVT cells (12.1%
after placement against 8.1%), and the leakage that this adds is inside
the unchanged 273.2 mW.
