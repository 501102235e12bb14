First routes
============

The first runs past placement at ENTRIES = 192 took the block through the clock
tree, global and detailed routing, fill and extraction. Global routing closed
once the placement density let the west logic stay in its region
(placement_density.rst). Detailed routing then took three rounds of fixes, each
found from the router's violation report.

Macro pins off the M4 tracks
----------------------------

The first detailed route stopped before routing::

  [ERROR DRT-0073] No access point for gen_port\[0\].u_port.u_base_bank1...u_macro/rdata_out[0]
  5576 pins of blocks lie on no track of their layer (place_macro puts them on tracks)

The columns were placed exactly flush with the north core edge, whose height
followed from the utilization, so the macros' lower edges and with them their M4
pins fell between M4 tracks. The floorplan now grows the core by whole rows until
a column flush with the north edge has its lower edge on the M4 track grid
(0.048 um), which also holds for the second macro of each column.

Macro pins beside an M5 track
-----------------------------

The next route left 2,675 violations, 2,501 of them on M4, all within 0.04 um of
the pin edges of six pool macros (port 3's attribute column, port 4's two
columns and port 5's base column), 230 to 400 at each::

  Corner Spacing  srcs: net:_011163_ net:VDD  bbox = (311.392, 13.080) - (311.413, 13.104) on M4

The other 24 macros had none. The difference was where the pin column falls
against the M5 tracks (x = 0.012 + k x 0.048 um). Where a track runs through or
just inside the pin column, the router drops its via on that track, partly inside
the macro, and the via's M4 lands beside the ends of the macro's own M4 supply
rails. Where the pins lie halfway between two tracks, the router takes the pin
from outside. The floorplan now moves every column east to that phase, and keeps
a gap of at least 0.04 um where two columns would otherwise abut, because the
first try left them 0.008 um apart and their obstructions then broke the spacing
rules on M1 to M3 (108 of the 109 violations of that run).

M6 over the macros
------------------

With the pins fixed, 317 violations were left, 79 of them on M6, and the router
named the wires over port 1's attribute column. M6 is the only horizontal layer
over the macros, and it carries the fill's write buses across the port region.
The grid's M6 straps ran every 5.4 um there as well. At 10.8 um the count fell
to 56 to 73 (25 to 29 on M6, most of the rest on M2 in the west region), and the
router still named port 1's columns. The grid now has no M6 straps at all: the
M5 straps take the rails straight up to the M8 straps through stacked vias, which
carry as much current as the M5 to M6 vias did. The static drop moved from 1.35%
(M6 every 5.4 um) to 1.51% (no M6), well inside the 3% limit. A second
detailed_route call continues from the first one's wires where any are left.

With M6 free, one violation was left: the two checkpoint macros, stacked at the
north edge, stood 0.032 um apart, since the lower one is snapped to the M4 track
grid and their height (28 um) is no multiple of the M4 pitch. The lower one now
keeps a gap of at least 0.2 um.

Results
-------

====================================  ==========  ==========  ==========  ==========  ==========  ==========
figure                                first       pins on     M6 at       no M6,      checkpoint  slew
                                                  M5 phase    10.8 um     macro gap   gap, clock  repair
                                                                                      leaf slew   after GR
====================================  ==========  ==========  ==========  ==========  ==========  ==========
router violations at the end          2,675       317         56 to 73    1           0           0
of them at macro pins or edges        2,501       59          about 25    1           0           0
WNS after global route (ps)           +2.7        +6.9        -6.8        +30.5       -15.0       +22.6
WNS extracted, SS and FF (ps)                     -2.4        +17.9       +30.1       +6.0        +28.5
TNS extracted (ps)                                -4.7        0           0           0           0
hold WNS extracted (ps)                           +2.2        +4.0        +9.5        +9.8        +9.2
largest clock pin slew, SS (ps)                               124         124         68.7        68.6
detailed route wall time (s)          110         490         457         168         239         272
whole flow, synthesis to GDS (min)                            9.0         5.7         6.9         7.4
====================================  ==========  ==========  ==========  ==========  ==========  ==========

In the last two runs the macros' leaf buffers are chosen with the slew at their clock
pins held to 70 ps at SS (47.7 ps at TT, against sign-off's 60 ps), and repair
may no longer resize them. All 30 macros land within -15 and +21 ps of the mean
register arrival at SS, and the 2,726 registers on port paths within 46.6 ps of
it (5% of the period is 47.6 ps).

The run before last left one pin (_129203_/B) 12 ps over its slew limit after
routing. Global routing now repairs slew and load on its estimates (with a 10%
margin) before it repairs timing; the last run has no slew, load or fanout
violation, and its detailed route closed in one call.

Extraction here is the router's own, with the kit's RC rules, at SS and FF
together. Sign-off extracts afresh and may differ.
