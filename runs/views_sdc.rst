Hand-off SDC read in a fresh timing session (views_sdc)
=======================================================

The constraints in constraints/ place the port budgets at the layout's mean
clock arrival with procedures that come with the sign-off command, sourced
by an absolute path of the build machine. Release 1.0 handed over copies of
them, which the next level cannot read. ``make views`` now writes each
mode's SDC as the timer resolved it on the final layout (flow/views.tcl,
all three corners' SPEF read first, since the reference register is chosen
while the SDC is read) and reads it back with ``scripts/check_view_sdc.tcl``
in OpenSTA on the views' netlist and the SS Liberty. The check fails on a
``source`` or ``proc`` line or a name of the procedures, on any warning or
error from ``read_sdc``, on a missing clock and on any ``check_setup``
finding.

First run, on release 1.0's layouts
-----------------------------------

The functional SDC of both revisions read cleanly at SS, TT and FF. The
shift SDC did not::

  FAIL check_setup: Warning: There are 14809 unconstrained endpoints.

The shift constraints held ``scan_en`` at 1 on the port, so the constant
reached the SE pin of every clock gate. The kit's clock gate passes only a
falling edge on its arc that is conditioned on SE, and OpenSTA then leaves
the registers behind every gate without a rising clock. The same count came
from sign-off's own resolved shift SDC of the release run and from the
constraints themselves, so the fault was in the constraints, not in the
written file. Design review, later finding 5.

Fix and result
--------------

The shift constraints now hold 1 on the scan flops' SE pins, and the gates'
SE stays on the switching ``scan_en`` net. On the final layout of run
hold11_dev (flow and views of commit 9a1fdd8 before the port nets were made
dont_touch)::

  PASS build/views/base/sdc/srn_func.sdc reads cleanly at SS
  PASS build/views/base/sdc/srn_shift.sdc reads cleanly at SS

The check seen to fail
----------------------

On release 1.0's base layout, each of these made the check exit 1:

- a port name misspelled in the written SDC (``fl_bse_hi[0]``): three
  ``port not found`` warnings, one input without a delay and one
  unconstrained endpoint;
- the driving cell still naming the SS library, read at FF: ``library not
  found``;
- constraints/srn_func.sdc itself: its ``source`` line and seven
  ``port_budget`` calls;
- a missing netlist.

Not checked: the check runs at SS in ``make views``; TT and FF were read by
hand on the release 1.0 layout only. The netlist's fill and tap cells link
as black boxes, with warnings that the check does not count.
