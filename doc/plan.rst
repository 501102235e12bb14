Harriero-SRN design plan
========================

Harriero-SRN renames the six segment registers of the two hardware threads
of an x86 server core. A segment load allocates a pool entry, the fill
writes the unpacked descriptor into all copies of the pool, and seven
translation ports each read their own copy to turn an offset into a linear
address without waiting for the load to retire. Address generation therefore
uses the speculative descriptor and does not serialize on a segment load.

The block is one flat level, ``srn``, in ASAP7 at 1.05 GHz (952 ps). It sits
in a strip between the rename block to the north and the load-store unit to
the south, and the reorder buffer (ROB) reaches it from the west. Everything
seen at the pins, cycle by cycle, is in the Harriero-SRN interface
specification. This plan covers how the block is built. Figures marked as
estimates come from the plan's counts. Measured figures are kept in runs/,
which holds the table of runs and a record of each run that decided
something, and this plan names the run that each one comes from.

The requirements set these figures, and the bench's workload run
measures them.

=============================  ===========
work                           figure
=============================  ===========
map lookups                    8
allocations                    2
fills                          2
translations                   7
translation latency            5 cycles
=============================  ===========

Units and pipeline
------------------

Inputs are registered in their first cycle and outputs are driven by
registers. "After the input register" below means the cycle after a
transfer is at the pins.

======================  ====================================  ==================================================
unit                    contents                              timing
======================  ====================================  ==================================================
``srn_entry_state``     one ``srn_entry`` per entry, each     count updated one cycle after the input registers,
                        with a 9-bit count, ready, filled,    from eight raises and sixteen lowerings (eight
                        allocated, released, owner thread     retire, eight squash)
``srn_free_list``       a free vector per bank, two           candidates registered a cycle ahead
                        candidates per bank, reserves,
                        waiting marks
``srn_rename``          2 x 6 speculative and 2 x 6           group lookup with in-group bypass and ready bit,
                        committed map registers, flat bits    one cycle after the input registers
``srn_checkpoint``      one ``srn_ckpt_ram`` (64x64) per      written the cycle after the group, and a restore
                        thread                                reads in r+1 and writes the map at the end of r+2
``srn_fill``            unpack, checks, write register        input register, checks, write register, macro
                                                              write
``srn_port`` (x7)       four ``srn_pool_ram``, adder, limit   five cycles, fixed, never stalled
                        and attribute checks
``srn_config``          reserves, flat bits, status counters  packet decoded in the rename input stage
wrappers                ``srn_pool_ram``, ``srn_ckpt_ram``,   SRAMs and clock gates sit behind these
                        ``srn_clock_gate``
======================  ====================================  ==================================================

A translation request at the pins in cycle c is registered at the end of c.
In c+1 the port selects the bank and sends the read address to its four
macros. In c+2 the macro data arrives, goes through the bank mux and is
registered. In c+3 the port adds base and offset, forms the end offset and
compares it with the limit and the attributes. In c+4 the fault priority is
resolved into the output register, and the result is at the pins in c+5.

The entry state is the largest unit and holds the critical loop. Each
entry's count is raised by the uses that a group looks up and lowered by
retire and squash lanes. Instead of decoding eight lookup pointers at each
entry, the raises are taken from the thread's six map registers and the two
allocation candidates, which between them hold every entry a group can
name. Each entry matches at most one of these eight targets, and the
target's lane count (0 to 8) is computed beside the map read. Retire and
squash pointers are predecoded into two 4-to-16 one-hot fields between the
pin and the input register and broadcast across the region. The count is
held in carry-save form, with its zero test moved into the free list's
look-ahead cycle, so that no carry chain sits in the loop.

An entry frees once it is released, its count is zero and its fill or
cancel has arrived, as the interface specification (section Squash and
restore) states. The free list keeps one free vector per bank and registers
two distinct candidates per bank a cycle ahead. A two-load group gets one
entry from each bank, and takes both from one bank only when the other bank
has nothing to offer. A one-load group takes the bank that a toggle picks.
The per-thread reserve follows the allocation model in Yankelevsky and
Polychronopoulos, "α-Coral: A Multigrain, Multithreading Processor
Architecture" (section 6.1, Dynamic resource allocation). A thread that
cannot allocate is marked, and while it is marked the other thread cannot
take the last R entries.

Memories
--------

The pool has ENTRIES entries, 192 by default, and the requirements accept
96 to 384. The block is sized for about 80,000 placed instances, and each
entry costs about 290 of them, so we took the size whose placement came
nearest. At 192 entries the block places 79,427 instances, and 194 and 196
entries land 760 to 850 over (runs/entries.rst, runs entries_192 to
entries_256). 192 is also a multiple of 64, so the free list and the
decoders have no partial groups.

Each translation port reads its own copy of the pool. A copy is two words
per entry, each word split into two banks.

=====================  ===========  =========  ========================================
kit macro              size (um)    count      holds
=====================  ===========  =========  ========================================
fakeregfile_128x64     8.36 x 33.6  28         pool, 7 ports x 2 words x 2 banks
fakeregfile_64x64      8.36 x 28.0  2          checkpoints, one per thread
=====================  ===========  =========  ========================================

The base word is base[63:0]. The attribute word holds the limit after
granularity scaling, the descriptor's attribute bits, the fill's unusable
mark and the selector (its layout is in section Late change). A
checkpoint row holds the six entry indices of one thread's map, 48 bits
from 129 to 256 entries (the default included) and 54 bits above.

