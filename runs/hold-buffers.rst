Hold buffers at their cause
===========================

The layout of run signoff-3 held 31,525 hold buffers among its 82,310 cells
(38%). More than half of them padded scan links, and most of the rest padded
macro inputs. We traced them to four causes and fixed each in the flow. The
routed layout of run hold-near holds 4,543 hold buffers among 55,420 cells
(8.2%).

Causes
------

Scan chains across clock leaves
   The scan stage stitches the chains by location, in vertical strips, before
   the clock tree exists. Neighbours in a chain were often clocked by
   different leaves. A scan link (QN straight into the next SI) has only the
   flop's clock-to-output of about 30 ps at FF to cover the hold time, the
   8 ps uncertainty, the margin and the 5% derate on the part of the two clock
   paths that they do not share. Within one leaf the link meets hold with
   about 16 ps to spare. Across leaves that hang on different parent nets the
   unshared part of the tree is two or more buffers long, and most such links
   failed.

Hold margin
   Repair aimed 12 ps past the 8 ps uncertainty at every endpoint, which is
   more than the flow and sign-off differ by (see below).

Hold cells
   Repair padded with BUFx2 and BUFx4 (14 and 18 ps at FF). The delay cells
   of the kit give more delay per area, but the dont_use list bars them
   (``*xp*``).

Macro clocks
   The fakeram Liberty asks 50 ps of hold at every input pin. With the macro
   clocked at the level of its registers, the bank inputs came out 20 to 48 ps
   short at FF before repair, and each input pin took about five hold
   buffers. Setup into the banks and the page list had over 580 ps to spare,
   and over 440 ps into the state macro.

Changes
-------

Scan chains
   The tree stage (``flow/cts.tcl``) stitches the chains again by odb once the
   tree and the macro clock buffers stand, before timing repair
   (``restitch_scan_chains`` in ``flow/scan.tcl``). The flops of each clock
   are grouped by leaf and the leaves by the net that drives their leaf
   buffer. The groups are sorted from west to east and cut into chains of
   equal length, and each chain runs down the west half of its groups and
   back up the east half, one leaf after another. Within a leaf the chain
   steps to the nearest flop each time. Each chain keeps its index, ports,
   head net and ``scan_out_gate_i``, the pclk chain stays on its own, and the
   chain file keeps its format and the QN parity.

   Where sibling leaves are neighbours in a chain, a pair is swapped if the
   link then launches later than it captures, at 2 um of wire for each
   picosecond. This swap changed few links, because neighbouring leaves
   arrive within 5 ps of each other at FF (1,151 of 1,239 links) and the
   derate on the unshared tree matters more.

   The scan stage still writes ``scan_chains.txt``, which the floorplan check
   reads with a DEF that has no clock tree. The tree stage writes
   ``5_cts_scan_chains.txt``, which the scan shift simulation reads, and the
   floorplan check reads with a DEF that has a clock tree.

Hold cells and margin
   Hold repair uses ``HB4xp67_ASAP7_75t_L`` alone (``hold_cells`` in
   ``flow/settings.tcl``). The proc ``repair_setup_and_hold`` lifts the bar on
   the hold cells and bars every other buffer for the hold repair, then puts
   the dont_use list back. The hold margin is 9.4 ps (``HOLD_SLACK_MARGIN``
   in ``flow/route.mk``).

Macro clocks
   Each macro buffer now hangs one level above the leaf buffer of its
   registers, behind one feed buffer at the driver of that net.

Report
   ``make hold_buffers HOLD_STAGE=STAGE`` counts the hold buffers of a
   stage's database by the pins that their chains end at
   (``flow/hold_buffers.tcl``) and writes the table to
   ``build/kvb/STAGE_hold_buffers.txt``. A buffer whose chain ends at pins of
   several classes is counted as shared. It exits with an error when it
   cannot read the database, which we saw once with ``HOLD_STAGE`` naming a
   missing stage and once with a file that is not a database.

Hold margin
-----------

We timed each final layout in the flow's own way (the database with
``final.spef``, both modes and both corners in one session) and compared the
worst hold slack of every endpoint with the sign-off slack check of the same
layout (``timing/MODE/CORNER/sta.tsv`` of run signoff-base on the baseline,
and of a slack run on hold-tree and run so-slack on hold-near). The table
gives flow minus sign-off, in ps, over the endpoints whose sign-off hold
slack is under 30 ps. The shift mode gives the same figures, since the scan
links are timed in both modes.

