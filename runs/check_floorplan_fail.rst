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

Every check on a damaged copy
-----------------------------

The check now also holds the die to about 5:1 (a miss outside 4:1 to 6:1, and
the figure printed). To see each of its checks fail, a short script damaged
two copies of the placed database of the main build. The first copy had the
base-word macro of port 3, bank 0 turned to R0, one NAND2 moved against the
base column of port 5, the pin ``rn_valid`` moved to the east edge on M4, the
SI pin of one scan flop left open, every RVT cell that has an SLVT twin swapped
to it, 7,000 west cells moved into the slice of port 6, and a signal wire drawn
on M8. The second copy only had a die 40 um taller. Both exited with 1::

  make script SCRIPT=scripts/check_floorplan.tcl INPUT=build/flow/floorplan_fail/all.odb BUILD=build/flow/floorplan_fail

  ok   die aspect 4.85:1
  MISS region port6 at 83.8% of its rows (limit 75.0%)
  MISS gen_port[3].u_port.u_base_bank0.gen_macro[0].gen_128.u_macro is R0, its column wants MY
  MISS 380 cells inside a macro keep-out of 0.540 um
  MISS pin rn_valid on the right edge, wanted top
  MISS chain 4 does not reach scan_out[4]
  MISS chains hold 10541 of 10660 scan flops
  MISS chain lengths from 547 to 667
  MISS SLVT share 68.4% of 81408 cells
  MISS signal net _000001_ on M8
  FAIL: 9 misses

  make script SCRIPT=scripts/check_floorplan.tcl INPUT=build/flow/floorplan_fail/aspect.odb BUILD=build/flow/floorplan_fail

  MISS die aspect 3.25:1, outside 4:1 to 6:1
  MISS pin clk on the inside edge, wanted top
  ...
  FAIL: 339 misses

The keep-out count includes most of the cells moved into port 6, which landed
beside its macro columns. In the second copy the 338 pins of the north edge no
longer lie on the die's edge, which the pin check reports as well. The
undamaged database passes with 0 misses.

The routing-layer check had never met a wire, since it runs at placement, and
its first run on the damaged copy stopped with a Tcl error: the wire's shapes
were asked for by a method that the database does not have. It now reads each
wire's layers with the wire decoder. The lines that confirm a group of checks
(macros, pin sides, routing layers) are printed only when the group found no
miss.

Spare cells
-----------

The spare-cell section of the check counts each region's groups and each
group's cells by kind, and holds that the spares are fixed, tied and open,
that every register of a west unit lies within its reach of a group and
that each port's groups lie within 10 um of its ``result_limit``. It
passed on the placed database of run spare3. On a copy of that database
with the configuration group's 27 cells removed and one NAND3 of port 3's
second group moved off its site and unfixed, it exited with 1 and 25
misses, among them::

  MISS chain 15 does not reach scan_out[15]
  MISS chains hold 10392 of 10708 scan flops
  MISS spare spare_port3_1_nand3_0 is not fixed
  MISS spare group config_0 has 0 of kind ao22, 2 planned
  MISS spare group config_0 has 0 of kind flop, 1 planned
  MISS a config register lies 34.234 um from the nearest spare group, reach 34.000 um
  FAIL: 25 misses

The chain misses come from the removed flop, whose neighbours lost their
link. The same copy made of spare1's database, whose groups still held a
clock gate, failed with 26 misses.
