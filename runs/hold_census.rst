Hold buffers by class and stage (hold_census, hold_margin8)
===========================================================

The routed layout of the signed-off flow holds 9,877 hold buffers, 11% of
its 86,912 standard cells (fill and taps aside, counted in the final DEF).
``scripts/hold_census.tcl`` counts them on a final database::

  make script SCRIPT=scripts/hold_census.tcl INPUT=build/flow/final/srn.odb

It takes every instance named ``hold<n>`` whose master is a buffer (hold
repair numbers its buffers with one count that rises through the stages;
setup repair, the port buffers and the clock ECO use other names), finds the
stage that added it from the DEF beside each stage's database, and follows
its chain forward to the end pins it protects. A chain whose ends fall in
more than one class is counted once, in the first class of the table (81
buffers). Ends are classed as macro inputs, scan-in pins, data pins in the
fan-out of an input port (min input delay 0) and other register data pins.

Signed-off layout (flow of commit efe133f, run hold_census)::

  class              place   cts  groute droute clock_eco  total  ends
  pool_macro             0   756     528      0        18   1302  1408
  checkpoint_macro       0    56       8      0         6     70   109
  port_register          0  4114     641      0       571   5326  1920
  scan_in                0  2005     352      0       416   2773  2296
  register               0   162      21      0       223    406   467
  all                    0  7093    1550      0      1234   9877  6200

Causes
------

The slack left at the protected ends at FF on the final extraction shows
how far each class was repaired past its need. The medians are 57 ps at the
pool macros, 33 ps at port registers, 28 ps at scan-in pins and 30 ps at
other registers, and the least is 14.3 ps. The numbers below come from
timing the final layout with the buffers of each chain taken out of the
path delay, which ignores the load and wire that a removal changes, so they
are estimates.

- Port registers (5,326). Their inputs have a min delay of 0 against the
  clock, and the port budgets put that clock at the earliest register
  arrival at FF (155.2 ps), while the capture registers sit at 175 to 190
  ps. Without buffers these ends would be at -22 ps (median) and -37 ps
  (worst), so about 3,250 buffers are needed to reach 0 ps. This class is
  set by the port budgets and the tree, not by a repair setting.
- Scan-in pins (2,773). Neighbouring flops of a chain often hang on
  different leaves, and their skew with the 8 ps uncertainty is 9.3 ps at
  the median and 26.4 ps at worst. Only about 140 buffers are needed for 0
  ps and about 990 for 8 ps. The clock ECO's moves added 416.
- Macro inputs (1,372). The macros need 50 ps of hold against about 40 ps of
  clock-to-output of the registers that feed them, but the fill data fans
  out to the macros of all seven ports, and each shared chain is sized for
  the latest macro (``gen_port[2]`` and ``gen_port[3]`` attribute bank 0,
  about 35 ps late at the tree stage). About 240 buffers are needed for 0
  ps.
- The margin. Hold repair before routing aims 16 ps past zero, and the
  cts stage overshoots it. Against the extracted layout, the global-route
  estimate of hold slack differed by +0.3 ps at the median, and by more
  than 8.4 ps at 1% of the ends.

Attempt: hold margin 8 ps before routing (hold_margin8)
-------------------------------------------------------

The largest class that a flow setting reaches is the margin, so the flow
was run to GDS with ``hold_margin`` 8 in place of 16 at the tree and
global-route stages (the clock ECO's own 8 ps on extracted parasitics
unchanged). It took 7 minutes at eight threads. Figures from the flow's own
reports:

====================================  ===========  =============
figure                                signed-off   margin 8 ps
====================================  ===========  =============
hold buffers, all                     9,877        9,461
added at the tree stage               7,093        5,809
added at global route                 1,550        1,999
added by the clock ECO                1,234        1,653
at port registers                     5,326        5,203
at scan-in pins                       2,773        2,559
at macro inputs                       1,372        1,329
standard cells (fill and taps aside)  86,912       86,363
setup WNS at SS, flow extraction      +49.4 ps     +33.9 ps
hold WNS at FF, flow extraction       +8.6 ps      +8.2 ps
register clock spread after the ECO   23.8 ps      31.8 ps
====================================  ===========  =============

It saved 416 buffers, not the 3,500 that the slack estimate promised.
Global routing and the clock ECO put back most of what the tree stage left
out, since the macros' and registers' arrivals move by 20 to 25 ps between
the tree's estimate and the routed tree. The clock ECO could not bring the
registers into its 24 ps window (31.8 ps against the 30 ps of the plan),
and setup lost 15 ps. The attempt was dropped and the signed-off flow kept.
Power, drop and sign-off were not run on it.

What would pay
--------------

The port-register class needs its clock moved, not a setting. Clocking the
input-port registers about 20 ps earlier would save up to about 1,900
buffers, but those registers already lie within 50.5 ps of the mean
arrival by the flow's measure, against 47.6 ps allowed. Clocking the
macros 20 to 30 ps before the mean would leave about 2 of the 240 needed
macro buffers at 0 ps, for at most 30 ps of the 300 ps of setup slack into
the macros; it changes the clocking section and needs an architecture
review. Stitching chains so that neighbours share a leaf would save most
of the scan-in class. None of these was run.