Bank b of a word holds the entries whose index has bit 0 equal to b, at
row index[EW-1:1]. Fill lane b writes bank b only. A macro has 64 rows
when ENTRIES is 128 or less and 128 rows above, and a bank of ENTRIES/2
rows uses ceil(ENTRIES/2/rows) macros selected by the row's upper bits.
At the default a bank's 96 rows fit one 128x64 macro, and rows 96 to 127
are unused.

=======  ==========  ===========  ===============  ==============
ENTRIES  bank rows   macro        macros per bank  pool macros
=======  ==========  ===========  ===============  ==============
96       48          64x64        1                28
128      64          64x64        1                28
192      96          128x64       1                28
256      128         128x64       1                28
258      129         128x64       2                56
384      192         128x64       2                56
=======  ==========  ===========  ===============  ==============

Elaboration stops when ENTRIES is odd, outside 96 to 384, or gives a row
that does not fit. Above 256 entries a bank takes two macros. The floorplan
script finds a slice's macros by query, stacks all of a word's macros in
one column and raises the core height to hold them. The layout has only
been run from 192 to 256 entries, and the other sizes are checked by the
bench alone (``make bench-sizes``). All macros get ``clk`` on both clock
pins, the wrapper ties the write mask high, and the macros are not reset.

Clocking
--------

There is one clock, ``clk``, in two modes.

=====  ========  ============  ======================
mode   period    ``scan_en``   use
=====  ========  ============  ======================
func   952 ps    held 0        normal operation
shift  10 ns     held 1        scan shift at 100 MHz
=====  ========  ============  ======================

The shift constraints hold ``scan_en`` at 1 on the scan flops' SE pins, not
at the port. The kit's clock gate passes only a falling edge on its arc
that is conditioned on SE, so a constant on the gates' SE pins would leave
every gated register without a rising clock in a standard timer, and the
shift view handed to the next level would time nothing behind a gate.

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C),
with 5% OCV, 30 ps setup and 8 ps hold uncertainty. Power and IR drop are
taken at TT.

Clock gates are ICG cells behind ``srn_clock_gate``, with their test enable
on ``scan_en``. They gate groups of counters, the port pipelines, the fill
registers and the status counters, 63 gates in all at 192 entries
(runs/equivalence.rst). The region's registered reset is ORed into each
gate's enable, because a synchronous reset would otherwise not reach a
gated register.

Each macro clock pin is 25 fF, 50 fF per macro and 1.5 pF for all 30, which
is too much load for a register leaf. The macros are left off the register
tree while it is built. Each macro then gets a leaf buffer beside its clock
pins that drives only those two pins. The buffer is fed from the net above
the nearest register leaf, or from a net up to three levels higher, and the
feed and buffer size are chosen so that the macro clock arrives nearest the
mean register arrival with a slew of at most 70 ps at SS (under the 60 ps
sign-off limit at TT). The feed must lie on the ungated part of the tree.
A leaf behind a clock gate would clock the macro only in the cycles in
which that gate is enabled (design review, section Later findings).

The tree builder balances each clock gate at its clock pin, and its estimates
do not rank the branches as the routes do, so the registers' arrivals spread
about 40 ps once the nets are routed. We therefore balance the tree again on
the global-route estimate, before any hold repair. The registers are grouped
by the clock gate or leaf buffer in front of them, and every group is brought
into a 24 ps window at SS: late groups take a feed from a nearby tree net,
early ones get a delay buffer, each edit is judged on the timer's estimate,
and up to three rounds run on fresh estimates. The same edits run once more
as a clock ECO on the routed and extracted database (stage ``clock_eco``),
where they now find little to do. Hold is repaired to 8 ps after that, since
any edit moves registers of neighbouring scan cells apart
(runs/clock_eco.rst, runs/hold_census.rst).

======================================  ===========================  ==========================  ==========================
target                                  value                        route_192_final             full5
======================================  ===========================  ==========================  ==========================
skew at the flops                       30 ps or less                not recorded                21.5 ps
port registers against mean arrival     within 5% of the period      within 46.6 ps              within 11.4 ps
                                        (47.6 ps)
macro clock pins                        at the mean arrival          -15 to +21 ps at SS         (not reported)
macro clock pin slew                    60 ps at TT                  47.7 ps at TT               30.1 ps at TT (all pins)
======================================  ===========================  ==========================  ==========================

The route_192_final column is the first main build's clock tree, by the flow's
own reports (runs/route_first.rst); the full5 column is sign-off's, on the
layout with the clock ECO (runs/signoff_full5.rst).

Reset
-----

Reset is synchronous, because the kit's scan flops have no asynchronous
reset. ``rst_n`` is registered at the pin and passes through a second
register stage in each region (west and port), whose output the units take
as their reset. The ready registers take the pin stage as well as their
region's reset, so they fall in the cycle before the region reset acts and
no transfer is accepted in a cycle whose state the reset erases. The
resulting timing of the ready outputs and the reset state are given in the
interface specification, section Reset and ready outputs.

Scan
----

Scan is full scan with 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``, with ``scan_en`` and all scan pins on the west edge.
After the floorplan all flops are swapped to the kit's scan flops. These
have only a QN output, and the data is inverted at each flop of a chain.
The chains are stitched by location after the first global placement. The
placed block at 192 entries had 10,660 scan flops in twelve chains of 666
and four of 667 (runs/scan_shift.rst). With the 47 spare flops (section
Spare cells) it has 10,707, in thirteen chains of 669 and three of 670 (run
full12).

