Spare cells in the base (spare1)
================================

The stage ``spares`` (flow/spares.tcl) runs between the first global
placement and the scan stitch. It places groups of 27 cells by region as
the plan derives them (section Spare cells) and fixes them. Run spare1 is
the working build that brought the stage up, on the synthesized netlist of
release 1.1, and went on to the final layout, revision B and revision B1.

What failed on the way
----------------------

- The first try tied each group's gates to one TIELO. The place stage's
  repair gave every tied pin a tie cell of its own, and the place report
  read 2,346 spare cells where the stage had placed 918. The tie nets are
  now marked do-not-touch, and the count stays as placed.
- The spare flop's clock gate had its enable tied low, so that the flop
  would hold in functional mode. The tree stage then stopped: the timer
  saw no rising clock at the gate's output, since the tied enable makes it
  a constant, and the flop would have been an unclocked register in the
  functional mode. The enable is tied high now.
- A square grid at each region's reach, with grid points dropped near
  another region's groups, gave 34 groups and left registers out of reach
  (design review, section Spare cells and revision B1, finding 6). Groups
  are now placed where they reach the most registers not yet reached, a
  group that the others make redundant is dropped, and the coverage is
  judged from the centre of each group's cells. With the reviewed reaches
  this gave 51 groups, 48 with the redundant ones dropped, and 49 once the
  groups that macros pushed away from their points were judged where they
  landed.

Result
------

From ``spares/spares.txt`` and ``place/cells.txt``::

  groups 49, spare cells 1323, 1.69% of 78235 instances
  entry_state   5122 registers, farthest 23.1 um from a group (reach 25 um)
  free_list      362 registers, farthest 13.7 um from a group (reach 15 um)
  rename         589 registers, farthest 33.1 um from a group (reach 48 um)
  config         288 registers, farthest 31.7 um from a group (reach 34 um)
  placed instances 81064 (taps and buffers included, macros, spare cells and fill excluded)
  spare cells 1323

==============  ======  =====
region          groups  cells
==============  ======  =====
port0 to port6  14      378
fill0, fill1    2       54
entry_state     24      648
free_list       7       189
rename          1       27
config          1       27
all             49      1,323
==============  ======  =====

Each group's flop takes ``clk`` through the group's own clock gate. The
chains hold 49 more flops, 10,709 in 16 chains of 669 or 670.

The flow's own timing, on the router's extraction at the final stage,
against release 1.1's build (full7):

================================  ===========  ===========
figure                            full7        spare1
================================  ===========  ===========
setup WNS at placement, SS        +52.9 ps     +51.2 ps
setup WNS at the end, SS          +49.2 ps     +55.4 ps
hold WNS at the end               +6.9 ps      +8.0 ps
largest clock pin slew            68.6 ps      69.1 ps
================================  ===========  ===========

The clock ECO's hold repair now runs a second round when an end reads
under 6.8 ps after the first round's buffers are routed. In spare1 the
first round added 309 buffers and left a macro address input of port 2 at
5.4 ps; the second added 6 and brought the worst end to 8.0 ps.

``make check_floorplan`` passes on spare1's placed database. On a copy
with the configuration group removed and one port cell moved off its site
it failed with 26 misses (runs/check_floorplan_fail.rst).
