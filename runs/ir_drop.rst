Static drop at sign-off
=======================

The block is fed only at 45 M9 pins per net, about 27 um apart, and sign-off
allows a static drop of 3% (21 mV) on each net. The first whole sign-off run
that got as far as the drop (full2, on the main build of commit 3277f83) read
3.34% on VDD and 3.24% on VSS, both over the pool macros of port 1::

  fail drop/VDD: 3.3397 % (at most 3), 23.4 mV at gen_port[1].u_port.u_attr_bank0.gen_macro[0].gen_128.u_macro (232.348, 63.264)
  fail drop/VSS: 3.2396 % (at most 3), 22.7 mV at gen_port[1].u_port.u_base_bank0.gen_macro[0].gen_128.u_macro (210.956, 62.88)

The grid check at the floorplan had said 1.67% and 1.74%.

Cause
-----

The check ran at the plan's power, and the macros draw far more than that.
Sign-off's drop runs at 275 mW, against the 146 mW of the plan:

====================  ==============  ===================================
load                  plan            sign-off (workload, TT)
====================  ==============  ===================================
fakeregfile_128x64    2.5 mW          8.29 mW (5.79 Liberty + 2.5 added)
fakeregfile_64x64     1.5 mW          7.28 mW (5.78 Liberty + 1.5 added)
logic                 73 mW           27.4 mW
total                 146 mW          275 mW
====================  ==============  ===================================

Sign-off adds the specification's ``macro_mw`` to each macro's Liberty power
(``power/instances.tsv`` holds the Liberty part alone, 173.7 mW in the macros),
and its ``power_mw`` figure (274.8 mW on the dev build) includes it. A 128x64
macro thus draws 11.8 mA from each net over its 8.36 x 33.6 um, about 30 times
the current density of the logic.

The drop map shows where that current goes. A macro's supply pins are 44
horizontal M4 bars per net across its whole width, and the core's M5 straps
repeat every 5.4 um, so each macro met exactly one M5 strap of each net. In
sign-off's current map for the worst macro, every M4 bar carries 0.43 mA into
the one VDD strap at x = 233.58 um, and the strap's seven M5 to M8 stacks carry
1.1 to 2.0 mA each. Logic cells beside that macro see 9 to 13 mV, the macro
itself 23.4 mV, so about half of the drop lies in the last few micrometres
from M8 down to the macro's pins. The other half comes from the spread in M8
and M9. The feed array started at the block's lower left corner, with feed
rows at y = 3.2, 30.2 and 57.2 um, so the upper row of macros (y = 46.3 to
79.9 um) had no feed above it and the top 22 um of the block none at all.

Fix
---

Two changes to the grid, both in the power-grid stage:

* The macros get their own M5 straps at 2.7 um, in place of the core's, with
  M5 to M8 stacks of the same 7 rows wherever they cross an M8 strap of their
  net. Each macro now meets three straps of each net. The core keeps 5.4 um,
  since the logic draws little and the M2 to M5 stacks under each strap cost
  M3 and M4 tracks.
* The feed array is centred on the block. It keeps 45 pins per net at the same
  27 um pitch, but the feed rows now lie at y = 14.0, 41.0 and 68.0 um and the
  columns run from x = 8.6 to 386.6 um.

The variants were compared in the floorplan check at the measured power:

============================================  ==========  ==========
grid                                          VDD drop    VSS drop
============================================  ==========  ==========
as built (full2)                              4.26%       4.99%
M8 and M9 straps 2.0 um, 0.7 um gaps          3.79%       4.46%
feed array centred                            3.65%       4.30%
feed rows every 13 um (twice the pins)        3.11%       4.07%
macro M5 straps at 2.7 um                     2.66%       2.74%
M5 straps at 2.7 um everywhere                2.62%       2.71%
macro M5 straps at 2.7 um, feeds centred      2.07%       2.33%
macro M5 straps at 1.8 um, feeds centred      1.81%       2.07%
M5 at 2.7 um everywhere, feeds centred        1.93%       2.06%
============================================  ==========  ==========

