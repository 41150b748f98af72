Spare cells for the functional ECO
==================================

The functional ECO on the routed layout of release 1.1 also gives the block
spare cells, so that a later fix can be made in metal alone. The set is 53
clusters, each of 13 spare cells and two tie cells, 795 cells in all. They
sit in rows that held only fillers, placed FIXED and dont_touch, with every
input tied low and every output open. The clock tree, the scan chains, the
pins and the outline are unchanged.

``flow/spares.py`` chooses the clusters from the routed DEF and writes the
committed list ``flow/spares.csv`` (name, cell, place, orientation, region,
cluster). The stage ``flow/spares.tcl`` builds them into the database, and
``make check-spares`` checks that the final layout still holds them as
listed. Every figure below names the run that made it:

.. list-table::
   :header-rows: 1

   * - run
     - what was run
   * - generator run
     - ``python3 flow/spares.py --def final.def --out flow/spares.csv`` on the
       final DEF of release 1.1 (sha256 cfbf92a537b2), 18 s, twice with the
       same list
   * - stage run
     - ``flow/spares.tcl`` in the layout tool (``tools/``), with
       ``SPARES_INPUT`` at the final database of release 1.1, 4 threads,
       1.8 s, twice with the same DEF (sha256 b07c318cf22b)
   * - check runs
     - ``make check-spares case-spares check-rule-padding
       check-rule-reserved-tracks check-rule-clock-layers`` with
       ``FINAL_DEF`` at the DEF of the stage run, and ``check-rule-padding``
       and ``check-spares`` on the final DEF of release 1.1
   * - routing trial
     - the tie nets routed on a copy of the stage run's database, 4 threads
       (see below)

Cluster
-------

Every cluster holds the same cells, so that a fix anywhere finds every kind
close by.

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - signal pins
     - why
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - 5
     - scan flops are 21,869 of the 53,257 logic cells (41%), and a fix that
       adds a state bit or a pipeline stage cannot build a flop from gates.
       It is the scan twin that the flow uses, so a used spare can join a
       chain.
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - 2
     - the commonest fix, and one serves as the select inverter of the mux
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - 2
     - delay or a split of a load
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2`` (``_ASAP7_75t_L``)
     - 1 each
     - 3
     - gating and enables, either polarity
   * - ``AOI21x1``, ``OAI21x1`` (``_ASAP7_75t_L``)
     - 1 each
     - 4
     - a term added to an existing condition in one cell
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - 5
     - the mux: Y = A1·A2 + B1·B2 with the select on A2, its inverse on B2.
       No library of the kit has a MUX2 (no MUX macro in the R, L, SL or
       SRAM LEFs, no MUX cell in their Liberty).
   * - ``XOR2x2_ASAP7_75t_L``
     - 1
     - 3
     - parity and compare fixes. ``XOR2x1`` has its pins A and B on M2, where
       a routed wire above them would short, and ``XOR2xp5`` is barred by the
       dont_use list (``*xp*``). ``XOR2x2`` is M1 only and is the XOR that
       the netlist already uses.
   * - ``TIELOx1_ASAP7_75t_L``
     - 2
     - 1
     - the first holds the flops' D, SI, SE and CLK (8 pins), the second the
       gates' 23 inputs

All cells are LVT, like the flops and most of the block, and of the smallest
drive that the dont_use list allows, since a metal fix drives a few local
loads. No pin needs to sit high: SE low keeps a flop in functional mode, CLK
low holds it, and with their inputs low the spares leak 8% less than the
mean over their states. So there is no TIEHI.

Counts
------

The generator run counts 54,853 cells in the release layout besides fillers,
taps and macros. Of these, 53,257 are logic cells: cells with signal pins,
without the 1,596 clock tree cells (buffers, inverters and clock gates with a
pin other than CLK on a clock net). One percent of the cells is 42 clusters
of 13. They are shared among the regions of the floorplan (the regions of
``make region_density``) in proportion to their logic cells, by largest
remainder. Shares at the centres of gravity of a region's logic leave the
cells along the die's edges far from any cluster, mostly port buffers and
their logic along the north and west edges, and the thin south band. So, while some logic cell is more than
40 um from every planned cluster, its region gets one cluster more. That
added 11, so the set is 53 clusters, 689 spare cells (1.26% of the cells)
and 106 tie cells.

