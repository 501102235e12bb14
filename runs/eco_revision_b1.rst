Revision B1 by a metal-only ECO (spare3, full9)
===============================================

Revision B1 adds the reserved code-segment check of IA-32e mode to the CS
protection row of the fill checks (interface specification, section
Reserved code segment in IA-32e mode). Its RTL and bench changes are
patches applied on top of revision B's (eco/revision_b1_rtl.patch,
eco/revision_b1_bench.patch), and ``make eco-b1`` runs
flow/eco_revision_b1.tcl on revision B's final database (revision B made
by the unchanged ECO script on the base with spares: 70 instances added,
none moved). The working build spare3 and the clean-checkout run full9 give
the same layouts; spare1, on the base whose spare flops still had clock
gates, gave the same spares and 37 rerouted nets.

For each lane the script found the fill's input registers by name, traced
the loads of the S register's output and moved the one load that reaches
the checks (an AO21 of the protection row) to the new S-fault net, while
the load that feeds ``pool_attr[36]`` and the scan input of the next flop
stayed. It took eight spares of the lane's own fill group. From
``eco_b1/final/eco.txt``::

  lane 0: 1 check loads of _003554_ moved to eco_b1_lane0_s_fault
  lane 1: 1 check loads of _003450_ moved to eco_b1_lane1_s_fault
  spares used: 16
  nets routed again: 36
  detailed route: 0 violations
  instances added 0, moved 0, resized 0, removed 0 (fill included)

==============  =====  ==========================================
kind            used   instances
==============  =====  ==========================================
XNOR2x1         2      ``spare_fill0_0_xnor2_0``, ``spare_fill1_0_xnor2_0``
XOR2x1          2      ``spare_fill<b>_0_xor2_0``
NAND2x1         4      ``spare_fill<b>_0_nand2_0`` and ``_1``
NOR3x1          2      ``spare_fill0_0_nor3_0``, ``spare_fill1_0_nor3_1``
NOR2x1          2      ``spare_fill<b>_0_nor2_1``
AOI21x1         2      ``spare_fill<b>_0_aoi21_0``
INVx1           2      ``spare_fill<b>_0_inv_2``
==============  =====  ==========================================

All 16 are RVT, from groups ``fill0_0`` and ``fill1_0``. Each fill group
keeps 15 of its 23 gates free, with its flop and its clock gate.

Routing and frozen check
------------------------

Sign-off's frozen check in run full9 passed all six kept items
(base_layers, ports, pins, pin_order, outline, clock_tree, 0 changes each)
with cells_added, cells_moved, cells_resized and cells_removed 0 and
``nets_rerouted`` 36, the nets that the script routed again.
``scripts/route_changes`` on revision B's and B1's DEF gives 16 nets added
and 20 changed, with wires or vias added or removed on M2 to M7 and V1 to
V6; nothing changed on M1. The goal cell_changes is 0 (at most 0).

Timing through the new logic
----------------------------

On the script's own extraction (``eco_b1/final/check_paths.txt``), worst
path through each lane's new nets:

=====  ==================  ===================================  =================  ===================================
lane   setup at SS         endpoint                             hold at FF         endpoint
=====  ==================  ===================================  =================  ===================================
0      +147.3 ps           ``pool_attr[44]`` (unusable)         +119.6 ps          ``result_fault[1]``
1      +279.9 ps           ``pool_attr[44]`` (unusable)         +84.5 ps           ``result_fault[1]``
=====  ==================  ===================================  =================  ===================================

The setup path starts at ``input_mode[1]`` and passes the XNOR2, NAND2,
NOR2, AOI21 and INV (205 ps) before the existing check logic. The hold
path starts at the S register and passes the AOI21 and the INV.

Checks
------

In run full9 (runs/signoff_full9.rst): SIGNOFF PASS on ``srn_b1`` (29
checks), the equivalence of the ECO's netlist with the patched RTL proved
in 45 s with the patched synthesis's stage names as hints, and the scan
shift through all 16 chains (669 to 672 stages, as in revision B) passed,
with the macro and grid check against the base, the route check, the reset
check and the bench sizes. Hold at FF is +4.6 ps, under the block's 6 ps
margin (signoff/pending).
