Global-route overflow
=====================

The route stage let up to 30 congested routing cells through to detailed
routing. A first round of floorplan changes brought them from 10 to 2
(sections Where the overflow was to Before and after, run floorplan-balance),
and the closure layouts had 7 to 9 again. A second round (section Zero
overflow) found three more causes: the power grid's M6 patches at the via
stacks, the packing of the west K pair select, and the east lower V bank's
read bus beside the column's write data. With those removed, and the state
macro moved out of the V read stream's way, global routing of the final
layout (commit e0c4ebc) ends with no congested cell, ``ROUTE_OVERFLOW_LIMIT``
is 0, and detailed routing starts only from a global route without overflow.

Where the overflow was
----------------------

The baseline (commit 490ab7f) had 10 congested cells, each one track over a
derated capacity of 14 to 26 tracks. None was at the mouth of a channel. Six
were in the column channel at x = 66.7 to 71.3 um and four in the east strip
at x = 117.4 to 124.3 um, all between y = 130.5 and 145.9 um. That is right in
front of the write pins of banks 0 and 1 (y = 132.1 to 144.4 um), the lower K
bank of each column.

The nets through these cells tell the cause. A bank has its read pins at the
south end of its pin edge, its write pins in the middle and its address and
control pins at the north end. The pair select for bank 0 and bank 2 sits
beside the read pins of bank 2, so the 256 read bits of bank 0 run about
40 um north, straight past bank 0's write pins. There they meet the write
data, one net per bit that reaches the write registers of all four banks of
the column, and the write registers themselves with their hold buffers, which
stand in front of the write pins. The V half has the same pattern at the
write pins of banks 6 and 7, which some of the candidates below congested.

What we tried
-------------

Each candidate was judged after global route, with the congestion report, the
nets that it lists, the region report (``make region_density_global``) and,
for some, the placed picture. Congested cells are counted after the repair at
global route, and the wire length is that of the first global route.

.. list-table::
   :header-rows: 1

   * - candidate
     - change from the baseline
     - congested cells
     - setup WNS at SS (ps)
     - wire length (um)
   * - baseline
     - west strip 27.43 um, all banks mirrored
     - 10
     - -22.9
     - 874,232
   * - 1
     - west strip 19.76 um
     - 6
     - +1.9
     - 862,636
   * - 2
     - 1, lower K and V banks turned
     - 17
     - -11.2
     - 839,815
   * - 3
     - 1, column channel 23.07 um
     - 8
     - -15.3
     - 877,455
   * - 4
     - 2, state macro 40 um from the column
     - 10
     - -22.1
     - 848,861
   * - 5
     - 2, 8 um between the two banks of a half
     - 20
     - -23.1
     - 834,065
   * - 6
     - 5, state macro 40 um from the column
     - 9
     - -24.1
     - 844,842
   * - 7
     - 1, density held to 30% in front of the lower banks' write pins
     - 44
     - +3.5
     - 872,838
   * - 8
     - 7 at 15%
     - 27
     - -18.4
     - 884,943
   * - 9
     - 1, placement density 0.45
     - 6
     - -25.3
     - 900,713
   * - 10
     - 1, placement density 0.40
     - 5
     - -38.0
     - 971,444
   * - 11
     - 1, lower K bank turned
     - 9
     - -6.6
     - 844,819
   * - 12
     - 11, column channel 23.07 um
     - 5
     - -25.3
     - 846,266
   * - 13
     - 11, 4 um lane
     - 3
     - -4.7
     - 885,760
   * - 14
     - 1, 4 um lane
     - 4
     - -9.2
     - 890,945
   * - 15
     - 2, 4 um lane
     - 9
     - -38.1
     - 849,740
   * - 16
     - 11, 6 um lane
     - 55
     - -15.7
     - 930,026
   * - 17
     - 13, column channel 23.07 um
     - 2
     - -8.8
     - 872,774
   * - 18
     - 17, 4 um between the two banks of a half
     - 4
     - +0.3
     - 882,702
   * - 19, chosen
     - 11, column channel 23.07 um, 3 um lane
     - 2
     - -10.0
     - 849,976
   * - 20
     - 19, the two K banks of a column 3.78 um further apart
     - 16
     - -18.8
     - 881,636