.. list-table:: Clusters by region (generator run)
   :header-rows: 1

   * - region
     - logic cells
     - registers, by module
     - clusters (proportional + added)
     - spare cells
     - largest distance (um)
   * - north band
     - 8,080
     - contexts 2,234, crossbar 353, ring 122, registers 112
     - 11 (6 + 5)
     - 143
     - 39.73
   * - west strip
     - 2,719
     - fill 470, descriptor queue 152, crossbar 95
     - 5 (2 + 3)
     - 65
     - 34.89
   * - column channel
     - 6,155
     - crossbar 1,885, fill 355
     - 5 (5 + 0)
     - 65
     - 30.72
   * - K/V channel
     - 997
     - fill 272, crossbar 109
     - 2 (1 + 1)
     - 26
     - 32.89
   * - east strip, K
     - 17,149
     - contexts 7,410, crossbar 1,407, return 87
     - 14 (14 + 0)
     - 182
     - 33.31
   * - east strip, V
     - 17,838
     - contexts 2,764, softmax 2,052, crossbar 1,429
     - 14 (14 + 0)
     - 182
     - 33.24
   * - south band
     - 319
     - softmax 35, crossbar 5
     - 2 (0 + 2)
     - 26
     - 31.13

The bank columns hold no logic cells and get no cluster. The largest distance
is that of the region's farthest logic cell to the nearest cluster of any
region.

Placement
---------