Denser M5 over the whole core gains little over the macros alone and costs
the logic's M3 to M5 tracks, and doubling the feed pins would change what the
core's grid must offer the block. A 0.24 um M5 strap is not a legal width
(0.12 and 0.216 um are).

The floorplan check now runs at the measured power (macros at their Liberty
power plus ``macro_mw``, logic at 27.4 mW). Its solver is the router's, which
meshes the grid more coarsely than sign-off's (265,000 against 814,000
resistors per net on this block). We replayed sign-off's drop session, with its
per-instance power, in the router's solver on both layouts. On the old grid it
read 4.20% and 4.94% where sign-off read 3.34% and 3.24%. On the new grid the
replay read 2.06% and 2.33%, and sign-off 2.03% and 2.28%. The gap closed once
each macro met three straps, so we take it to come from how the two solvers
model a macro that hangs on a single strap. The floorplan
check, with the cells spread evenly, stays within 0.1 point of the replay in
both cases, so it now predicts the sign-off figure and errs high where a macro
meets too few straps.

Results
-------

=========================================  =================  =================
figure                                     main (full2)       dev build
=========================================  =================  =================
sign-off drop VDD                          3.34% (23.4 mV)    2.03% (14.2 mV)
sign-off drop VSS                          3.24% (22.7 mV)    2.28% (15.9 mV)
router's solver, sign-off power, VDD/VSS   4.20% / 4.94%      2.06% / 2.33%
floorplan check, measured power, VDD/VSS   4.26% / 4.99%      2.07% / 2.33%
floorplan check, plan's 146 mW, VDD/VSS    1.67% / 1.74%
peak current, M5 strap over a macro        1.04 mA            0.41 mA
peak current, M5 to M8 stack over a macro  1.06 mA            0.43 mA
power_mw (macros with macro_mw)            274.9 mW           274.8 mW
global route overflow at the end           1,971 tracks       2,184 tracks
router violations                          0                  0
setup / hold, extracted (router)           +52.3 / +14.1 ps   +55.1 / +14.4 ps
route check                                PASS               PASS
sign-off drc, judged / stock markers       0 / 40,612         0 / 40,952
=========================================  =================  =================

After the fix the worst VDD drop lies on ``gen_port[2].u_port.u_base_bank0``
(upper row), where the logic around the macros already sees 7 to 11 mV from the
spread in M8 and M9. The worst VSS drop is not on a macro but on two hold
buffers at the right end of the channel row at y = 23.76 um, beside
``gen_port[3].u_port.u_attr_bank1``. The macro grid with its 0.5 um halo
removes the core's M5 strap at x = 293.2 um, next to the macro, so the last 5.4
um of that row's rail reach a strap only at their far end. With a halo of 0.2
um (strap offset 0.4 um) the floorplan check gives 1.93% and 2.15%. A dev build
of that variant (``build/flow/dev_ir_halo``) routed with 0 violations at +52.5
ps setup and +14.7 ps hold, and the replay of sign-off's session in the
router's solver read 1.90% and 2.13% on it. Sign-off did not run on it, so its
drc is open, and it is not in the scripts.

The peak currents are from the router's solver. The dev build was made with
``make final BUILD=build/flow/dev_ir THREADS=8`` from the same netlist, and
sign-off ran ``--only power,ir,drc`` on it (``build/signoff/ir_fix``).

Not checked
-----------

Sign-off ran only power, ir and drc on the dev build. Its timing, routing,
lvs and grid items were not run there, and the router's extraction is the only
timing figure (+55.1 ps setup, +14.4 ps hold). The drc deck ran on its usual
sample of 72 of the die's 360 windows, which covers the macro columns.

The feed pins moved with the centred array, to x = 8.58 + 27k um and
y = 13.98, 40.98 and 67.98 um for VDD (VSS 2.6 um further in both). The core's
grid must meet the block there.

The main build still carries the old grid until it is made again from the
power-grid stage on. The refinement with a 0.2 um halo on the macro grid has
no sign-off run.