Turning the lower bank of a half (R180) puts its read pins beside those of
the bank above, so the read bus no longer passes the write pins. In the K
half it cut the congested cells there from 4 to 2, 8 to 1 and 2 to 0 in the
three pairs of candidates that differ by it alone (1 and 11, 3 and 12, 14 and
13). In the V half it moved the congestion to where the two read fields meet,
beside the state macro and the V output pipeline. Moving the state macro 20 um
further east or opening the gap between the banks to 8 um still left it worse
than with the V banks mirrored, so they stay mirrored.

Holding the density down in front of the write pins (7, 8) pushed the write
registers and hold buffers to the ends of the held area, and the congestion
followed them. A lower placement density (9, 10) spread the whole design and
cost timing without moving the congested cells.

A cell-free lane just beyond the halo, over the whole stack, gives the buses
that pass the pin fields their own tracks. At 4 um it cut the congested cells
in every layout it was tried in. At 6 um the escapes from the pins had to
cross too much empty width and jammed at its edge (16). We took 3 um.

Opening the K junction by 14 rows (20), to give the pair select of the K
banks more room, piled the congestion in front of bank 5's write pins
instead.

Small changes moved the count by several cells, so the table ranks the ideas
roughly and no single count should be read finely. Candidates 13 and 19 were
each built twice and gave the same report both times, so the spread comes
from the changes and not from the tools.

Layer adjustment
----------------

We also tried the layer adjustment on the first global route of candidates
12 and 19, without the repair. Without the 25% cut on M6 and M7, which comes
on top of their reserved tracks, the count went to 0, but the router's own
estimate of its fullest area rose from 105% to 117% of what detailed routing
can fill, with 1.1% of the die above 100% against 0.1%, so that change would
only hide the demand. A cut of 22% on M2 to M5 gave 12 congested cells
against 6, and 15% on M4 alone left 2 cells on candidate 19 against 3, now
vertical ones. The adjustment stays at 25% on every layer.

What is left
------------

The two cells of run floorplan-balance::

    region: column channel      23.07    3062.4   11040    1575.4   51.4%         1
    region: east strip, V       91.54    8323.0   22853    3877.0   46.6%         1

The first, at (119.70, 82.65) um, is 3 um beyond the lane in front of bank 5's
write pins, with 13 horizontal routes over a derated capacity of 12. The
second, at (59.85, 167.01) um, is at the edge of the lane where the read pins
of banks 0 and 2 meet, with 23 routes over 22. Each is one track over the
derated capacity, with real tracks free. The global router stops removing
overflow once what remains is of that kind, so a count of exactly zero depends
on no cell being that close to the derated limit, which none of the floorplans
above gave.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - baseline
     - floorplan-balance
   * - congested routing cells after global route
     - 10
     - 2
   * - allowance (``ROUTE_OVERFLOW_LIMIT``)
     - 30
     - 2
   * - router markers after detailed routing and the ECO
     - 97, all VDD to VSS on M8
     - 97, all VDD to VSS on M8
   * - antenna violations
     - 0
     - 0
   * - setup WNS at SS, routed and extracted
     - +12.7 ps
     - +27.3 ps

Run floorplan-balance was routed with ``make route TOOL_THREADS=4
ROUTE_OVERFLOW_LIMIT=2``, before the limit was written into the flow, so the
gate passed with the same value that the flow now holds::

    global: overflow_cells         2
    detail: drc_markers            97
    eco: drc_markers            97

The 97 markers are the M8 strap spacing of the power grid, which is being
fixed separately. The sign-off routing check passed on this layout (6 of 6
items, no router violation, record Floorplan balance). The sign-off drc deck
was not run on it.


Zero overflow
=============

Baseline and method
-------------------

The layout of run signoff-4 (commit 40673b7) had 9 congested cells after the
repair at global route, each one track over the derated capacity with real
tracks free. The global router stops once every cell left over has free
tracks, so the count is what its negotiation leaves near the derated limit. Each candidate below was built from the same netlist
from the floorplan to global route at 8 threads, the flow's fixed count, and
judged there by the congestion report, the nets it lists and, for the supply
stacks, the positions of the grid's M6 to M7 vias (a script outside the
repository, run on each candidate's grid DEF). The count is taken after the
repair at global route; setup is the flow's worst slack at SS at that point.

Causes found
------------

