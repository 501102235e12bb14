Harriero-SRN integration notes
==============================

Harriero-SRN is placed once per core, in the strip between the rename block
to the north and the load-store unit to the south, with the reorder buffer
reaching it from the west. It is one flat level, ``srn``, with a single
clock and a synchronous reset. Inputs are registered in their first cycle
and outputs are driven by registers, and the block adds no combinational
path between its neighbours. The behaviour at the pins is in
the Harriero-SRN interface specification, and the outline and floorplan
are in the Harriero-SRN design plan, section Floorplan.

Revisions
---------

Three revisions are delivered. The base is first silicon. Revision B, the
next stepping, is the base's routed database with one change made by ECO:
for expand-down data segments with D/B clear, every port's limit check
takes 64 KiB as the upper bound instead of 4 GiB (Harriero-SRN interface
specification, section Translation). The pins, their order and shapes, the
outline, the macros, the clock tree and the power grid are the same in both,
so a floorplan or a top-level route made for one serves the other. Revision
B adds 70 instances and moves none: per port an inverter and an AO22 that
select D/B from the two attribute banks, one scan flop ``check_db`` on the
clock leaf of the port's check registers, five AND4 gates, a NOR3 and an
AO31 that ORs the new term into ``result_limit``. Each ``check_db`` sits
right after ``check_above_4g`` in that register's scan chain, so four chains
are longer in revision B (see Scan).

Revision B1 is revision B's routed database with one more change, made in
the metal and via layers alone: in compatibility and 64-bit mode a CS load
of a code descriptor with both L and D/B set faults with #GP (interface
specification, section Reserved code segment in IA-32e mode). It takes 15
spare cells of the base's two fill groups (see Spare cells) and adds,
moves, resizes or removes no cell, so its masks differ from revision B's
in the metal and via layers only. Its pins, outline, clock tree, grid and
scan chains are revision B's.

Every ready output is low from cycle a+2 of a reset (interface
specification, section Reset and ready outputs). That change reached all
three revisions after release 1.2, so the base was laid out again and
revisions B and B1 made again on it by their ECO scripts, and
``make signoff`` from a clean clone of commit 686800b passed on all three
(run full14). The die is 0.432 um narrower than release 1.2's, because the
floorplan sizes the core from the synthesized area, so the views of release
1.2 do not serve these layouts. Release 1.2 is commit 8340e55 (runs full11
and rel12), release 1.1 is commit 58a234b (base and revision B without
spares, run rel11), and release 1.0 is commit 117fbbf (run rel10); no
release run has been made on run full14's layouts. Figures in this document
are run full14's unless another run is named.

Views
-----

The Makefile builds the views that chip integration needs, one revision at
a time: ``make views`` for the base, ``make views REVISION=b`` for revision
B and ``make views REVISION=b1`` for revision B1 (``make views-all`` builds
all three). Each set lands in build/views/base/, build/views/b/ or
build/views/b1/.

===============  ========================================================  ====================
view             contents                                                  file
===============  ========================================================  ====================
GDS              the routed block merged with the kit's cells              srn.gds
LEF              abstract with outline, pins, supply pins, obstructions    srn.lef
Liberty          timing model of the ports at SS, TT and FF                srn_SS.lib and others
netlist          final Verilog netlist                                     srn.v
SPEF             parasitics of the routed block at SS, TT and FF           srn_SS.spef and others
SDC, functional  the ``func`` mode as resolved on the final layout         sdc/srn_func.sdc
SDC, shift       the ``shift`` mode as resolved on the final layout        sdc/srn_shift.sdc
===============  ========================================================  ====================

Each corner's timing model is written in a session that loads that corner
alone, from an SDC without the ports' driving cell (model_sdc/), because a
session with several corners gives the fast model the slow clock-to-output,
and a driving cell on the clock port would be counted into every arc. The
routed databases are build/flow/final/srn.odb (base),
build/eco/final/srn.odb (revision B) and build/eco_b1/final/srn.odb
(revision B1), each with its DEF beside it.

The constraints in constraints/ count the port budgets from the mean clock
arrival at the registers, and they find that arrival in the layout with
procedures that come with the sign-off command. The next level has no such
procedures, so it uses sdc/srn_func.sdc for the functional mode and
sdc/srn_shift.sdc for the shift mode. Each is written by the timer after it
has read the final layout, the SPEF of all three corners and the mode's
constraints. Every budget then names its reference as a plain
``-reference_pin``, the clock pin of the register nearest the mean arrival
at SS, TT and FF together. The files keep the clock, the case analysis of the
scan enable, the derates, the ports' driving cell and load and the budgets,
with the comments of the constraints above them. They source nothing and
call no procedure, so they read without any file or command from outside
a standard timer. ``make views`` reads each of them once more in a fresh
OpenSTA session on srn.v with the SS Liberty, and fails on any warning or
error from ``read_sdc``, on a name that matches nothing and on any finding
of ``check_setup``. Views built from release 1.0 hold copies of the
constraints in sdc/ instead, and those need the sign-off command's
procedures.