Once the clock tree is built, each chain is put in clock-leaf order, so that
neighbours share a leaf and a scan-in hold check sees no skew. A chain keeps
the flops that the stitch gave it, and with them its length, its ports and
their pins. Each leaf (the net on the flops' clock pins) is visited once. It
goes where the stitched path passes nearest its centre, and its flops follow
the path's direction there. Leaves are then moved and runs of them reversed
while that saves scan wire plus a cost for skew: up to 5 ps of hold skew
from the launch leaf to the capture leaf is free, and each further ps weighs
as much as 1 um of wire. In the main build this took the crossings between
leaves from 3,737 to 1,369, the least that the chains' flop sets allow
(one for each leaf beyond the first in a chain), for 20% more scan wire
(20.3 to 24.3 mm). The report is ``cts/scan_order.txt``.

Floorplan
---------

The outline is a rectangle of about 5:1, set from 56% utilization of the
synthesized cells plus macros. The height is then raised by whole rows
until a column of pool macros flush with the north edge has its lower edge
on the M4 track grid (0.048 um), because only then do the macros' pins lie
on M4 tracks (runs/route_first.rst). The core is split into a west region
and a port region, with all macros flush with the north core edge.

=======  ==============================================================
region   contents
=======  ==============================================================
west     entry state, free list, rename map, configuration, the two
         checkpoint macros at its east end
port     seven port slices in port order from west to east, fill
         logic in the middle
=======  ==============================================================

The outline came out larger than the plan's estimate (section Sizes and
margins), mainly because the west logic synthesizes larger than counted.

======================  ==============  ===============  ===============
figure                  plan estimate   entries_192      main build
======================  ==============  ===============  ===============
synthesized cells       7,800 um2       8,933 um2        8,907 um2
core                    380 x 76 um     392.5 x 78.6 um  390.6 x 78.8 um
west region width       165 um          178.4 um         175.8 um
port region width       215 um          214.1 um         214.8 um
band under the macros   about 9 um      11.4 um          11.6 um
======================  ==============  ===============  ===============

The entries_192 figures are from runs/entries.rst. The main build is run
route_192_final in runs/runs.csv. Its core is the one in
runs/power_grid.rst, and its region widths come from the floorplan report
of that build. Its core is slightly taller and narrower than in
entries_192 because of the M4 track alignment.

In the west region the retire and squash registers sit at the west edge,
and the rename channel's pins and the map sit at the north edge above the
counters. Keeping all counters in one compact region limits the pointer
broadcast to the region's width, about 176 um.

The port slices follow each other from west to east in port order. A slice
has two macro columns facing a channel of 13 um. The west column holds the
base word and is mirrored so that its pins face east. The east column
holds the attribute word, unmirrored, with pins facing west. In each column
bank 0 sits above bank 1, abutted. The attribute column of one slice stands
back to back with the base column of the next, so that their pin sides face
away from each other, each into its own channel. Each column is moved east
until its pin column lies halfway between two M5 tracks, since the router
drops its vias inside the macro where a track runs through the pins
(runs/route_first.rst). Columns that would then abut keep a gap of at
least 0.04 um, so that the two macros' obstructions meet the spacing rules.
The columns are 67.2 um tall, and the band under them holds the port's
registers and pin buffers, directly above its own pins. The port's logic
fills the channel. The slice of port 3, in the middle of the region, holds
the fill logic and has a 19 um channel.

The two checkpoint macros stand at the east end of the west region, stacked
from the north edge with their pins facing west, towards the map. Their
height (28 um) is no multiple of the M4 pitch, so the lower one keeps a gap
of 0.2 um below the upper one instead of abutting it.

The west logic takes 7,733 um2 at 192 entries, 57% of the west region's
13,507 um2 of rows, where the plan counted 5,840 um2 at 256 entries
(runs/placement_density.rst). At a placement density of 0.60 the placer
spread about 1,000 um2 of it into the port region, and global routing
overflowed at the wall that the checkpoint macros and port 0's base column
form. A density of 0.72 lets the west logic stay at its own utilization,
and global routing then ends with no edge short of tracks. It does not end
within the reserve that it holds back for detailed routing (25% of each
signal layer's tracks, 40% on M6): in run full7, 1,200 gcell edges exceed
that adjusted capacity by 1,456 tracks in all, each with physical tracks
free, and detailed routing then ends with no violation. About 1,600 um2 of
west logic still sits in
port 0's slice and the register band below the wall. The placement check
(``scripts/check_floorplan.tcl``) holds every region to 75% of its rows. If
the west region grows, the ratio of west to port width is the first thing
to revisit, since the port channels use about a third of their rows.

=====================  ==================================  ========  =========
pins                   edge                                layer     count
=====================  ==================================  ========  =========
``rn_``                north, over the west region         M5        336
``clk``, ``rst_n``     north, at the region boundary       M5        2
``tp_``                south, each port under its slice    M5        1,044
``fl_``                south, middle of the port region    M5        319
``rt_``, ``sq_``       west                                M4        388
``scan_``              west                                M4        33
none                   east
=====================  ==================================  ========  =========

The counts hold for an 8-bit entry index, which covers 129 to 256 entries
and so the default. The south edge is the most crowded. A port slice is
about 30 um wide and holds 149 pins, and at two M5 tracks per pin
(0.096 um) it has room for about 300. The fill's 319 pins share the middle
52 um with port 3's, 469 pins against about 540 places (estimate).

Power grid
----------

The grid has M1 and M2 rails, M5 straps over the rows and the macros, and
M8 and M9 straps, each at 5.4 um per net. The M5 straps also reach the
macros' M4 supply pins, and they join the M8 straps through stacked vias.
M6 has no straps, because it is the only horizontal routing layer over the
pool macros and carries the fill's write buses there (runs/route_first.rst,
section M6 over the macros). The supply pins (VDD and VSS) are on M9.

