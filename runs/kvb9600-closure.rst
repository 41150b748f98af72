kvb9600: global-route overflow and closure
==========================================

The first layout of ``kvb9600`` met setup and hold after the clock tree, but
its global route ended with two congested routing cells in the west column
channel (runs/kvb9600-first-layout.rst), and the route stage stops before
detailed routing on any. Each candidate below was built from the floorplan
by ``make GRADE=kvb9600 global_route`` in a build folder of its own, from the
synthesis netlist of the first layout, and judged by the congestion report,
the nets through each congested cell and the global route's setup figure.

Cause
-----

The read field of a bank is the 12.4 um at one end of its pin edge. The
lower bank of each pair of a column is turned, so its read field faces that
of the upper bank, and the pair select between them takes both inputs from
one place. In ``kvb`` the west K pair's select had bunched over the upper
bank's field, and a 40% density cap there spread it. At 0.833 ns repair
buffers the write data and the read buses harder, and the select cells,
pushed out of the one capped field, bunched just below its edge, in the halo
gap between the two fields (cell at y = 160.7 um). Beside the west lower V
bank, whose read bus runs north past its own write field, the cells that the
widened lane keeps out piled up just past it (cell at y = 36.5 um).

Candidates
----------

.. list-table::
   :header-rows: 1

   * - candidate
     - change from the first layout
     - congested cells
     - where
     - setup WNS at SS (ps)
     - wire length (um)
   * - first layout
     - floorplan of ``kvb``
     - 2
     - west channel at y = 36.5 and 160.7 um
     - +11.8
     - 899,363
   * - A
     - caps of 40% over both read fields of the west K pair, and 50% over
       6 um past the widened lane of the west lower V bank
     - 3
     - east lane at the seam of the V high pair (y = 54.2 and 54.7 um), and
       one in the east strip among the context rescale buffers
     - +23.8
     - 904,952
   * - B
     - A, and caps of 40% over both read fields of the east V high pair
     - 3
     - in the gaps between the capped fields, west K (y = 159.6 um) and
       east V (y = 53.6 and 55.9 um)
     - +28.0
     - 883,701
   * - C
     - one 40% cap across each seam, from the lower bank's field over the
       halo gap to the upper bank's field, west K and east V, and the cap
       past the widened lane of A
     - 0
     - none
     - +24.4
     - 902,154

A cut the two cells of the first layout, and the east V high pair, which has
the same facing fields, showed the same bunching at its seam. B capped each
field on its own and left the halo gap between two fields open, so the
select cells gathered in the gaps. C caps each seam as one band, and the
global route ends with no congested cell. The tightest area is then at
99% of what detailed routing can fill. C is the floorplan of ``kvb9600``
(flow/settings.tcl, section Speed grade kvb9600; commit 08ba79e). ``kvb``'s
own settings did not change.

Routing and ECO
---------------

From C, detailed routing ended with no router marker and no antenna
violation, at setup +32.9 ps at SS and hold +7.0 ps at FF. The hold margin
of the flow is 9.4 ps, so the ECO stage repaired hold on the routed
database: 1,304 nets were routed again, and hold rose to +11.0 ps at FF with
setup unchanged and no marker. The spare cells (780 in 52 clusters) were
placed after the clock tree, before routing, by the generator and stage of
release 1.2.

.. list-table:: Stage figures of ``make GRADE=kvb9600 route``
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - congested cells
     - router markers
     - cell area (um2)
   * - clock tree
     - +30.0
     - +9.4
     -
     -
     - 24,592
   * - global route, repaired
     - +24.4
     - +9.6
     - 0
     -
     - 24,759
   * - detailed route
     - +32.9
     - +7.0
     -
     - 0
     - 24,759
   * - ECO
     - +32.9
     - +11.0
     -
     - 0
     - 24,825

Utilization at placement
------------------------

The project's utilization check (``make GRADE=kvb9600 check-utilization``)
holds the logic cells and macros of the placed design to within 1 point of
the 46% at which the floorplan sized the core. The floorplan of ``kvb9600``
is at 46.03%, and its placement at 47.04%, 0.04 points over the band. At
0.937 ns the same RTL placed at 47.00%. Timing-driven placement at 0.833 ns
buffers harder: 4,386 repair buffers against 4,314 in the placement of
release 1.1, about 19 um2 more. We tried three settings, each from the
floorplan of candidate C to global route.

.. list-table::
   :header-rows: 1

   * - attempt
     - placement
     - utilization at placement
     - congested cells at global route
     - setup WNS at SS at global route (ps)
   * - C
     - timing-driven placement keeps its own repair (as in ``kvb``)
     - 47.04%
     - 0
     - +24.4
   * - D
     - placement keeps none of its repair, which the tree stage then does
     - 46.60%
     - 1, in the east strip at (171.0, 101.5) um, among the context
       rescale buffers' clock gates
     - +21.4
   * - E
     - placement keeps only its second repair pass
     - 47.02%
     - 1
     - +26.7

D brings the placed utilization into the band, but its repair buffers are
then added at the tree stage, after the routability pass of placement has
spread the cells, and the east strip K region, already the densest, rose
from 47.5% to 50.6%. No setting met both targets, so the layout is C, and
the miss stands in signoff/pending with its figure. The target of the
specification, 46% at the start, is met at the floorplan (46.03%), and the
die is ``kvb``'s.