Pins
----

====================================  =======================================  =====
pins                                  edge                                     layer
====================================  =======================================  =====
``rn_`` (rename channel)              north, over the west region              M5
``clk``, ``rst_n``                    north, at the boundary of the west and   M5
                                      port regions
``tp_`` (translation ports)           south, each port under its slice         M5
``fl_`` (fill), ``tp_ready``          south, middle of the port region         M5
``rt_`` (retire), ``sq_`` (squash)    west                                     M4
``scan_en``, ``scan_in``,             west                                     M4
``scan_out``
====================================  =======================================  =====

The east edge has no pins. The LEF view gives the exact pin positions.
Signals inside the block use M1 to M7, and M8 and M9 carry the block's
supply straps.

Clock and reset
---------------

``clk`` is the only clock. It runs at 952 ps in the functional mode and at
10 ns in the shift mode. The port budgets below count from the mean clock
arrival at the block's registers. To balance the block's registers with
the core's, the chip's clock tree delivers ``clk`` at the pin earlier by the
block's insertion delay, the mean arrival at the registers: 269 ps at SS,
203 ps at TT and 166 ps at FF, the same to 0.1 ps in all three revisions
(run full14, as in release 1.2; 283, 211 and 171 ps in release 1.1, run
full7, and 212 ps at TT in release 1.0).
The Liberty views' clock arcs include it.

The next level should time hold into and out of the block with the block's
own views, one corner at a time. Inside the block, hold at FF keeps at
least 6 ps beyond the 8 ps uncertainty of the specification (+6.71 ps in
the base and +6.72 ps in revisions B and B1, run full14; +6.09 to +6.11 ps
in release 1.2, +6.7 ps in release 1.1 and +7.8 ps in release 1.0), because
flat timing at the next level reads hold inside a block 4 to 6 ps worse
than the block alone. The next level should assume no more hold slack than
that at the block's registers.

``rst_n`` is active low and synchronous to ``clk``. It must be low for at
least four cycles, and it has the 520 ps budget. The whole block resets
together. The ready outputs are low during reset and for a few cycles
after it, as the interface specification states in section Reset and ready
outputs, and a transfer offered while its ready output is low is ignored.

Port budgets
------------

Each budget is the input and output delay outside the block, measured from
the mean clock arrival. Each port is specified with a BUFx2_ASAP7_75t_L
driver and a 4 fF load, and the minimum delays are 0 ps.

=========================================  ==============  ===============
interface                                  func (ps)       shift (ps)
=========================================  ==============  ===============
rename channel, ``rn_``                    380             520
translation ports, ``tp_``                 430             520
fill, ``fl_``                              475             520
retire, ``rt_``                            520             520
squash and restore, ``sq_``                520             520
``rst_n``, ``scan_en``, ``scan_in``,       520             520
``scan_out``
=========================================  ==============  ===============

Differences between the revisions
---------------------------------

The pins, their order and shapes, the outline, the supply pins and the
feed points are the same in both revisions, and so is every port budget.
The views differ only in small ways. Between the base's and revision B's
Liberty views of run full7, no arc of a data port moves by more than
1.6 ps at SS and 0.6 ps at FF, because the new cells sit beside the port
checks and touch no path from or to a pin, and the LEF views are equal.
The clock pin's minimum period grows by 14.9 ps at SS (899.0 to 913.9 ps),
since the limit-check path into ``result_limit`` now passes one more gate.
In release 1.0 the same figures were 1.4 and 0.7 ps and 17.6 ps. Revision B adds 70
instances and moves none (runs/eco_revision_b.rst).

Revision B1 keeps revision B's LEF view byte for byte. On the layouts of
run spare3 the largest difference of any table entry between revision B's
and B1's Liberty views is 11.4 ps at SS and 4.4 ps at FF, both in the setup
constraint of ``fl_desc[59]``, a fill input whose register sits beside the
rewired spares; between the base and revision B the same measure reads 8.7
and 3.4 ps (``fl_base_hi[11]``). This measure takes every entry of every
table, so it is not comparable with the release 1.1 figures above.

Scan
----

