Repair margin and routability
=============================

After the first clean route (route_first.rst), sign-off's own timing of that
layout read the count loop about 30 ps worse than the router's extraction: the
worst path, from a rename map register through the raise-count selection and a
full adder into a ``count_sum`` bit, had +6.0 ps by the router and -23.6 ps in
sign-off at SS, on five endpoints. Since the two extractions differ by that much
on the longest wires of the west region, the repairs now aim further past zero:
40 ps at placement and after the clock tree (was 20) and 40 ps after global
routing (was 15).

With the larger margin alone, timing moved as expected, but the detailed route
no longer closed: 145 violations, 59 on M2 and 52 on M4, most of them in the
middle of the west region (x 80 to 120 um), where the placement packs the entry
state at the 0.72 density while the westmost 25 um of the region stay almost
empty. Global placement now also makes room for wires where its trial routes
are crowded (``-routability_driven``). The router then closed in one call.

=================================  ==============  ==============  ==============
figure                             margin 20/15    margin 40/40    margin 40/40,
                                                                   routability
=================================  ==============  ==============  ==============
WNS placed (ps)                    +30.6           +56.0           +55.0
WNS after global route (ps)        +22.6           +52.0           +45.2
tightest gcell against DR          107%            107%            103%
router violations at the end       0               145             0
WNS extracted, SS and FF (ps)      +28.5           +52.7           +47.9
hold WNS extracted (ps)            +9.2            +9.5            +3.9
placed instances                   78,759          78,886          78,693
SLVT share placed                  6.0%            6.6%            8.3%
cell area after fill (um2)         19,424          19,335          19,577
flow from global placement (min)   6.9             5.5             5.6
=================================  ==============  ==============  ==============

The clock tree stays as it was: macros within -16 and +29 ps of the mean
register arrival at SS, the 2,725 registers on port paths within 41 ps of it,
and the clock pins' slew at most 69 ps at SS.

Not checked: sign-off's timing of this layout. If it still reads about 30 ps
below the router, the worst setup slack there is near +18 ps. Hold at the fast
corner is only 3.9 ps above zero by the router's extraction.
