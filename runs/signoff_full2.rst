Second whole sign-off run
=========================

The second whole run judged a copy of the main build made by the flow of
commit 0502a0d, which 3277f83 leaves unchanged in every stage (RTL frozen
at 15ed27f), and recorded its figures in runs/signoff.csv::

  signoff run signoff/srn.toml -j 4 --record -D layout=<copy> -D netlist=<copy>/synth --out build/signoff/full2

It took 90 minutes on four cores beside other jobs and ended SIGNOFF FAIL
with 27 checks passed and one failed::

  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 3.3397 % (at most 3), 23.4 mV at gen_port[1].u_port.u_attr_bank0.gen_macro[0].gen_128.u_macro (232.348, 63.264)
          fail drop/VSS: 3.2396 % (at most 3), 22.7 mV at gen_port[1].u_port.u_base_bank0.gen_macro[0].gen_128.u_macro (210.956, 62.88)
          note: static, with ideal supplies: VDD over its 45 pin shapes on M9; VSS over its 45 pin shapes on M9

Every failure of the first run (runs/signoff_full1.rst) is gone: equiv, rtl,
gatesim, power, electrical, slack, routing, lvs and drc all pass.

==========================  ===================  ===================
figure                      full1                full2
==========================  ===================  ===================
setup slack, func SS        -23.6 ps             +57.6 ps
hold slack, worst (FF)      +8.0 ps              +14.0 ps
clock skew                  53.4 ps              37.0 ps
port skew                   23.8 ps              14.4 ps
clock slew (TT)             32.3 ps              25.7 ps
router violations           52                   0
DRC markers beyond stock    539                  0
placed cells                83,097               84,297
power (TT, workload)        (no run)             274.9 mW
static IR drop              (no run)             3.34% VDD, 3.24% VSS
mutants caught              90%, 95%             100%, 95%
==========================  ===================  ===================

The drop is over the limit because the grid was sized for the plan's power:
73 mW of macros and as much again of logic. The workload's power is 275 mW,
of which the macros draw 247 mW (their Liberty power plus the
specification's 2.5 and 1.5 mW each), and the worst drop sits at the macros
of port 1, where a single M5 strap of each net crosses a macro to its M4
rails. runs/ir_drop.rst follows the change to the grid.

The clock skew of 37.0 ps is over the plan's 30 ps at the flops; sign-off's
own clocks check passes (port registers within 14.4 ps of the mean). The
skew stands in signoff/pending. The drop was closed afterwards by the grid
change of runs/ir_drop.rst.
