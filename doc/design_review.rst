Harriero-SRN design review
==========================

Before design work started, the plan was reviewed against the requirements
alone, by working concrete cases through it and recomputing its budgets.
Each finding below was shown with a failing case and led to a fix in the
plan or in the interface specification. The last column names the test or
run that covers the fix.

``make bench`` runs all twelve bench runs as sign-off runs them
(``workload``, ``reset``, ``review``, ``cases``, ``pool``, ``squash``,
``fill``, ``translate``, ``config``, ``sweep`` and ``random`` with seeds 1
and 2), and ``make sim RUN=<name>`` runs one of them in the simulator. The
``review`` run prints ``REVIEW <n> PASS`` for each finding it covers, and
the ``cases`` run prints ``CASE <n> PASS``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 25 25

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - A group loads DS in lane 1 (40 replaces 3), has a branch in lane 4
       and loads ES in lane 6 (41 replaces 4). A checkpoint of the whole
       group restores ES to 41, which the squash frees and the other thread
       can take again, and entry 4 is never freed.
     - critical
     - The checkpoint holds the map after lane ``rn_ckpt_lane``.
     - ``make sim RUN=review``, finding 1 (after the restore DS is 40,
       ES is 4, entry 41 frees once and entry 4 stays held)
   * - 2
     - A group loads ES in lane 1 (40 replaces 4) and FS in lane 6, and
       lane 3 takes a page fault. Lanes 0 to 2 retire and free entry 4. No
       checkpoint gives ES 40 with the old FS, and 64 checkpoints cannot
       cover every micro-op that can fault.
     - critical
     - Committed map per thread, written by retiring segment loads.
       ``sq_restore`` can restore from it.
     - ``make sim RUN=review``, finding 2 (restore from the committed map
       mid-group, drain, FREE returns to ENTRIES minus 12)
   * - 3
     - A null SS loaded at CPL 0 in 64-bit mode, and a real-mode load of
       selector 0, both fault under protected-mode null checks.
     - critical
     - Fill lanes carry the processor mode. Real and virtual-8086 loads
       take selector times 16 with no checks, and 64-bit mode accepts a
       null SS below CPL 3.
     - ``make sim RUN=review``, finding 3 (both fills, each followed by a
       translation with no fault and the expected base)
   * - 4
     - In 64-bit mode an FS base above 4 GiB with a 32-bit address size
       gets a limit check and a 32-bit wrap, so the access faults or lands
       at the wrong address.
     - major
     - Requests carry ``tp_mode64``. In 64-bit mode there is no limit,
       attribute or wrap step for any address size.
     - ``make sim RUN=review``, finding 4 (FS and GS, 32-bit address size,
       64-bit mode)
   * - 5
     - The free list offers the two lowest free entries, both in bank 0.
       Both fills need lane 0, so paired returns average 1.33 fills a cycle.
     - major
     - One free vector and registered candidates per bank. A pair comes
       from one bank only when the other bank is empty.
     - ``make sim RUN=review``, finding 5, and ``make sim RUN=workload``
       (``fills_per_cycle`` 2.00, and the assertion that no same-bank pair
       is offered while the other bank has a free entry). The ``sweep`` run
       checks that one-load groups with both banks free use both banks, and
       every run ends with a check that one-load groups did not all take
       one bank.
   * - 6
     - A restore at cycle 200 writes the map at the same edge as the DS load
       of a group accepted at 201, and a wrong-path group written after the
       restore survives it.
     - high
     - The restore wins at a shared edge, ``rn_ready[t]`` is low in r+1 and
       r+2, and groups from r+3 see the restored map.
     - ``make sim RUN=review``, finding 6 (same-thread groups offered at
       r+1, r+2 and r+3, each loading DS, then a lookup and a drain)
   * - 7
     - With clock gates per group and a synchronous reset, no gate is
       enabled during reset, so gated counts keep power-up values and
       entries 0 to 11 can look free.
     - high
     - The region's registered reset is ORed into each clock-gate enable,
       and the shortest reset pulse is specified.
     - ``make xcheck`` (four-state reset simulation from all X with the
       shortest pulse, then a two-load group as soon as ``rn_alloc_ok``
       rises, with no control output unknown)
   * - 8
     - A flat-bit packet at cycle 300 changes DS, and a store renamed at 290
       reads the new bit at its port at 320, giving a wrong address or a
       false #GP.
     - medium
     - Rename returns the flat bit per lane and the request carries it
       (``tp_flat``).
     - ``make sim RUN=review``, finding 8 (a store renamed before a
       flat-bit packet and translated after it)
   * - 9
     - At 384 entries a bank has 192 rows, and a 7-bit row address makes
       entry 258 alias entry 2 in all copies.
     - medium
     - ceil(ENTRIES/2/rows) macros per bank, selected by the row's upper
       bits. Elaboration stops if a row does not fit, and the floorplan
       finds a slice's macros by query.
     - ``make sim RUN=review``, finding 9, and ``make sim RUN=sweep``
       (all 192 entries allocated, used, released and freed) at the
       default size, and ``make bench-sizes`` (the review, fill and
       translate runs at ENTRIES 96, 258 and 384, each entry filled with a
       distinct base and translated on all ports). The sign-off bench keeps
       the default size, and the other sizes are outside sign-off.
   * - 10
     - A plain count update comes to about 1,050 ps derated at SS against
       922 ps, and about 1,260 ps with raises taken from the lookup.
       All-SLVT cells do not close it and break the 28% SLVT share.
     - high
     - Raises from the six map registers and two candidates, retire and
       squash pointers predecoded before their input registers, count in
       carry-save form with the zero test in the look-ahead cycle.
     - ``make trial`` at 256 entries: all 4,352 count registers met, the
       worst at +61.0 ps, SLVT 4.1% placed (runs/trial_entry_state.rst).
       Full block at 192 entries: the count registers are the worst
       endpoints at placement, at +30.6 ps (runs/entries.rst), and the
       early sign-off passes every item it runs (runs/early_signoff.rst).
       ``scripts/check_floorplan.tcl`` holds the SLVT share to 28%. The
       ``sweep`` run takes every entry's count up to 144 uses and back,
       and catches count-logic faults in single entries. Sign-off on the
       routed block reads +57.6 ps of setup slack at SS in run full2 and
       +43.2 ps in run full5, after the clock ECO (runs/signoff_full5.rst).
   * - 11
     - One macro (50 fF of clock pins) on a BUFx4 register leaf doubles the
       leaf's delay at SS and takes its TT slew to 147 ps against 60 ps,
       and the late macro clock then needs about 7,200 hold buffers at FF.
     - high
     - Each macro gets a leaf buffer driving only its two clock pins,
       sized to arrive at the mean.
     - Macro clock report of the clock-tree stage. In the main build all
       30 macros arrive within -15 and +21 ps of the mean register
       arrival at SS, with a clock pin slew of 47.7 ps at TT, and the
       port registers lie within 46.6 ps of the mean (runs/route_first.rst).
       The sign-off ``clocks`` item passes in run full5 (port registers
       within 11.4 ps of the mean, clock slew 30.1 ps at TT). The skew at
       the flops, 37.0 ps in run full2, is 21.5 ps in run full5 after the
       clock ECO on the routed layout (runs/clock_eco.rst). See also later
       finding 3.
   * - 12
     - 73 mW of macros and about as much logic in 380 x 76 um is about
       5 W/mm2. A 50 um feed pitch on M9 then gives about 8.5% drop against
       3%.
     - medium
     - Strap widths and feed pitch derived for this density with margin
       (about 26 um point feeds for 2.4%), checked before the grid freezes.
     - Grid analysis in the floorplan stage (``make floorplan``), fed only
       at the 45 feed points of each net: 1.50% on VDD and 1.52% on VSS at the plan's power in
       the main build, with no M6 straps (runs/power_grid.rst). The
       sign-off ``ir`` item at the workload's power (275 mW, against the
       plan's 146 mW) failed in run full2 at 3.34% and 3.24%
       (runs/signoff_full2.rst). Denser M5 straps over the macros and a
       centred feed array brought it to 2.03% and 2.28% in sign-off's ir
       check (run ir_fix, runs/ir_drop.rst), which passes whole in run
       full5 at the same figures.
   * - 13
     - Bottom-up, the first west region holds about 62% of its free area
       while the port channels sit at 21%. With 8 to 24% growth the west
       region reaches 67 to 77%.
     - medium
     - Channels narrowed to about 13 um (19 um for the fill slice), west
       region widened to about 165 um, starting near 48%.
     - Per-region utilization from the placement check
       (``scripts/check_floorplan.tcl``, run by ``make place``), which
       passes on the main build and fails on an unfinished placement
       (runs/check_floorplan_fail.rst). The trial showed the west logic
       larger than counted, and at 192 entries it fills 57% of a west
       region of about 178 um. Global routing overflowed at density 0.60
       and closes at 0.72, with the worst gcell at 108% of its
       detailed-routing capacity (runs/placement_density.rst, later
       finding 1).

