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

Views
-----

The Makefile builds the views that chip integration needs.

===========  ===========================================================  ================
view         contents                                                     target
===========  ===========================================================  ================
GDS          the routed block merged with the kit's cells and macros      ``make final``
DEF          the routed block with fill                                   ``make final``
LEF          abstract with outline, pins, supply pins and obstructions    ``make views``
Liberty      timing model of the ports at the sign-off corners            ``make views``
netlist      final Verilog netlist                                        ``make views``
SPEF         parasitics extracted from the routed block                   ``make views``
SDC          constraints of the ``func`` and ``shift`` modes              in constraints/
===========  ===========================================================  ================

``make final`` writes build/flow/final/srn.gds and srn.def, and ``make
views`` writes the rest under build/, at the paths that the target gives.
The base revision and the revision with the late change are both
delivered, each with its views.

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
block's insertion delay. The clock-tree stage reports that delay, and the
Liberty view's clock arcs include it.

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

Scan
----

The block has full scan in 16 chains, from ``scan_in[i]`` to
``scan_out[i]``, shifted at 100 MHz with ``scan_en`` high. ``scan_en``
must be held low in the functional mode. The chains are stitched by
location after placement. The kit's scan flops have only a QN output, so
each flop inverts the shifted data, and a chain's output is the input
inverted once per flop in the chain. The pattern generator therefore needs
each chain's length and order, which come from the scan-stitch stage of
``make place``. At 192 entries the chains hold 666 or 667 flops, and the
four chains of 667 invert.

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
VDD and 2.28% on VSS, 16.0 mV at the worst point in run full5 (Harriero-SRN design plan,
section Power grid).

These figures take the nominal supply at every feed point. The core's grid
above the block must deliver that supply at the feed points, so any drop
in the core's grid up to them is outside the block's 3% and is the core's
to budget.

The grid is sized for 73 mW in the 30 macros (2.5 mW per 128x64 and
1.5 mW per 64x64) and an estimated as much again in the logic. Sign-off's
``power`` item reads 275.1 mW at TT on the workload, 246.7 mW of it in the
macros (run full5, runs/signoff_full5.rst).