.. list-table::
   :header-rows: 1

   * - layout
     - corner
     - launched by
     - endpoints
     - mean
     - largest
   * - baseline
     - FF
     - register
     - 25,788
     - 0.54
     - 4.61
   * - baseline
     - FF
     - input port
     - 438
     - 5.94
     - 9.37
   * - baseline
     - SS
     - register
     - 3
     - 1.54
     - 2.68
   * - hold-tree
     - FF
     - register
     - 23,787
     - 0.59
     - 4.65
   * - hold-tree
     - FF
     - input port
     - 6
     - -0.25
     - 0.61
   * - hold-near
     - FF
     - register
     - 23,945
     - 0.54
     - 4.56
   * - hold-near
     - FF
     - input port
     - 8
     - -0.33
     - 1.76

No endpoint of these layouts is under 24.8 ps of hold slack at SS in
sign-off, so FF sets the margin. The largest difference, 9.37 ps, is on an
input port's path of the baseline (``score_data[72]`` into
``u_return.score_context_q[2]``). There the flow and sign-off picked
different reference registers for the port budgets, the flow's clocked
4.8 ps later at FF, and the port's inverters and hold buffer account for the
rest. On the later layouts the port paths differ by much less. We set the
margin to 9.4 ps, which covers the baseline's port path. Paths between
registers alone would need 4.7 ps.

Hold cells
----------

Delay per area of the buffers and delay cells in LVT, from the Liberty tables
at 20 ps input slew and 1.2 fF load (the lesser of rise and fall, in ps,
over the Liberty area in um2). HB4xp67 leads at both corners, and at 2.5 fF
as well. The SLVT cells give 10 to 20% less.

.. list-table::
   :header-rows: 1

   * - cell
     - area
     - delay at SS
     - delay at FF
     - ps/um2 at SS
     - ps/um2 at FF
   * - HB4xp67
     - 0.1021
     - 63.9
     - 36.4
     - 626
     - 357
   * - HB3xp67
     - 0.0875
     - 51.2
     - 29.4
     - 586
     - 336
   * - HB2xp67
     - 0.0729
     - 39.6
     - 22.8
     - 543
     - 312
   * - HB1xp67
     - 0.0583
     - 28.6
     - 15.8
     - 491
     - 271
   * - BUFx2
     - 0.0729
     - 22.7
     - 13.6
     - 312
     - 186
   * - BUFx4
     - 0.1021
     - 27.9
     - 17.8
     - 273
     - 174
   * - BUFx3
     - 0.0875
     - 20.8
     - 12.6
     - 237
     - 144