The same review found the port wire budgets (402 to 542 ps), the macro
read stage (240 ps derated), the c+1 and c+3 translation stages, the macro
sizes against the 76 um core height, the pins per edge, the M6 capacity for
the fill buses and the late change's instance count sound.

Second reading
--------------

A second reading worked the requirements and the revised plan through the
interface at cycle level.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 25 25

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - In 64-bit mode the plan added the full base for all segments,
       although the architecture ignores the bases of ES, CS, SS and DS
       there. A DS base set in compatibility mode would then offset each
       64-bit access through DS.
     - high
     - Only FS and GS add their base in 64-bit mode (interface
       specification, section Translation), and the port RTL follows.
     - ``make sim RUN=cases``, case 1
   * - 2
     - A restore from the committed map in cycle r could miss a segment
       load retiring in r, leaving the map on the replaced entry, which
       that retirement frees.
     - critical
     - The restore includes all retirements up to and including r, and
       the committed map is read in r+2.
     - ``make sim RUN=cases``, case 2
   * - 3
     - It was unclear whether a group accepted in the restore cycle is
       dropped or counted. One reading leaks its entries, the other wraps a
       count when the ROB squashes it.
     - high
     - The group is renamed, counted and answered, and only its map update
       is overwritten. The ROB squashes it by lanes like any other group.
     - ``make sim RUN=cases``, case 3
   * - 4
     - A FLAT write on a wrong path survives a restore, because neither a
       checkpoint nor the committed map holds flat bits.
     - medium
     - Interface rule: a FLAT write is sent only when no older micro-op of
       the thread can squash. The bench's sender asserts it.
     - ``make sim RUN=cases``, case 4
   * - 5
     - With one candidate per bank, a two-load group cannot be served when
       the other bank is empty, although ``rn_alloc_ok`` promised it.
     - high
     - Two registered candidates per bank.
     - ``make sim RUN=cases``, case 5
   * - 6
     - The fill lane could not tell a task switch from an ordinary load, so
       it gave #GP where the architecture gives #TS.
     - major
     - Fill lanes carry ``fl_task``.
     - ``make sim RUN=cases``, case 6, and ``make sim RUN=fill``

