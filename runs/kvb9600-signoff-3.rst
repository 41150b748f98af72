Third whole sign-off of kvb9600
===============================

The layout of ``kvb9600`` with the handshake outputs held by the
synchronized resets, the macros' hold checks at 55 ps and the macros'
clocks trimmed to the skew target (runs/kvb9600-reset-and-hold.rst), signed
off by the command under the locked limits of ``kvb9600`` and checked by the
project's own checks. The run was ``make GRADE=kvb9600 signoff-grade
SIGNOFF_FLAGS=--record`` at commit 219daeb in the working build, from 00:43
to 01:17 on 2026-12-22, on the layout that ``make GRADE=kvb9600 route``
built at the flow's eight threads. Its final DEF has the checksum
a4e1dc25e793.

Verdict
-------

::

    PASS  crossings    11 of 11 items passed, 227 s
    PASS  lvs          7 of 7 items passed, 358 s
    PASS  bench        15 of 15 items passed, 479 s
    PASS  equiv        6 of 6 items passed, 603 s
    PASS  coverage     4 of 4 items passed, 720 s
    PASS  slack        36 of 36 items passed, 756 s
            note: paths that touch fakeram7_256x32, fakeram7_64x256, fakeregfile_64x64 are estimates: the timing views are typical only
    PASS  power        4 of 4 items passed, 888 s
    PASS  ir           2 of 2 items passed, 1146 s
    PASS  gatesim      22 of 22 items passed, 1264 s
    PASS  clocks       16 of 16 items passed, 1447 s
    PASS  drc          3 of 3 items passed, 1610 s
            note: the deck ran on 110 of the die's 546 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1659 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kvb9600: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks, run by the same target on the same layout (the
skew check as commit 38e44d9 left it, which lists each macro pin once), all
passed:

::

    CHECK reset_min part=both core_trials=6 apb_trials=10 errors=0 time=5163 ns PASS
    CHECK slvt_share pct=1.0 limit=35 slvt=566 cells=54648 PASS
    CHECK utilization pct=46.94 target=46.00 tolerance=1 PASS
    CHECK clock_skew corner=ss skew_ps=68.6 limit=80 clk=68.6 pclk=5.6 PASS
    CHECK scan_shift errors=0 chains=16 flops=21870 PASS
    CHECK pin_order pins=1765 missing=0 extra=0 moved=0 reordered=0 PASS
    CHECK exceptions_table lines=107 differences=0 PASS

The FF skew (46.7 ps), the reset check on RTL and netlist, the return
spacing, the three layout rules and the spare cells passed in the same
target too.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - kvb9600-signoff-2 (release 2.1)
     - kvb9600-signoff-3
   * - setup slack, worst of both modes and corners
     - +26.1 ps (SS)
     - +32.7 ps (SS, ``u_regs.retired[0]`` to ``retired[31]``)
   * - hold slack, worst
     - +2.9 ps (FF, ``axi_rdata[221]`` into ``u_fill.r_data``)
     - +5.1 ps (FF, ``u_fill.low_data[43]`` to ``write_data[43]``)
   * - hold slack into the macros at FF
     - +4.1 ps against 50 ps of hold
     - +6.2 ps against 55 ps (``u_xbar.g_write[0].data[161]`` to bank 0)
   * - output setup at SS, worst
     -
     - +139.6 ps, ``u_reset_sync.out`` to ``rescale_valid``
   * - clock skew with OCV and CRPR, SS and FF
     - 67.0 and 43.2 ps (measured again on that layout)
     - 68.6 and 46.7 ps
   * - power at SS on the workload
     - 105.6 mW
     - 105.6 mW
   * - IR drop, VDD and VSS
     - 1.29% and 1.26%
     - 1.29% and 1.26%
   * - cells, synthesis and final
     - 45,047 and 54,567
     - 45,034 and 54,648
   * - hold buffers
     - 2,322 (4.3%)
     - 2,420 (4.4%), 1,863 at macro inputs
   * - SLVT share
     - 0.9%
     - 1.0%
   * - wire length
     - 758,596 um
     - 754,029 um

The macros' hold figure of this run comes from a session of the layout tool
at FF with sign-off's FF parasitics and the constraints in ``func``
(``report_checks -path_delay min`` to every macro input pin). The library
hold time reads 55.0 ps in its path. The power target of 103.0 mW stays
missed (signoff/pending, row kvb9600-power). The whole-die DRC of this
layout passed (runs/drc-windows.rst).
