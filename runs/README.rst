Runs
====

Each run that decided something has a record beside this file. Slack and area from synthesis are
synthesis's own figures at SS with ideal clocks and wires estimated from fan-out, before any repair, so
they only rank netlists. Hold, overflow and DRC need a layout and are left empty until one exists.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC count
     - area (um2)
   * - `synth-contexts <synth-contexts.rst>`_, ``CONTEXTS`` = 8
     - 2026-12-19
     - ede3aaf
     - synthesis
     - -22.5
     - -76.4
     -
     -
     -
     - 21,257.1
   * - `early-synth <early-synth.rst>`_, ``CONTEXTS`` = 4
     - 2026-12-19
     - ede3aaf
     - early sign-off of the synthesized netlist
     - -65.9
     - -3,136.1
     -
     -
     -
     - 18,989.8
   * - `place-contexts8 <place-contexts8.rst>`_, ``CONTEXTS`` = 8
     - 2026-12-19
     - 8122a5e
     - detailed placement, ideal clocks
     - +17.6
     - 0
     - -14.6 (FF)
     -
     -
     - 23,838
   * - `ci-early-placed <ci-early-placed.rst>`_, ``make ci`` in a fresh clone
     - 2026-12-20
     - 7c1e680
     - detailed placement, early check, equivalence
     - +16.6
     - 0
     - -14.5 (FF)
     -
     -
     - 23,841
   * - `signoff-1 <signoff-1.rst>`_, whole sign-off
     - 2026-12-20
     - 27ec23a
     - GDS, sign-off FAIL on drc and lvs (GDS stream fault)
     - +18.6
     - 0
     - +12.0
     - 7 congested cells at global route, cleared in detailed route
     - drc failed on the stream fault; router 96 markers on M8 supply spacing
     - 26,780
   * - `signoff-decks <signoff-decks.rst>`_, drc and lvs alone
     - 2026-12-20
     - f8176a1 (layout of 27ec23a)
     - GDS streamed again, drc and lvs pass
     -
     -
     -
     -
     - 0 judged (110 of 546 windows)
     -
   * - `signoff-2 <signoff-2.rst>`_, whole sign-off
     - 2026-12-20
     - 1f6032f
     - GDS, sign-off FAIL on an exception left without a path and the record row
     - +19.5
     - 0
     - +9.8
     - not kept
     - 0 judged (110 of 546 windows)
     - 26,856
   * - `signoff-3 <signoff-3.rst>`_, whole sign-off
     - 2026-12-20
     - c73cbcc
     - GDS, SIGNOFF PASS
     - +19.5
     - 0
     - +9.8
     - 10 congested cells at global route, cleared in detailed route
     - 0 judged (110 of 546 windows); router 97 markers on M8 supply spacing
     - 26,856
   * - `closure-base <closure.rst>`_, layout of commit 490ab7f built again
     - 2026-12-20
     - 490ab7f
     - GDS; sign-off slack, electrical, clocks, routing, exceptions, power and ir pass
     - +19.5
     - 0
     - +9.8
     - 10 congested cells at global route
     - router 97 markers on M8 supply spacing
     - 26,856
   * - `hold-near <hold-buffers.rst>`_, chains by clock leaf, hold cells and margin
     - 2026-12-20
     - c764ec9 (floorplan of 490ab7f)
     - GDS; sign-off slack, clocks, electrical, power and routing pass
     - +15.5
     - 0
     - +12.4
     - 17 congested cells at global route
     - router 97 markers on M8 supply spacing
     -
   * - `floorplan-balance <floorplan-balance.rst>`_, narrower west strip, turned K banks, lanes
     - 2026-12-20
     - 5ee05a1
     - GDS; sign-off slack, electrical, clocks and routing pass
     - +17.9
     - 0
     - +11.4
     - 2 congested cells at global route
     - router 97 markers on M8 supply spacing
     -
   * - `power-grid-d <power-grid.rst>`_, strap widths from the LEF, single-cut stacks
     - 2026-12-20
     - 7168fea (floorplan of 490ab7f)
     - GDS, detailed route forced past the setup gate; sign-off ir, grid, routing, slack and electrical pass
     - +12.3
     - 0
     - +7.7
     - 21 congested cells at global route
     - 0
     -
   * - so-exc2, narrowed exceptions on the layout of 490ab7f (specification, section Timing exceptions)
     - 2026-12-20
     - d3290ce constraints, layout of 490ab7f
     - sign-off slack and exceptions pass
     - +24.2
     - 0
     - +9.8
     -
     -
     -
   * - `closure-1 <closure.rst>`_, floorplan and hold together
     - 2026-12-20
     - c764ec9
     - GDS (flow figures only), routed past 7 congested cells
     - +12.8 (flow)
     - 0
     - +11.5 (flow)
     - 7 congested cells at global route
     - router 97 markers on M8 supply spacing
     -
   * - `closure-2 <closure.rst>`_, floorplan, hold, grid and exceptions together
     - 2026-12-20
     - d3290ce
     - GDS (flow figures only), routed past 8 congested cells
     - +38.9 (flow)
     - 0
     - +11.7 (flow)
     - 8 congested cells at global route
     - 0
     -
   * - `ci at 8197aae <closure.rst>`_, ``.ci/run`` in a fresh clone
     - 2026-12-20
     - 8197aae
     - FAIL in the early sign-off of the placed design: sdc, 19 of 21 items
       (reset pins without a bound to the handshake outputs); 7 other steps pass
     -
     -
     -
     -
     -
     -
   * - release attempt at 8197aae (record Closure)
     - 2026-12-20
     - 8197aae
     - ``make signoff SIGNOFF_FLAGS="--release --record"`` in a clean clone:
       SIGNOFF ERROR at once (a release run does not write the record);
       nothing judged
     -
     -
     -
     -
     -
     -
   * - `closure-3 <closure.rst>`_, the reset bounds into the handshake outputs put back
     - 2026-12-20
     - 8b7d375
     - GDS (flow figures only); early sign-off of the placed design passes sdc
     - +10.4 (flow)
     - 0
     - +11.0 (flow)
     - 9 congested cells at global route
     - 0
     -
   * - ci at 8b7d375, ``.ci/run`` in a fresh clone
     - 2026-12-20
     - 8b7d375
     - 8 passed, 0 failed in 9 min 59 s
     -
     -
     -
     -
     -
     -
   * - `signoff-4 <signoff-4.rst>`_, whole sign-off with the record
     - 2026-12-20
     - 8b7d375
     - GDS, SIGNOFF PASS; own checks, pin order and exception table pass
     - +10.3
     - 0
     - +10.2
     - 9 congested cells at global route, routed without a marker
     - 0 judged (110 of 546 windows); router 0 markers
     - 11,442 (sign-off cell area)
   * - `release-1.0 <release-1.0.rst>`_, ``make signoff SIGNOFF_FLAGS=--release``
     - 2026-12-20
     - 5efa821
     - GDS, SIGNOFF PASS under the release bars, record compared (17 of 17);
       own checks, views and hand-off pass
     - +10.3
     - 0
     - +10.2
     - 9 congested cells at global route, routed without a marker
     - 0 judged (110 of 546 windows); router 0 markers
     - 11,442 (sign-off cell area)
   * - `overflow, second round <global-route-overflow.rst>`_, 20 candidates from the floorplan to
       global route (section Zero overflow)
     - 2026-12-20
     - 40673b7 and trees of the record
     - global route, 8 threads; r, v, x, e1 and e2 to GDS
     - -36.6 to +23.6 at global route
     -
     -
     - 0 to 13 congested cells; 0 in e1
     -
     -
   * - `signoff-5 <signoff-5.rst>`_, whole sign-off with the record
     - 2026-12-20
     - 1e257c1
     - GDS, SIGNOFF PASS; own checks, pin order and exception table pass
     - +6.9
     - 0
     - +7.7
     - 2 congested cells at global route, routed without a marker
     - drc pass (258 rules); router 0 markers
     - 11,602 (sign-off cell area)
   * - `signoff-6 <signoff-6.rst>`_, whole sign-off with the record
     - 2026-12-20
     - e0c4ebc
     - GDS, SIGNOFF PASS; own checks, pin order, exception table, views and
       hand-off pass
     - +17.0
     - 0
     - +11.8
     - 0 congested cells at global route
     - 0 judged (110 of 546 windows); router 0 markers
     - 11,430 (sign-off cell area)
   * - ci at 7b7a42e, ``.ci/run`` in a fresh clone
     - 2026-12-20
     - 7b7a42e
     - 8 passed, 0 failed in 11 min 42 s
     -
     -
     -
     -
     -
     -
   * - `release-1.1 <release-1.1.rst>`_, ``make signoff SIGNOFF_FLAGS=--release``
     - 2026-12-20
     - 7b7a42e
     - GDS, SIGNOFF PASS under the release bars, record compared (17 of 17);
       own checks, views and hand-off pass
     - +17.0
     - 0
     - +11.8
     - 0 congested cells at global route
     - 0 judged (110 of 546 windows); router 0 markers
     - 11,430 (sign-off cell area)
   * - `spare-cells <spare-cells.rst>`_, spare cells on the routed layout of release 1.1
     - 2026-12-20
     - 8af308b (layout of 7b7a42e)
     - spare stage, 795 cells in 53 clusters, no release cell moved; spare,
       padding, reserved-track and clock-layer checks pass; tie nets routed
       in a trial only
     -
     -
     -
     -
     - router 0 markers in the routing trial
     - 98.1 (the spares alone)
   * - `eco-1.2 <eco-1.2.rst>`_, functional ECO on the routed layout of release 1.1
     - 2026-12-21
     - f6099a7 (run signoff-8)
     - final views from the ECO: spares, patch (140 cells added, 53
       removed), routing of the patch, one buffer of slew repair, fill; no
       cell of the release moved, tree unchanged
     - +17.1
     - 0
     - +11.8
     - 0 congested cells at the incremental global route
     - router 0 markers
     - 11,534 (sign-off cell area)
   * - signoff-7, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone
     - 2026-12-20
     - 4959228
     - SIGNOFF PASS (28 passed, frozen judged); own utilization check failed
       for want of a placed DEF (runs/signoff-8.rst)
     - +17.1
     - 0
     - +11.8
     - 0 congested cells at the incremental global route
     - 0 judged (110 of 546 windows), and 0 in two more draws of 110
       (218 distinct windows); router 0 markers
     - 11,534 (sign-off cell area)
   * - `signoff-8 <signoff-8.rst>`_, ``make signoff SIGNOFF_FLAGS=--record``
     - 2026-12-21
     - f6099a7
     - GDS, SIGNOFF PASS (28 passed, frozen judged), record written; own
       checks, views and hand-off pass
     - +17.1
     - 0
     - +11.8
     - 0 congested cells at the incremental global route
     - 0 judged (110 of 546 windows); router 0 markers
     - 11,534 (sign-off cell area)
   * - ci at 633fbc8, ``.ci/run`` in a fresh clone
     - 2026-12-21
     - 633fbc8
     - 8 passed, 0 failed in 11 min 0 s
     -
     -
     -
     -
     -
     -
   * - `release-1.2 <release-1.2.rst>`_, ``make signoff SIGNOFF_FLAGS=--release``
     - 2026-12-21
     - 633fbc8
     - GDS, SIGNOFF PASS under the release bars (29 passed, frozen judged),
       record compared (17 of 17); own checks, views and hand-off pass
     - +17.1
     - 0
     - +11.8
     - 0 congested cells at the incremental global route
     - 0 judged (110 of 546 windows); router 0 markers
     - 11,534 (sign-off cell area)
   * - `kvb9600-first-layout <kvb9600-first-layout.rst>`_, released RTL at 0.833 ns on ``kvb``'s floorplan
     - 2026-12-21
     - e46aadf
     - global route; setup met after the tree, 2 congested cells
     - +11.8 (global route)
     - 0
     - +9.4 (FF)
     - 2 congested cells at global route
     -
     - 24,816
   * - `kvb9600 candidate A <kvb9600-closure.rst>`_, caps over both west K read fields and past the widened lane
     - 2026-12-21
     - adb74c1 and a trial floorplan
     - global route
     - +23.8
     - 0
     - +9.5 (FF)
     - 3 congested cells
     -
     - 24,768
   * - `kvb9600 candidate B <kvb9600-closure.rst>`_, A and caps over both east V high read fields
     - 2026-12-21
     - adb74c1 and a trial floorplan
     - global route
     - +28.0
     - 0
     - +9.5 (FF)
     - 3 congested cells, in the gaps between capped fields
     -
     - 24,929
   * - `kvb9600 candidate C <kvb9600-closure.rst>`_, one cap across each seam of facing read fields
     - 2026-12-21
     - 08ba79e
     - GDS; detailed route and ECO clean
     - +32.9
     - 0
     - +11.0 (FF)
     - 0 congested cells at global route
     - router 0 markers
     - 24,825
   * - `kvb9600 attempts D and E <kvb9600-closure.rst>`_, placement keeping none or one of its repair passes
     - 2026-12-21
     - 08ba79e and a trial setting
     - global route; utilization at placement 46.60% (D) and 47.02% (E)
     - +21.4 (D), +26.7 (E)
     - 0
     - +9.4 (FF)
     - 1 congested cell each
     -
     - 24,777 (D)
   * - kvb9600 trial sign-off, ``signoff run signoff/kvb9600.toml`` on the layout of candidate C
     - 2026-12-21
     - 08ba79e
     - sign-off: 28 passed, record failed for want of a row in runs/signoff.csv
     - +36.1
     - 0
     - +11.0
     - 0 congested cells at global route
     - 0 judged (110 of 546 windows); router 0 markers
     - 11,592 (sign-off cell area)
   * - `signoff-9 <signoff-9.rst>`_, ``kvb`` in ``make signoff SIGNOFF_FLAGS=--record``
     - 2026-12-21
     - c3a2663
     - GDS, SIGNOFF PASS (28 passed, frozen judged), record written; own
       checks pass; release 1.2's final DEF
     - +25.8
     - 0
     - +11.8
     - 0 congested cells at the incremental global route
     - 0 judged (110 of 546 windows); router 0 markers
     - 11,534 (sign-off cell area)
   * - ci at f38f2f3, ``.ci/run`` in a fresh clone, beside a sign-off run
     - 2026-12-21
     - f38f2f3
     - 13 passed, 0 failed in 22 min 2 s
     -
     -
     -
     -
     -
     -
   * - `kvb9600-signoff-1 <kvb9600-signoff-1.rst>`_, ``kvb9600`` in ``make signoff SIGNOFF_FLAGS=--record``
     - 2026-12-21
     - f38f2f3
     - GDS, SIGNOFF PASS (27 passed), record written; own checks pass but
       utilization at placement (47.04%, listed)
     - +36.1
     - 0
     - +11.0
     - 0 congested cells at global route
     - 0 judged (110 of 546 windows), and 0 in two more draws of 110
       (223 distinct windows); router 0 markers
     - 11,592 (sign-off cell area)
   * - `release-2.0 <release-2.0.rst>`_, ``make signoff SIGNOFF_FLAGS=--release``, both grades
     - 2026-12-21
     - 900a07f
     - GDS of both grades, SIGNOFF PASS under the release bars (``kvb`` 29
       passed with frozen judged, ``kvb9600`` 28 passed), record compared (17
       of 17 each); own checks pass but ``kvb9600``'s utilization at
       placement (listed)
     - +25.8 (``kvb``), +36.1 (``kvb9600``)
     - 0
     - +11.8, +11.0
     - 0 congested cells
     - 0 judged (110 of 546 windows each); router 0 markers
     - 11,534 and 11,592 (sign-off cell area)
   * - ci at a9509aa, ``.ci/run`` in a fresh clone
     - 2026-12-21
     - a9509aa
     - 13 passed, 0 failed in 16 min 15 s
     -
     -
     -
     -
     -
     -
   * - `kvb9600 P1 to P3 <kvb9600-area-power.rst>`_, placement recovery and the scan enable's tree
     - 2026-12-21
     - 5ac13b8 and trials
     - detailed placement and tree stage
     - +25.6 (placement, P3)
     - 0
     -
     - 0 at global route (P3)
     -
     - 23,848 (P3, utilization 46.89%)
   * - `kvb9600 C1 <kvb9600-area-power.rst>`_, P3, own macro feeds, hold margins by path class, spare hold buffers out
     - 2026-12-21
     - trial
     - GDS
     - +37.2 (flow)
     - 0
     - +7.4 (FF, flow)
     - 0 congested cells
     - router 0 markers
     - 24,645 (2,861 hold buffers, 5.2%)
   * - `kvb9600 H6, V2 and P4 <kvb9600-area-power.rst>`_, macros a level up, swap at the tree stage, longer lane cap
     - 2026-12-21
     - trials
     - global route, stopped
     - +30.6, +29.5 and +11.5
     -
     -
     - 2, 1 and 1 congested cells
     -
     -
   * - `kvb9600-signoff-2 <kvb9600-signoff-2.rst>`_, ``make GRADE=kvb9600 signoff-grade SIGNOFF_FLAGS=--record``
     - 2026-12-21
     - 4b0f8de
     - GDS, SIGNOFF PASS (28 passed), record written; own checks pass
     - +26.1
     - 0
     - +2.9
     - 0 congested cells at global route
     - 0 judged (110 of 546 windows); router 0 markers
     - 11,302 (sign-off cell area; 2,322 hold buffers, 4.3%)
   * - ci at 1dd8bbd, ``.ci/run`` in a fresh clone
     - 2026-12-21
     - 1dd8bbd
     - 15 passed, 0 failed in 11 min 48 s
     -
     -
     -
     -
     -
     -
   * - `drc-windows <drc-windows.rst>`_, sign-off drc with further seeds on both final layouts
     - 2026-12-21
     - b44aa97 and later
     - drc only, every run passes
     -
     -
     -
     -
     - 0 in 348 of 546 windows (``kvb``, 13 runs) and 174 of 546 (``kvb9600``, 2 runs)
     -
   * - `drc-die <drc-windows.rst>`_, ``make drc_die``: the flow's deck on the whole die of both final layouts, in 36 tiles
     - 2026-12-21
     - e34506a
     - own whole-die DRC, PASS on both
     -
     -
     -
     -
     - 0 markers outside the stock rules in 546 of 546 windows, both layouts
     -
   * - `release-2.1 <release-2.1.rst>`_, ``make signoff SIGNOFF_FLAGS=--release``, both grades
     - 2026-12-21
     - 36f1946
     - GDS of both grades, SIGNOFF PASS under the release bars (``kvb`` 29
       passed with frozen judged, ``kvb9600`` 28 passed), record compared (17
       of 17 each), every own check passing on both, exit 0
     - +25.8 (``kvb``), +26.1 (``kvb9600``)
     - 0
     - +11.8, +2.9
     - 0 congested cells
     - 0 in 110 of 546 windows each (sampled)
     - 11,534 and 11,302 (sign-off cell area)
   * - ci at 6b7b62f, ``.ci/run`` in a fresh clone with an empty ``HOME``
     - 2026-12-21
     - 6b7b62f
     - 15 passed, 0 failed in 29 min 37 s
     -
     -
     -
     -
     -
     -
   * - `eco-reset <eco-reset.rst>`_, ``kvb``: the reset gating of the handshake outputs as a functional ECO, macro hold at 55 ps
     - 2026-12-22
     - 8c3ba52
     - GDS, final DEF 7952438ab6ee
     - +18.7 (flow)
     - 0
     - +11.5 (flow, FF)
     - 0 congested cells in the incremental route
     - router 0 markers
     -
   * - `kvb9600-reset-and-hold <kvb9600-reset-and-hold.rst>`_, ``kvb9600`` laid out again: gating, macro hold at 55 ps, skew under OCV
     - 2026-12-22
     - 219daeb
     - GDS, final DEF a4e1dc25e793, seven trials judged at global route
     - +27.8 (flow)
     - 0
     - +7.0 (flow, FF)
     - 0 congested cells (3, 1, 1, 0, 1, 2 in the trials before)
     - router 0 markers
     -
   * - `kvb9600-signoff-3 <kvb9600-signoff-3.rst>`_, ``make GRADE=kvb9600 signoff-grade SIGNOFF_FLAGS=--record``
     - 2026-12-22
     - 219daeb
     - GDS, SIGNOFF PASS (28 passed), record written; own checks pass
     - +32.7
     - 0
     - +5.1
     - 0 congested cells at global route
     - 0 judged (110 of 546 windows); router 0 markers
     - 11,325 (sign-off cell area; 2,420 hold buffers, 4.4%)
   * - `signoff-10 <signoff-10.rst>`_, ``make GRADE=kvb signoff-grade SIGNOFF_FLAGS=--record``
     - 2026-12-22
     - 38e44d9
     - GDS, SIGNOFF PASS (29 passed, frozen judged), record written; own checks pass but the skew at SS (90.2 ps, listed)
     - +25.9
     - 0
     - +9.2
     - 0 congested cells
     - 0 judged (110 of 546 windows); router 0 markers
     - 11,534 (sign-off cell area)
   * - `reset-min <reset-min.rst>`_, the directed bench of the shortest resets on the RTL before and after the change and on the netlists
     - 2026-12-21
     - 30b3c9c
     - simulation: fails before the change, passes after on RTL and every netlist
     -
     -
     -
     -
     -
     -
   * - ci at 42edf25, ``.ci/run`` in a fresh clone with an empty ``HOME``
     - 2026-12-22
     - 42edf25
     - 19 passed, 0 failed in 15 min 9 s
     -
     -
     -
     -
     -
     -
   * - `drc-die <drc-windows.rst>`_, ``make drc_die`` on the final layouts of signoff-10 and kvb9600-signoff-3
     - 2026-12-22
     - 219daeb and 38e44d9 (the layouts)
     - own whole-die DRC, PASS on both
     -
     -
     -
     -
     - 0 markers outside the stock rules in 546 of 546 windows, both layouts
     -
   * - `clean-signoff <clean-signoff.rst>`_, ``make signoff`` in a fresh clone with an empty ``build/``
     - 2026-12-22
     - 214c224
     - both grades to GDS, SIGNOFF PASS for each (``kvb`` 29 passed with frozen judged, ``kvb9600`` 28), record compared (17 of 17 each); own checks pass but ``kvb``'s skew at SS (listed)
     - +25.9 (``kvb``), +32.7 (``kvb9600``)
     - 0
     - +9.2, +5.1
     - 0 congested cells
     - 0 in 110 of 546 windows each (sampled)
     - 11,534 and 11,325 (sign-off cell area)
