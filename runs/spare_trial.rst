Trial of the spare cells: revision B as a metal-only change (spare1)
====================================================================

To see whether the port groups serve a change of revision B's size, ``make
spare-trial`` makes revision B's change again on the base of run spare1,
this time in the metal and via layers alone, with every cell taken from
the port's two spare groups (flow/trial_spares.tcl, in the scratch folder
build/spare_trial). Revision B's cells were in view when the plan chose
the kinds and counts of a group, so the trial shows that the plan holds
together, not that it would serve an unforeseen fix.

Each port took 15 spares, 105 in all, and every kind that the change
needs was there:

================  ========  ===========================================
kind              per port  function
================  ========  ===========================================
INVx1, AO22x1     1 + 1     D/B of the bank that the bank register selects
SDFHx1, ICGx1     1 + 1     ``check_db``, its clock gate taking the enable of
                            the port's check registers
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

  spares used: 105
  nets routed again: 287
  detailed route: 0 violations
  instances added 0, moved 0, resized 0, removed 0 (fill included)
  PASS  frozen       6 of 6 items passed, 380 s
    base_layers 0 changes, clock_tree 0 changes, ports, pins, pin_order, outline 0 changes
    cells_added 0, cells_moved 0, cells_resized 0, cells_removed 0, nets_rerouted 306

Moving the spare clock gate's enable from its tie to the check registers'
enable is no change of the clock tree for the frozen check, as the plan
expects.

Setup slack into ``result_limit`` at SS on the script's own extraction, for
the base of spare1, for revision B made by its ECO script on the same base
(new cells, legalized beside the check registers), and for the trial; and
hold at FF into ``result_limit`` and the spare flop's D in the trial:

====  ==========  ===========  ===========  =============  ===========
port  base (ps)   revision B   trial        trial hold     trial hold
                                            result_limit   flop D
====  ==========  ===========  ===========  =============  ===========
0     +169.5      +139.7       +140.9       +39.6          +49.6
1     +88.6       +56.9        +59.0        +43.0          +45.1
2     +86.7       +51.4        +54.1        +35.7          +34.2
3     +105.5      +76.9        +75.4        +29.3          +37.4
4     +125.4      +91.8        +95.0        +28.2          +45.2
5     +109.4      +76.5        +79.9        +37.9          +52.0
6     +143.2      +113.7       +120.0       +26.6          +49.2
====  ==========  ===========  ===========  =============  ===========

The worst port, port 2, keeps +54.1 ps through the spares, 2.7 ps more than
revision B's own cells on the same base; the cause of that small gap was
not traced. The base itself reads 21.7 ps more slack at port 2 than in run full7
(+86.7 against +65.0), which the plan's reach still takes at full7's
figure. Nothing was lacking: no kind ran out in either group of any port.

Not run on the trial: equivalence against revision B's RTL and the scan
shift. The trial layout is not delivered.
