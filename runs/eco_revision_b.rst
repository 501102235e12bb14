Revision B by ECO (eco_dev)
===========================

Revision B takes 64 KiB as the expand-down upper bound when D/B is clear.
The RTL change (eco/revision_b_rtl.patch) registers D/B as ``check_db``
beside ``check_above_4g`` and ORs ``~check_db & |check_end[31:16]`` into
the upper-bound fault. ``make eco`` applies it to a copy under build/eco/src,
synthesizes the copy for sign-off's equivalence check, and runs
flow/eco_revision_b.tcl on the base's routed and filled database. That
script is not a run of the flow. For each of the seven ports it adds:

=============  =====================  =============================================
cell           kind                   function
=============  =====================  =============================================
eco_bank_inv   INVx1                  bank select from the inverted bank register
eco_db_mux     AO22x1                 D/B of the selected attribute bank (rdata_out[42])
check_db       SDFHx1                 the new register, on check_above_4g's clock leaf
eco_end_and*   AND4x1 (5)             no bit of check_end[31:16] set
eco_above_nor  NOR3x1                 checked, type bit 2 and an end above 0xFFFF
eco_limit_or   AO31x2 (SLVT)          ORs the term with type bit 3 clear and D/B clear into result_limit
=============  =====================  =============================================

The scan flops hold QN only, so the script takes every register output
inverted. ``check_db`` enters the scan chain between ``check_above_4g`` and
that register's successor, and shares its scan enable. The new cells start
on their anchor register and are legalized with every other cell held, the
removed fill is put back, and only the nets that the cells touch are routed
again. The script then repairs slew with ``scan_en`` free and checks hold at
FF on the changed endpoints (the new flops' D and SI, the successors' SI,
``result_limit``'s D), adding a delay buffer only where one is under 6 ps. A
repair of the whole design is not run, because on the first try it added 21
hold buffers on base paths that the base's sign-off had passed.

Results on the base layout of commit efe133f
--------------------------------------------

From build/eco/final/eco.txt and check_paths.txt, on the script's own
extraction::

  logic: 70 cells added in 7 ports
  repair: 0 cells added, sized or moved, 0 of them hold buffers
  detailed route: 0 violations
  instances added 70, moved 0, resized 0, removed 0
  added plus moved 70 (at most 200)
  fill cells added 132, removed 475 (of 364125)

Setup slack into ``result_limit`` at SS and hold at FF (ps):

====  ====================  ====================  ============  ============
port  result_limit, base    result_limit, rev B   check_db D    check_db SI
====  ====================  ====================  ============  ============
0     +67.7                 +38.8                 +55.1         +26.4
1     +61.6                 +31.8                 +47.3         +31.5
2     +68.1                 +37.4                 +42.3         +26.8
3     +92.9                 +61.4                 +39.6         +27.2
4     +112.5                +83.7                 +36.9         +24.7
5     +177.4                +146.9                +41.5         +24.9
6     +87.9                 +57.5                 +44.8         +25.1
====  ====================  ====================  ============  ============

The c+3 limit compare already ends one gate before ``result_limit``, so the
OR costs about 30 ps there. With the OR in RVT the worst port read +20.4 ps;
the SLVT AO31 brings it to +31.8 ps. Setup into ``check_db`` has over 570
ps, since only the bank mux lies after the macro.

Checks on this layout: equivalence of the ECO's netlist with the patched
RTL proved (47 s, with the patched synthesis's stage names as hints; with
the base's names the search had not ended after 15 minutes and was
stopped); scan shift through all 16 chains, now 666 to 669 stages (chains
4 and 9 one stage longer, 7 two and 8 three); route check PASS in both modes; sign-off's
frozen item PASS with the new flops listed as new sinks, and the goal
eco_instances = cells_added + cells_moved = 70 against 200. The patched
bench passes every run on the patched RTL and fails 58 directed checks on
the base RTL (the 16 vectors that differ, on each of their ports).

Own checks seen to fail
-----------------------

- The hold branch of the script was run once with a 40 ps target on the
  same layout: it added 29 delay buffers at the changed endpoints, which
  routed with 0 violations (99 instances added in all).
- scripts/check_eco_frozen passed on the ECO's DEF and failed on a copy
  with one macro flipped to FN and on a copy with one via of the grid moved
  by 10 database units ("power grid: 1 of 86943 lines of the special nets
  differ").
