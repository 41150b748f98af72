Floorplan balance
=================

The placed and routed pictures of run signoff-3 show the west strip and the
north-west corner nearly empty and the east strip full. We narrowed the west
strip from 27.43 um to 19.76 um, moved both bank columns west by 7.67 um and
gave the width to the column channel (20.53 to 23.07 um) and the east strip
(86.41 to 91.54 um). The die and core are unchanged (205.200 x 256.500 um and
200.880 x 251.100 um). The same change turns the lower K bank of each column
by 180 degrees and adds a 3 um cell-free lane along each column's pin edge,
which the record Global-route overflow explains.

We keep the new floorplan. It does not make the east strip any emptier, but
it is better in wire length and congestion at every stage we judged, and in
the flow's timing at every stage. In sign-off's timing the worst register
path gains 17.4 ps, while the worst path of all, the port path from
``rst_n`` to ``axi_rready``, loses 1.6 ps.

Runs
----

Every layout was built from the baseline's synthesis output with
``make global_route TOOL_THREADS=4``, each in its own build folder, and the
chosen one was routed to GDS with ``make route TOOL_THREADS=4``. That run is
called floorplan-balance below. The baseline is the layout of commit 490ab7f.
The flow repeats exactly at a fixed thread count: the chosen floorplan, built
twice, gave the same congestion report.

Region figures come from the new report, ``make region_density`` on the
placed design and ``make region_density_global`` after global route. It finds
the banks on the DEF, derives the regions from their positions, counts each
logic cell in the region that holds its centre and divides by the area of the
rows there, less any hard placement blockage. Taps are not counted.
``make region_density_mutants`` was run and passed: the report stopped on a
DEF with one bank moved 10 um east (three columns) and on a congestion report
with a box it could not read. It also stopped on a missing DEF, tried by hand.

A west strip of 16 um (17.23 um after snapping) was tried first. Placement
stopped at the supply check, which found a piece of VSS on M6 at (14.53,
207.44) um cut off from the grid. It sits in the 3.7 um gap between the halos
of the page list and of the low column, where the grid adds a short M5 strap
and then loses the via stack under it to the reserved-track clean-up. We did
not go below 19 um and did not change the power grid.

Density by region
-----------------

Density is cell area over row area, in percent. The first figure of each
cell is after detailed placement and the second after global route, when the
hold buffers are in.

.. list-table::
   :header-rows: 1

   * - region
     - baseline
     - west strip 19 um only
     - floorplan-balance
   * - west strip
     - 5.5 / 8.1
     - 7.5 / 13.1
     - 8.5 / 13.2
   * - column channel
     - 34.6 / 52.0
     - 33.6 / 48.0
     - 36.1 / 51.4
   * - K/V channel
     - 31.0 / 35.1
     - 30.5 / 37.6
     - 24.8 / 28.6
   * - east strip, K half
     - 47.4 / 60.5
     - 47.4 / 59.0
     - 47.6 / 58.5
   * - east strip, V half
     - 41.0 / 49.4
     - 40.2 / 48.2
     - 39.1 / 46.6
   * - north band
     - 19.8 / 23.3
     - 13.1 / 15.1
     - 19.4 / 22.6
   * - south band
     - 8.9 / 9.1
     - 8.2 / 8.3
     - 9.1 / 9.1
   * - congested routing cells
     - 10 (6 channel, 4 east K)
     - 6 (4 channel, 2 east)
     - 2 (1 channel, 1 east V)

The report of run floorplan-balance after global route reads::

    region: west strip          19.76    3581.2    3358     473.5   13.2%         0
    region: column channel      23.07    3062.4   11040    1575.4   51.4%         1
    region: east strip, K       91.54    8723.1   27317    5103.7   58.5%         0
    region: east strip, V       91.54    8323.0   22853    3877.0   46.6%         1

The east strip did not get emptier. With only the narrower west strip, the
extra 7.67 um of east strip took cells from the north band, and the K half
stayed at 47.4% at placement. In run floorplan-balance the lane and the wider
channel take most of the width gained, and the K half is at 47.6%. The logic
there is held by the bank pins on one side and the K and V ports on the
other, and it is not short of room.
The west strip stays the emptiest region, because the fill engine's write
registers belong beside the write pins in the column channel, as run
place-contexts8 found at 40 um.