Repair picks its hold buffer by its own rule, so we gave it one tree-stage
database three times (run hold-cells: the chains already stitched by leaf,
the macros still at their registers' level, a 12 ps margin) and counted what
it added.

.. list-table::
   :header-rows: 1

   * - cells open to hold repair
     - hold buffers
     - their Liberty area (um2)
   * - buffers, delay cells barred
     - 11,831 (BUFx2, BUFx4)
     - 1,015
   * - buffers and the four HB cells
     - 6,448 (mostly HB1xp67)
     - 478
   * - HB4xp67 alone
     - 4,970
     - 507

HB4xp67 alone gives the fewest cells for 6% more area than the mixed choice,
and a quarter fewer cells and nets to place and route, so we took it. It is
slow at SS (64 ps), which costs nothing on the hold paths we saw, but a cell
of it on a setup-critical path would hurt. Setup repair still sees it barred
and does not pick it.

Results
-------

Every run below starts from the detailed placement of the baseline (the
build of commit 490ab7f, whose figures equal those of run signoff-3) and
runs the flow with ``TOOL_THREADS=4``. The baseline itself was built with 8.
Run hold-near is the layout of the files as they stand, and a second build
of it into another folder gave the same ``final.def`` and chain file byte for
byte.

.. list-table:: Hold buffers by the pins their chains end at, final layout
   :header-rows: 1

   * - class
     - baseline: buffers
     - baseline: ends
     - hold-near: buffers
     - hold-near: ends
   * - scan link (SI)
     - 17,050
     - 13,373
     - 333
     - 324
   * - flop data input (D)
     - 2,357
     - 1,261
     - 1,703
     - 1,367
   * - macro input
     - 9,827
     - 1,950
     - 2,489
     - 2,126
   * - other
     - 1,917
     - 1,011
     - 18
     - 18
   * - shared by several classes
     - 374
     -
     - 0
     -
   * - all
     - 31,525
     -
     - 4,543
     -

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - baseline
     - hold-near
   * - cells (logic cells, as the threshold check counts them)
     - 82,310
     - 55,420
   * - hold buffers, share of cells
     - 31,525, 38.3%
     - 4,543, 8.2%
   * - hold buffer area (LEF)
     - 2,606 um2
     - 463 um2
   * - cell area and utilization (flow, final)
     - 26,856 um2, 53%
     - 24,748 um2, 49%
   * - power on the workload (sign-off)
     - 98.45 mW (signoff-base)
     - 96.70 mW (so-power)
   * - of which combinational, leakage
     - 10.35 mW, 2.62 mW
     - 8.42 mW, 2.36 mW
   * - setup WNS at SS (flow, final)
     - +12.7 ps
     - +22.0 ps
   * - setup slack (sign-off)
     - +19.5 ps (signoff-base)
     - +15.5 ps (so-slack)
   * - hold WNS at FF and SS (flow, final)
     - +12.0 ps, +27.6 ps
     - +12.4 ps, +33.4 ps
   * - hold slack at FF and SS (sign-off)
     - +9.8 ps, +24.9 ps (signoff-base)
     - +12.35 ps, +33.2 ps (so-slack)
   * - clock skew at SS and FF (``make check-skew``)
     - 33.0 ps at SS
     - 47.4 ps, 36.3 ps
   * - clock and port skew (sign-off clocks)
     - 33.8 ps, 19.7 ps (signoff-base)
     - 35.4 ps, 18.8 ps (so-slack)
   * - scan chain length, flop centre to flop centre
     - 39.8 mm
     - 77.7 mm
   * - routed wire (sign-off routing)
     - 742 mm, 791,743 vias (signoff-base)
     - 767 mm, 706,244 vias (so-power)
   * - global-route overflow (congested cells)
     - 10
     - 17
   * - router markers after the ECO
     - 97 (M8 supply spacing)
     - 97 (M8 supply spacing)

The sign-off groups slack (36 of 36 items) and clocks (16 of 16) pass on
hold-near in run so-slack, and electrical (13 of 13), power (4 of 4) and
routing (6 of 6) in run so-power. Power falls by only 1.8 mW (1.8%), because
the macros take 68.5 mW of it and the activity comes from a run without cell
delays. Combinational power, where the hold buffers count, falls by a fifth.
The routed wire grows by 25 mm, about as much as the chains grew, while the
vias fall by 85,000. The baseline's skew was measured here with the same
check on its final DEF and SPEF.

The steps, by hold buffers at the tree stage, after global routing and in
the final layout:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tree stage
     - global route
     - final
     - skew at SS
     - overflow
     - chain length
   * - baseline
     - none
     - 25,436
     - 29,564
     - 31,525 (38.3%)
     - 33.0 ps
     - 10
     - 39.8 mm
   * - hold-order
     - chains by leaf and location, old repair (BUFx2 and BUFx4, 12 ps)
     - 11,728
     -
     -
     -
     -
     -
   * - hold-level
     - hold-order with HB4xp67 and 9.4 ps
     - 4,785
     - 5,839
     - 6,252 (11.0%)
     - 37.6 ps
     - 11
     - 103.4 mm
   * - hold-leaf
     - hold-level with the macros one level up, no feed buffer
     - 3,586
     - 4,984
     - 5,418 (9.6%)
     - 79.9 ps
     - 22
     - 103.4 mm
   * - hold-tree
     - chains in tree order, macros behind feed buffers
     - 3,633
     - 4,082
     - 4,403 (8.0%)
     - 48.6 ps
     - 16
     - 116.8 mm
   * - hold-near
     - hold-tree with the nearest flop next within a leaf
     - 3,730
     - 4,136
     - 4,543 (8.2%)
     - 47.4 ps
     - 17
     - 77.7 mm

Hold-leaf clocked the macros up to 33 ps before the earliest register at SS
and left the skew at the 80 ps target, also because the long wires to the
macro buffers loaded the upper nets and delayed the latest registers by
9 ps (275.4 to 284.5 ps). The feed buffers took that load off. In hold-tree
the macros are clocked 11 to 36 ps (26 on average) earlier at SS than in the
baseline, and at most 14 ps before the earliest register.

Tree order cut the padded scan links from 866 to 207. In hold-leaf, 787 of
the 1,057 links between leaves of different parents needed a hold buffer,
and 62 of the 182 between sibling leaves. Tree order leaves 175 links
between cousins. It made the chains longer, and sorting each leaf's flops
by height alone made most of that length: 84 of the 117 mm of hold-tree
were links within leaves. Stepping to the nearest flop cut the chains to
78 mm and the routed wire by 37 mm, for 116 more padded scan links (333 in
hold-near; 261 of 1,063 sibling links and 45 of 175 cousin links). The
chains are still twice as long as the baseline's, which is most of the
extra wire. The same sign-off groups passed on hold-tree as well (setup
+0.8 ps, hold +12.0 ps, 96.85 mW), and their folders were then reused for
hold-near.

What remains
------------

We traced the endpoints that still carry hold buffers in hold-near to the
start of their worst hold path at FF (on the database with ``final.spef``):

.. list-table::
   :header-rows: 1

   * - end
     - launched by
     - ends
   * - macro input
     - register
     - 2,126
   * - flop data input
     - register on another leaf
     - 935
   * - flop data input
     - input port
     - 432
   * - scan link
     - flop on another leaf
     - 306
   * - scan link
     - ``scan_in`` port (first flop)
     - 15
   * - scan link
     - flop on the same leaf
     - 3
   * - other (output port buffers, a few inverters before registers)
     - none timed at FF
     - 18

The macro inputs now take a little over one HB4xp67 each (2,489 for 2,126
pins). Clearing them would need the macros clocked about 50 ps before their
registers, which the 80 ps skew target does not leave room for. The
register-to-register data paths are short pipelines between leaves (such as
``u_fill.r_data`` into ``u_fill.low_data``), which a tree that kept each
pipeline on one leaf would clear. We did not try that. The input-port paths
follow from the port budgets, whose minimum input delay of 0 counts from the
mean clock arrival, so any register clocked later than the mean needs
padding.

Between the tree stage and the final layout the count grows by a fifth
(3,730 to 4,543) as the routed clock and signal wires move the slack. The
scan links (72 to 333) and data inputs (1,165 to 1,703) take all of it, and
the macro inputs stay at about 2,480.

Not run or not checked
----------------------

- The whole sign-off was not run. On hold-near we ran its groups slack and
  clocks (run so-slack), and power, electrical and routing (run so-power).
- Equivalence (``make equiv-placed`` and sign-off's equiv and rtl groups) was
  not run. The chains change only scan inputs, which ``scan_en`` at 0 leaves
  unread, and the hold cells are buffers.
- The floorplan check passes on the placed design and on the tree stage, and
  its three mutants fail on both. With the scan stage's chain file it fails
  the tree stage's DEF (every chain "differs from the chain list"), as it
  must. It stops with a Tcl error on a routed DEF, in its check of signal
  layers, on the baseline as well, so it was not run on the final layout.
- Of the project's own checks, the scan shift simulation, the reset check
  of the netlist, the three rule checks, the SLVT share, utilization and
  skew at SS and FF ran on hold-near and pass (``CHECK scan_shift errors=0
  chains=16 flops=21869 PASS``). Of the bad-input cases, ``make case-scan``
  ran, since the scan stage's stitching now writes its chain file through
  a shared procedure: its good netlist passes and its bad one fails on two
  chains, as it must. The RTL reset check and the other cases were not run.
- The margin rests on the comparison of three layouts. The baseline's port
  path sets it, and register paths alone would need 4.7 ps.
- The worst setup path at sign-off is the bounded path from ``rst_n`` to
  ``axi_rready`` in every layout here, and it moves with the chain of
  inverters that repair builds on it: +19.5 ps in the baseline, +0.8 ps in
  hold-tree (two stages longer), +15.5 ps in hold-near. Nothing on it is a
  hold buffer, and we did not look further into it.
- The swap of sibling leaves by clock arrival was not measured on its own.
- Hold-order stopped at the tree stage.

Macro clocks two levels up
==========================

A later round (record Global-route overflow, section Zero overflow) fed each
macro's clock buffer two tree levels above the input of its registers' leaf
buffer instead of one (``macro_clock_levels`` in ``flow/settings.tcl``). The
macros are clocked earlier, and the hold buffers at their inputs fell by
half, with fewer cells in front of the write fields, where global routing had
been congested. Three levels (candidate w) gave 4 congested cells against 1
and was not routed further.

.. list-table::
   :header-rows: 1

   * - figure (``make hold_buffers HOLD_STAGE=final``, own clock-skew check)
     - one level, layout of 1e257c1
     - two levels, layout of e0c4ebc
   * - scan link
     - 291
     - 351
   * - flop data input
     - 1,680
     - 1,700
   * - macro input (buffers for ends)
     - 3,288 for 2,176
     - 1,567 for 1,528
   * - other
     - 29
     - 41
   * - all hold buffers, of all cells
     - 5,289 of 56,180 (9.4%)
     - 3,659 of 54,853 (6.7%)
   * - clock skew at SS / FF (ps)
     - 29.0 / 23.2
     - 75.8 / 52.0

The macro-input buffers at one level rose from 2,554 in run signoff-4 to
3,288 in the layout of 1e257c1, whose floorplan and placement had changed;
they were not traced further. The skew at two levels is the spread over all
sinks, and the earliest macros (banks 4 and 6, 181 and 187 ps at SS) lead
the latest registers (bank 6's write registers, 257 ps) by about 70 ps, more
than their 50 ps of hold needs; the 80 ps target is met with 4.2 ps to
spare. In candidates v and x, with the same setting and other floorplans, the
skew was 50.2 and 53.3 ps, so it moves with the tree.