*The pair select of the west K pair.* The 256 pair-select cells of the west K
pair (banks 0 and 2) sat at x = 60.4 to 66.8 um and y = 161.2 to 173.6 um,
exactly the height of the upper bank's read field (12.3 um). Each cell takes
the same bit of both banks, and the lower bank is turned, so bit i's two pins
lie symmetric about the junction; the cell's output goes north to its captured
register (y = 165 to 203 um) and pulls it to the upper end of its range. So
all 512 read nets of the pair crossed into the cell area within one field's
height, 23.7 nets for each 0.57 um routing cell against a derated capacity of
22 to 23. Six of the 9 baseline cells were there. The east K pair has no such
pull, and its cells spread over 18 um.

*The supply stacks.* In candidate a, with the K junction relieved, 5 of the 6
cells stood on an M5 to M8 via stack, four of them in a row at the pitch of
the M5 straps along one M8 strap. The grid tool's minimum-area patch on M6 is
0.054 um across the track. Being wider than 0.032 um it takes the wide-wire
spacing of 0.072 um and shuts the two tracks beside the stack's own, so each
stack closed all three free M6 tracks between two reserved ones, and the two
stacks of a crossing, 0.256 um apart, mostly fell in one routing cell. The
derated M6 capacity of such a cell rounds to zero while one real track is
free. The patch is now a bar along the track, 0.072 by 0.032 um (the same
minimum area, as tall as the vias' own M6 pads), and the second stack stands
two periods (0.512 um) away where the strap allows. The grid's checker still
finds no marker, and the sign-off drc and ir checks passed on it (runs
signoff-5 and signoff-6). In candidates f onwards at most 2 cells stood on a
stack, and none in the final layout.

*The east lower V bank's read bus.* The V banks were all mirrored, so the
read bus of each lower V bank ran north past its own write field and address
pins to the pair select, in the same strip as the column's write data, which
runs the column's length to the write registers of all four banks. Candidates
g, m, r, v, x, z and e2 kept a congested cell there, at x = 117 to 123 um
and y = 35 to 39 um, the top of bank 7's write field. Widening the lane beside
it helped in the west column, not in the east. Turning bank 7 removed it.
Turning the west lower V bank too (h, n) congested the west V junction, so
bank 6 stays mirrored, with the 3 um wider lane beside it.

*The state macro.* In candidate v the one cell left was over the state macro
(x = 131.7 um), where only M6 is free for horizontal routes, and the nets
through it were the captured registers of the V stream on their way east.
The macro's top now lies level with the upper V banks' top, above the V
stream.

*Hold buffers at the macro inputs.* Feeding each macro's clock buffer two
tree levels above its registers' leaf buffer (one before) clocks the macros
earlier and took 1,721 hold buffers off the macro inputs in the final layout
(3,288 to 1,567). It lowered the count in most layouts tried (v, x, e1 against
r, e2), at the price of clock skew (below).

*Placement.* Global placement is now routability-driven as well as timing
driven, on the routing capacity that global routing uses (layer adjustment
0.25), aiming at 80% of it. Adding it took candidate b from 8 to 3 cells (c),
and the lower aim took m from 3 to 2 (r). By the placer's own estimate it
does little: the top 1% of routing demand stood at 1.22 times the aim before
the routability pass of the final layout and 1.21 after it.

Candidates
----------

.. list-table::
   :header-rows: 1

   * - candidate
     - change
     - congested cells
     - of them on a supply stack
     - setup WNS at SS (ps)
     - wire length (um)
   * - base (40673b7)
     - none
     - 9
     - 2
     - -28.5
     - 892,437
   * - a
     - density at most 40% in 8 um beside the west upper K bank's read field
     - 6
     - 5
     - -24.1
     - 906,035
   * - b
     - a, second stack two periods away
     - 8
     - 1
     - -16.3
     - 906,474
   * - c
     - b, routability-driven placement aiming at 90%
     - 3
     - 1
     - -24.4
     - 903,923
   * - d
     - c, the cap over both read fields of the pair
     - 9
     - 6
     - -36.6
     - 916,029
   * - f
     - c, M6 patches as bars, second stack one period away
     - 7
     - 0
     - +1.7
     - 902,205
   * - g
     - c, M6 patches as bars
     - 5
     - 1
     - -6.4
     - 904,351
   * - h
     - g, both lower V banks turned
     - 12
     - 1
     - +1.2
     - 882,365
   * - m
     - g, lanes 3 um wider beside both lower V banks
     - 3
     - 0
     - -29.0
     - 908,276
   * - n
     - h, caps beside both upper V banks' read fields
     - 6
     - 2
     - -21.8
     - 880,893
   * - r (1e257c1)
     - m, routability aiming at 80%
     - 2
     - 1
     - -23.6
     - 905,604
   * - s
     - g, wider lane beside the east lower V bank only
     - 13
     - 2
     - -25.9
     - 922,118
   * - t
     - r, east lower V bank turned, cap beside the east upper V bank's read
       field, wider lane in the west only
     - 5
     - 0
     - -3.3
     - 897,179
   * - u
     - r, pin lanes 4 um
     - 5
     - 2
     - -30.1
     - 915,846
   * - v
     - r, macro clocks two levels up
     - 1
     - 1
     - -22.4
     - 903,202
   * - w
     - r, macro clocks three levels up
     - 4
     - 0
     - -22.6
     - 900,629
   * - x
     - v, state macro level with the upper V banks' top
     - 1
     - 1
     - -4.9
     - 893,663
   * - y
     - x, as t
     - 3
     - 0
     - -17.6
     - 889,780
   * - z
     - x, east lower V lane 4.5 um wider
     - 6
     - 2
     - -6.6
     - 903,155
   * - e1 (e0c4ebc), chosen
     - y without the cap beside the east upper V bank's read field
     - 0
     - 0
     - +1.9
     - 893,190
   * - e2
     - e1, macro clocks one level up
     - 1
     - 0
     - +23.6
     - 887,860

Two other tries were left: placing the state macro level with the lower V
banks' bottom stopped at placement, because the grid's connectivity check
found two M7 patches cut off below the macro's straps, and a
scripted spreading round at global route (padding of 2 sites on the cells
within 1 um of each congested cell, legalization, incremental routing) took
the base layout from 6 to 9 and then 7 cells in three rounds at 4 threads,
so it went no further. A full global route of the base layout's repaired
netlist, instead of the incremental one, ended with 6 cells against 9.

As in the first round, small changes moved the count by several cells (the
same idea gave 3 in m and 13 in s), so single counts rank nothing finely.
The causes above were each seen in the congestion reports of several
candidates before they were removed, and each change has its reason
independent of the count. Candidate r, built again in the working tree from
the committed files, gave the same global-route figures (2 cells, -23.6 ps),
and e1 the same final DEF (checksum 24735f9e3f13) in the working tree and in
the fresh clones of runs signoff-6 and release-1.1.

Final layout
------------

The chosen layout was routed to GDS: the detailed router and the ECO end with
no marker, and no antenna violation. The first global route already ended
with no congested cell, with its fullest area at 99% of what the router
estimates detailed routing can fill, and so did the route after the repair.
The router's own lines are in ``tools/logs/global-route-e0c4ebc.txt``; the
flow's figure is::

    global: overflow_cells         0

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4 (40673b7)
     - r, run signoff-5 (1e257c1)
     - e1, run signoff-6 (e0c4ebc)
   * - congested cells after global route
     - 9
     - 2
     - 0
   * - allowance (``ROUTE_OVERFLOW_LIMIT``)
     - 10
     - 2
     - 0
   * - router markers, detailed route and ECO
     - 0, 0
     - 0, 0
     - 0, 0
   * - flow setup at SS, global route / routed (ps)
     - -28.5 / +10.4
     - -23.6 / +10.2
     - +1.9 / +20.9
   * - flow hold at FF, routed (ps)
     - +11.0
     - +9.5
     - +11.9
   * - hold buffers (of all cells)
     - 4,704 (8.5%)
     - 5,289 (9.4%)
     - 3,659 (6.7%)
   * - of them at macro inputs
     - 2,554
     - 3,288
     - 1,567
   * - clock skew at SS / FF, own check (ps)
     - 41.3 / 31.0
     - 29.0 / 23.2
     - 75.8 / 52.0

The clock skew of e1 is the spread over all sinks, macros among them, and the
earliest macros (banks 4 and 6, 181 to 187 ps) are now about 70 ps ahead of
the latest registers (bank 6's write registers, 257 ps). It passes the 80 ps
target with 4.2 ps to spare, which is the thinnest margin of the layout's own
checks; candidates v and x had 50.2 and 53.3 ps with the same setting, so it
moves with the tree. The sign-off figures of runs signoff-5 and signoff-6 are
in their records.
