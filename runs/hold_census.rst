Hold buffers by class, before and after (hold_census, hold11)
==============================================================

Release 1.0 held 9,877 hold buffers, 11% of its placed cells, and they were
the main reason the block lay 9% over the estimate of about 80,000 placed
instances. This record counts them by class, finds the cause of each class
and gives the fix that the flow now carries. ``scripts/hold_census.tcl``
counts a final database::

  make script SCRIPT=scripts/hold_census.tcl INPUT=build/flow/final/srn.odb

It takes every instance named ``hold<n>`` (hold repair numbers its cells
with one count through all stages) or ``port_delay_*`` (the delay cells
behind the input ports and their drivers) whose master is a buffer or one of
the kit's delay cells. It finds the stage that added each one from the DEF
beside each stage's database and follows the chain forward to the end pins
that it protects. A chain whose ends fall in more than one class counts
once, in the first class of the table. Ends are macro inputs, scan-in pins,
data pins in the fan-out of an input port (min input delay 0) and other
register data pins.

Census
------

Release 1.0 (flow of commit efe133f, run hold_census)::

  class              place   cts  groute droute clock_eco  total  ends
  pool_macro             0   756     528      0        18   1302  1408
  checkpoint_macro       0    56       8      0         6     70   109
  port_register          0  4114     641      0       571   5326  1920
  scan_in                0  2005     352      0       416   2773  2296
  register               0   162      21      0       223    406   467
  all                    0  7093    1550      0      1234   9877  6200

After (flow of commit 77c5f21, run hold11, the main build at eight threads)::

  class              place   cts  groute droute clock_eco  total  ends
  pool_macro             0    40      84      0         3    127   290
  checkpoint_macro       0     0      82      0         4     86   108
  port_register          0     3    1606      0         4   1613  1743
  scan_in                0     1     121      0         6    128   118
  register               0     0       7      0         0      7     7
  all                    0    44    1900      0        17   1961  2274

Of the 1,613 cells at port registers, 1,372 are the delay cells behind the
input ports and their drivers. The 44 cells of the tree stage come from its
setup repair, which protects the hold of the ends that it changes.

Causes and fixes
----------------

================  ======  =====  =============================================  ==============================================
class             before  after  cause                                          fix
================  ======  =====  =============================================  ==============================================
input-port        5,326   1,613  min input delay 0 counts from the reference    one delay cell behind each input's port buffer,
registers                        register's early arrival, the capture          sized at SS and FF (``flow/port_delay.tcl``)
                                 register is timed late: 10% OCV of the
                                 latency (17 ps at FF), its skew and the 8 ps
                                 uncertainty, 20 to 60 ps in all
scan-in pins      2,773   128    neighbours on different clock leaves, and      chains put in clock-leaf order after the tree
                                 repair on the tree's estimate                  (``flow/scan_order.tcl``)
pool macros       1,302   127    hold repaired on the tree's estimate, which    hold repaired on the global-route estimate,
                                 read macro ends up to 38 ps too good, and      on the balanced clock
                                 padding past the margin
checkpoint        70      86     clocked about 10 ps after the registers'       none beyond the above: 16 more cells than in
macros                           mean, with 50 ps of hold on every input        release 1.0, left as found
other registers   406     7      clock ECO moves after the hold repair          clock balanced at global route before repair
all classes       9,877   1,961  margins stacked on an estimate that was        margins from measured estimate error; hold
                                 wrong by up to 21 ps, and the layout tool's    repair pads only ends below the margin
                                 repair padding ends that already met them      (tools/README.rst)
================  ======  =====  =============================================  ==============================================

Input-port registers. On the tree database, before any repair, the 1,312
timed inputs reached their capture registers with hold slack down to
-58 ps at SS and -37 ps at FF (``rn_ckpt_id[0]``). The register nearest the
mean clock arrival serves as the reference of every input delay, and the
timer takes its early arrival (0.95 of the latency) against the capture
register's late arrival (1.05) with no common path to credit back. One
delay cell after the port buffer gives each input the delay that it needs
with one instance, where hold repair strung two to four buffers. The step
measures what each delay cell adds on the input that needs most, inserts the
smallest that meets 8 ps at both corners under the stage's 40 ps setup
margin, then corrects each input by a step up or down on the new estimate.
Inputs with more than four loads (the retire and squash entries, which fan
out to 12 to 31 predecode lines) get a driver behind the delay cell. In
hold11, 1,211 inputs took a delay cell (725 of them ``HB4xp67``), 161 of them
with a driver, and 93 stayed below 8 ps for lack of setup slack; hold repair
took those. Setup taken from these paths: the least setup slack through an
input with a delay cell is 42.3 ps at SS, against 40 ps allowed::

  few  loads: HB1xp67_ASAP7_75t_R    hold  +27.5 ps at SS,  +12.4 ps at FF, setup  -29.3 ps (on tp_entry[49])
  few  loads: HB4xp67_ASAP7_75t_R    hold  +88.8 ps at SS,  +44.1 ps at FF, setup  -98.3 ps (on tp_entry[49])
  many loads: HB1xp67_ASAP7_75t_R    hold  +75.1 ps at SS,  +34.4 ps at FF, setup  -84.8 ps (on rt_load_prev[45])
  inputs with a delay cell 1211 (161 also with a driver), 412 changes in the correcting passes, below the target still 93