Timing and wire length
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - baseline
     - west strip 19 um only
     - floorplan-balance
   * - setup WNS at SS after placement, ideal clocks
     - +38.6 ps
     - +44.3 ps
     - +43.1 ps
   * - setup WNS at SS after global route and repair
     - -22.9 ps
     - +1.9 ps
     - -10.0 ps
   * - global-route wire length
     - 874,232 um
     - 862,636 um
     - 849,976 um
   * - setup WNS at SS, routed and extracted
     - +12.7 ps
     - not routed
     - +27.3 ps
   * - hold WNS at FF, routed and extracted
     - +12.0 ps
     - not routed
     - +12.0 ps
   * - cell area, routed
     - 26,856 um2
     - not routed
     - 26,570 um2
   * - clock skew of ``clk`` at SS, with derates
     - 75.0 ps
     - not routed
     - 67.7 ps
   * - router markers
     - 97, all VDD to VSS on M8
     - not routed
     - 97, all VDD to VSS on M8
   * - sign-off setup slack at SS, worst (``rst_n`` to ``axi_rready``)
     - +19.5 ps
     - not routed
     - +17.9 ps
   * - sign-off setup slack at SS, worst register path (state macro to the
       softmax compare in both)
     - +24.2 ps
     - not routed
     - +41.6 ps
   * - sign-off hold slack, worst (FF)
     - +9.8 ps
     - not routed
     - +11.4 ps
   * - sign-off clock skew of ``clk``
     - 33.8 ps
     - not routed
     - 24.1 ps
   * - sign-off wire length
     - 742,229 um
     - not routed
     - 712,983 um

The flow's own figures of run floorplan-balance::

    floorplan: west strip 19.76, columns at 21.92 and 78.25, column channel 23.07, east strip 91.54 um
    place: ss           0.0431       0.0000     -0.0067     -0.3093
    finish: setup_wns_ss           0.0273
    finish: hold_wns_ff            0.0120

``make check_floorplan check_floorplan_mutants`` passes on run
floorplan-balance with no change to the check: its bank-array rule asks for a
column channel of at least 19.5 um and holds no width of the west strip, and
the turned banks still have their pins east and on the M4 tracks. The
project's layout checks (``make checks-layout``) pass on the same layout::

    CHECK rule_clock_layers violations=0 unrouted_trunks=0 trunks=319 PASS
    CHECK rule_padding violations=0 padded_cells=31565 PASS
    CHECK rule_reserved_tracks violations=0 signal_wires=0 pins=0 supply_wires=0 routed_nets=81923 PASS
    CHECK slvt_share pct=1.8 limit=35 slvt=1439 cells=78548 PASS
    CHECK utilization pct=46.99 target=46.00 tolerance=1 PASS
    CHECK clock_skew corner=ss skew_ps=25.0 limit=80 clk=25.0 pclk=1.1 PASS
    CHECK clock_skew corner=ff skew_ps=20.9 limit=80 clk=20.9 pclk=1.3 PASS

The sign-off figures of the baseline come from the sign-off command's slack,
electrical, clocks and routing groups on the baseline layout, and those of
run floorplan-balance from the same groups on it (``signoff run
signoff/kvb.toml --only slack,electrical,clocks,routing -j 4 --out
build/so-fp``)::

    PASS  electrical   13 of 13 items passed, 824 s
    PASS  slack        36 of 36 items passed, 826 s
    PASS  routing      6 of 6 items passed, 930 s
    PASS  clocks       16 of 16 items passed, 1945 s
    figures: wire_length_um=7.1298e+05 period_ns=0.937 setup_slack_ns=0.017886 hold_slack_ns=0.011413
    SIGNOFF PARTIAL kvb (not signed off): 4 passed; not run: lock, design, ...

Not done
--------

The whole sign-off was not run on run floorplan-balance, so it is not signed
off. Power, IR drop, the grid check, drc, lvs, equivalence and the gate-level
simulation were not run on it, nor the netlist checks (reset and scan). The
pictures in ``doc/`` still show run signoff-3, and the table of runs has no
row for this run yet.
