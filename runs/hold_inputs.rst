Hold at FF on input-port paths (run t1)
=======================================

Commit 29e6117, build ``main`` rebuilt from a clean build folder on
2026-12-22, ``THREADS=8``. Sign-off's timing checks only
(``signoff run CONFIG --only timing``) on the three revisions' final
layouts, not a full sign-off run and not recorded.

Before
------

Run full9 (commit 4a2b2a5) read hold at FF +3.8 ps on the base, +2.2 ps on
revision B and +4.6 ps on revision B1, under the 6 ps that the block keeps
for the next level (plan, section Hold margin). The worst ends were input
ports with a delay cell behind their port buffer: ``fl_entry[12]`` into
the fill's ``input_entry[4]`` and ``sq_load_entry[16]``. The clock ECO's
own extraction read every end at 8.0 ps or more. On ``fl_entry[12]``
sign-off read the capture register's clock 2.7 ps later and its hold time
0.4 ps longer, 4.2 ps worse in all, where the repair's 8 ps margin allows
0.8 ps for the difference between the two extractions
(runs/signoff_full9.rst). A margin of 12 ps at every end had added 1,029
buffers and left 34 router violations (row ``margin12`` of runs.csv).

Diagnosis
---------

A register-to-register path sees a later capture clock at its launch
register too, since both hang on the same tree and sign-off removes the
common part. A path from an input port counts from the budgets' reference
register, whose arrival the two extractions put within 0.1 ps of each
other, so the capture register's later clock goes into the slack whole.
The extra margin is needed on input paths alone.

Change
------

The clock ECO's hold repair sees every data input's minimum input delay
lowered from 0 to -6 ps (``clock_eco_input_hold_allowance``), and restores
the constraints' 0 before its reports. Input paths are repaired to 14 ps
on the flow's extraction, every other end still to 8 ps. The 6 ps cover the
4.2 ps measured and 1.8 ps for ends not measured. The clock ECO added 940
buffers and delay cells where run full9's had added 320; the router ended
with 0 violations, and the flow's own report reads setup +53.7 ps and hold
+8.1 ps with the constraints as written.

After
-----

Sign-off's timing checks, worst slack in the functional mode (ps)::

  revision   setup SS / TT / FF          hold SS / TT / FF      shift setup SS
  base       +59.8 / +154.8 / +206.6     +24.3 / +13.8 / +6.1   +8.07 ns
  B          +48.8 / +154.6 / +206.1     +24.3 / +13.8 / +6.1   +8.07 ns
  B1         +48.8 / +154.6 / +206.0     +24.3 / +13.8 / +6.1   +8.07 ns

All eight timing checks passed on each revision (parasitics, electrical,
slack, corners, clocks, sdc, constrained, exceptions). The worst hold end at
FF is no longer an input path: it is the fill lane 1's ``pool_base[58]``
into the base bank of port 5's register file (+6.09 ps on the base), and
the next four are the same lane's pool registers into ports 4 and 5. Those
paths touch a macro with a typical view only, so their figures are
estimates. Hold at FF meets the 6 ps with 0.1 ps to spare.

What was not run here: the rest of sign-off (function, equivalence, layout,
decks, power) on these layouts, and the project's own checks. A full
``make signoff`` from a clean clone of 29e6117 (run full10) was started
after this record's runs.

Run full10
----------

``make signoff`` from a clean clone of 29e6117 (empty HOME, build folder
copied from the working build, ``THREADS=8``), 73 minutes, exit 2.
SIGNOFF PASS on ``srn`` (28 checks), ``srn_eco`` and ``srn_b1`` (29 each),
read from each run's report: placed cells 80,805 / 80,875 / 80,875 (spares
included); hold at FF +6.09 / +6.10 / +6.10 ps; setup at SS +59.8 / +48.8 /
+48.8 ps; skew 22.6 / 22.6 / 22.7 ps; port registers within 11.6 ps; drop
2.17 / 2.18 / 2.18%; power 273.2 / 273.3 / 273.3 mW (246.7 mW macros);
revision B 70 cells added, 277 nets rerouted; B1 0 cells added, 36 nets
rerouted. One project check failed on all three: the route check's
functional mode, ``1 ports without their own buffer: {sq_load_entry[28]}``.
The clock ECO's repair had sized that port's buffer (added at global route)
to a delay cell. Commit ef63355 holds the cells on input port nets through
the repair; the route check then passes in both modes on the three
revisions (941 hold cells, flow hold +8.1 ps). No sign-off run of ef63355
has been made, so full10 does not sign off release 1.2.
