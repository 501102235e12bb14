Placement density and the wall of pool macros
=============================================

The first run at ENTRIES = 192 met timing at placement (+35.5 ps) and after the
clock tree, but global routing stopped::

  [WARNING GRT-1285] 1695 nets must cross the edge of the area from (179.6, 0.0) to
  (201.2, 80.7) um, but at these settings the router counts 1047 tracks across it
  [ERROR GRT-0116] Global routing finished with congestion.

The cut lies at the west end of the port region, where the two checkpoint
macros and port 0's base column stand side by side. Over the macros only M5 to
M7 are free, so few horizontal tracks cross there. The region report showed why
so many nets had to cross: the west logic is synthesized at 7,733 um2 in a west
region of 13,507 um2 of rows (57%), and the placer, aiming at a density of 0.60,
spread about 1,000 um2 of it into the channels and the register band of the port
region (3,608 um2 there against 1,351 um2 of port and fill logic).

We first fenced the west logic into its region. Placement then kept it there,
but the tree builder placed its buffers outside the fence, since cells of no
group may not stand in a fenced region. The register clock arrivals spread over
428 ps, hold repair added 2,691 buffers, setup ended at -69 ps, and global
routing found 10,471 nets crossing the fence. We dropped the fence.

A placement density of 0.72 instead of 0.60 lets the west logic stay at its own
utilization, so no bin is over the target and nothing is pushed east. Global
routing then closed.

=======================================  ============  ===========  ============
figure                                   density 0.60  fence        density 0.72
=======================================  ============  ===========  ============
west region cells after placement (um2)  6,750         8,380        7,357
port region cells after placement (um2)  3,608         1,790        2,996
WNS after the clock tree (ps)            +23.6         -69.0        +37.1
hold buffers from the tree stage         few           2,691        few
nets across the west cut (router)        1,695         10,471       (passes)
worst gcell against DR capacity          130%          2,988%       108%
WNS after global route and repair (ps)   (no route)    (no route)   +2.7
=======================================  ============  ===========  ============

The port region still holds about 1,600 um2 of west logic, which sits mostly in
port 0's slice and in the register band, below the wall. The cut has room for it
now. If the west region grows later, the ratio of west to port width is the first
thing to revisit, since the port channels run at about a third of their rows.