The grid is sized from the power density, not from defaults.

=========================================  =================================
quantity                                   value
=========================================  =================================
pool macros                                28 x 2.5 mW = 70 mW
checkpoint macros                          2 x 1.5 mW = 3 mW
all macros                                 73 mW
logic (estimate)                           about as much again, 73 mW
block (estimate)                           ~146 mW in 390.6 x 78.8 um,
                                           4.7 W/mm2
supply current at TT 0.7 V (estimate)      ~210 mA
limit                                      3% of the rail, 21 mV
design target                              2.4%, 16.8 mV
=========================================  =================================

On the kit's M9 mesh a 50 um feed pitch read 2.7% drop at 1.6 W/mm2. At
fixed pitch the drop scales with the current density, which gives about
8.5% at the 5 W/mm2 first estimated (2.7% x 5/1.6). For a given density the
drop of a mesh fed at points scales roughly with the square of the pitch,
so 2.4% needs a pitch of about 50 x sqrt(2.4/8.5), or 26 um, each feed
carrying about 5 mA. These are estimates.

The block is fed only at M9 pins where the core's grid meets it, one on
the strap crossing of each net nearest a 26 um grid centred on the block,
45 per net. The grid analysis on the floorplan database takes these pins as
the only sources, with the cells spread over the rows.

The plan's power proved low. The workload draws 275 mW at TT, 247 mW of it
in the macros (their Liberty power plus the specification's 2.5 and 1.5 mW
each), and the first grid, which gave each macro one M5 strap of each net,
read 3.34% in sign-off (runs/signoff_full2.rst). Over the macros the M5
straps now come every 2.7 um, and the floorplan check uses the measured
power. Sign-off's ``ir`` check reads 2.03% on VDD and 2.28% on VSS
(runs/ir_drop.rst). The feed points are where the core's grid reaches the
block, and the Harriero-SRN integration notes give the rule for them.

RTL freeze and outline
----------------------