Within each region, the clusters' targets are the centres of gravity of
their shares of the logic, found by k-means (Manhattan nearest, from equal
slices along the region's longer axis). The cells of a cluster then go, in
order of width, each to the free place nearest its target that keeps these
rules:

* it covers only sites that now hold fillers, inside the cluster's region;
* it stays out of the macro halos (2 um), the cell-free pin lanes and the
  density cap beside bank 2 (the DEF's placement blockages);
* it keeps one free site on each side against every cell with signal pins,
  spares included, which keeps the padding rule both ways (``SDFHx1`` and
  ``AO22x1`` have five signal pins, and so have many start cells). A padded
  spare also keeps its free sites outside any neighbour's padding and off
  the taps, because the legalizer's own check keeps two padded cells apart
  by both paddings and counts a tap in the padding. The first list, without
  that rule, passed our padding rule but failed the legalizer's check on 57
  padded spares beside a padded cell or a tap, when the patch stage
  legalized its cells; the stage now loads the padding before its own
  ``check_placement``, so that it stops there instead;
* a flop's own M2 (its pins D, SE and SI and its obstruction, seven
  stretches of M2 track) meets no M2 wire or via pad of the routed layout
  within the M2 spacing. The generator reads the 645,012 M2 shapes of the
  routed nets for this. The other spares have no M2.

The first tie cell then goes to the middle of the cluster's flops and the
second to the middle of its gates. Taps are not touched.

In the generator run the largest Manhattan distance from a logic cell to the
centre of the nearest cluster is **39.73 um** (cell ``_069899_`` at
(138.294, 251.505) in the north band, by the die's top edge). The mean is
11.48 um and the 99th percentile 24.67 um. A cluster's cells lie up to
5.43 um from its centre, and the centres up to 3.87 um from their targets.

Area and leakage
----------------

Area is from the LEF sizes. Leakage is from the kit's TT Liberty in LVT
(``asap7sc7p5t_*_LVT_TT``, 0.7 V, 25 C, ``leakage_power_unit`` 1 pW), as the
value without a condition (the mean over states) and as the mean of the
states with every input low.

.. list-table:: Area and leakage of the set (generator run)
   :header-rows: 1

   * - cell
     - count
     - area (um2)
     - leakage, mean (pW)
     - leakage, inputs low (pW)
   * - ``SDFHx1``
     - 106
     - 38.637
     - 276,169
     - 292,778
   * - ``XOR2x2``
     - 53
     - 8.500
     - 123,753
     - 114,556
   * - ``AO22x1``
     - 53
     - 6.955
     - 55,880
     - 39,132
   * - ``AOI21x1``
     - 53
     - 6.182
     - 64,365
     - 56,874
   * - ``OAI21x1``
     - 53
     - 6.182
     - 71,548
     - 29,204
   * - ``INVx1``
     - 106
     - 4.636
     - 53,327
     - 55,165
   * - ``NAND2x1``
     - 53
     - 4.636
     - 45,186
     - 20,027
   * - ``NOR2x1``
     - 53
     - 4.636
     - 42,757
     - 55,218
   * - ``AND2x2``
     - 53
     - 4.636
     - 77,147
     - 61,512
   * - ``OR2x2``
     - 53
     - 4.636
     - 77,943
     - 88,293
   * - ``BUFx2``
     - 53
     - 3.864
     - 71,106
     - 69,881
   * - ``TIELOx1``
     - 106
     - 4.636
     - 225
     - 225
   * - total
     - 795
     - 98.138
     - 959,408 (0.959 uW)
     - 882,865 (0.883 uW)

That is 1.85 um2 and 18 nW a cluster. The filler sites of the release layout
cover 21,546 um2 (752,855 fillers of its DEF, at their LEF sizes), so the set
takes under 0.5% of the free area, and the functional patch keeps ample room.
The block runs at 0.63 V, below the 0.7 V of the Liberty, so the figure is
the Liberty's and not the block's at its own supply. Leakage at SS was not
computed.

Stage
-----

``flow/spares.tcl`` reads the start database and the list, removes every
filler, creates each listed cell by name at its place and orientation with
status FIXED, ties the flops' inputs to the cluster's first tie cell and the
gates' inputs to the second (net ``<tie>_net``), sets dont_touch on the
spares and the tie nets, runs ``global_connect`` and ``check_placement``,
and compares every start cell's place, orientation and status with the
start. It stops on any difference, and writes the database and its DEF
(``SPARES_OUTPUT``, default ``9_spares.odb``). The stage run printed:

.. code-block:: text

   spares: 752855 fillers removed, 61677 start cells
   spares: 795 cells in 53 clusters, 1643 inputs on 106 tie nets
   spares: check_placement passed
   spares: every one of the 61677 start cells kept its place, orientation and status

Rule checks
-----------

.. list-table:: Rule checks, release 1.1 against the stage run (check runs)
   :header-rows: 1

   * - check
     - release 1.1
     - spared
   * - ``rule_padding``
     - PASS, 31,565 padded cells
     - PASS, 31,724 padded cells (106 flops and 53 AO22 more)
   * - ``rule_reserved_tracks``
     - not run here (passed at release)
     - PASS, 0 violations, 58,228 routed nets
   * - ``rule_clock_layers``
     - not run here (passed at release)
     - PASS, 359 trunks
   * - ``check_placement``
     - not run here
     - passes in the stage with the padding loaded (list of commit 5415523)
   * - ``spares``
     - FAIL, ``missing=795``
     - PASS, ``listed=795``, 106 flop clock pins

The spares' LEFs have shapes on M1 and M2 only, so they put nothing on the
reserved M6 and M7 tracks. Their tie nets have no wires until the ECO's
routing stage.

Routing trial
-------------

On a copy of the stage run's database, with a scratch script that is not
part of the flow: ``global_route -start_incremental``, the tie nets disconnected and
connected again so that the router takes them up, ``global_route
-end_incremental``, then ``detailed_route`` on M2 to M7 with 4 threads.
The router started with 64 violations on M2 (16 shorts) and ended with none
after the fourth pass, in 2.6 s of wall time. All 106 tie nets were routed,
and the router's DRC report was empty. On the DEF of that copy the spare,
reserved-track, clock-layer and padding checks pass (58,334 routed nets). We
did not check whether the router moved wires of other nets, and no timing,
antenna or sign-off run was made on it.

The check
---------

``checks/spares.tcl`` reads a DEF and the list (``CHECK_SPARES_LIST``). For
every listed spare it counts a fault of one of these kinds:

.. list-table::
   :header-rows: 1

   * - figure
     - fault
   * - ``missing``
     - no instance of that name
   * - ``master``
     - another master
   * - ``moved``
     - lower-left corner or orientation not as listed
   * - ``unfixed``
     - status other than FIXED
   * - ``outputs``
     - an output that reaches any other pin or port, or a tie cell that
       drives anything but inputs of spares of its own cluster, or drives
       nothing
   * - ``inputs``
     - an input that is open, or on a net whose only driver is not a tie
       cell of its own cluster
   * - ``clock``
     - a flop's clock pin on a clock net, or on a net with a clock port

It passes when every figure is 0 and at least one flop clock pin was checked.
``make case-spares`` spoils a copy of the final DEF with
``tests/cases/spares/break_spares.tcl``: the XOR of the first cluster
removed, the AND2 of the second made an AND2x4, the NAND2 of the third moved
one site, the buffer of the fourth made PLACED, the first inverter of the
fifth driving the input net of the nearest inverter of the design, and the
first flop of the sixth clocked by the nearest clock leaf. In the check runs
it failed as it must:

.. code-block:: text

   CHECK spares listed=795 missing=0 master=0 moved=0 unfixed=0 outputs=0 inputs=0 clock=0 PASS
   CASE spares failed as it must: CHECK spares listed=795 missing=1 master=1 moved=1 unfixed=1 outputs=1 inputs=1 clock=1 FAIL

The final DEF of release 1.1, which has no spares, failed it too
(``missing=795``).

Open items
----------

* No sign-off run was made on the spared database. The functional patch,
  routing, repair and refill stages follow.
* The check runs on ``FINAL_DEF``, so ``checks-layout`` fails on release 1.1
  until the ECO's final views hold the spares.
* The spare flops are dont_touch, which stops the tree builder if
  a later stage rebuilds the clock tree. This ECO keeps the tree.
* The distances are Manhattan, from cell centre to cluster centre.
