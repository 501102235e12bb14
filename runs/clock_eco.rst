Clock ECO on the routed layout
==============================

The plan asks for at most 30 ps of skew at the flops (Harriero-SRN design
plan, section Clocking). The measure used here is the spread of the
registers' clock arrivals at SS, late edge, with the 5% late derate, on the
router's extraction of the routed layout (``flow/clock_report.tcl``); the
macros and the clock gates themselves are left out. In run full2 this
measure read 40.3 ps where sign-off's ``clock_skew_ns`` read 37.0 ps, so it
reads a little over sign-off's figure.

Starting point
--------------

On the layout that the landed flow builds (the grid of commit 898728d), the
registers' arrivals spread 50.2 ps: 281.6 to 331.8 ps (build ``main``,
``clock_eco/clock_before.txt``). Setup +55.1 ps, hold +14.4 ps by the
router's extraction. Grouped by the clock gate or leaf buffer in front of
them, the registers fall into three parts:

- 31 early groups, most of them port and fill gates, from 281.6 ps;
- the ungated registers between 294.4 and 318.6 ps, a spread of 24 ps;
- a few late groups: the leaf of 20 registers at the south-east end of
  port 3 (329.8 to 331.8 ps), port 3's read and output gates (326 to
  329 ps).

The tree builder reports 9.5 ps of skew for its own tree, and warns that the
timer sees the registers 55.1 ps apart: it balances the clock
gates' pins, not the registers behind them.

What was tried
--------------

All runs start from the same routed database (stage ``droute`` of the landed
flow). Figures are the spread by the measure above, and setup and hold
slack by the router's extraction.

=====================  =======================================================  ======  ======  =====
run                    change                                                   spread  setup   hold
=====================  =======================================================  ======  ======  =====
main                   none                                                     50.2    +55.1   +14.4
eco_dev (5791bb8)      late clock gates one level up only                       50.2    +55.1   +14.4
e_skew10, e_skew5      tree built with -max_skew 10 and 5 ps                    same tree as main
e_notiming             tree built without looking at the data paths             46.5    (routed, before any ECO)
rct_dev                the router's own tree repair, -max_skew 24               32.3    +28.7   +1.7
rct_dev2               the same, judged by skew, four rounds                    31.4    +31.3   +3.7
eco_dev3               window of 24 ps; late heads one level up, by the         31.5    +32.0   +8.7
                       buffer's delay; delay buffers; hold repair at 8 ps
eco_dev5 (8469bbf)     the same, each edit judged on the timer's estimate and   23.8    +49.3   +8.6
                       taken back if it does not help; late heads may take any
                       tree net within 40 um
=====================  =======================================================  ======  ======  =====

The first version (commit 5791bb8) moved only clock gates whose registers
arrived after every ungated register. On the earlier grid's layout that
brought 40.3 ps to 25.4 ps; on the landed layout the latest registers are
ungated, so it changed nothing.

A tighter -max_skew leaves the tree builder's result unchanged: it keeps
46 ps back for routing and legalizing and reports that it balanced the tree
(tools/layout_excerpts.txt). Building the tree without the data paths gave 46.5 ps once
routed: the spread does not come from skew on purpose.

The router's own tree repair brings the spread to about 31 ps, but it
resizes 951 clock cells and leaves 1.7 to 3.7 ps of hold.

The last version (stage ``clock_eco``, ``flow/clock_eco.tcl``) lays a 24 ps
window where the fewest groups fall outside it (294.4 to 318.4 ps, the
ungated registers' own range) and edits only the heads outside it:

- early heads get a delay buffer (BUFx3 SLVT each, +5 to +29 ps once
  routed); 30 of them stand at the end;
- late heads take a new feed. For the leaf at the end of port 3 the net one
  level up was 13 ps early by the estimate and only 6 ps early once routed,
  because its weaker driver then drives the 25 um branch itself; among the 29
  tree nets within 40 um, the estimate picked a leaf net of port 3 that
  brought it into the window;
- a second round corrects what the first moved out (four leaves of the
  middle region behind a buffer whose load grew); the third finds nothing
  to do.

In the first round the estimates of the shifts came within 5 ps of the
extracted ones for 22 of 30 delay buffers and 2 of 5 new feeds, and within
13 ps for all. The largest misses come from edits that meet: port 3's output
gate took its new feed from the delay buffer just put in front of port 2's
output gate, whose load then doubled.

Before hold repair the edits had taken hold to -0.5 ps: registers of
neighbouring scan cells now lie up to 20 ps apart at SS, and the scan-in
paths are short. Repair to 8 ps added 1,234 hold buffers and sized or moved
162 cells; the design already holds about 8,600 hold buffers from the
earlier stages. The margin of 8 ps is kept because timing at the next level
up reads hold inside a block a few ps worse.

Result
------

Build ``main`` at commit 8469bbf, stage ``clock_eco`` and ``final``:

- registers' clock arrivals at SS 294.4 to 318.2 ps, spread 23.8 ps
  (``final/clock.txt``); largest clock pin slew 68.5 ps at SS;
- setup +49.3 ps, hold +8.6 ps, TNS 0 (router's extraction);
- no router violation, no antenna violation; route check passes in func and
  shift; the routed netlist is proved equivalent to the RTL (45 s), and the
  scan shift passes.

The whole run full3 then showed a slew miss in the scan enable's tree, which
both modes hold constant (runs/signoff_full3.rst). The stage now repairs
slew and capacitance with ``scan_en`` free, 20% under the limits, before the
hold repair (commit efe133f): 1,236 buffers added and 169 cells sized or
moved in all, setup +49.4 ps, hold +8.6 ps, spread still 23.8 ps. Sign-off
read a clock skew of 21.5 ps on that layout and passed it whole
(runs/signoff_full5.rst).

Balancing before hold repair (hold11)
-------------------------------------

The edits now run first at global route, on the routes' estimate, before
any hold repair, so that hold is repaired on the clock as it stays
(flow/clock_balance.tcl holds the edits for both stages). In run hold11 the
global-route stage took the register arrivals at SS from 278.2 to 329.5 ps
(spread 51.3 ps) to 292.3 to 316.5 ps (24.2 ps) in three rounds. On the
extracted layout the clock ECO then read a spread of 28.3 ps, changed five
heads in two rounds and ended at 23.8 ps, and its hold repair added 17
cells, against 1,234 in the build above (runs/hold_census.rst).
