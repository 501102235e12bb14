Harriero-SRN interface specification
====================================

Harriero-SRN renames the six segment registers of two hardware threads. A
segment load allocates a pool entry, the fill writes the unpacked descriptor
into every pool copy, and seven translation ports turn offsets into linear
addresses from their own copy of the pool. This document gives everything
that is seen at the ports and in the configuration registers, to the cycle.
The plan of the block is in the Harriero-SRN design plan.

Conventions
-----------

Every input is sampled at the rising edge of ``clk`` that ends the cycle in
which it is at the pins. We number cycles by that pin cycle: a request "at
the pins in cycle c" is captured by the edge at the end of c, and an output
"in cycle c+2" is driven by a register that was loaded at the end of c+1.

``EW`` is the width of an entry index, ``$clog2(ENTRIES)``: 7 for 96 to
128 entries, 8 from 130 to 256 (the default of 192 among them) and 9 above
256. Lane ``i`` of a lane-wide bus holds
bits ``[W*i+W-1 : W*i]`` where ``W`` is the field width. Port ``p`` of the
translation buses and lane ``b`` of the fill buses follow the same rule.

Segments are numbered as in the x86 instruction encoding.

=====  =======
code   segment
=====  =======
0      ES
1      CS
2      SS
3      DS
4      FS
5      GS
=====  =======

Codes 6 and 7 are never sent.

Every output is driven straight from a register. Where an output group is
qualified by a valid bit, every other bit of the group is 0 in cycles where
that valid bit is 0, and lane fields that a lane does not use are 0.

Ports
-----

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

=============  ====  =====  ========================================================
port           dir   width  meaning
=============  ====  =====  ========================================================
``clk``        in    1      the only clock: 952 ps in functional mode, 10 ns in shift
``rst_n``      in    1      synchronous reset, active low
``scan_en``    in    1      scan shift enable; 0 in functional mode
``scan_in``    in    16     scan chain inputs
``scan_out``   out   16     scan chain outputs; driven low in the RTL, the chains are
                            stitched after placement
=============  ====  =====  ========================================================