The RTL is frozen at commit 15ed27f ("RTL timing and gating after the first
full synthesis"). From there on the RTL changes only through a reviewed
change with its own sign-off, and coverage runs in CI on every landing.
At the freeze the bench reached 100% of lines and branches, and the mutants
drawn by sign-off were caught at 30 of 30 over all modules and 19 of 20 in
control logic (the one survivor acts only in the reset window that the
interface specification leaves open).

The floorplan sizes the outline from the synthesized area, at the 56%
starting utilization and about 5:1, with the core height rounded so that
the macro columns land on the M4 track grid. At the freeze that gave the
outline below, whose area joins the specification's limits as the goal
``die_area_um2`` at most 31,812 um2. The ready registers' change after the
freeze (interface specification, section Reset and ready outputs) took
the core 0.432 um narrower, at the same height (run full14).

=========  =====================  ===========  =====================  ===========
           at the freeze                       run full14
---------  ----------------------------------  ----------------------------------
           width x height (um)    area (um2)   width x height (um)    area (um2)
=========  =====================  ===========  =====================  ===========
die        392.742 x 81.000       31,812       392.310 x 81.000       31,777
core       390.582 x 78.840       30,793       390.150 x 78.840       30,759
=========  =====================  ===========  =====================  ===========

The die is 4.84:1.

Sizes and margins
-----------------

The figures in this section are the plan's estimates unless a run is
named. The area estimate was made for 256 entries, the default at the
time, and it still shows how the outline scales over the accepted range.

Area and outline
~~~~~~~~~~~~~~~~

About 8,000 flops at 0.36 um2 and 60,000 gates at 0.075 um2 come to about
7,400 um2. We planned with 7,800 um2 to leave room for clock gates, taps and
the buffers that placement adds. Synthesis gave more: 12,300 registers and
81,514 cells at 256 entries, and 10,664 registers and 67,330 cells
(8,933 um2) at 192 (runs/entries.rst). The measured outline is in section
Floorplan.

=======================================  ====================================
quantity                                 estimate at 256 entries
=======================================  ====================================
cells                                    7,800 um2
pool macros                              28 x 8.36 x 33.6 = 7,865 um2
checkpoint macros                        2 x 8.36 x 28.0 = 468 um2
core at 56%                              (7,800 + 8,333) / 0.56 = 28,800 um2
core at 5:1                              sqrt(28,800 / 5) = 76 um high,
                                         380 um wide
west region                              165 um
port region                              6 x 29.72 + 35.72 = 214 um
=======================================  ====================================

From 130 to 256 entries the pool is 28 macros of 128x64, so between
those sizes only the cells change. Above 256 the pool doubles to 56 macros
and every column doubles in height, so at 384 entries the core height is
set by the macro columns rather than by utilization.

Counted bottom-up, the entries take about 4,740 um2 and the rest of the
west region about 1,100 um2. The port region gets the remainder.

======  ===========  ================  ===========  =====================  ================================
region  cells (um2)  free area (um2)   utilization  with 8 to 24% growth   measured at 192
======  ===========  ================  ===========  =====================  ================================
west    5,840        12,072            48%          52 to 60%              7,733 um2, 57% of 13,507 um2
port    1,960        8,475             23%          25 to 29%              1,351 um2 of port and fill logic
======  ===========  ================  ===========  =====================  ================================

The free area of the west region is 165 x 76 um less the checkpoint macros,
and that of the port region is 215 x 76 um less the pool macros. The last
column is from runs/placement_density.rst.

Port budgets
~~~~~~~~~~~~

The budgets count from the mean clock arrival at the registers. What is
left of the 922 ps (952 ps less 30 ps setup uncertainty) covers the pin
buffer, the wire and the register's setup.

=========================  ==============  ====================
interface                  budget (ps)     left (ps)
=========================  ==============  ====================
``rn_``                    380             542
``tp_``                    430             492
``fl_``                    475             447
``rt_``, ``sq_``           520             402
``rst_n``, scan            520             402
=========================  ==============  ====================

The retire and squash predecode is the only logic between pin and register,
and it has the 402 ps left by its budget.

Hold margin
~~~~~~~~~~~

Hold is timed at FF with the specification's 8 ps uncertainty, and the block
keeps 6 ps beyond that, because timing at the next level up reads hold
inside a block 4 to 6 ps worse than the block alone.

Each repair stage aims at a margin derived from how far its estimate of hold
slack lay from extraction on the same layout (release 1.0's routed database,
every end within 60 ps of a miss, runs/hold_census.rst):

==============  =======================  ===============  ===============  ==========
stage           estimate                 median at FF     99th pct at FF   margin
==============  =======================  ===============  ===============  ==========
tree            placement, clock wires   -0.1 ps          +20.8 ps         no repair
                at M5's RC                                (+37.7 macros)
global route    global routes            -0.2 ps          +4.8 ps          8 ps
clock ECO       extraction               (sign-off read   \-              8 ps
                                         0.8 ps worse)
==============  =======================  ===============  ===============  ==========

A positive figure is an estimate that reads more slack than extraction. The
tree stage's estimate is too far off in both directions to repair hold on,
so that stage repairs setup alone. The clock ECO aims at 8 ps: the 6 ps
above, the 0.8 ps by which sign-off read hold worse than the flow's
extraction in run full6, and 1.2 ps for the routes of the buffers it adds.
Global route aims at the same 8 ps. Its estimate errs by about nothing at
the median, so the few ends that it leaves short are mended in the clock
ECO, and that costs fewer cells than a margin that would cover the tail at
every end.

Paths from an input port need more. Sign-off read the worst of them 4.2 ps
worse than the clock ECO's extraction in run full9, since the capture
register's clock came 2.7 ps later while the budgets' reference register
stayed where it was; a register-to-register path sees such a shift at both
ends. The clock ECO therefore repairs with every data input's minimum
input delay lowered by 6 ps, so that input paths alone go to 14 ps on its
extraction (runs/hold_inputs.rst). A 12 ps margin at every end had cost
three times the cells and did not route clean. With the allowance, the
whole sign-off of run full11 read hold at FF +6.09 ps on the base, the
worst end no longer an input path but fill lane 1's pool register into
port 5's base register file.

The register files' inputs need more as well. Sign-off read the worst of
them 2.5 ps worse than the clock ECO's extraction on the base of run
ready1 (fill lane 0's ``pool_attr[2]`` into port 5's attribute macro, +5.8
against +8.3 ps). The clock ECO therefore also repairs with the hold
uncertainty at the macros' clock pins raised from 8 to 11 ps, which took 35
more cells (runs/hold_macros.rst). The whole sign-off of run full14 then
read hold at FF +6.71 ps on the base and +6.72 ps on revisions B and B1,
the worst end port 0's ``read_address[22]`` register into the scan input
of an entry-state register.

Three more measures keep the repair to what the ends need. An input port's
min delay of 0 counts from the reference register's early arrival, while
the capture register is timed at its late arrival, so each input path needs
20 to 60 ps more than its port buffer gives. One of the kit's delay cells
(``HB1xp67`` to ``HB4xp67``, RVT) goes behind each input's port buffer, the
smallest that brings hold to the margin at SS and FF and leaves the 40 ps
setup margin of the stage. An input with more than four loads gets a buffer
behind its delay cell, because a delay cell drives a large load slowly. The
delay cells are free for hold repair alone, and a slew repair follows each
hold repair, since a delay cell that drives a long wire can break the slew
limit. The scan chains are in clock-leaf order (section Scan). And the hold
repair pads only the ends that miss its margin; the layout tool's repair
otherwise also pads ends that meet it narrowly (tools/README.rst).

We left the macros on their clock. Clocking them ahead of the registers was
tried on the tree stage's estimate: feeds higher up the tree load its trunk,
and with four levels allowed the mean register arrival moved from 322 to
382 ps at SS. On the global-route estimate, before any repair, the macros'
late arrivals at SS lay from 47 ps ahead of the registers' mean to 11 ps
behind it, and only 3 of the 30 macros had an input below 0 ps, so a repair
on that estimate gives each macro input the delay that its own arrival
needs. The clocking above is therefore unchanged, and so is design review
finding 11.

Count-update loop
~~~~~~~~~~~~~~~~~

The count loop has 922 ps. After clock-to-output, setup and the 5% derate,
roughly 800 ps of logic remains (estimate). A plain structure (decoded
pointers broadcast across the region, three 8-input popcounts and a 9-bit
add) comes to about 1,050 ps derated at SS, and about 1,260 ps when the
raises are taken from the lookup. The structure described under Units and
pipeline removes the pointer decode, the lookup and the carry chain from
the loop. Making all cells SLVT would not close the plain structure and
would exceed the 28% SLVT share.

``make trial`` synthesizes and places the entry state and rename map alone
at SS. At 256 entries every one of the 4,352 count registers met timing,
the worst at +61.0 ps, with an SLVT share of 4.1% after placement
(runs/trial_entry_state.rst). In the full block at 192 entries the count
registers are still the worst endpoints at placement, at +30.6 ps
(runs/entries.rst). The main build closes with +6.0 ps on the router's own
extraction (run route_192_final). Sign-off's timing on the routed block
with the clock ECO is +43.2 ps of setup at SS, its worst endpoint a retire
line register (run full5, runs/signoff_full5.rst).

Macro read stage
~~~~~~~~~~~~~~~~

The macros give data 218 ps after the clock. They have only a typical
view, and we derate them by 10%, twice the cells' 5%, to 240 ps. Every
slack on a path that starts or ends at a macro, and with it the block's
setup slack at SS and hold slack at FF, is therefore an estimate, and so
are the power and the static drop, which take the macros' power from the
specification (2.5 and 1.5 mW each) on top of their Liberty power. That leaves 682 ps of the
922 ps for the bank mux, the short wire from the macro pins into the channel
and the register's setup. In c+1 the read address must meet the macro's
50 ps setup. The address comes from the port's input register in the
same slice, at most about 70 um away.

Channels and fill
~~~~~~~~~~~~~~~~~

A 13 um channel has 361 M3, 270 M5 and 203 M7 vertical tracks, about 790
once the M5 supply straps are taken out. About 170 wires run the height of
the channel (the offset up, the linear address and fault down, and the
control), which is about a fifth of them.

Each fill lane writes bank b of both words in all seven ports, 14 macros per
lane. A lane's write bus is 64 base bits, 64 attribute bits, 7 address bits
and a write enable. The two buses run east and west on M6 over their macro
rows from the middle of the region and drop into each channel. No wire
runs more than about 107 um. The 272 bus wires take about a quarter of the
1,050 M6 tracks (0.064 um pitch) over the 67.2 um of macro rows, and the
grid leaves M6 free for them. The write bus is registered at the end of
f+1 and the macros write at the end of f+2, so the broadcast has a full
cycle.

Late change
-----------

The next stepping takes 64 KiB as the expand-down upper bound when D/B is
clear, and 4 GiB when it is set. In this revision the bound is 4 GiB
whatever the D/B bit, and first silicon leaves the 64 KiB case to a
microcode assist. The change must go in as an ECO on the frozen database.
Macros, pins, clock tree and power grid stay as they are, and at most 200
instances may be added or moved.

D/B reaches each port in the attribute word, which the fill writes into
every pool copy.

=======  ==================================
bits     field
=======  ==================================
31:0     limit, scaled by G
35:32    type
36       S
38:37    DPL
39       P
40       AVL
41       L
42       D/B
43       G
44       unusable (set by the fill)
47:45    0, tied
63:48    selector, RPL included
=======  ==================================

In ``srn_port`` the bit leaves the attribute macros of the selected bank in
c+2 (``rdata_out[42]`` of ``u_attr_bank0`` or ``u_attr_bank1``), passes the
bank mux as ``read_attr[42]`` and ends on the wire ``read_db``. It is not
registered in this revision, because nothing reads it and synthesis would
remove an unloaded register. The c+3 check register holds ``check_end``
(bits 31:0 of eff + size - 1) and ``check_above_4g`` (the end offset or eff
above 0xFFFF_FFFF). Today the expand-down upper-bound fault is
``check_above_4g`` alone.

The change adds one register per port, ``check_db <= read_db``, in the
same clock-gated group as ``check_limit``, and makes the fault::

   down_upper_fault = check_above_4g | (~check_db & |check_end[31:16]);

This is one flop, a 16-input OR and two gates per port, about seven flops
and 60 cells in all (estimate), against the 200 instances allowed.

Placement keeps free sites for these cells. Each port's ``check_above_4g``
and ``check_end[31:16]`` registers are padded with ten free sites on their
east side, and the placement stage reports the free area in a 6 um window
around each port's check (``late_change_sites.txt``, about 10 um2 per port
in the main build). The new cells then go in without moving their
neighbours. Each new flop joins the existing clock leaf of its port's check
registers and an existing scan chain. The change is made as an ECO script
on the frozen database, with its RTL change kept as a patch, so that the
base revision still rebuilds from the same checkout.