Later findings
--------------

Faults found by later work are recorded in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 25 25

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - At 192 entries and a placement density of 0.60, the placer spread
       about 1,000 um2 of west logic into the port region. Global routing
       then had 1,695 nets to take across the wall of the checkpoint
       macros and port 0's base column, where it counted 1,047 tracks,
       and stopped with congestion.
     - high
     - Placement density 0.72, so that the west logic stays at its own
       utilization. A fence around the west logic was tried and dropped,
       because the clock tree's buffers then had to stand outside it.
     - Global routing in every later run (``make route``), worst gcell at
       108% of its detailed-routing capacity (runs/placement_density.rst)
   * - 2
     - The macro columns, flush with a north edge set by utilization, had
       their pins between M4 tracks, and the router found no access to
       them. With that fixed, the columns whose pins lay on or beside an
       M5 track left 2,675 violations, 2,501 of them at the pins of six
       pool macros.
     - high
     - The floorplan raises the core by whole rows until the columns lie
       on the M4 track grid, moves each column east until its pins lie
       halfway between two M5 tracks, and keeps a gap of at least 0.04 um
       between columns that would abut.
     - Detailed route of the main build with no violation (run
       route_192_final, runs/route_first.rst)
   * - 3
     - In the first detailed route the leaf buffer of one pool macro
       (port 0, base word, bank 1) was fed from the root of the clock that
       entry group 1's count gate lets through, because the nearest
       register leaf lay behind that gate. The macro would read and write
       only in cycles in which that count group is enabled.
     - critical
     - The clock-tree script feeds a macro's buffer only from nets
       that reach ``clk`` without passing a clock gate, and stops with an
       error otherwise (commit 0502a0d).
     - Found by equivalence checking of the routed netlist (not equivalent
       after 269 s, runs/equivalence.rst) and by the sign-off ``equiv``
       item. Covered by ``make equivalence
       EQ_LAYOUT=build/flow/final/srn.odb`` on the routed database, which
       CI runs and which passes, and by sign-off's ``equiv`` and ``rtl``
       items, which pass in runs full2 and full5.
   * - 4
     - Gate-level runs start from a random state. The bench judged
       translation results from the first cycle, before reset had acted,
       and failed on results that were never asked for.
     - medium
     - The bench takes no result until its model knows the state, after
       the first reset.
     - The sign-off ``gatesim`` item (every bench run on the synthesized
       and the final netlist, from three random starts and from all
       ones)
   * - 5
     - The shift constraints held ``scan_en`` at 1 on the port, and the
       constant reached the SE pin of every clock gate. The kit's clock
       gate passes only a falling edge on its SE-conditioned arc, so a
       standard timer reading the shift view handed to the next level
       found 14,809 endpoints behind the gates unclocked.
     - high
     - The shift constraints hold ``scan_en`` at 1 on the scan flops' SE
       pins, and the gates' SE stays on the switching net.
     - ``make views``, which reads each mode's hand-off SDC in a fresh
       timing session and fails on any ``check_setup`` finding; both
       modes pass on the main build (runs/views_sdc.rst)
   * - 6
     - Hold repair ran on the clock tree stage's estimate, which read hold
       up to 21 ps better or 8 ps worse than extraction, and stacked a
       16 ps margin on it, and the layout tool's repair also padded ends
       that met the margin. Release 1.0 held 9,877 hold buffers.
     - medium
     - Scan chains in clock-leaf order, one delay cell behind each input
       port, the clock balanced at global route before hold repair,
       margins from measured estimate error, and a repair that pads only
       the ends that miss (plan, section Hold margin).
     - The hold census (runs/hold_census.rst): 1,961 hold cells in run
       hold11; sign-off hold at FF in run full7 (runs/signoff_full7.rst)

