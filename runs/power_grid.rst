Power grid and static drop
==========================

The block draws about 73 mW in its 30 macros (2.5 mW per 128x64, 1.5 mW per
64x64) and, by the plan's estimate, as much again in its logic: 146 mW, or
0.21 A per supply net at 0.70 V, in a core of 390.6 x 78.8 um. That is
4.7 W/mm2 on average, and nearly 9 W/mm2 over a pool macro. The drop must stay
within 3% (21 mV); we aimed at 2.4%.

Grid
----

=====  =========================  =======================  ==========================
layer  shape                      pitch per net            job
=====  =========================  =======================  ==========================
M1/M2  rails, 0.018 um            every row pair           cells
M5     straps, 0.12 um            5.4 um                   rails and macro M4 pins up
M8     straps, 1.6 um, 1 um gap   5.4 um                   lateral spread
M9     straps, 1.6 um, 1 um gap   5.4 um, pins at feeds    feed
=====  =========================  =======================  ==========================

M5 joins M8 by stacked vias where they cross. M8 and M9 are not used for
signals, so their straps cover 60% of each layer. There are no M6 straps (see
below).

The block is fed only at M9 pins where the core's grid meets it: one 1.6 um pin
on the strap crossing of each net nearest a 26 um grid, 45 per net. The check
takes these points as the only sources.

Derivation
----------

With the feeds 27 um apart, each feed carries the current of a 27 x 27 um cell,
5.2 mA at 7.1 uA/um2. The M8 and M9 straps of one net together act as a sheet
of about 0.7 ohm a square (0.401 ohm a square at 30% coverage on each layer), and
the spread from a 1.6 um feed into such a sheet over half a feed pitch costs
about 5.2 mA x 0.7 / (2 pi) x ln(27 / 1.4) = 1.7 mV. The M5 straps (20.8 ohm a
square per net at 0.12 um every 5.4 um) carry each row's current to the nearest
M8 strap of its net 5.4 um away, which adds about J Rs p2 / 8 = 0.5 mV; the via
stacks and the rails add well under 1 mV. The logic alone then sees about
3 mV (0.4%). Over a macro the density doubles and the current reaches the macro's
M4 pins through one or two M5 straps, so the worst drop lies over the macro
columns, where we expected it to stay under the 2.4% aim.

Check
-----

The grid is checked on the floorplan database at TT, with the macros at their
stated power and the logic's 73 mW spread over the rows in proportion to cell
area (the cells are laid evenly along the rows for the check only).

============================================  ============  ============  ==========
grid                                          VDD drop      VSS drop      netlist
============================================  ============  ============  ==========
M8/M9 1.6 um at 13 um, feeds 26 um            6.3%          6.8%          stand-in
M8/M9 2 um at 6 um, feeds 24 um               15.5%         7.3%          stand-in
M8/M9 1.6 um at 5.4 um beside M6, feeds 27 um 2.1%          1.8%          stand-in
same, ENTRIES = 256                           1.77%         1.29%         srn
same, ENTRIES = 192, M6 every 5.4 um          1.35%         1.34%         srn
M6 every 10.8 um                              1.51%         1.47%         srn
no M6 straps (the grid now)                   1.50%         1.52%         srn
============================================  ============  ============  ==========

The stand-in was a smaller netlist with the same macros in a 260 um core, so it
ran at 7.2 W/mm2 and overstates the drop. The first grid had too few M8 and M9
straps. The second lost most of its M5 to M8 stacks, since its wide M8 straps lay
over M6 straps of the other net and the generator drops a stack that would
short one; the VDD drop there reached 15%. With the M8 straps placed clear of M6
the drop fell to about 2%.

The grid first had M6 straps every 5.4 um as well. M6 is the only horizontal
routing layer over the pool macros and carries the fill's write buses across the
port region, and the router's violations gathered there (route_first.rst). The
M5 to M8 stacks carry the current without M6, and dropping M6 raised the drop by
0.15 points, to 1.5% (10.5 mV worst, 2.5 mV average), against the 3% limit.

Not checked
-----------

The logic's power is the plan's estimate, not a simulated workload, and the check
uses the router's solver with sign-off's sheet resistances for M8 and M9
(0.401 ohm a square, which the kit leaves out). Sign-off's own ir check on the
routed database, at the workload's power, was not run here.

Sign-off's ir check later read 3.34% on this grid at the workload's 275 mW,
nearly twice the plan's power; runs/ir_drop.rst follows the cause and the
grid change that brought it to 2.03% and 2.28%.
