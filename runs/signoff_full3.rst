Whole sign-off from a clean checkout (full3)
============================================

``make signoff`` ran end to end in a fresh clone of commit 5791bb8, with an
empty build folder and an empty HOME: synthesis, the flow to GDS, the whole
sign-off at four jobs, then the project's own checks. It took 107 minutes
(user time 424 minutes) on 15 cores, with layout experiments running beside
it, and exited with an error because sign-off failed. The flow of that commit
builds the landed layout with the grid of commit 898728d; its clock ECO stage
found nothing to move there (runs/clock_eco.rst).

Sign-off ended SIGNOFF FAIL, 23 checks passed::

  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 9 pins over; worst rebuffer359/A 0.3498 ns (at most 0.32), rebuffer361/A 0.3498 ns (at most 0.32)
          fail slew/shift/SS: 9 pins over; worst rebuffer359/A 0.3498 ns (at most 0.32), rebuffer361/A 0.3498 ns (at most 0.32)
  ERROR sdc          0 of 1 items passed
          error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/srn/timing/func/SS/audit.log
  ERROR exceptions   (the same run)
  ERROR clocks       (the same run)
  ERROR constrained  (the same run)

The project's own checks all passed: floorplan (SLVT 8.1% of 81,489 cells),
route check in func and shift, the four-state reset check, the bench at 96,
258 and 384 entries, equivalence of the routed netlist with the RTL, and the
scan shift through all 16 chains.

Causes and what follows
-----------------------

- electrical: one INVx1 in the scan enable's tree drives eight inverters
  over 16 um. Both modes hold ``scan_en`` constant, so neither the flow's
  repairs nor its route check saw that net's edge; sign-off judges it. The
  route check now times the tree with ``scan_en`` free and fails on this
  layout (15 pins over, worst 358 ps by the router's extraction); the clock
  ECO stage repairs slew with ``scan_en`` free before its hold repair.
- sdc, exceptions, clocks, constrained: these come from one timing audit
  at SS, which runs single-threaded. In run full2 it took 69 minutes; here,
  beside other jobs, it did not end within its time-out. The sign-off
  configuration now sets ``patience = 6``.

Figures of this run (report.json): setup slack +49.4 ps at SS, +146.3 at TT,
+199.9 at FF; hold +35.8 ps at SS, +23.9 at TT, +14.2 at FF; shift setup
+9.01 ns; power 274.8 mW at TT on the workload (246.7 mW in the macros);
static drop 2.28% (15.9 mV); DRC 0 beyond the 40,952 stock markers; LVS
clean; 85,619 placed cells; coverage 100% of lines and branches; mutants
100% and 95%. The clock skew figure was not produced, since the audit that
reads it did not end.
