Second whole sign-off of kvb9600
================================

The layout of ``kvb9600`` after the recovery of its area, hold buffers and
power (runs/kvb9600-area-power.rst), signed off by the command under the
locked limits of ``kvb9600`` and checked by the project's own checks. The
run was ``make GRADE=kvb9600 signoff-grade SIGNOFF_FLAGS=--record`` at commit
4b0f8de in the working build, from 09:47 to 10:32, on the layout that
``make GRADE=kvb9600 route`` built at the flow's eight threads. Its final DEF
has the checksum 0614c42531b0. Three draws of sampled DRC ran beside it, so
it took 45 minutes where release 2.0's took 37.

Verdict
-------

::

    PASS  equiv        6 of 6 items passed, 227 s
    PASS  lvs          7 of 7 items passed, 410 s
    PASS  bench        15 of 15 items passed, 1009 s
    PASS  slack        36 of 36 items passed, 1198 s
            note: paths that touch fakeram7_256x32, fakeram7_64x256, fakeregfile_64x64 are estimates: the timing views are typical only
    PASS  power        4 of 4 items passed, 1384 s
    PASS  gatesim      22 of 22 items passed, 1534 s
    PASS  ir           2 of 2 items passed, 2248 s
    PASS  routing      6 of 6 items passed, 2335 s
    PASS  clocks       16 of 16 items passed, 2414 s
    PASS  drc          3 of 3 items passed, 2662 s
            note: the deck ran on 110 of the die's 546 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2716 s
    SIGNOFF PASS kvb9600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks, run by the same target on the same layout, all
passed (``make GRADE=kvb9600 checks check_pin_order check_exceptions``):

::

    CHECK slvt_share pct=0.9 limit=35 slvt=491 cells=54567 PASS
    CHECK utilization pct=46.90 target=46.00 tolerance=1 PASS
    CHECK clock_skew corner=ss skew_ps=44.4 limit=80 clk=44.4 pclk=1.0 PASS
    CHECK clock_skew corner=ff skew_ps=30.1 limit=80 clk=30.1 pclk=1.3 PASS
    CHECK spares listed=765 missing=0 master=0 moved=0 unfixed=0 outputs=0 inputs=0 clock=0 PASS
    CHECK scan_shift errors=0 chains=16 flops=21870 PASS
    CHECK exceptions_table lines=107 differences=0 PASS

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - kvb9600-signoff-1 (release 2.0)
     - kvb9600-signoff-2
   * - setup slack, worst of both modes and corners
     - +36.1 ps
     - +26.1 ps (SS)
   * - hold slack, worst
     - +11.0 ps
     - +2.9 ps (FF, ``axi_rdata[221]`` into ``u_fill.r_data``)
   * - power at SS, workload's activity
     - 108.4 mW
     - 105.6 mW
   * - leakage
     - 2.31 mW
     - 1.73 mW
   * - IR drop, VDD and VSS
     - 1.29%, 1.26%
     - 1.29%, 1.26%
   * - cells placed, cell area
     - 57,095, 11,592 um2
     - 54,567, 11,302 um2
   * - hold buffers
     - 4,608 (8.1%)
     - 2,322 (4.3%)
   * - wire length
     - 764,552 um
     - 758,596 um
   * - latest ``rst_n`` arrival for the handshake outputs
     - 168.7 ps
     - 167.5 ps (``axi_rready`` at SS)

The hold slack is thin. The paths from ``axi_rdata`` into ``u_fill.r_data``
had two hold buffers each in the routed layout, and the ECO took one out
where the flow foresaw 10.4 ps after it. Sign-off times those port paths
about 3 to 7 ps worse than the flow, as the record of the hold margin found
for port paths (up to 9.37 ps). The command's record check was not applicable
in this run, which wrote the figures to runs/signoff.csv.

Hold buffers and power by part
------------------------------

``make GRADE=kvb9600 hold_buffers`` on the final database, and
``make GRADE=kvb9600 hold_paths`` for the slack that each padded pin would
have without its chain (the kinds as in runs/kvb9600-area-power.rst, margin
4.7 ps):

.. list-table::
   :header-rows: 1

   * - kind
     - hold buffers
     - pins
     - short without the chain
     - within the margin
     - spare
   * - macro input
     - 1,852
     - 1,852
     - 1,631
     - 121
     - 100
   * - flop data input
     - 449
     - 398
     - 396
     - 2
     - 0
   * - scan link
     - 19
     - 19
     - 15
     - 1
     - 3
   * - other
     - 2
     - 2
     - 2
     - 0
     - 0

Of the 2,322 buffers 1,873 are of regular threshold: the ECO's swap took
the hold cells with slack too. The flop data inputs that stay padded are
input ports' paths (``axi_rdata``, ``score_data``, ``desc_data``), about
one buffer a pin. The macro pins that the table calls spare keep the
margin but not the margin and 1 ps with both wires of their buffer taken
off, which the ECO asks.

``make GRADE=kvb9600 power_split`` on this run's activity, in mW at SS. The
command adds 38.82 mW of fixed macro power to these 66.19 mW, and counts the
macros' output pins, for its 105.64 mW.

.. list-table::
   :header-rows: 1

   * - part
     - internal
     - switching
     - leakage
     - total
     - release 2.0
   * - macros, Liberty
     - 35.64
     - 0.00
     - 1.29
     - 36.93
     - 36.93
   * - clock network
     - 10.55
     - 3.16
     - 0.12
     - 13.83
     - 14.59
   * - of which register clock pins
     - 8.26
     - 0.00
     - 0.00
     - 8.26
     - 8.80
   * - registers, other pins
     - 4.73
     - 2.15
     - 0.13
     - 7.01
     - 7.92
   * - logic
     - 1.49
     - 6.41
     - 0.19
     - 8.09
     - 8.74
   * - hold buffers
     - 0.10
     - 0.23
     - 0.00
     - 0.33
     - 0.72
   * - spare cells and ties
     - 0.00
     - 0.00
     - 0.01
     - 0.01
     - 0.01

The worst paths of each class, mode and corner are in
runs/kvb9600-signoff-2-paths.rst (``flow/worst_paths.py``), and the routed
layout in doc/layout_routed_kvb9600.png (``make GRADE=kvb9600
doc_picture_routed``). ``make GRADE=kvb9600 handoff
HANDOFF_RUN=kvb9600-signoff-2`` collected 35 files with no problem.
