Equivalence of the placed netlist
=================================

The placed, scan-stitched netlist of ``srn`` was proved equal to the RTL by
equivalence checking. It is the last netlist that the flow writes today, so it
holds everything that happened after synthesis: the scan flops swapped in after
the floorplan, the 16 chains stitched after global placement, and the buffers
and resized cells of the repair before detailed placement.

Set-up
------

The build had ENTRIES = 192: 79,552 placed instances, 10,660 scan flops, 63
clock gates and 30 macros. ``make equivalence`` runs the check, and its commands and
job file are in ``tools/eq.mk``.

* The reference is written from the RTL with ``scan_out`` left out. The RTL
  ties that port low and the stitched netlist drives it from the chains, so it
  is not compared.
* The netlist is written from the router's database of the placement stage.
  The copy that is checked has ``scan_out`` turned into an internal wire and the
  tap cells dropped, since they have no pins and no Liberty model.
* ``scan_en`` is held at 0, so the check covers the functional mode only. The
  shift mode is covered by the scan shift run (see "Scan shift on the placed
  netlist").
* ``clk`` is the only clock. Registers are not paired by name, and every
  power-up state of the netlist must behave as some state of the RTL.
* The RTL can read past the end of four vectors whose length is not a power of
  two (``thread_map``, ``thread_ready``, ``thread_flat`` and ``entry_ready``),
  and it gives x there. Such an x may take any value in the netlist.
* The macros are compared at their pins.
* The synthesis stages are given as hints. The wall budget is 1,800 s, on 4
  threads.

The netlist to check is a make variable, so the routed layout is checked the
same way once it exists::

  make equivalence EQ_LAYOUT=build/flow/route/srn.odb
  make equivalence EQ_NETLIST=path/to/netlist.v

Only a proof of equivalence passes. A difference, a run out of budget and a run
that gives no answer all fail the target.

Result
------

==============================  ===================
figure                          value
==============================  ===================
result                          equivalent
compare points                  5,341
outputs compared                776
macro pins compared             4,376
other sequential inputs         189
registers, RTL / netlist        10,725 / 10,723
wall time, 4 threads            47 s
peak memory                     2.0 GB
==============================  ===================

The RTL holds two registers more than the netlist. Registers are not paired
one to one, so the proof needs no partner for them. In the failing runs below
they are named as registers that no output rests on. The report lines are kept
in ``tools/eq_excerpts.txt``.

Seen to fail
------------

In a copy of the netlist one two-input AND gate (instance ``_072564_``) was
made an OR gate, and the same target was run on it with ``EQ_NETLIST``. This
was done on an earlier placement of the same size (79,093 instances), which
itself was proved equivalent in 43 s. The check found the copy not equivalent
after 313 s and exited with status 1, which failed the make target. The first difference is at the read enable of a
pool macro, ``gen_port[1].u_port.u_base_bank1.gen_macro[0].gen_128.u_macro.ren_in``,
reached in 8 cycles from power-up.

=============================  ==============  ================
netlist                        result          wall time
=============================  ==============  ================
earlier placement              equivalent      43 s
the same, one AND as OR        not equivalent  313 s
the same, against newer RTL    not equivalent  468 s
current placement              equivalent      47 s
first detailed route           not equivalent  269 s
=============================  ==============  ================

The third run compared the earlier placement with RTL that had been changed
after it was synthesized, because make had been told to leave the placement as
it was. That failure is the expected one. The target on its own first brings
synthesis and placement up to date with the RTL.

First routed netlist
--------------------

A first detailed route of the same RTL was checked with
``EQ_LAYOUT=build/flow/droute/srn.odb`` (in a separate build area). It is not
equivalent. The check stopped after 269 s with status 1, at the read clock
``rclk`` of one pool macro, one cycle from power-up.

The clock tree step gives every macro a leaf buffer of its own, fed from the net
above the nearest register leaf. For
``gen_port[0].u_port.u_base_bank1.gen_macro[0].gen_128.u_macro`` the nearest
leaf lay in the tree of a gated clock, so the buffer
``clock_leaf_gen_port__0___u_port_u_base_bank1_gen_macro__0___gen_128_u_macro``
is fed from ``clknet_0__012640_``, the root of the clock that the count gate of
entry group 1 (``u_entry_state.gen_group[1].u_count_gate``) lets through. The
RTL clocks both ports of the macro from ``clk``. The macro would then read and
write only in cycles in which that count group is enabled. One macro of 30 was
affected in this route. The fix belongs in the clock tree script: a macro's
buffer must be fed only from nets that reach ``clk`` without passing a clock
gate. Until then the routed netlist does not pass.

Not checked
-----------

The scan mode, glitches on the gated clocks and timing are outside this check.
A routed netlist with the clock tree fix has not been checked yet.