Rename channel (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ====  ========  =====================================================
port               dir   width     meaning
=================  ====  ========  =====================================================
``rn_valid``       in    1         a group or a configuration packet is offered
``rn_thread``      in    1         its thread
``rn_cfg``         in    1         the transfer is a configuration packet, not a group
``rn_use_valid``   in    8         lane i looks up a segment
``rn_use_seg``     in    8 x 3     the segment that lane i looks up
``rn_load_valid``  in    8         lane i loads a segment (at most two lanes a group)
``rn_load_seg``    in    8 x 3     the segment that lane i loads
``rn_ckpt_valid``  in    1         the group takes a checkpoint
``rn_ckpt_id``     in    6         the checkpoint's number, per thread
``rn_ckpt_lane``   in    3         the lane after which the checkpoint holds the map
``rn_cfg_write``   in    1         packet: 1 writes a register, 0 reads one
``rn_cfg_addr``    in    3         packet: register number
``rn_cfg_wdata``   in    6         packet: write data
``rn_alloc_wait``  in    2         the rename stage holds a group of thread t that it
                                   could not send (marks thread t)
``rn_ready``       out   2         thread t may send a group without segment loads, or a
                                   packet
``rn_alloc_ok``    out   2         thread t may send a group with up to two segment loads
``rn_res_valid``   out   1         a group's result
``rn_res_thread``  out   1         its thread
``rn_res_entry``   out   8 x EW    lane i's looked-up entry
``rn_res_ready``   out   8         lane i's entry holds a filled descriptor
``rn_res_flat``    out   8         the flat-mode bit of lane i's segment
``rn_res_new``     out   8 x EW    loading lane i's new entry
``rn_res_prev``    out   8 x EW    the entry that loading lane i's load replaced
``rn_cfg_rvalid``  out   1         a read packet's result
``rn_cfg_rdata``   out   32        the register's value
=================  ====  ========  =====================================================

Translation ports (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ports 0 to 3 serve loads and ports 4 to 6 serve stores.

=================  ====  ========  =====================================================
port               dir   width     meaning
=================  ====  ========  =====================================================
``tp_valid``       in    7         port p has a request
``tp_seg``         in    7 x 3     its segment
``tp_entry``       in    7 x EW    the entry that rename returned for the op
``tp_flat``        in    7         the flat-mode bit that rename returned for the op
``tp_mode64``      in    7         the op runs in 64-bit mode
``tp_offset``      in    7 x 64    effective offset, cut to the address size except in
                                   64-bit mode with ``tp_flat`` clear, which uses all 64
                                   bits (section Translation)
``tp_size``        in    7 x 2     access size: 0 = 1, 1 = 2, 2 = 4, 3 = 8 bytes
``tp_asize``       in    7 x 2     address size: 0 = 16, 1 = 32, 2 = 64 bits (3 is
                                   never sent)
``tp_ready``       out   1         the ports accept requests
``tp_res_valid``   out   7         port p's result
``tp_linear``      out   7 x 64    linear address
``tp_fault``       out   7 x 2     0 = none, 1 = #GP(0), 2 = #SS(0)
=================  ====  ========  =====================================================

The request carries no thread, because the entry alone names the
descriptor.

Fill (south edge, middle of the port region)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane b carries only entries whose index has bit 0 equal to b.

=================  ====  ========  =====================================================
port               dir   width     meaning
=================  ====  ========  =====================================================
``fl_valid``       in    2         lane b carries a fill or a cancel
``fl_cancel``      in    2         lane b cancels its entry instead of filling it
``fl_entry``       in    2 x EW    the entry
``fl_desc``        in    2 x 64    the 8-byte descriptor as read from the table
``fl_selector``    in    2 x 16    the selector
``fl_seg``         in    2 x 3     the segment being loaded
``fl_cpl``         in    2 x 2     current privilege level
``fl_mode``        in    2 x 3     0 real, 1 virtual-8086, 2 protected (legacy),
                                   3 compatibility, 4 64-bit (5 to 7 never sent)
``fl_base_hi``     in    2 x 32    bits 63:32 of the base, for FS and GS in 64-bit mode
``fl_task``        in    2         the load is made by a task switch or by the stack
                                   switch of an inter-privilege transfer
``fl_ready``       out   1         the fill accepts lanes
``fl_res_valid``   out   2         lane b's check result (fills only, not cancels)
``fl_res_entry``   out   2 x EW    its entry
``fl_res_fault``   out   2 x 3     0 none, 1 #GP, 2 #NP, 3 #SS, 4 #TS
``fl_res_error``   out   2 x 16    the error code pushed with the fault
=================  ====  ========  =====================================================

Retire (west edge)
~~~~~~~~~~~~~~~~~~

Lanes are in program order, lane 0 oldest, and valid lanes need not be
contiguous. All lanes of one cycle belong to ``rt_thread``.

=================  ====  ========  =====================================================
port               dir   width     meaning
=================  ====  ========  =====================================================
``rt_thread``      in    1         thread of every lane this cycle
``rt_use_valid``   in    8         lane i releases one use
``rt_use_entry``   in    8 x EW    the entry whose count is lowered
``rt_load_valid``  in    8         lane i retires a segment load
``rt_load_seg``    in    8 x 3     its segment
``rt_load_entry``  in    8 x EW    the load's own entry, written to the committed map
``rt_load_prev``   in    8 x EW    the entry that the load replaced, now released
``rt_ready``       out   1         retire lanes are accepted
=================  ====  ========  =====================================================

Squash and restore (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ====  ========  =================================================
port                   dir   width     meaning
=====================  ====  ========  =================================================
``sq_use_valid``       in    8         lane i releases one use of a squashed op
``sq_use_entry``       in    8 x EW    the entry whose count is lowered
``sq_load_valid``      in    8         lane i squashes a segment load
``sq_load_entry``      in    8 x EW    that load's own new entry, now released
``sq_restore``         in    1         restore a thread's speculative map
``sq_restore_thread``  in    1         the thread
``sq_restore_src``     in    1         0 from a checkpoint, 1 from the committed map
``sq_restore_ckpt``    in    6         the checkpoint number (source 0)
``sq_ready``           out   1         squash lanes and restores are accepted
=====================  ====  ========  =================================================

Reset and ready outputs
-----------------------

``rst_n`` is synchronous and must be low for at least four cycles. It is
registered at the pin and again in each region, so when ``rst_n`` is low at
the pins in cycles a to b (b at least a+3):

* the block's state takes its reset value at the edge that ends cycle a+2;
* every ready output (``rn_ready``, ``rn_alloc_ok``, ``tp_ready``,
  ``fl_ready``, ``rt_ready``, ``sq_ready``) is low in cycles a+2 to b+3;
* ``rn_ready``, ``tp_ready``, ``fl_ready``, ``rt_ready`` and ``sq_ready``
  are high from cycle b+4, and ``rn_alloc_ok`` from b+6 at the latest;
* ``rn_alloc_wait`` is ignored up to cycle b+2;
* every valid output is low from cycle a+3 until the first result of a
  transfer accepted after the reset.

Transfers offered in cycles a and a+1 may or may not take effect before the
reset erases them. There is one clock domain, so the whole block resets
together.

After reset, thread t's segment s maps to entry ``6*t + s`` in both the
speculative and the committed map. Entries 0 to 11 are allocated, filled and
not ready, with a count of zero and not released, and entries 6t to 6t+5
belong to thread t. Every other entry is free.
The reserves are 4, the flat-mode bits 0 and the status counters 0. The pool
and checkpoint memories are not reset, and the reset microcode loads every
segment before its first use.

``rt_ready``, ``sq_ready``, ``tp_ready`` and ``fl_ready`` are low only
because of reset. ``rn_ready[t]`` is also low in the two cycles after a
restore of thread t (see Restore).

Rename channel
--------------

Groups
~~~~~~

A group is accepted when ``rn_valid`` is high, ``rn_cfg`` is low and either
the group loads no segment and ``rn_ready[rn_thread]`` is high, or it loads
one or two segments and ``rn_alloc_ok[rn_thread]`` is high. Any other
group is ignored and gives no result. ``rn_alloc_ok[t]`` is never high while
``rn_ready[t]`` is low.

For a group accepted in cycle c the result is on the ``rn_res_`` outputs in
cycle c+2, with ``rn_res_valid`` high. Groups are answered in order, one a
cycle.

Lane i's lookup sees the map before lane i's own load and after every load
of lanes 0 to i-1 of the same group. ``rn_res_entry[i]`` is the entry that
segment ``rn_use_seg[i]`` maps to at that point, ``rn_res_flat[i]`` is
thread t's flat-mode bit for that segment when the group is looked up, and
``rn_res_ready[i]`` is 1 when that entry's descriptor has been filled (see
Fill). An entry loaded earlier in the same group always reads not ready.

For a loading lane, ``rn_res_new[i]`` is the newly allocated entry and
``rn_res_prev[i]`` the entry that the segment mapped to before the load
(which may be the new entry of an earlier lane of the group). The two new
entries of a group are distinct and were free.

Each looked-up use raises the count of the entry it returns by one. A load
does not raise the count of its new entry. Lane fields for lanes that
neither look up nor load are 0.

Allocation and bank choice
~~~~~~~~~~~~~~~~~~~~~~~~~~

Bank b holds the entries whose index has bit 0 equal to b. A group with two
loads receives one entry from each bank whenever both banks offer a free
entry. The free list takes up to three cycles to offer an entry that has
become free, so within that window a pair may come from one bank. A group
with one load takes the bank that an internal toggle picks, or the other
bank when the picked one has nothing to offer. Which free entry is chosen
within a bank is not specified.

Reserve and forward progress
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each thread has a reserve R (register RESERVE, 4 bits, reset 4); its
effective value is the larger of R and 2. ``rn_alloc_wait[t]`` high at the
pins in cycle w marks thread t in cycle w+1, and ``rn_alloc_ok`` reflects
the mark from cycle w+2 on. While the other thread u is marked,
``rn_alloc_ok[t]`` is high only when at least 2 + max(R[u], 2) entries are
free. Otherwise ``rn_alloc_ok[t]`` is high when at least 2 entries are free.
The free count here counts entries not yet handed to an accepted group.

``rn_alloc_ok`` is conservative. It is registered and looks one group
ahead. It also keeps two entries for a group that may be accepted in the
cycle before: while either bit of ``rn_alloc_ok`` is high in cycle c,
``rn_alloc_ok[t]`` in cycle c+1 needs two entries more than the figures
above, whether or not a group is sent. So with 2 or 3 entries free and
nothing sent it is high every other cycle, and while the other thread's bit
stays high ``rn_alloc_ok[t]`` waits for two entries more. With that margin
counted, it is low for at most four cycles after enough entries have become
free. When it is high, the group is always accepted and always receives two
distinct entries.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet is accepted when ``rn_valid``, ``rn_cfg`` and
``rn_ready[rn_thread]`` are high. It takes the channel for that cycle
instead of a group and is ordered with the groups around it: a write
accepted in cycle c is seen by every group accepted from c+1 on and by none
before, and ``rn_alloc_ok`` follows a RESERVE write accepted in cycle c
from cycle c+3. A read accepted in cycle c returns ``rn_cfg_rvalid`` high
and the value on ``rn_cfg_rdata`` in cycle c+2. A write gives no result.
Per-thread registers are those of ``rn_thread``. Bits above a register's
width read 0.

=====  ============  ======  =====  ================================================
addr   name          access  width  meaning
=====  ============  ======  =====  ================================================
0      RESERVE       rw      4      the thread's reserve R; reset 4
1      FLAT          rw      6      the thread's flat-mode bits, bit s for segment s;
                                    reset 0
2      FREE          ro      EW+1   free entries, both threads
3      ALLOCS        ro      32     entries allocated to the thread, wrapping
4      WAITS         ro      32     cycles in which the thread was marked, wrapping
5      FILL_FAULTS   ro      32     fills that reported a fault, both lanes, wrapping
6      RESTORES      ro      32     restores of the thread, wrapping
7      HELD          ro      EW+1   allocated entries that belong to the thread
=====  ============  ======  =====  ================================================

Writes to read-only registers are ignored. A status read in cycle c returns
the counter as it stood at the end of cycle c+1. It counts the groups,
restores and ``rn_alloc_wait`` cycles at the pins up to cycle c, and the
faults reported on ``fl_res_fault`` up to cycle c+1. FREE and HELD lag the
retire and squash pins by up to three cycles, so a test reads them only
after the traffic has drained.

A packet that writes FLAT is sent only when no older micro-op of the thread
can still cause a squash. A checkpoint holds only entry indices, and the
committed map holds no flat-mode bits, so a wrong-path write could not be
undone.

Fill
----

A lane is accepted when ``fl_valid[b]`` and ``fl_ready`` are high. A fill
accepted in cycle f gives its check result on ``fl_res_`` lane b in cycle
f+2. In the same cycle f+2, lookups of groups accepted from cycle f+1 on
read the entry as ready. A translation may name the entry from cycle f+3
on. A group accepted in cycle f or earlier reads the entry as not ready, and
its result (cycle f+2 or earlier) comes no later than the fill's result, so
a scheduler that treats ``fl_res_valid`` as a wake-up misses none.

A cancel (``fl_cancel[b]`` high) marks the entry as filled for freeing but
leaves it not ready, and gives no result.

Descriptor fields are those of the architecture: limit 15:0 in bits 15:0,
base 23:0 in bits 39:16, type in 43:40, S in 44, DPL in 46:45, P in 47,
limit 19:16 in 51:48, AVL in 52, L in 53, D/B in 54, G in 55 and base
31:24 in 63:56. With G set the limit is scaled to ``{limit, 12'hFFF}``.

Real and virtual-8086 mode
~~~~~~~~~~~~~~~~~~~~~~~~~~

No descriptor is read and nothing is checked. The entry gets base
``selector * 16``, limit ``0xFFFF``, type 3 (read/write data, accessed), S
and P set, DPL 0 (real) or 3 (virtual-8086), and D/B, G and L clear. A
selector of 0 is legal.

Protected, compatibility and 64-bit mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let RPL be the selector's bits 1:0, CPL be ``fl_cpl``, and a null selector
be one with bits 15:2 equal to 0. The error code of a fault is the selector
with bits 1:0 cleared, except where the table gives 0.

The checks below are applied in order, and the first that fails gives the
result. A null selector that passes its row ends the checks. A check
written as #GP gives #TS instead when ``fl_task`` is set.

==================  =========================================================  ===========
segment             failing condition                                          result
==================  =========================================================  ===========
CS, null            always                                                     #GP(0)
SS, null            unless 64-bit mode, CPL below 3 and RPL equal to CPL       #GP(0)
DS ES FS GS, null   never: the entry is marked unusable                        none
any, not null       S = 0 (system descriptor)                                  #GP(sel)
SS                  not writable data, or RPL != CPL, or DPL != CPL            #GP(sel)
DS ES FS GS         execute-only code, or (data or non-conforming code) with   #GP(sel)
                    DPL < CPL or DPL < RPL
CS                  not code, or conforming with DPL > CPL, or non-conforming  #GP(sel)
                    with DPL != CPL or RPL > CPL
SS                  P = 0                                                      #SS(sel)
CS DS ES FS GS      P = 0                                                      #NP(sel)
==================  =========================================================  ===========

The table is that of the base and revision B. Revision B1 adds one CS row,
given in the section Reserved code segment in IA-32e mode below.

A null SS accepted in 64-bit mode is usable, since 64-bit mode checks
nothing at translation. For FS and GS in 64-bit mode the base is
``{fl_base_hi, base[31:0]}``. Every other base has bits 63:32 clear.

A fill that faults still writes the entry, marked unusable, and sets it
ready. The entry then holds the fields unpacked from ``fl_desc`` as given,
and so does the entry of a null DS, ES, FS or GS. The ROB flushes at the faulting load, so only squashed ops can name
the entry, and their translations report a fault.

Reserved code segment in IA-32e mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In compatibility and 64-bit mode a code descriptor with both L and D/B set
is reserved, and a far transfer or return that loads it into CS raises
#GP with the selector as error code (Intel 64 and IA-32 Architectures
Software Developer's Manual, Volume 3A, section 5.2.1, Code-Segment
Descriptor in 64-bit Mode, and Volume 2, the operation of far JMP and
CALL). The base and revision B accept such a descriptor. Revision B1 adds
the row below to the CS protection checks, after the null and S = 0 rows
and before the P = 0 rows.

========  ==================================================  ===========  ===========
segment   failing condition                                   base and B   B1
========  ==================================================  ===========  ===========
CS        ``fl_mode`` 3 or 4, L = 1 and D/B = 1               (no row)     #GP(sel)
========  ==================================================  ===========  ===========

A not-present CS with L and D/B set therefore gives #GP(sel) instead of
#NP(sel), and a null CS still gives #GP(0). The entry is written unusable,
as for any fill that faults, so a translation with ``tp_flat`` and
``tp_mode64`` clear that names it faults, while a flat or 64-bit
translation checks nothing, as before. Nothing changes in modes 0 to 2,
for the other segments, or when only one of L and D/B is set. Like the
other rows written as #GP it gives #TS when ``fl_task`` is set, but a CS
load in modes 3 and 4 never comes with ``fl_task``, since IA-32e mode has
no hardware task switch.

The row covers direct far transfers and returns only. A target reached
through a call gate or an interrupt gate must have L = 1 and D/B = 0 in
IA-32e mode, but no fill input marks such a load, so that check stays
with microcode.

The examples below load readable, non-conforming code (type ``0xB``) with
base ``0x0040_0000``, limit ``0xF_FFFF``, G set and DPL 0, at CPL 0 with
``fl_task`` clear. The testbench runs each of them on both fill lanes.

=============  =======  ==========  ===  ===  ===  ===================  ===================
``fl_mode``    segment  selector    L    D/B  P    base and B           B1
=============  =======  ==========  ===  ===  ===  ===================  ===================
4 (64-bit)     CS       ``0x00A8``  1    1    1    none                 #GP(``0x00A8``)
3 (compat.)    CS       ``0x00A8``  1    1    1    none                 #GP(``0x00A8``)
4 (64-bit)     CS       ``0x00B0``  1    0    1    none                 none
4 (64-bit)     CS       ``0x00B0``  0    1    1    none                 none
3 (compat.)    CS       ``0x00B0``  1    0    1    none                 none
3 (compat.)    CS       ``0x00B0``  0    1    1    none                 none
2 (protected)  CS       ``0x00B8``  1    1    1    none                 none
4 (64-bit)     CS       ``0x00C0``  1    1    0    #NP(``0x00C0``)      #GP(``0x00C0``)
4 (64-bit)     DS       ``0x00C8``  1    1    1    none                 none
4 (64-bit)     CS       ``0x0000``  1    1    1    #GP(0)               #GP(0)
=============  =======  ==========  ===  ===  ===  ===================  ===================

After the faulting mode 3 fill of the second row, translations of the
entry with offset ``0x1000`` and access size 1 give the results below. In
every case the linear address is the same in all revisions.

=====  ===========  ==============  =====  ===================  ==========  ======
port   ``tp_flat``  ``tp_mode64``   asize  linear               base and B  B1
=====  ===========  ==============  =====  ===================  ==========  ======
load   0            0               32     ``0x0040_1000``      none        #GP(0)
load   0            1               64     ``0x1000``           none        none
load   1            0               32     ``0x1000``           none        none
store  0            1               64     ``0x1000``           none        none
store  1            0               32     ``0x1000``           none        none
=====  ===========  ==============  =====  ===================  ==========  ======

Translation
-----------

A request accepted at port p in cycle t (``tp_valid[p]`` and ``tp_ready``
high) gives its result on port p in cycle t+5 exactly. Requests are never
stalled and every cycle can carry one per port.

The effective offset ``eff`` is ``tp_offset`` cut to the address size (16,
32 or 64 bits), so the bits above the address size may hold anything. The
access size in bytes is ``size``. The entry supplies base, scaled limit,
type, D/B and the unusable mark.

* Flat (``tp_flat`` set): the linear address is ``eff``, with no checks.
  The flat-mode bit wins over 64-bit mode.
* 64-bit mode (``tp_mode64`` set, flat clear): the linear address is
  ``base + tp_offset`` modulo 2^64 for FS and GS, and ``tp_offset`` for ES,
  CS, SS and DS, whose bases the architecture ignores in 64-bit mode. There
  is no limit, attribute or wrap step and no fault.
* Otherwise: the linear address is ``base[31:0] + eff`` modulo 2^32,
  zero-extended. The request faults when

  - the entry is unusable;
  - port p is a load port and the segment is execute-only code, or port p
    is a store port and the segment is code or read-only data;
  - expand-up (code, or data with type bit 2 clear): ``eff + size - 1`` is
    above the limit;
  - expand-down (data with type bit 2 set): ``eff`` is at or below the
    limit, or ``eff + size - 1`` is above the upper bound given below.

  The sums are computed without wrapping. The fault is #SS(0) for SS and
  #GP(0) for every other segment. The linear address is driven even when the
  request faults.

Expand-down upper bound
~~~~~~~~~~~~~~~~~~~~~~~

The upper bound of an expand-down segment depends on the revision. The base
takes 4 GiB whatever the D/B bit and leaves the 64 KiB case to a microcode
assist. Revision B, the next stepping, takes 64 KiB when D/B is clear, and
revision B1 keeps that bound.

========  =================  =================
revision  D/B clear          D/B set
========  =================  =================
base      ``0xFFFF_FFFF``    ``0xFFFF_FFFF``
B         ``0xFFFF``         ``0xFFFF_FFFF``
========  =================  =================

The examples below use 32-bit addresses, and 64-bit addresses in 64-bit
mode. The expand-down segments have limit ``0xFFF``, so the lower bound
passes. The expand-up data and the code (conforming and readable) have limit
``0xF_FFFF``. The linear address is the same in both revisions.

========================  ===  ===============  =====  =============  ==========
segment                   D/B  offset           bytes  base revision  revision B
========================  ===  ===============  =====  =============  ==========
expand-down data          0    ``0xFFFF``       1      none           none
expand-down data          0    ``0xFFFF``       2      none           #GP(0)
expand-down data          0    ``0x1_0000``     1      none           #GP(0)
expand-down data          0    ``0xFFFE``       4      none           #GP(0)
expand-down data          0    ``0xFFFC``       4      none           none
expand-down stack (SS)    0    ``0xFFFE``       4      none           #SS(0)
expand-down data          1    ``0xFFFF``       2      none           none
expand-down data          1    ``0x1_0000``     1      none           none
expand-down data          1    ``0xFFFE``       4      none           none
expand-down data          1    ``0xFFFF_FFFE``  4      #GP(0)         #GP(0)
expand-up data            0    ``0x1_0000``     1      none           none
expand-up data            0    ``0xFFFE``       4      none           none
code, load port           0    ``0x1_0000``     1      none           none
code, load port           0    ``0xFFFE``       4      none           none
expand-down, 64-bit mode  0    ``0x1_0000``     1      none           none
expand-down, 64-bit mode  0    ``0xFFFE``       4      none           none
========================  ===  ===============  =====  =============  ==========

With 16-bit addresses the end offset is still computed without wrapping, so
a 2-byte access at ``0xFFFF`` ends at ``0x1_0000`` and faults in revision B
when D/B is clear.

Retire
------

Retire lanes accepted in cycle s lower the counts of ``rt_use_entry`` by
one each, release ``rt_load_prev`` of each retiring load, and write each
load's ``rt_load_entry`` into ``rt_thread``'s committed map for
``rt_load_seg``. Where two lanes retire loads of one segment, the higher
lane's entry stays. Two lanes may name the same entry, and each lowers its
count.

Squash and restore
------------------

Squash lanes, like retire lanes, need not be contiguous. Squash lanes
accepted in cycle s lower the counts of ``sq_use_entry`` and
release ``sq_load_entry`` (a squashed load's own new entry). They are
independent of the retire lanes in the same cycle, and a retire and a squash
lane may name the same entry.

An entry frees once it is released, its count is zero and its fill or
cancel has arrived. Waiting for the fill means that a late fill never lands
in a reallocated entry.

Squash lanes may come before the restore of their thread, since rule 1
orders them only after the group. A squashed load's entry can then free
while the speculative map still names it, and a group renamed before the
restore can look it up, even after the entry is allocated again. Such a
lookup's count stays with the entry into its next allocation until that
lookup's own squash lane lowers it, and its ``rn_res_ready`` is free.

Restore
~~~~~~~

``sq_restore`` accepted in cycle r replaces the speculative map of
``sq_restore_thread``:

* from checkpoint ``sq_restore_ckpt`` of that thread (source 0), which must
  have been taken by a group accepted in cycle r-3 or earlier; or
* from the committed map (source 1), as it stands after every retirement
  accepted up to and including cycle r, and none later.

The restored map is written at the edge that ends cycle r+2, after any map
update of groups accepted up to cycle r. ``rn_ready`` of that thread is low
in cycles r+1 and r+2, and groups accepted from r+3 on see the restored map.

A group of the same thread accepted in cycle r is renamed, counted and
answered as usual. Only its map update is overwritten, so the ROB names its
uses and loads in squash lanes later, like those of any other squashed
group. A checkpoint that such a group takes is written.

Where requests meet
-------------------

=====================================================  ======================================================
case                                                   outcome
=====================================================  ======================================================
fill of entry e in cycle f, lookup of e by a group     the group reads not ready; its result (f+2 at the
accepted in f                                          latest) comes with or before the fill's result
fill of e in f, group accepted in f+1                  the group reads ready
fill of e in f, translation of e                       allowed from cycle f+3 on; earlier is a rule breach
restore of thread t in r, group of t accepted in r     the group is answered and counted; the restore wins
                                                       the map
restore of t in r, groups of t offered in r+1, r+2     ignored, ``rn_ready[t]`` is low
restore from checkpoint k in r, group of the same      the restore reads k as it was before that group
thread accepted in r that takes checkpoint k
committed restore in r, load of the same thread        the load's entry is in the restored map
retiring in r
retire and squash naming one entry in one cycle        both counts are lowered
two retire or squash lanes naming one entry            each lowers the count by one
an entry freeing and a group allocating in one cycle   the entry is offered up to three cycles later; the
                                                       order of allocation is free
configuration write in c, groups in c-1 and c+1        c-1 sees the old value, c+1 the new
two fills for one bank in a cycle                      cannot happen: lane b carries only bank b
=====================================================  ======================================================

Rules for the sender
--------------------

The unit relies on these rules, and the testbench asserts each one.

1. Every looked-up use and every segment load of an accepted group is named
   in exactly one retire or squash lane, in cycle c+3 or later for a group
   accepted in c.
2. Every allocated entry receives exactly one fill or cancel, in cycle c+2
   or later, on the lane of its bank.
3. A translation names an entry from cycle f+3 on, where f is the cycle of
   its fill, and only until the entry is freed.
4. Fewer than 512 micro-ops of both threads are in flight, so a 9-bit count
   never wraps.
5. A group loads at most two segments. Segment codes are 0 to 5, address
   sizes 0 to 2 and processor modes 0 to 4.
6. Fill lane b carries only entries whose index has bit 0 equal to b.
7. A checkpoint restore names a checkpoint of that thread taken by a group
   accepted in cycle r-3 or earlier.
8. A FLAT write for a thread is sent only when no older micro-op of that
   thread can still cause a squash.
9. A retire lane's ``rt_load_prev`` is the entry that rename returned as
   that load's ``rn_res_prev``.
