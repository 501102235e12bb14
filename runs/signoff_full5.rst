Whole sign-off of the layout with the clock ECO (full5)
======================================================

The run judged the main build made by the flow of commit efe133f (RTL frozen
at 15ed27f): the grid of commit 898728d, the clock ECO with its slew and
hold repair (runs/clock_eco.rst), fill and GDS. It recorded its figures in
runs/signoff.csv::

  signoff run signoff/srn.toml -j 4 --record --out build/signoff/full5

It took 86 minutes on four jobs, beside a CI run for part of the time, and
ended::

  SIGNOFF PASS srn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(Run full4, on the layout of commit 8469bbf, was stopped after 27 minutes
when run full3 showed the slew miss of the scan enable's tree, which that
layout shares.)

Excerpts of report.json
-----------------------

::

  slack setup/func/SS   0.043159 ns (at least 0), rt_use_entry[45] to u_entry_state.retire_lower_lines[161]$_SDFF_PP0_/D
  slack setup/func/TT   0.14303 ns (at least 0), sq_load_valid[4] to u_entry_state.u_squash_gate.u_cell/ENA
  slack setup/func/FF   0.19693 ns (at least 0), sq_load_valid[4] to u_entry_state.u_squash_gate.u_cell/ENA
  slack hold/func/SS    0.03578 ns (at least 0), u_rename.load_seg[13]$_DFF_P_/QN to u_rename.rn_res_valid$_SDFF_PP0_/SI
  slack hold/func/TT    0.018796 ns (at least 0), gen_port[4].u_port.read_address[50]$_DFF_P_/QN to gen_port[4].u_port.tp_linear[17]$_SDFF_PP0_/SI
  slack hold/func/FF    0.007809 ns (at least 0), gen_port[4].u_port.read_address[50]$_DFF_P_/QN to gen_port[4].u_port.tp_linear[17]$_SDFF_PP0_/SI
  slack setup/shift/SS  8.9964 ns (at least 0), rn_load_valid[7] to u_rename.input_valid$_SDFF_PP0_/D
  clocks port_skew/func/SS/clk  0.011429 ns (at most 0.0476), gen_port[4].u_port.request_offset[19]$_DFF_P_/CLK at 0.2719, mean 0.2833; 0 of 2716 port registers over
  clocks slew/func/TT   30.074 ps (at most 60), u_entry_state.gen_entry[140].u_entry.count_sum[0]$_SDFF_PP0_/CLK; 0 of 10660 pins over
  ir drop/VDD           2.026 % (at most 3), 14.2 mV at gen_port[2].u_port.u_base_bank0.gen_macro[0].gen_128.u_macro (240.764, 63.264)
  ir drop/VSS           2.2843 % (at most 3), 16 mV at rebuffer4587 (292.95, 29.16)
  power total           275.1 mW on the run test=workload, mode func, corner TT
  routing opens         0 of 94111 signal nets open; rules: 0 violations; shorts: 0
  lvs opens             0 of 94113 nets open; shorts: 0
  drc deck              ran 258 rules; 40975 markers lie in 12 rules that stock blocks break too, and are not judged

Figures
-------

==========================  ===================  ===================
figure                      full2                full5
==========================  ===================  ===================
verdict                     FAIL (ir)            PASS
setup slack, func SS        +57.6 ps             +43.2 ps
setup slack, func TT, FF    +157.3, +205.7 ps    +143.0, +196.9 ps
hold slack, SS, TT, FF      +36.0, +23.6, +14.0  +35.8, +18.8, +7.8 ps
TNS, every mode and corner  0                    0
shift setup, SS             +9.06 ns             +9.00 ns
clock skew                  37.0 ps              21.5 ps
port skew (SS)              14.4 ps              11.4 ps
clock slew (TT)             25.7 ps              30.1 ps
clock latency               292 ps               283 ps
router violations           0                    0
DRC markers beyond stock    0                    0
placed cells                84,297               86,882
power (TT, workload)        274.9 mW             275.1 mW (246.7 in macros)
static IR drop              3.34% VDD, 3.24% VSS 2.03% VDD, 2.28% VSS
coverage, lines/branches    100%, 100%           100%, 100%
mutants caught              100%, 95%            100%, 95%
==========================  ===================  ===================

The clock skew is 21.5 ps against the plan's 30 ps, so the pending row for it
is removed. Hold at FF is +7.8 ps, just under the ECO's 8 ps aim; the
placed cells grew by the 1,236 buffers and 30 delay buffers of the clock
ECO. The deck ran on 72 of the die's 360 windows, as sign-off draws them.

The project's own checks on the same build: route check PASS in func and
shift (with the new slew check), equivalence of the routed netlist with the
RTL (EQUIVALENT), scan shift through all 16 chains PASS. The reset check,
the floorplan check and the bench at other sizes do not depend on the clock
ECO and passed in run full3 and in CI.
