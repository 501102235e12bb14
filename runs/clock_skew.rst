Clock skew at the registers
===========================

The plan asks for at most 30 ps of skew at the flops. Sign-off read 53.4 ps on
the 17:35 build (``clock_skew_ns``, latency 266 ps at SS), while the tree
builder reports 12.7 ps for the tree it built. Both are right about different
things: the builder balances the tree up to its sinks and takes each clock gate
as one sink, while the timer sees the registers behind the gates, with the 5%
derates on the paths that the registers do not share.

We grouped the 10,660 registers of the main build by the clock gate in front of
them (the gate that a register's clock net reaches through buffers) and took
their late arrival at SS on the final layout, extracted, with both corners
loaded:

=======================================  =========  ==============  =========
branch                                   registers  group means     range
                                                    (ps)            (ps)
=======================================  =========  ==============  =========
ungated registers                        1,884      315.4           301 .. 325
``u_entry_state`` count gates, 12        3,264      309.8 .. 318.9  306 .. 323
``u_entry_state`` retire, squash gates   896        311.6, 311.7    310 .. 315
early gates, 12 (port gates of ports     1,213      301.5 .. 305.9  300 .. 307
0 to 3 and 5, fill input lane 1)
check gates of ports 4 and 6             398        330.8, 331.0    330 .. 333
fill write gate, lane 0                  132        339.4           338 .. 340
=======================================  =========  ==============  =========

All registers span 300.1 to 340.4 ps. Without the three late groups the span
would be about 25 ps, the ungated registers' own. The skew therefore comes from
a few gated branches that the builder balanced at their gate but not behind it.

At the tree stage, on placement estimates, the picture is a different one: there
the twelve count gates of the entry state are the earliest groups, up to 20 ps
before the ungated mean, and the port gates lie close to it. We tried the fix
that the tree stage already uses for the macros: after the tree is built, each
clock gate is fed from its own net or one higher up the ungated tree, with or
without a delay buffer, whichever brings its registers nearest the ungated mean.
On the estimates every group then landed within 2.2 ps of that mean (17 gates
got a buffer, 46 none). On the routed and extracted layout the span was 41.6 ps
(298.5 to 340.1), no better than before, and setup lost 7 ps (+45.3 against
+52.3). The estimates do not rank the branches as extraction does, so a balance
made on them does not hold. The change was left out of the flow.

A fix that would hold has to work on the routed clock nets: delay buffers in
front of the early port gates and an earlier feed for the two late check gates
and the fill's write gate, placed and routed as an ECO and judged on extracted
parasitics. Until then the skew stands as an open item. Port registers are
within 26.7 ps of the mean arrival (limit 47.6 ps), and the 30 macros within
-19.2 and +8.3 ps of it.

Follow-up: the clock ECO on the routed layout
---------------------------------------------

The fix on the routed clock nets was then built as the stage ``clock_eco``
(runs/clock_eco.rst). On the layout of the landed flow, where the grid change
had moved the spread to 50.2 ps by this measure, it brings the registers'
arrivals to 23.8 ps at the cost of 1,234 hold buffers.