A capture clock set earlier for these registers was not tried. The clock
is balanced into a 24 ps window and the plan keeps the skew at the flops
under 30 ps, so the port registers could be given at most about 6 ps. That
is less than one step of the delay cells (12 to 44 ps at FF), so it would
spare a cell only at the inputs that miss 8 ps by less than 6 ps, and we
did not count those.

The port-register window. The census of release 1.0 read the input-port
registers at 50.5 ps from the mean by the flow's measure, where sign-off's
``port_skew`` item read 11.4 ps on the same layout. The 50.5 ps came from
the tree stage's report, on the tree's estimate (clock wires at M5's
resistance) and before the clock ECO. The same measure on release 1.0's
routed and extracted layout reads 12.4 ps (run port_skew). The remaining
1 ps is the measure: the flow takes the late arrival at SS against the mean
of late arrivals, sign-off the midpoint of early and late at each corner,
over 2,711 and 2,716 registers.

Scan-in pins. The stitch follows rows, so neighbours often hang on
different leaves; across leaves the hold check sees their skew. Once the
tree is built, each chain keeps its flops and visits each leaf once, which
takes the crossings between leaves from 3,737 to 1,369 (the least that the
flop sets allow) for 20% more scan wire (``cts/scan_order.txt``)::

  chain     flops leaves crossings_before crossings_after late_before late_after wire_before_um wire_after_um
  all       10660   1385       3737       1369       3496       1250    20271.0    24343.8

On the tree database, SI pins below 8 ps fell from 660 to 96. The 16 first
flops, fed from the scan_in ports, get delay cells like the other inputs.

Macros. On the tree's estimate the macro ends read up to 37.7 ps better
than extraction (99th percentile at FF), so repair there padded some ends
for nothing and missed others, and global routing and the clock ECO then
padded again. On the global-route estimate, before any repair, the macros'
late arrivals lay from 47 ps ahead of the registers' mean to 11 ps behind
it, and only 3 of the 30 macros had an input below 0 ps. The repair now runs
there, on each macro input's own slack, and clocking the macros earlier was
not needed (below).

Margins. Estimate against extraction on release 1.0's droute database, the
same netlist and placement, for every end within 60 ps of a miss (run
est_err; a positive figure is an estimate better than extraction)::

  estimate            corner  ends    median    p95     p99     max
  placement, M5 clock slow     1238    +0.9   +21.0   +24.5   +29.2
  placement, M5 clock fast    17785    -0.1   +11.0   +20.8   +48.6
  global route        slow     1238    +0.3    +6.3   +10.5   +12.5
  global route        fast    17785    -0.2    +2.0    +4.8   +14.6
  global route, macros fast    1860    -1.9    +4.9    +9.4   +14.6

The margins that follow are in the plan, section Hold margin: no hold
repair at the tree stage, 8 ps at global route and 8 ps in the clock ECO.

Slew. A trial layout of this flow (hold_hook) failed sign-off's slew item
at SS on 34 delay cells that the clock ECO had put on the write buses of
both checkpoint macros, which lie 28 um apart (0.389 ns against 0.32 ns at
worst). A slew repair now follows every hold repair, then hold is repaired
once more for what it took.

The layout tool's repair. With every fix above in place, the global-route
stage of one build had 747 ends below 8 ps, and the repair added 2,675
cells, most at ends that already met 8 ps: a ``tp_offset`` path at +15.2 ps
at FF before the repair got an ``HB1xp67``. With the repair told to pad only
the ends that miss, it added 722 (runs grdbg3 and grdbg4).

Tried and dropped
-----------------

======================================  =======  ===============================================================
try                                     hold     outcome
                                        cells
======================================  =======  ===============================================================
hold margin 8 ps before routing         9,461    release 1.0's try: global route and the clock ECO put most back
(hold_margin8)
delay cells freed, margin 16 at the     4,190    tree stage alone, against 6,099 without them; the tree's
tree (hold_hb)                                   estimate was then found too far from extraction to repair on
macros clocked 25 ps ahead of the       \-       the tree stage's feeds from up to four levels up loaded the
registers (tree25, tree20_2,                     trunk: the mean register arrival moved from 322 to 382 ps at SS
tree20_3)                                        (327 and 340 ps with two and three levels), and a few macros
                                                 still landed 45 to 72 ps late; dropped, clocking unchanged
global-route margin 13 ps, the clock    7,368    against 6,915 at 8 ps (both before the fixes below): every end
ECO's 8 plus the 99th percentile                 repaired past the tail of the estimate's error
(hold_m13)
routes closed and reopened in each      \-       the global route of the delay cells' nets changed other nets'
pass of the port delay step                      guides, and detailed routing left 18 violations at macro pins;
(hold_refresh)                                   the step now judges on the open incremental route
default hold repair (hold_m8)           6,915    padded ends that met the margin; 2,510 with the hook (hold_hook)
======================================  =======  ===============================================================

The runs are in runs/runs.csv. The figures of the runs before hold11 come
from the flow's own reports and censuses; power, drop and sign-off were not
run on them.
