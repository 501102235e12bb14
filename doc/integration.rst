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

===========  ===========================================================
view         contents
===========  ===========================================================
GDS          the routed block merged with the kit's cells and macros
LEF          abstract with outline, pins, supply pins and obstructions
Liberty      timing model of the ports at the sign-off corners
netlist      final Verilog netlist
SPEF         parasitics extracted from the routed block
SDC          constraints of the ``func`` and ``shift`` modes
===========  ===========================================================

``make views`` builds all of them. They land under build/ once the flow has
written them, at the paths that the ``views`` target gives. The base
revision and the revision with the late change are both delivered, each
with its views.

Pins
----

====================================  =======================================  =====
pins                                  edge                                     layer
====================================  =======================================  =====
``rn_`` (rename channel)              north, over the west region              M5
``clk``, ``rst_n``                    north, at the boundary of the west and   M5
                                      port regions
``tp_`` (translation ports)           south, each port under its slice     M5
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
block's insertion delay. The Liberty view's clock arcs include that delay,
and runs/ holds its measured value once the clock tree is built.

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
``make place``.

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
where the core's grid reaches those pins, and the static drop is analysed
and signed off with those feed points as the only sources. The core's grid
must therefore connect to the block at every feed point that the
power-grid stage lists. Connecting at more points only lowers the drop,
while leaving one out invalidates the analysis. The feed points lie about
26 um apart along the M9 straps (an estimate in the Harriero-SRN design
plan, section Power grid), and their
coordinates are in the report that ``make floorplan`` writes under
build/flow.

The specification limits static drop to 3% of the supply on each rail,
which is 21 mV at TT (0.7 V). The drops of the core's grid and of the block
add, so the 3% is shared out as follows.

=======================================================  =====  ==========
part                                                     share  at TT
=======================================================  =====  ==========
block, from its feed points to the cell rails            2.4%   16.8 mV
core grid, up to the block's feed points                 0.6%   4.2 mV
total                                                    3%     21 mV
=======================================================  =====  ==========

The block's share is its design target. The drop is measured by the
sign-off ``ir`` item on the routed block, at the power of the workload
run, and recorded in runs/. Should it exceed 2.4%, the core's share is
reduced by the difference.

The grid is sized for 73 mW in the 30 macros (2.5 mW per 128x64 and
1.5 mW per 64x64) and an estimated as much again in the logic. The
sign-off ``power`` item gives the measured figure (runs/).
