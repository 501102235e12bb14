Entry-state trial
=================

The count update of the entry state is the loop that the plan expected to be the
hardest in the block: a plain structure was estimated at about 1,050 ps against
922 ps. Before the rest of the RTL was written, we synthesized the entry state and
the rename map alone at SS and placed them, to see whether the planned structure
closes (raises taken from the six map registers and the two allocation
candidates, retire and squash pointers predecoded ahead of their input register,
count held in carry-save form).

Set-up
------

A trial top in the build area wires ``srn_rename`` to ``srn_entry_state`` at 256
entries. The neighbours that the trial leaves out (free list candidates, fill
marks, checkpoint read data, configuration bits) enter through registers, so every
path into the two units starts at a flop, as in the full design. The trial used
the block's functional constraints (952 ps, 30 ps setup uncertainty, 5% derates,
port budgets by prefix), the same synthesis script and library mix
(LVT, RVT, SLVT at SS) and the same placement steps as the full flow: scan flops
swapped in, timing-driven global placement at 0.60 density, electrical repair,
setup repair with a 20 ps margin, legalization. The clock is ideal. ``make trial``
repeats it once the trial top is in ``build/flow/trial/``.

Result
------

======================================  ===================
figure                                  value
======================================  ===================
synthesized cells                       64,474
registers                               8,431
synthesized area                        8,388 um2
outline at 56%                          181.5 x 82.5 um
placed instances (taps included)        71,304
worst setup slack, all endpoints        +61.0 ps
count registers timed                   4,352
worst count register slack              +61.0 ps
count registers under +100 ps           627
TNS                                     0
SLVT share, synthesis / placement       8.1% / 4.1%
======================================  ===================

Every count register meets timing. The ten worst endpoints of the whole trial are
all ``count_sum`` bits, so the loop still sets the pace of the west region. The
worst path runs from the rename map's load register through the raise-count
selection and three full-adder levels::

  Startpoint: u_rename.load_valid[0]$_DFF_P_
  Endpoint: u_entry_state.gen_entry[95].u_entry.count_sum[3]$_SDFF_PP0_
    45.9   45.9 ^ u_rename.load_valid[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
    ...
    47.3  492.1 v _110204_/Y (AO332x1_ASAP7_75t_L)
    53.0  545.0 v _110224_/Y (AO331x1_ASAP7_75t_L)
    41.8  586.9 ^ _114740_/CON (FAx1_ASAP7_75t_L)
    ...
    38.0  819.9 ^ _121582_/Y (AND2x2_ASAP7_75t_R)
   880.9 data required, 61.0 slack (MET)

The carry half of the count (``count_carry``) has over 560 ps to spare.

What it means for the floorplan
-------------------------------

The two units alone take 8,388 um2 of cells, where the plan counted about
5,840 um2 for the whole west region. At 56% the west region needs about
15,000 um2 of core, so it grows from about 165 um to about 200 um wide at the
block's height, or ENTRIES comes down. The full synthesis settles which.

Not checked
-----------

The trial drives the allocation candidates straight from registers. In the full
design they pass a small bank-choice mux of about four gate levels first, which
adds to the raise path; the 61 ps margin has to cover it. Clock skew, hold and
routed parasitics were not part of the trial.

Trial at the design size
------------------------

The trial top is now a flow input (``flow/trial_top.v``), so ``make trial``
works from a clean checkout. It follows the current ports of the two units
(the rename map now takes ``scan_en`` and passes ``raise_touched`` to the entry
state) and defaults to ENTRIES = 192. Synthesized and placed as before, it holds
54,849 instances on 6,473 um2 of cells in a 159.5 x 72.5 um outline, and the
worst count register has +72.8 ps. A second run into an empty build folder gave
the same figures.
