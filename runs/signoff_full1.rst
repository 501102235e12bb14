First whole sign-off run
========================

The first whole run of the sign-off command judged a copy of the main build
of 17:35 (RTL of commit 15ed27f, flow scripts of that afternoon), with 56
detailed-route violations still open::

  signoff run signoff/srn.toml -j 4 -D layout=<copy> -D netlist=<copy>/synth --out build/signoff/full1

It took 81 minutes on four cores beside other jobs, and ended SIGNOFF FAIL
with 18 checks passed. Passed: lock, size, design, structure, placement,
grid, crossings, bench, parasitics, corners, macros, coverage, exceptions,
clocks, constrained, sdc, mutants and goals.

Failures and their causes
-------------------------

=====================  ============================================  ==========================================
check                  what it reported                              cause and fix
=====================  ============================================  ==========================================
equiv, rtl (macros)    rclk and wclk of three macros differ from     the clock-tree script fed a macro's leaf
                       the synthesized netlist                       buffer from a register leaf behind a clock
                                                                     gate; now fed only from ungated tree nets
gatesim, power, ir     the workload fails on the final netlist       same cause (a pool macro on a gated clock);
                       (wrong ``tp_linear``); on the synthesized     the bench took a result in cycle 0, before
                       netlist every run failed in cycle 0           reset had acted; now it waits for reset
electrical             196 ports with no buffer; 12 pins over the    ports are now buffered and the buffers kept;
                       slew limit at SS                              slew repair after global routing
slack                  setup -23.6 ps at SS, five count registers    sign-off reads the count loop about 30 ps
                                                                     worse than the router; repair now aims
                                                                     40 ps past zero
routing, lvs           52 router violations, 30 shorts               left by the older scripts; the final
                                                                     scripts route with none
drc                    M6.W.2 (462), V7.M7.EN.1 (73), V6.S (4)       wide M6 grid straps and grid vias; the grid
                                                                     script is being changed
record                 no runs/signoff.csv yet                       the next whole run records its figures
=====================  ============================================  ==========================================

Figures
-------

==========================  ===========
figure                      value
==========================  ===========
synthesized cells           67,642
registers                   10,660
placed cells                83,097
die                         392.742 x 81.0 um (31,812 um2)
core                        390.582 x 78.84 um
utilization                 63.3%
setup slack, func SS        -23.6 ps
hold slack, worst (FF)      +8.0 ps
clock latency SS            265.7 ps
clock skew                  53.4 ps
port skew                   23.8 ps
clock slew (TT)             32.3 ps
lines and branches covered  100%, 100%
mutants caught              90% (all), 95% (control)
==========================  ===========

The clock skew of 53.4 ps is over the plan's 30 ps at the flops. The tree
builder itself reports 11 ps; the difference is the 5% early and late
derates on a latency of 266 ps and the gated branches.