The block has full scan in 16 chains, from ``scan_in[i]`` to
``scan_out[i]``, shifted at 100 MHz with ``scan_en`` high. ``scan_en``
must be held low in the functional mode. The chains are stitched by
location after placement, and once the clock tree is built each chain is
put in clock-leaf order with the same flops. The kit's scan flops have only
a QN output, so each flop inverts the shifted data, and a chain's output is
the input inverted once per flop in the chain. The pattern generator
therefore needs each chain's length and order. The lengths come from the
scan-stitch stage of ``make place`` for the base and from the ECO
(build/eco/final/scan_chains.txt) for revision B, and the order is the one
in the final netlist, which ``make scan-shift`` traces. At 192 entries the
base's chains hold 669 or 670 flops, the 47 spare flops among them, and the
thirteen chains of 669 invert, while the three of 670 (5, 10 and 15) do
not. Revision B puts each port's ``check_db`` into the chain of that port's
``check_above_4g``, so chains 5, 6, 8, 9 and 10 are one flop longer and
chain 7 two (671, 670, 671, 670, 670 and 671 flops), and chains 0 to 5, 7
and 10 to 14 invert. Revision B1 changes no chain.

Spare cells
-----------

The base carries 47 groups of spare cells for fixes that must be made in
the metal and via layers alone. Every group holds the same 27 cells:
three INVx1, a BUFx2, two each of NAND2x1, NOR2x1, NAND3x1 and NOR3x1, one
each of AOI21x1, AOI22x1, OAI21x1, OAI22x1, AO21x1, AO32x1, AND2x2, OR2x2,
XOR2x1 and XNOR2x1, two AO22x1, an SDFHx1, a TIELOx1 and a TIEHIx1. The
gates of the port groups are SLVT, all others RVT.

================  ======  =====================================================
region            groups  where
================  ======  =====================================================
``port0`` to      2 each  at the port's ``result_limit`` register, beside its
``port6``                 pool macros
``fill0``,        1 each  at the fill lane's result and write registers
``fill1``
``entry_state``   22      over the entry state, every register within 25 um
``free_list``     7       over the free list, every register within 15 um
``rename``        1       every rename register within 48 um
``config``        1       every configuration register within 34 um
================  ======  =====================================================

Instances are named ``spare_<region>_<group>_<kind>_<n>`` (for example
``spare_port3_1_nand3_0``), and the group's flop and ties are
``..._flop``, ``..._tie_low`` and ``..._tie_high``. A query on the prefix
``spare_`` finds them all. Gate inputs sit on the net
``spare_<region>_<group>_low`` and gate outputs are open. The flop's D sits
on ``spare_<region>_<group>_high``, its clock comes from a leaf of the
ungated registers (never from behind a clock gate), and it is in a scan
chain like any other flop. A gate is free while all
its inputs are on the low tie and its output is open, and a flop is free
while its D is on the high tie. The tie nets are marked do-not-touch, so a
script clears the mark before it moves a pin.

A metal-only change may move the pins of spare cells from their ties to
signals, give their outputs new nets, move loads of existing nets onto
those outputs, and route the changed nets again. It must not add, remove,
move, resize or rename a cell, change the filler, or touch the clock
tree, the grid or the pins. A taken flop gets its load enable from an AO22
and two inverters (D = enable ? data : Q). Revision B1 is made this
way (flow/eco_revision_b1.tcl, with the shared steps in
flow/spare_eco.tcl).

Rules for the sender
--------------------

The neighbours that drive the block must keep the rules in the interface
specification, section Rules for the sender. The rename stage, the ROB and
the fill engine each own some of them. The block's testbench asserts each
rule on the stimulus it sends, and the block gives no defined result when one is
broken.

Power
-----

The supply pins, VDD and VSS, are on M9. The block's grid is fed only
where the core's grid reaches those pins, at 45 feed points per net on the
M9 strap crossings nearest a 26 um grid. The static drop is analysed and
signed off with those feed points as the only sources, so the core's grid
must connect to the block at every feed point that the power-grid stage
lists. Connecting at more points only lowers the drop, while leaving one
out invalidates the analysis. ``make floorplan`` writes the coordinates to
build/flow/pdn/feed_points.csv.

The block is one sign-off level, and the limit of 3% static drop on each
rail (21 mV at TT, 0.7 V) applies to it by itself, from its own feed points
to the cell rails. We design the block to 2.4% (16.8 mV). Sign-off's
``ir`` check on the routed block, at the workload's 275 mW, reads 2.03% on
VDD and 2.28% on VSS, 16.0 mV at the worst point, in the base (run full6,
Harriero-SRN design plan, section Power grid), and 2.03% and 2.29% in
revision B.

These figures take the nominal supply at every feed point. The core's grid
above the block must deliver that supply at the feed points, so any drop
in the core's grid up to them is outside the block's 3% and is the core's
to budget.

The grid is sized for 73 mW in the 30 macros (2.5 mW per 128x64 and
1.5 mW per 64x64) and an estimated as much again in the logic. The
macros' power comes from the specification and their timing from a typical
view derated by 10%, so the power, the drop and the slack of paths through
the macros given here are estimates. Sign-off's
``power`` item reads 275.1 mW at TT on the workload, 246.7 mW of it in the
macros, in both revisions (run full6, runs/signoff_full6.rst).
