Sign-off fixes after the first whole run
========================================

The first whole sign-off run read the 17:35 main build and failed on five items
that belong to the layout. Each is fixed in the scripts, and the main build
(``build/flow``) was made again from synthesis with them.

Macro clocks behind a clock gate
--------------------------------

Equivalence checking found the clock pins of three macros on the wrong clock.
The tree stage gives each macro a leaf buffer of its own and feeds it from the
parent net of the nearest register leaf. Near the checkpoint macros and port 0
that leaf can sit behind a clock gate, for example the count gate of
``u_entry_state.gen_group[1]``, and the macro then stopped with the gate's
registers. The workload failed on the final netlist for the same reason.

The stage now first collects the tree nets that reach ``clk`` through buffers
alone, picks the nearest register leaf among those, and climbs only through
such nets when it looks for a feed with a better arrival. A feed outside the
set stops the stage with an error. Port 0's ungated leaves lie further away, so
its macros first landed up to +34 ps from the mean register arrival. After the
grid change below they came to -19.2 to +8.3 ps.

Port buffers
------------

Sign-off wants a buffer between every switching port and the logic, and found
196 ports without one. ``buffer_ports`` now runs on inputs and on outputs before
the electrical repair. It leaves out ``scan_en``, which the functional SDC holds
at 0, so that port gets a buffer by ``insert_buffer``. Setup repair then removed
two of the new buffers (``rt_use_entry[25]``, ``sq_use_entry[57]``), so every
port buffer is made ``dont_touch``. The placement stage reports the ports
without a buffer (``port_buffers.txt``), and the route check fails on any. The
buffers add about 2,100 instances, which takes the placed count from 78,693 to
81,408 at ENTRIES = 192.

Hold margin and repair order
----------------------------

The extracted hold slack at FF was +3.9 ps. The worst hold ends are the scan
inputs of count registers, where the global-route estimate read 10.6 ps and
extraction 3.9 ps. Timing at the next level up also reads hold inside a block
a few ps worse than the block alone. Hold repair now aims 16 ps past zero
(was 10).

With the larger margin alone, the global-route setup repair reached +48 ps and
was then taken back whole, because it cost hold at scan-in ends that the route
estimates already put below zero. The final layout missed setup by 10.2 ps. The
global-route stage now repairs hold first, then setup, then hold again.

Via stacks of the grid
----------------------

The sign-off DRC deck flagged the stacks from the M5 straps to M8: 462 M6 pads
taller than the 0.64 um that M6.W.2 allows (20 rows of cuts gave 1.536 um) and
73 V7 cuts without enclosure by M7 on two opposite sides, where the V7 array
had one row more than the V6 array. That connect now takes 7 rows of cuts
(``add_pdn_connect -max_rows``). The M6 and M7 pads are 0.522 um tall and the
V5, V6 and V7 arrays end together. The static drop at the floorplan rose from
1.50% to 1.67% (VDD) and from 1.52% to 1.74% (VSS). The deck has not been run on
the new layout yet.

Results
-------

Figures are from the router's extraction at SS and FF unless noted.

====================================  ==============  ==============  ==============  ==============
figure                                first-round     ports, hold 16  hold first      grid vias
                                      scripts (dev)
====================================  ==============  ==============  ==============  ==============
placed instances                      78,693          80,995          80,995          81,408
ports without a buffer                (196 at         0               0               0
                                      sign-off)
WNS placed (ps)                       +55.0           +55.4           +55.4           +51.3
WNS after global route (ps)           +45.2           +12.4           +42.2           +45.9
router violations                     0               0               0               0
setup WNS extracted (ps)              +47.9           -10.2           +45.1           +52.3
hold WNS extracted (ps)               +3.9            +10.9           +14.2           +14.1
macros from the mean arrival (ps)     -16 .. +29      -14.8 .. +34.1  -14.8 .. +34.1  -19.2 .. +8.3
IR drop VDD / VSS at the floorplan    1.50 / 1.52%    1.50 / 1.52%    1.50 / 1.52%    1.67 / 1.74%
====================================  ==============  ==============  ==============  ==============

The first column is the last build of the previous scripts, on the RTL of that
time. The other three are the main build on the current RTL, whose new worst
paths run from the entry-state counts into the free list's held counts and
from the checkpoint's restore thread into the rename map's ready bits.

On the last build, ``make route-check`` passes in both modes,
``make equivalence`` on the final database proves it equal to the RTL (68 s),
and ``make early`` passes its five checks. Sign-off's slack and electrical
items pass (36 of 36 and 13 of 13, the slew and port-buffer items included)::

  signoff run signoff/srn.toml --only slack,electrical,clocks -j 4 --out build/signoff/slack2

========  ===========  ==========  ==========
mode      corner       setup (ps)  hold (ps)
========  ===========  ==========  ==========
func      SS           +57.6       +36.0
func      TT           +157.3      +23.6
func      FF           +205.7      +14.0
shift     SS, TT, FF   > +9,000    as func
========  ===========  ==========  ==========

Sign-off now reads setup 5 ps better than the router's extraction (+52.3 ps),
where it read the old layout's count loop 30 ps worse. The slew misses of the
17:35 build, 12 pins on a ``rebuffer`` chain at 0.393 ns, are gone since the
electrical repair after global routing.

The scan shift through the final netlist stops in the shift script before it
simulates: the fill cells of the L and SL flavours are aliased to the R
models, which have no ports, and the script expects a port list. With that case
taken as an empty list, in a copy of the script, all 16 chains of 666 or 667
stages shifted without a mismatch.

Not checked here: sign-off's DRC deck and routing items on the new layout.
