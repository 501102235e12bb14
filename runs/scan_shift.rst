Scan shift on the placed netlist
================================

Every flop of ``srn`` is a scan flop, and the flow stitches them into 16 chains
after global placement. This run shifts a pattern through every chain of the
placed netlist in a gate-level simulation and compares what comes out.

==================  =========  ==========================================
port                direction  use
==================  =========  ==========================================
``scan_en``         input      1 selects the scan input of every flop
``scan_in[15:0]``   input      first stage of chain i
``scan_out[15:0]``  output     last stage of chain i
``clk``             input      shift clock, also through the clock gates
==================  =========  ==========================================

How the check works
-------------------

``scripts/scan_shift`` reads the netlist and traces each chain from
``scan_in[i]`` through the scan inputs (``SI``) of the flops to
``scan_out[i]``. Buffers and inverters on a link are followed. A chain must end
at its own output, no link may fork, every scan flop must lie on exactly one
chain, and each chain must hold as many flops as the stitch report gives
(``build/flow/stitch/scan_chains.txt``).

The testbench (``tests/scan/scan_shift_tb.sv``) then needs only the length of a
chain and whether it inverts. The kit's scan flop has only a QN output, so each
stage inverts, and with scan enable high the library function reduces to
``QN = !SI``. Chain 3, for example, has 667 stages and inverts, so
``scan_out[3]`` after clock t must be the complement of ``scan_in[3]`` at
clock t - 667. Chain 0 has 666 stages, so its output is its input 666 clocks
earlier. The order of the flops does not enter.

Each chain is fed its own pseudo-random sequence (xorshift, seeded by the chain
number) for 923 clocks, the longest chain plus 256. Every output is compared
from the clock at which its chain holds only the pattern, which gives 256 or
257 bits for each chain. The flops start from random values, and all functional
inputs are left open.

The run takes the same netlist as the equivalence check (``EQ_NETLIST``) and
the slow Liberty files::

  make scan-shift

Cell models
-----------

The kit's Verilog models of its flops cannot be used under Verilator. In a test
of three scan flops in a row, a value passed through all three on one clock
edge, because the flops' tables are evaluated as the edge arrives rather than
as registers. The script therefore writes a model for every cell from its
Liberty function (``ff`` groups become edge-triggered registers). Only the
cells that Liberty gives no full function for come from elsewhere: the clock
gate and the tap cells from the kit's ``verilog/stdcell`` files, where they lie,
and the register-file macros from ``macros/``. Those files hold RVT cells only,
so a clock gate of another threshold, as the clock tree step resizes them, is a
wrapper around the RVT gate of the same size.

Result
------

The placed build at ENTRIES = 192 (79,552 instances) has 10,660 scan flops.

=========================  =========================================
figure                     value
=========================  =========================================
chains                     16, all passed
stages                     666 (12 chains) and 667 (chains 3, 7, 11
                           and 15)
inverting chains           the 4 chains of 667 stages
links through repeaters    113 (78 through one buffer, 35 through
                           two inverters)
bits compared per chain    256 or 257, 0 mismatched
trace                      13 s
simulator build            178 s (4 jobs, C++ at -O0)
shift                      under 1 s
whole run                  193 s
=========================  =========================================

The repair before detailed placement put buffers and inverter pairs on 103
scan inputs and 10 scan outputs. Every such link inverts an even number of
times, so each chain inverts as its flop count says. An earlier placement at
the same ENTRIES (10,648 flops, chains of 665 and 666 stages,
215 links through repeaters) passed in the same way.

A first detailed route of the same RTL (in a separate build area, with
``EQ_LAYOUT`` set to its database) passed too: 16 chains, no mismatch, in 205 s.
Its clock reaches the flops through the clock tree buffers and the resized clock
gates, so the shift also ran through the tree.

Seen to fail
------------

The script can write a damaged copy of the netlist and check it in place of the
real one (``make scan-shift SCAN_SHIFT_ARGS=--damage=swap``). Three kinds of
damage were tried on the earlier placement, each on the middle flop of chain 0:

* swap: its ``SI`` and that of the flop a third of the way along chain 1 are
  exchanged,
* cut: its ``SI`` is left open,
* enable: its ``SE`` is tied low.

Each damaged copy failed, and the target exited with status 1:

======  ===========================================  ===============================
damage  trace                                        simulation
======  ===========================================  ===============================
swap    chain 0 ends at ``scan_out[1]`` and chain 1  chain 0: 140 of 257 bits wrong,
        at ``scan_out[0]``, with 776 and 555 stages  chain 1: 136 of 256
        against 665 and 666
cut     stage 332 of chain 0 feeds nothing, and 333  chain 0: 121 of 257 bits wrong
        flops are on no chain
enable  no fault, the chain still traces             chain 0: 134 of 257 bits wrong
======  ===========================================  ===============================

The last case shows why the simulation is needed beside the trace. A flop that
captures its functional input in place of the scan input leaves the wiring of
the chain intact.

Not checked
-----------

The capture cycle (scan enable low between shifts), the timing of the shift
path (hold on the short links between neighbouring flops), and reset are not
part of this run.
