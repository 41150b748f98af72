Global-route overflow
=====================

The route stage let up to 30 congested routing cells through to detailed
routing. We found where they were, changed the floorplan to remove most of
the cause, and brought them from 10 to 2. Zero was not reached, so
``ROUTE_OVERFLOW_LIMIT`` is now 2, and a global route with more congested
cells stops before detailed routing. The chosen layout, run
floorplan-balance (record Floorplan balance), was routed to GDS and the
detailed router converged.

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
