Floorplan check on a bad input
==============================

``scripts/check_floorplan.tcl`` holds a placed database to the floorplan and
scan targets: utilization per region, macro count, orientation, bank order and
north edge, keep-outs around the macros, pin sides, scan chains and routing
layers. Like every check that the project writes, it had to be seen to fail.

We ran it on the database of the first global placement, which is not legal yet
and whose flops are swapped but not stitched::

  make script SCRIPT=scripts/check_floorplan.tcl INPUT=build/flow/dev/global/srn.odb BUILD=build/flow/dev

It exited with 1 (make reported 2) and listed 18 misses::

  ok   region west at 54.4% of its rows
  ok   region port at 34.3% of its rows
  ok   30 macros
  ok   pool columns checked for orientation, north edge and bank order
  MISS 366 cells inside a macro keep-out of 0.540 um
  ok   pin sides checked
  MISS chain 0 does not reach scan_out[0]
  ...
  MISS chain 15 does not reach scan_out[15]
  MISS chains hold 0 of 10648 scan flops
  ok   routing layers checked
  FAIL: 18 misses

Both kinds of miss are real for that database: global placement leaves cells
overlapping the macro halos until legalization, and the chains are stitched only
in the next stage. On the database of ``make place`` the same script passes with
all 10,648 scan flops in 16 chains of 665 or 666.

An earlier run on a stand-in netlist without the checkpoint memories also failed,
on the macro count (28 of 30), which is the miss we expect there.

The first version of the chain trace stopped at the first buffer that repair had
put between a flop's QN and the next SI, and so reported broken chains on a good
database. The trace now passes through buffers and inverters.