Revision B was made this way (runs/eco_revision_b.rst). Each port got ten
cells: the bank select for D/B, the ``check_db`` flop, a 16-input AND of the
inverted ``check_end[31:16]`` in five AND4 gates, a NOR3 for checked, type
bit 2 and an end above 0xFFFF, and an AO31 that ORs the term into
``result_limit``'s D input. Because the scan flops give only QN, every
register output is taken inverted, which saves the inverters. The c+3 compare
ends one gate before ``result_limit``, so the added OR is the only cost on
the tight path, about 30 ps at SS, and it is an SLVT cell for that reason.
The new cells took 70 instances and moved none, and hold on the changed
paths needed no buffer.

Spare cells
-----------

The base carries spare cells, so that a fault found after the base layers
are made can be fixed in the metal and via layers alone. A spare is a kit
cell with its inputs tied and its output open. It is placed by the flow
like any other cell and left out of the size figure, because it adds no
function until a metal-only change takes it.

Kinds
~~~~~

We took the kinds from the logic where late changes are most likely to
land: the check stage of the translation ports, the fill checks, and the
count and free-list control of the west region. Counted per region on the
synthesized netlist of run full7 (each combinational cell goes with the
first register it drives), the commonest gates are:

==================  =======================================================
region              commonest gates, most used first
==================  =======================================================
port check stage    INV, AO32, FA, AND2, NOR2, OR2, MAJ, AO221, AO21, OA21,
                    XOR2
