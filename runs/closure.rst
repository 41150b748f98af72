Closure: the changes together
=============================

Four changes were made side by side, each judged on its own against the
layout of commit 490ab7f: the floorplan (run record Floorplan balance), the
scan order, hold cells and macro clocks (Hold buffers at their cause), the
power grid (Power grid) and the timing exceptions (the specification's
section Timing exceptions). This record covers the layouts that put them
together, and the global-route overflow that none of them removed.

Baseline
--------

``make route`` on commit 490ab7f, run closure-base, rebuilt the layout of
run signoff-3 exactly: 10 congested routing cells at global route, 97 router
markers (all VDD to VSS spacing on M8), and the same sign-off figures.
``signoff run signoff/kvb.toml --only
slack,electrical,clocks,routing,exceptions,power,ir -j 6`` passed all seven
groups on it::

    PASS  slack        36 of 36 items passed, 838 s
    PASS  power        4 of 4 items passed, 1131 s
    PASS  ir           2 of 2 items passed, 1998 s
    figures: wire_length_um=7.4223e+05 power_mw=98.455 period_ns=0.937
      setup_slack_ns=0.019513 hold_slack_ns=0.009801 exceptions=12
      excepted_endpoints=44596

Layouts together
----------------

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - changes
     - congested cells at global route
     - setup at SS, global route (ps)
     - setup at SS, routed (ps)
     - hold at FF, routed (ps)
     - router markers
     - hold buffers
   * - closure-base
     - 490ab7f
     - none
     - 10
     - -22.9
     - +12.7
     - +12.0
     - 97
     - 31,525 of 82,310
   * - closure-1
     - c764ec9
     - floorplan and hold
     - 7
     - -27.2
     - +12.8
     - +11.5
     - 97
     - not counted
   * - closure-2
     - d3290ce
     - floorplan, hold, grid and exceptions
     - 8
     - +40.1
     - +38.9
     - +11.7
     - 0
     - 4,651 of 55,712 (8.3%)
   * - closure-3
     - this record's commit
     - closure-2 with the reset bounds into the handshake outputs put back
     - 9
     - -28.5
     - +10.4
     - +11.0
     - 0
     - 4,704 of 55,666 (8.5%)

The slack figures are the flow's own, with the parasitics of its last
extraction. closure-1 stopped at the detailed-route gate on its 7 congested
cells and was routed with ``ROUTE_OVERFLOW_LIMIT=7``, closure-2 with 8 and
closure-3 with the allowance of 10. In closure-2 and closure-3 the detailed
router, the antenna check and the ECO end with zero
markers, and the hold buffers split into 308 scan links, 1,824 at flop data
inputs, 2,506 at macro inputs and 13 others in closure-2, and 305, 1,830,
2,554 and 15 in closure-3 (``make hold_buffers HOLD_STAGE=final``).

Global-route overflow
---------------------

The 8 congested cells of closure-2 are each one track over the derated
capacity. Six lie within 3 um east of the west column's pin lane, between
y = 160 and 166 um, where the read pins of the two K banks of that column
face each other; the others are at (132, 51) and (97, 97) um. The layers
over capacity are M2 (5), M3, M5 and M7.

Each candidate below was built from the floorplan to global route at 6
threads and judged there.

.. list-table::
   :header-rows: 1

   * - candidate
     - change
     - congested cells
   * - closure-1, shoulder
     - a second blockage, 4 um wide at most 40% density, beside each pin lane over the whole stack
     - 30
   * - closure-1, routability
     - global placement driven by routability as well as timing
     - 7 (the same placement; the placer's routability pass did not start)
   * - closure-2, state gap
     - state macro 26 um from the east column instead of 20 um
     - 10
   * - closure-2, junction 50%
     - 5 um beside the lanes at the junction of each pair of banks, y +-8 um, at most 50% density
     - 14
   * - closure-2, junction lane
     - the lanes 3 um wider at the same junctions
     - 12

With the 20 floorplan candidates of the record Global-route overflow, the
count ranged from 2 to 55, and it moved by several cells between layouts
that differ only in the power grid, the hold repair or the constraints. At
this level it follows small changes of placement rather than a cause that one
change removes, so we stopped there. The allowance of the route stage is 10
cells, above the 7 to 9 of the closure layouts, which detailed routing
clears, and zero overflow at global route stays open.

Reset bounds put back
---------------------

``make ci`` on commit 8197aae failed one step: the early sign-off of the
placed design failed its sdc check on the reset pins::

    FAIL  sdc          19 of 21 items passed, 210 s
        fail input_delay/func: presetn, rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns as written at SS)
        fail input_delay/shift: presetn, rst_n: [0, 0] ns as written at SS (min at most 0, max at least 4)

The narrowed constraints had left the paths from the reset pins to the
handshake outputs to the ordinary checks, and sign-off asks that an
asynchronous input keep a bound on every path. The two bounds into the
handshake outputs were put back as they stood before (run closure-3), and the
early run then passed sdc with 21 of 21 items. A whole run of ``make signoff``
was started on commit 8197aae as the release run before this was seen; it
stopped at once, since the sign-off command does not write the record in a
release run, and it judged nothing.


Not run
-------

No candidate of this record went through the whole sign-off. closure-3 is
the layout that the whole sign-off of run signoff-4 rebuilds.