Spare cells and revision B1
---------------------------

The plan's sections Spare cells and Revision B1 were reviewed before any
layout work in the same way, by a reader who got only the requirements and
the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 25 25

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - The S register of a fill lane also drives the scan input of the
       next flop in its chain. Traced forward, that load reaches a
       register other than ``pool_attr[36]``, so it would move to the new
       net, and the chain would shift ``~S | cs_reserved`` in place of
       ``~S``. The equivalence proof, with ``scan_en`` at 0, would not see
       it.
     - major
     - The trace leaves every scan input on the chain, and any load whose
       fanout reaches only scan inputs.
     - Scan shift through every chain of revision B1 (``make
       checks-b1``), runs/eco_revision_b1.rst
   * - 2
     - The reach left out the wires' own RC and took 5 ps per fF where the
       RVT spares' worst edge is 6.4 to 6.8. At the rename map's reach of
       71 um the two legs cost 186 ps against 166 ps of slack.
     - major
     - Reach from 2 x slope x 0.173 x d + 0.0056 x d x d at 6.5 ps per fF
       (RVT): fill 66 um, entry state 25, free list 15, rename 48,
       configuration 34.
     - The placed base: every register of each west unit within its reach
       (``make check_floorplan``)
   * - 3
     - The port's reach used revision B's AO31 (27 ps), which no spare
       group holds; the AO32 that takes the OR is 38 ps, so the reach is
       10 um, not 16.
     - minor
     - Reach 10 um from the AO32, and both port groups within it of
       ``result_limit``.
     - ``make check_floorplan``; the trial's slack into ``result_limit``
       (runs/spare_trial.rst)
   * - 4
     - The trial's 16-input AND had three inverting levels and gave
       ``|check_end[31:16]`` where revision B's NOR3 needs the AND.
     - minor
     - The tree ends in the group's AND2.
     - The trial's netlist (runs/spare_trial.rst)
   * - 5
     - By the plan's test of a free spare, no flop or clock gate could be
       free, since their clock and scan pins are connected.
     - minor
     - Free is defined per kind: a flop is free when its D and its clock
       gate's enable are on the TIEHI.
     - The trial takes one spare flop per port (runs/spare_trial.rst)
   * - 6
     - A grid point dropped because another region's group lay within
       reach of it left a register 42 um from the nearest group against a
       35 um reach, and registers outside the 90% box had no group at
       all.
     - minor
     - Groups are placed until every register of the unit lies within
       reach of the centre of a group's cells.
     - The stage's report (``spares/spares.txt``) and ``make
       check_floorplan``
   * - 7
     - Revision B1 took the nearest free spare of each kind from any
       group, and could take port 3's NOR3 and NAND2, which a later
       revision-B-size change in port 3 needs.
     - minor
     - Each lane takes its spares from its own fill group, then the
       other lane's, never from a port's.
     - Revision B1's list of spares used (runs/eco_revision_b1.rst)
   * - 8
     - The group table adds up to 27 cells, not the 28 stated.
     - minor
     - 27.
     - ``make check_floorplan`` counts each kind per group
   * - 9
     - A square grid at a pitch of the reach takes about twice the groups
       that Manhattan coverage needs.
     - minor
     - Groups are chosen where they reach the most registers not yet
       reached, and a group that the others make redundant is dropped.
     - The stage's report: 47 groups, 1,269 cells (run full12)
   * - 10
     - The CI check had no fixed count to hold and was not shown to fail;
       the plan did not say how the check treats a revision that uses
       spares, nor that timing repair uses further spares and the router
       may move other wires.
     - minor
     - Fixed counts per region and kind in the check, seen to fail on a
       layout with one group removed; a revision lists the spares it
       used; the repair and rerouting rules as the requirements give
       them.
     - runs/check_floorplan_fail.rst

A fault found after the review, by a later run, is recorded the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 25 25

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 11
     - Each spare flop sat behind a spare clock gate with its enable tied
       high. The timer takes the gate's clock arc as disabled by that
       constant, so the flop launched nothing, and the next flop's scan
       input (or the chain's scan output) was an unconstrained endpoint,
       49 of them in the read-back of run full8's hand-off SDC.
     - major
     - The clock gates are gone. Each spare flop takes ``clk`` before the
       tree is built and lands on an ungated register leaf, and a second
       AO22 in each group serves a taken flop's load enable. A leaf buffer
       of each flop's own was tried and dropped, since the 49 one-flop
       leaves spread the ungated registers' arrivals to 72.4 ps (run
       spare2).
     - The hand-off SDC read-back (``make views``) and sign-off's
       constrained check, runs/spare_cells.rst
