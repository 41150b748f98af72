Power grid spacing
==================

The detailed router's report of run signoff-3 kept 97 markers, all "Metal
Spacing" between the VDD and VSS straps on M8. We fixed the grid so that the
router's reports are empty. On the way we found a second and larger set of
spacing faults, which the router checks but leaves out of its report, and
fixed those too. Every layout here was built by ``make route`` from the
synthesis of commit 490ab7f, ``base`` at 8 threads and the others at
``TOOL_THREADS=4``. Only the power grid script and settings changed, and the
floorplan is the same file in every run.

.. list-table::
   :header-rows: 1

   * - run
     - grid
   * - ``base``
     - commit 490ab7f as it stands
   * - ``power-grid-a``
     - M8 strap width from the LEF's spacing table, two-cut via stacks as before
   * - ``power-grid-b``
     - as a, with single-cut stacks
   * - ``power-grid-c``
     - as b, with a second single-cut stack at most crossings
   * - ``power-grid-d``
     - as c, with the second stack at every crossing (the changed files)

Cause
-----

The M8 straps were 1.6 um wide at a 5.12 um pitch, so VDD and VSS stood
2.56 - 1.6 = 0.96 um apart. For wires 1.0 um wide or wider that run side by
side for 1.8 um or more, the technology LEF's spacing table for M8 asks
1.0 um. The grid tool warned that 0.96 um is less than the 1.0 um that
wires of 251.1 um length need, and the router left 97 Metal Spacing
violations on M8 (the tools' lines are in ``tools/logs/power-grid.txt``).

The same router log has a warning, which had not been followed up, that
7912 violations among cells, or of supplies at pads, fill and blockages, are
not counted (the first a Metal Spacing on M6), and that ``check_drc`` lists
them.

``drt::check_drc`` on the final database of ``base`` gives 8,009 markers: the
97 on M8, and 3,958 on VDD and 3,954 on VSS between the M6 pads of the M5 to
M8 via stacks and the obstructions over the reserved M6 tracks. A two-cut
stack has an M6 pad 0.132 um tall. The LEF treats it as a wide wire (over
0.033 um), which needs 0.072 um to its neighbours, but the pad stands
0.046 um from a minimum-width route on the reserved track beside it. The
reserved-track check passes because no supply shape lies on a track, yet a
chip route on those tracks would break the spacing rule beside every stack.

Fix
---

The grid script now reads the spacing table of each strap layer from the LEF
through the database, at the layer's pitch and the core's length. It takes
the widest strap up to 1.6 um that keeps VDD and VSS legal, or stops with an
error if none fits. From the log of ``power-grid-d``::

    pdn: M8 straps 1.560 um wide at pitch 5.120 um, 1.000 um apart where the LEF asks 1.000 um
    pdn: M9 straps 1.600 um wide at pitch 10.240 um, 3.520 um apart where the LEF asks 1.000 um
    pdn: M5 straps 0.120 um wide at pitch 5.120 um, 2.440 um apart where the LEF asks 0.072 um
    pdn: M5 straps 0.120 um wide at pitch 1.024 um, 0.392 um apart where the LEF asks 0.072 um

A single cut per level gives an M6 pad 0.054 um tall with its minimum-area
patch, 0.085 um from each reserved track. Single cuts alone
(``power-grid-b``) halve the cuts, and the IR drop rose to 1.77% on VDD and
1.82% on VSS. So the script adds a second single-cut stack one reserved-track
period (0.256 um) along the M5 strap, midway between the next two reserved
tracks, from the kit's default vias. In ``power-grid-c`` it skipped the 60
VDD crossings that also carry a bank's or the page list's M4 to M5 via. That
was a fault in how the script recognised a stack, fixed for ``power-grid-d``.
The script also removes the five minimum-area patches that were left floating
where the reserved-track rules took a stack out, and it ends by running
``drt::check_drc`` on the finished grid, with the reserved tracks obstructed,
and stopping on any marker::

    pdn: 5 patches without a via removed
    pdn: 3956 second stacks added

and the router's checker then reports 0 violations.

Both guards were seen to fail once. With every entry of the M8 spacing table
raised to 2.6 um in a copy of the floorplan database, the stage stops with
``pdn: no M8 strap from 0.040 to 1.600 um wide leaves VDD and VSS the spacing
that the technology LEF asks at pitch 5.120 um``. With the stacks put back to
two cuts, it stops with ``pdn: the grid has 19600 DRC markers``.

Results
-------

IR, grid, routing, slack and electrical come from ``signoff run
signoff/kvb.toml --only GROUPS -j 4`` on each run's final layout. The
figures of ``base`` are from the same command on its layout. The
reserved-track figure is ``make check-rule-reserved-tracks``. Electrical
passes wherever slack was run.

.. list-table::
   :header-rows: 1

   * -
     - base
     - power-grid-a
     - power-grid-b
     - power-grid-c
     - power-grid-d
   * - M8 width, VDD to VSS gap (um)
     - 1.6, 0.96
     - 1.56, 1.00
     - 1.56, 1.00
     - 1.56, 1.00
     - 1.56, 1.00
   * - cuts per crossing and via level
     - 2, one stack
     - 2, one stack
     - 1
     - 2, two stacks (60 crossings 1)
     - 2, two stacks
   * - router report markers, 7_detail_route and 8_eco
     - 97 Metal Spacing on M8
     - 0
     - 0
     - 0
     - 0
   * - ``drt::check_drc``, final database
     - 8,009
     - 7,912
     - 0
     - 0
     - 0
   * - IR drop at SS, VDD and VSS
     - 1.23%, 1.17%
     - 1.23%, 1.18%
     - 1.77%, 1.82%
     - 1.36%, 1.17%
     - 1.12%, 1.18%
   * - reserved-track check
     - violations=0
     - violations=0
     - violations=0
     - violations=0
     - violations=0
   * - sign-off grid and routing
     - routing pass, grid not run
     - grid pass, routing not run
     - both pass
     - both pass
     - both pass
   * - global-route overflow cells
     - 10
     - 10
     - 20
     - 24
     - 21
   * - setup slack at SS, worst path (ps)
     - +19.5
     - not run
     - not run
     - +5.1
     - +12.3
   * - hold slack, worst corner (ps)
     - +9.8
     - not run
     - not run
     - +11.0
     - +7.7

The IR drop of ``power-grid-d`` is worst at the state macro on both nets,
7.05 mV on VDD and 7.40 mV on VSS. Signal wire length is 743,624 um against
742,229 um in ``base``.

The worst setup path is the ``rst_n`` to ``axi_rready`` feed-through at the
west edge in every run, timed against port budgets that follow the clock's
mean arrival. Register-to-register setup at SS is +46.8 ps in
``power-grid-d`` against +24.2 ps in ``base``. With single-cut stacks the
global route ends with 20 to 24 congested cells against 10, under the flow's
limit of 30, and the placement moves. We have not traced why, since the new
M6 pads are smaller than the old ones. In ``power-grid-d`` the feed-through
stood at -46 ps after global route, past the flow's -30 ps gate, so a plain
``make route`` stops there. We ran detailed routing with ``ROUTE_ANYWAY=1``,
which left -4.9 ps, and the ECO repaired it. Sign-off gives +12.3 ps. We have
not found why this one path moves by 20 to 40 ps between runs that differ
only in the grid.

What was not checked
--------------------

The sign-off drc and lvs decks were not run on the new grid. The deck's
wide-wire rule for M8 asks 1.0 um, and the straps now stand exactly 1.0 um
apart. Clocks, power, equivalence and gate-level simulation were not run
either. The router's checker also prints a note that it does not count as
violations, and the counts grew with the new stacks: by its stricter
reading, 5600 line ends staggered or near a block and 2953 cuts at tight
line ends.

In ``base`` the line reads 5421 and 2775. We have not found which shapes
these are.

M6 patches and stack spacing
============================

A later round (record Global-route overflow, section Zero overflow) found
that most congested routing cells left by global routing stood on an M5 to
M8 stack. The minimum-area patch that the grid tool adds on M6 at a
single-cut stack is 0.054 um across the track, so it takes the wide-wire
spacing of 0.072 um and shuts the two tracks beside the stack's own: each
stack closed all three free M6 tracks between two reserved ones. The two
stacks of a crossing, 0.256 um apart, mostly fell in one global-routing cell
(0.57 um), whose derated M6 capacity then rounded to zero with one real track
free.

The grid script now replaces each M6 patch with a bar along the track,
0.072 um by 0.032 um: the layer's minimum area, as tall as the vias' own M6
pads (the layer's width), so that it takes the normal spacing and shuts only
the stack's own track. The second stack of a crossing stands two reserved
periods (0.512 um) along the M5 strap where the M8 strap allows, one period
elsewhere. The cut count is unchanged (3,956 second stacks), and the grid's
own check still finds no marker. The bar's length comes from the layer's
area and width in the LEF at build time. Two faults in that computation
while it was written were stopped by the grid's check: bars 68 um long (a
unit error) gave 439 markers, and bars of 68 nm (an integer division) gave
7,912 Min Area markers.

.. list-table::
   :header-rows: 1

   * - figure
     - before (run signoff-4, 40673b7)
     - after (run signoff-5, 1e257c1)
   * - M6 capacity counted by global routing (the router's congestion table)
     - 735,248
     - 746,462 in the final layout (e0c4ebc)
   * - congested routing cells on a stack, candidates of the record
     - 5 of 6 in candidate a (old patches)
     - 0 to 2 in every candidate with bars, none in the final layout
   * - sign-off drc
     - pass (3 of 3)
     - pass (3 of 3)
   * - static IR drop at SS, VDD / VSS
     - 1.12% / 1.16%
     - 1.118% / 1.160%, worst at the state macro

The IR figures are sign-off's, from the whole runs signoff-4 and signoff-5;
run signoff-6 has those of the final layout, with the state macro moved.
