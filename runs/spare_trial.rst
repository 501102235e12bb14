Trial of the spare cells: revision B as a metal-only change (spare3)
====================================================================

To see whether the port groups serve a change of revision B's size, ``make
spare-trial`` makes revision B's change again on the base of run spare3,
this time in the metal and via layers alone, with every cell taken from
the port's two spare groups (flow/trial_spares.tcl, in the scratch folder
build/spare_trial). Revision B's cells were in view when the plan chose
the kinds and counts of a group, so the trial shows that the plan holds
together, not that it would serve an unforeseen fix.

Each port took 17 spares, 119 in all, and every kind that the change
needs was there:

================  ========  ===========================================
kind              per port  function
================  ========  ===========================================
INVx1, AO22x1     1 + 1     D/B of the bank that the bank register selects
SDFHx1            1         ``check_db``, on an ungated leaf
AO22x1, INVx1     1 + 2     its load enable from the enable of the port's
                            check registers (D = enable ? read_db : Q)
NAND3x1           4         16-input AND of ``check_end_n[31:16]``, with
NAND2x1           2         the two NOR3 and the AND2 below
NOR3x1            3         two in the AND tree, one for checked, type bit 2
                            and an end above 0xFFFF
AND2x2            1         end of the AND tree
AO32x1            1         the term ORed into ``result_limit``, its B2 on
                            the group's TIEHI
================  ========  ===========================================

From ``spare_trial/final/trial.txt`` and sign-off's frozen check
(``signoff run signoff/srn_b1.toml --only frozen -D layout=build/spare_trial/final
-D base=build/flow/final``)::

  spares used: 119
  nets routed again: 308
  detailed route: 0 violations
  instances added 0, moved 0, resized 0, removed 0 (fill included)
  PASS  frozen       6 of 6 items passed, 289 s
    base_layers 0 changes, clock_tree 0 changes, ports, pins, pin_order, outline 0 changes
    cells_added 0, cells_moved 0, cells_resized 0, cells_removed 0, nets_rerouted 321

Setup slack into ``result_limit`` at SS on the script's own extraction, for
the base of spare3, for revision B made by its ECO script on the same base
(new cells, legalized beside the check registers), and for the trial; and
hold at FF into ``result_limit`` and through the bank mux into the spare
flop in the trial:

====  ==========  ===========  ===========  =============  ===========
port  base (ps)   revision B   trial        trial hold     trial hold
                                            result_limit   flop D
====  ==========  ===========  ===========  =============  ===========
0     +177.3      +144.2       +150.0       +29.3          +52.7
1     +70.6       +37.1        +41.0        +31.3          +55.9
2     +70.8       +40.1        +45.3        +43.1          +48.7
3     +70.1       +42.2        +37.8        +39.1          +44.8
4     +80.3       +47.0        +55.3        +26.5          +48.5
5     +120.9      +86.0        +96.2        +28.1          +56.3
6     +70.7       +39.6        +47.3        +36.4          +57.8
====  ==========  ===========  ===========  =============  ===========

The worst port of the trial, port 3, keeps +37.8 ps through the spares,
4.4 ps less than revision B's own cells there; at the other ports the
spares do as well or better. The plan's reach took 65.0 ps of base slack
at port 2 (run full7); in spare3 the worst base port reads +70.1 ps.
Nothing was lacking: no kind ran out in either group of any port. The
trial of spare1, whose flops still had clock gates, took 105 spares and
kept +54.1 ps at its worst port.

Not run on the trial: equivalence against revision B's RTL and the scan
shift. The trial layout is not delivered.
