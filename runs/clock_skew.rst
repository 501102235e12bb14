Clock skew at the registers
===========================

The plan asks for at most 30 ps of skew at the flops. Sign-off read 53.4 ps on
the 17:35 build (``clock_skew_ns``, latency 266 ps at SS), while the tree
builder reports 12.7 ps for the tree it built. Both are right about different
things: the builder balances the tree up to its sinks, and it takes each clock
gate as one sink, while the timer sees the registers behind the gates.

We grouped the 10,660 registers of the current main build by the clock gate in
front of them and took their late arrival at SS after the tree stage (both
corners loaded, placement estimates, 5% derates). A register belongs to the
gate that its clock net reaches through buffers.

=======================================  =========  ==============  =========
branch                                   registers  mean (ps)       range
=======================================  =========  ==============  =========
``u_entry_state`` count gates, 12        3,264      246.0 .. 261.1  241 .. 264
``u_entry_state`` retire, squash gates   896        259.3, 264.4    258 .. 266
ungated registers                        1,884      266.0           257 .. 279
port gates (read, result, request, ...)  3,885      258.0 .. 288.4  256 .. 289
fill gates                               548        258.9 .. 285.9  253 .. 287
configuration counter gates              224        263.6 .. 277.2  263 .. 278
=======================================  =========  ==============  =========

All registers together span 241.2 to 289.1 ps, 48 ps. The earliest are the
count registers of group 5 of the entry state, the latest the check registers
of ports 4 and 6 (``u_check_gate``, 287 to 289 ps) and the fill's write lane 0.
So most of the skew lies between gated branches and the ungated tree, which
differ by up to 20 ps either way from its mean. The ungated registers alone
span 22 ps.

The skew is not cheap to remove in this round. Tightening ``-max_skew`` of the
tree builder changes nothing here, because the builder already meets 20 ps by
its own measure. The fix that fits the flow is the one the tree stage already
uses for the macros: after the tree is built, give each clock gate the feed
(its own net or one higher up the ungated tree) and, where it is early, a delay
buffer in front of its clock pin, so that its group lands at the ungated mean.
That would leave about the ungated span plus a few ps, near 30 ps. It also
helps setup, since the count registers, which capture the worst paths from the
rename map, are among the earliest.

Until then the skew stands as an open item. Port registers are within 26.7 ps
of the mean arrival (limit 47.6 ps), and the 30 macros within -19.2 and
+8.3 ps of it.