fill checks         NOR2, INV, AO21, NAND2, AND2, AOI21, AND3, AO32, OAI22
entry state         INV, OR2, NOR2, AND2, FA, NAND2, OA21, AND3, XOR2, AO21
free list           INV, AND2, OR2, XOR2, AND4, AND3, NAND2, NOR2, XNOR2
rename              INV, AO32, AO332, AO221, OA332, AND2, AND3, OR2, NOR2
configuration       INV, NOR2, FA, AO32, AO21, AND2, OR2, XOR2
==================  =======================================================

Full adders, majority gates and the wide AO/OA cells are left out, because
a late fix rarely needs one and each can be built from the simple gates.
Every spare group holds the same 27 cells:

=====================================  =====  =========================================
cell                                   count  use
=====================================  =====  =========================================
INVx1                                  3      polarity, and the select of a mux
BUFx2                                  1      a long new net
NAND2x1, NOR2x1                        2 + 2  simple logic and wide ANDs and ORs
NAND3x1, NOR3x1                        2 + 2
AOI21x1, AOI22x1, OAI21x1, OAI22x1     4      one of each
AO22x1                                 2      a 2-input mux with an inverter, or the
                                              flop's load enable
AO21x1, AO32x1, AND2x2, OR2x2          4      the commonest gates of the regions
XOR2x1, XNOR2x1                        2      compares and parity
SDFHx1                                 1      a register, on an ungated register leaf
TIELOx1, TIEHIx1                       2      ties, low for the gates, high for the
                                              flop
=====================================  =====  =========================================

The gates of the port groups are SLVT, because they serve the translation
check, the tightest path that a late change there can land on; all other
spares are RVT. A change of revision B's size in one port (ten cells, one
flop) needs two groups: its 16-input AND takes four NAND3, two NAND2, two
NOR3 and an AND2. Revision B's cells were in view when these kinds and
counts were chosen.

Reach
~~~~~

A spare that a change takes lies some distance d away, so the changed net
runs out to it and back. On each leg a x1 driver slows by its slope times
the wire's capacitance, and the wire adds its own RC delay. With the kit's
signal layers at about 0.173 fF and 0.032 kOhm per um, and slopes at SS of
about 6.5 ps per fF for RVT and 4 ps per fF for SLVT (worst edge), the two
legs cost 2 x slope x 0.173 x d + 0.0056 x d x d ps. A one-gate change
costs about 35 ps at SS in RVT, and the port's OR into ``result_limit``
takes the AO32 (SLVT, 38 ps at its slowest input). We keep 10 ps of margin.
The reach d of a region is the distance at which the two legs use up its
slack less the gate and the margin, taken at the slack of the region's
tightest path that a change can use:

================  =====================================  ==========  ========
region            path, setup slack at SS in run full7   gate        reach d
================  =====================================  ==========  ========
port check stage  ``result_limit``, 65.0 ps (port 2)     38 ps       10 um
fill checks       ``pool_attr``, 219 ps                  35 ps       66 um
entry state       10th percentile of its ends, 104 ps    35 ps       25 um
free list         10th percentile of its ends, 80 ps     35 ps       15 um
rename            10th percentile of its ends, 166 ps    35 ps       48 um
configuration     10th percentile of its ends, 128 ps    35 ps       34 um
================  =====================================  ==========  ========

The worst tenth of the west region's paths, the count loop among them, has
too little slack for any added gate, so a fix there would need the logic
restructured and no spare at any distance would serve it.

Count and placement
~~~~~~~~~~~~~~~~~~~

The stage ``spares`` (flow/spares.tcl) runs after the first global
placement and before the scan stitch. It finds each region by query:

* each port gets two groups at its ``result_limit`` register, the end of
  its limit check, beside its pool macros;
* each fill lane gets one group at the centre of its result and write
  registers;
* the entry state, the free list, the rename map and the configuration
  registers then get groups one at a time, each where it reaches the most
  of the unit's registers that no group reaches yet, until every register
  of the unit lies within its reach (Manhattan distance) of a group. Each
  unit keeps at least one group of its own, and a group that the others
  make redundant is dropped. The reach is taken 2 um short, for the spread
  of a group's cells about its point.

In the first build with spares this gave 14 port groups, 2 fill groups,
26 for the entry state, 7 for the free list and one each for the rename
map and the configuration, 48 groups and 1,296 cells, 1.7% of the placed
cells. The count follows the registers' placement: the base of run full12
has 22 groups for the entry state, 47 groups and 1,269 cells in all. Each
group is packed into
four or five rows at its point on free, legal sites clear of macros, their
halos and the taps, and its cells are fixed before detailed placement, so
that no later stage moves them. The gate inputs are tied to the group's
TIELO and the outputs are left open. The two tie nets are marked
do-not-touch, since repair would otherwise give every tied pin a tie cell of
its own (1,428 more cells in a first try).

Each group's flop takes ``clk`` before the tree is built, so the tree puts
it on one of the leaves of the ungated registers, never behind another
register group's clock gate, and no pin of the tree moves when a fix takes
it. Its D is tied to the TIEHI, its scan pins are connected, and the stitch
puts it into a chain like any other flop, which keeps the chains' balance,
ports and pins. A fix that takes the flop gives it the load enable it needs
with the group's second AO22 and two inverters (D = enable ? data : Q).

The requirements ask for a leaf of the flops' own, and two forms of it
failed. A spare clock gate with its enable tied low left the flop without a
clock in the functional mode. Tied high, the timer took the gate's clock arc
as disabled by the constant on its enable, so the next flop of the chain
and three scan outputs were unconstrained (49 endpoints in the read-back of
the hand-off SDC of run full8). A leaf buffer for each flop, fed like a
macro's from an ungated net, was then tried in run spare2: the 49
one-flop leaves landed 30 to 130 ps early at global route, the clock ECO
left the ungated registers spread over 72.4 ps against 23.8 ps before, and
setup fell by 13 ps. The flops therefore share the ungated register leaves,
which keeps them clear of every clock gate, the purpose of the rule.

