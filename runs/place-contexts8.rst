Placement at CONTEXTS = 8
=========================

The first placement of the full design at the chosen eight contexts, made by
``make synth detail_place layout_picture`` at commit 8122a5e. The outline was
computed from this netlist at 46% utilization and is the one that freezes with
the RTL unless the netlist changes.

Floorplan
---------

The floorplan script printed::

    floorplan: synthesized cells 8546.3 um2, with scan 10136.6 um2 (+1590.3), macros 13034.0 um2
    floorplan: core 3716 sites x 929 rows = 200.664 x 250.830 um, 50332.6 um2, utilization 46.035%, aspect 1.2500
    floorplan: die 204.984 x 256.230 um, aspect 1.2500
    floorplan: bank stack 4 x 46.8 + 2 x 2.0 halo + 10.0 channel = 201.2 um; south band 4.0, north band 45.6 of 250.8 um
    floorplan: west strip 27.43, columns at 29.59 and 83.38, column channel 20.53, east strip 86.20 um

The west strip is narrower than the 40 um of the plan. At 40 um the placed
density there was 5% against 43% in the east strip, because the fill engine's
registers are pulled toward the write buses in the column channel.

Timing
------

Timed at both corners with ideal clocks, 5% derates, 30 ps setup and 8 ps hold
uncertainty, scan flops and clock gates in place.

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - SS
     - +17.6
     - 0
     - -7.0
     - -340
   * - FF
     - +249.6
     - 0
     - -14.6
     - -18,598

Setup is met, within the 5% of the period that the trial netlist allows.
Hold is not repaired before the clock tree, and most misses are the banks'
write-data pins, which the macros' 50 ps hold requirement makes the hardest.

The worst setup path starts at the state macro and ends at the compare of the
running maximum with the tile maximum in the first stage of the softmax
pipeline: 240 ps of macro read (the macro has a typical view only and carries a
10% derate) and 22 levels of SLVT logic for the 32-bit magnitude compare. It
has 17.6 ps to spare with ideal clocks. If the clock tree costs more than that
at the state macro, the compare moves one stage later.

Scan
----

Sixteen chains: fifteen of 1,449 or 1,450 ``clk`` flops and one of the 73
``pclk`` flops. The five synchronizer first stages stay outside the chains.
