Spare cells in the base (spare1 to spare3)
==========================================

The stage ``spares`` (flow/spares.tcl) runs between the first global
placement and the scan stitch. It places groups of 27 cells by region as
the plan derives them (section Spare cells) and fixes them. Runs spare1 to
spare3 are the working builds that brought the stage up, on the synthesized
netlist of release 1.1. spare1 (commit 786a604) gave each spare flop a
clock gate with its enable tied, spare2 a leaf buffer of its own, and
spare3 (commit noted in runs/runs.csv) lets it share the ungated register
leaves. spare3's layouts are those that sign-off judged.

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
  functional mode. With the enable tied high (spare1) the flow and the
  route check passed, but the read-back of the hand-off SDC in a fresh
  timing session found 49 unconstrained endpoints: the timer takes the
  gate's clock arc as disabled by the constant enable (its report of
  disabled edges: ``CLK GCLK constant ENA=1 SE=0``), so each spare flop
  launched nothing into the next scan input or scan output. run full8 was
  stopped for it before its constrained check.
- spare2 removed the clock gates and gave each spare flop a leaf buffer of
  its own, fed like a macro's from an ungated tree net. The 49 one-flop
  leaves landed 30 to 130 ps early at global route, the balancing left the
  ungated registers spread from 267.8 to 340.2 ps (72.4 ps against 23.8)
  after the clock ECO, and the flow's setup WNS fell to +42.5 ps. spare3
  connects the spare flops to ``clk`` before the tree is built, so that the
  tree puts them on ungated register leaves; the spread is back at 23.7 ps.
  A taken flop gets its load enable from the group's second AO22.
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
  placed instances 81040 (taps and buffers included, macros, spare cells and fill excluded)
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

Each group's flop shares an ungated register leaf. The chains hold 49
more flops, 10,709 in 16 chains of 669 or 670. The stage's figures are the
same in all three builds; the place figures below are spare3's.

The flow's own timing, on the router's extraction at the final stage,
against release 1.1's build (full7):

======================================  ===========  ===========  ===========
figure                                  full7        spare1       spare3
======================================  ===========  ===========  ===========
setup WNS at placement, SS              +52.9 ps     +51.2 ps     +52.6 ps
setup WNS at the end, SS                +49.2 ps     +55.4 ps     +53.7 ps
hold WNS at the end                     +6.9 ps      +8.0 ps      +8.0 ps
register arrival spread at SS           23.8 ps      25.8 ps      23.7 ps
largest clock pin slew                  68.6 ps      69.1 ps      69.6 ps
SLVT share after placement              8.1%         8.2%         12.1%
======================================  ===========  ===========  ===========

Setup repair at placement swaps thresholds on about 25,000 cells, and in
spare3 it settled on 9,799 SLVT cells against 6,607 in full7, still far
under the 28% allowed. The clock ECO's hold repair now runs a second round
when an end reads under 6.8 ps after the first round's buffers are routed.
In spare1 the first round added 309 buffers and left a macro address input
of port 2 at 5.4 ps, and the second added 6 and brought the worst end to
8.0 ps. In spare3 one round of 320 buffers sufficed.

``make check_floorplan`` passes on spare3's placed database. On a copy
with the configuration group removed and one port cell moved off its site
it failed with 26 misses (runs/check_floorplan_fail.rst).