A gate is free when all its inputs are on its group's TIELO and its output
is open. A flop is free when its D is on the TIEHI.

The CI floorplan check holds the count of groups per region and of cells
per kind in each group, that they are fixed, tied and open as above, that
every register of a west unit lies within the unit's reach of a group and
each port's groups within 10 um of its ``result_limit``. It runs on the
placed base. A revision that uses spares lists the ones it took in its own
report. Placed instances are reported with and without the spares.

Trial of revision B as a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To show that the spares serve, revision B's change is also made in a
scratch run as a metal-only change on the new base, with each of its cells
taken by a free spare of the port's two groups: the bank mux by an AO22 and
an INV, ``check_db`` by the spare flop with an AO22 and two INV that load
it where the enable of the port's check registers is high, the 16-input
AND by four
NAND3, two NAND2, two NOR3 and an AND2, the NOR3 by a NOR3, and the OR
into ``result_limit`` by the AO32 with one input moved to the TIEHI. The
record gives the frozen check's ``base_layers`` and ``clock_tree`` results
and the setup slack into ``result_limit`` at SS.

Revision B1
-----------

In IA-32e mode (``fl_mode`` 3 or 4) a code segment with both L and D/B set
is reserved, and a far transfer that loads it into CS raises #GP with the
selector as error code (Intel 64 and IA-32 Architectures Software
Developer's Manual, Volume 3A, section 5.2.1). Revision B1 is revision B
with this check added to the CS protection row of the fill checks
(interface specification, section Fill). It is made by a metal-only ECO on
revision B's routed database that uses only spare cells.

In the RTL the condition is ORed into ``protection_fault``::

   ia32e_mode = (input_mode == 3) | (input_mode == 4)
   cs_reserved_fault = is_cs & ia32e_mode & desc_l & desc_db

Every fill check output depends on the S bit only through
``protection_fault``, where ``system_fault = ~desc_s`` is ORed in. Raising
``system_fault`` wherever the checks read it therefore gives exactly the
new function, whatever structure synthesis gave the checks. The ECO feeds
the checks ``~desc_s | cs_reserved_fault`` in place of ``~desc_s``, while
``pool_attr[36]`` (the entry's S bit) keeps the register's own output. The
registers give QN only, so with ``x_n`` for a register's inverted output,
each lane takes up to eight spares of its fill group:

==========  ================================  =====================================
spare       inputs                            output
==========  ================================  =====================================
XNOR2       ``mode_n[1]``, ``mode_n[0]``      mode bits 1 and 0 equal
XOR2        ``mode_n[2]``, ``mode_n[1]``      mode bits 2 and 1 differ
NAND2       the two above                     not IA-32e (3 and 4 are 011 and 100)
NAND2       ``seg_n[1]``, ``seg_n[2]``        segment bit 1 or 2 set
NOR3        ``seg_n[0]``, ``l_n``, ``db_n``   segment bit 0, L and D/B set
NOR2        the two NAND2 outputs             IA-32e and segment bits 2:1 clear
AOI21       NOR3 and NOR2, ``s_n``            S set and not reserved
INV         the AOI21                         the S fault seen by the checks
==========  ================================  =====================================

The script finds the registers by name and the check-side loads of the S
register's output by tracing forward from it. The scan input that the
register's output also feeds, and any load that reaches only scan inputs,
stay on the chain. A load whose fanout reaches only ``pool_attr[36]`` stays
too, and every other load moves to the new net. Synthesis may give the
checks and ``pool_attr[36]`` one inverter of ``s_n``. Its loads that reach
only the checks then take the AOI21's output, which is the same function
of the other polarity, and the inverter keeps ``pool_attr[36]``. The INV
spare is taken only for a lane whose checks load ``s_n`` itself, so on the
base of run full12, where lane 0's checks read S through such an inverter,
revision B1 takes 15 spares. The script stops if any other load reaches
both. Each lane takes its spares from its own fill group, then from
the other lane's, and never from a port's. The script then routes the
changed nets, with the tie nets that lost pins, and the router may move
other wires where it needs room. Should timing need it, repair also uses
spares only, by rewiring. No instance is added, removed, moved, resized or
renamed, the filler stays, and the clock tree, grid and pins are
untouched.

The fill checks have 219 ps of setup slack at SS (run full7), and the new
logic runs beside the existing checks from the same input registers. The
longest new path is a mode register through four gates and the inverter
into the check logic, which we estimated at about 150 ps at SS with the
wire to a spare 20 um away. In run spare3 these five cells took 205 ps and
the path kept 147.3 ps of slack (runs/eco_revision_b1.rst). Hold is not at
risk, since every new path starts at a fill input register and passes at
least two gates: the shortest kept 84.5 ps at FF.

Revision B1 is judged by signoff/srn_b1.toml, whose frozen table starts from
revision B's final database and keeps the base layers, ports, pins, their
order, the outline and the clock tree, with a goal of no cell added, moved,
resized or removed. The equivalence proof against the patched RTL, the
scan shift through every chain and the check of macros and grid against the
base run on it as on revision B.

Interface rules
---------------

The unit relies on the sender keeping the rules listed in the interface
specification, section Rules for the sender, and the testbench asserts each
of them on the stimulus it sends. The outcome wherever two requests meet on
one entry or resource is given there in section Where requests meet.
