Harriero-SRN design review
==========================

Before design work started, the plan was reviewed against the requirements
alone, by working concrete cases through it and recomputing its budgets.
Each finding below was shown with a failing case and led to a fix in the
plan or in the interface specification. The last column names the test or
run that covers the fix.

Bench runs are started with ``make bench`` (all runs) or ``make bench
RUN=<name>`` (one run). The ``review`` run prints ``REVIEW <n> PASS`` for
each finding it covers, and the ``cases`` run prints ``CASE <n> PASS``.
Items marked "not yet run" belong to stages the flow has not reached, and
their results will be recorded in runs/.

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
     - ``make bench RUN=review``, finding 1 (after the restore DS is 40,
       ES is 4, entry 41 frees once and entry 4 stays held)
   * - 2
     - A group loads ES in lane 1 (40 replaces 4) and FS in lane 6, and
       lane 3 takes a page fault. Lanes 0 to 2 retire and free entry 4. No
       checkpoint gives ES 40 with the old FS, and 64 checkpoints cannot
       cover every micro-op that can fault.
     - critical
     - Committed map per thread, written by retiring segment loads.
       ``sq_restore`` can restore from it.
     - ``make bench RUN=review``, finding 2 (restore from the committed map
       mid-group, drain, FREE returns to ENTRIES minus 12)
   * - 3
     - A null SS loaded at CPL 0 in 64-bit mode, and a real-mode load of
       selector 0, both fault under protected-mode null checks.
     - critical
     - Fill lanes carry the processor mode. Real and virtual-8086 loads
       take selector times 16 with no checks, and 64-bit mode accepts a
       null SS below CPL 3.
     - ``make bench RUN=review``, finding 3 (both fills, each followed by a
       translation with no fault and the expected base)
   * - 4
     - In 64-bit mode an FS base above 4 GiB with a 32-bit address size
       gets a limit check and a 32-bit wrap, so the access faults or lands
       at the wrong address.
     - major
     - Requests carry ``tp_mode64``. In 64-bit mode there is no limit,
       attribute or wrap step for any address size.
     - ``make bench RUN=review``, finding 4 (FS and GS, 32-bit address size,
       64-bit mode)
   * - 5
     - The free list offers the two lowest free entries, both in bank 0.
       Both fills need lane 0, so paired returns average 1.33 fills a cycle.
     - major
     - One free vector and registered candidates per bank. A pair comes
       from one bank only when the other bank is empty.
     - ``make bench RUN=review``, finding 5, and ``make bench RUN=workload``
       (``fills_per_cycle`` 2.00, and the assertion that no same-bank pair
       is offered while the other bank has a free entry)
   * - 6
     - A restore at cycle 200 writes the map at the same edge as the DS load
       of a group accepted at 201, and a wrong-path group written after the
       restore survives it.
     - high
     - The restore wins at a shared edge, ``rn_ready[t]`` is low in r+1 and
       r+2, and groups from r+3 see the restored map.
     - ``make bench RUN=review``, finding 6 (same-thread groups offered at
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
     - ``make bench RUN=review``, finding 8 (a store renamed before a
       flat-bit packet and translated after it)
   * - 9
     - At 384 entries a bank has 192 rows, and a 7-bit row address makes
       entry 258 alias entry 2 in all copies.
     - medium
     - ceil(ENTRIES/2/rows) macros per bank, selected by the row's upper
       bits. Elaboration stops if a row does not fit, and the floorplan
       finds a slice's macros by query.
     - ``make bench RUN=review``, finding 9, at the default size, and
       ``make bench-sizes`` (the review run at ENTRIES 96, 258 and 384,
       each entry filled with a distinct base and translated on all
       ports). The sign-off bench keeps the default size, and the other sizes
       are outside sign-off.
   * - 10
     - A plain count update comes to about 1,050 ps derated at SS against
       922 ps, and about 1,260 ps with raises taken from the lookup.
       All-SLVT cells do not close it and break the 28% SLVT share.
     - high
     - Raises from the six map registers and two candidates, retire and
       squash pointers predecoded before their input registers, count in
       carry-save form with the zero test in the look-ahead cycle.
     - ``make trial`` (entry state and rename map synthesized and placed
       alone at SS, each count register with positive slack, recorded in
       runs/), ``signoff run signoff/srn.toml --early`` on the placed
       database, and the SLVT share in ``scripts/check_floorplan.tcl``
   * - 11
     - One macro (50 fF of clock pins) on a BUFx4 register leaf doubles the
       leaf's delay at SS and takes its TT slew to 147 ps against 60 ps,
       and the late macro clock then needs about 7,200 hold buffers at FF.
     - high
     - Each macro gets a leaf buffer driving only its two clock pins,
       sized to arrive at the mean.
     - Skew report of the clock-tree stage and the sign-off ``clocks`` item
       on the first routed run (not yet run)
   * - 12
     - 73 mW of macros and about as much logic in 380 x 76 um is about
       5 W/mm2. A 50 um feed pitch on M9 then gives about 8.5% drop against
       3%.
     - medium
     - Strap widths and feed pitch derived for this density with margin
       (about 26 um point feeds for 2.4%), checked before the grid freezes.
     - Grid analysis in the floorplan stage (``make floorplan``, report in
       build/flow), fed only at the chosen points, and the sign-off ``ir``
       item (not yet run)
   * - 13
     - Bottom-up, the first west region holds about 62% of its free area
       while the port channels sit at 21%. With 8 to 24% growth the west
       region reaches 67 to 77%.
     - medium
     - Channels narrowed to about 13 um (19 um for the fill slice), west
       region widened to about 165 um, starting near 48%.
     - Per-region utilization from the placement check
       (``scripts/check_floorplan.tcl``, run by ``make place``), and the
       global-route overflow map (not yet run)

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
     - ``make bench RUN=cases``, case 1
   * - 2
     - A restore from the committed map in cycle r could miss a segment
       load retiring in r, leaving the map on the replaced entry, which
       that retirement frees.
     - critical
     - The restore includes all retirements up to and including r, and
       the committed map is read in r+2.
     - ``make bench RUN=cases``, case 2
   * - 3
     - It was unclear whether a group accepted in the restore cycle is
       dropped or counted. One reading leaks its entries, the other wraps a
       count when the ROB squashes it.
     - high
     - The group is renamed, counted and answered, and only its map update
       is overwritten. The ROB squashes it by lanes like any other group.
     - ``make bench RUN=cases``, case 3
   * - 4
     - A FLAT write on a wrong path survives a restore, because neither a
       checkpoint nor the committed map holds flat bits.
     - medium
     - Interface rule: a FLAT write is sent only when no older micro-op of
       the thread can squash. The bench's sender asserts it.
     - ``make bench RUN=cases``, case 4
   * - 5
     - With one candidate per bank, a two-load group cannot be served when
       the other bank is empty, although ``rn_alloc_ok`` promised it.
     - high
     - Two registered candidates per bank.
     - ``make bench RUN=cases``, case 5
   * - 6
     - The fill lane could not tell a task switch from an ordinary load, so
       it gave #GP where the architecture gives #TS.
     - major
     - Fill lanes carry ``fl_task``.
     - ``make bench RUN=cases``, case 6, and ``make bench RUN=fill``

Later findings
--------------

Later work that changes the architecture is reviewed the same way, and its
findings are added here. None has been recorded yet.
