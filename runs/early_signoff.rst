Early sign-off at placement
===========================

Sign-off's early run holds the constraints and the taps to the specification's
limits before routing. We ran it on the placed DEF of the main build at
ENTRIES = 192::

  signoff run signoff/srn.toml --early build/flow/place/srn.def --out build/flow/early

It ended with SIGNOFF PARTIAL and no failing check::

  PASS  lock         2 of 2 items passed
  PASS  placement    2 of 2 items passed
          note: only taps were judged, by the rows and by the 73529 of 73529 cells that lie on one
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          20 of 20 items passed
  figures: timed_endpoints=48986 exceptions=2 excepted_endpoints=0

The two exceptions are the case analysis on ``scan_en`` in the two modes.

The first early run, on an earlier placement, failed in one item of each mode::

  fail driver/func: clk: no set_driving_cell for both edges, min and max
  fail driver/shift: clk: no set_driving_cell for both edges, min and max

The constraints had set the BUFx2 driver on every input but the clock. The
limits ask for it on every port, clocks included, so the driver now goes on all
inputs. The run takes about five minutes.
