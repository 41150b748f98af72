Fourth whole sign-off: SIGNOFF PASS after closure
=================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
8b7d375 with an empty ``build/``. It synthesized the RTL of commit 182efdb,
built the layout to GDS with the closure changes (floorplan, scan order by
clock leaf, hold cells and margin, macro clocks, power grid, narrowed
exceptions), ran the sign-off command, and then the project's own checks, the
pin-order check and the exception-table check. The whole target took
47 min 40 s. The layout is the one of run closure-3: its DEF has the same
checksum (656428a3023c).

Verdict
-------

::

    PASS  slack        36 of 36 items passed, 982 s
    PASS  clocks       16 of 16 items passed, 2010 s
    PASS  exceptions   3 of 3 items passed, 2009 s
    PASS  sdc          21 of 21 items passed, 2012 s
    PASS  drc          3 of 3 items passed, 2110 s
            note: the deck ran on 110 of the die's 546 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 349 s
    PASS  ir           2 of 2 items passed, 1479 s
    PASS  routing      6 of 6 items passed, 1896 s
    PASS  mutants      2 of 2 items passed, 2169 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_page_cycles=128 bench_page_cycles_slow_score=149.7 synth_cells=45109
      die_area_um2=52634 core_area_um2=50441 cell_area_um2=11442 wire_length_um=7.5156e+05
      power_mw=96.893 period_ns=0.937 setup_slack_ns=0.010267 hold_slack_ns=0.010177
      timed_endpoints=1.1633e+05 exceptions=14 excepted_endpoints=44563 max_delays_ns=10.937
    SIGNOFF PASS kvb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a clone outside the project's own
folder, where there is no locked copy to compare. ``signoff lock`` in the
working folder reports ``LOCK PASS`` (0 of 1 locked files missing or
changed), so the run used the current locked limits, the die-area goal
among them (``die_area_um2`` 52,634 of at most 52,634).

Own checks, on the same layout::

    CHECK reset_x unknown=0 handshake=0 samples=958 start_unknown=54 PASS      (RTL)
    CHECK rule_clock_layers violations=0 unrouted_trunks=0 trunks=264 PASS
    CHECK rule_padding violations=0 padded_cells=31563 PASS
    CHECK rule_reserved_tracks violations=0 signal_wires=0 pins=0 supply_wires=0 routed_nets=59041 PASS
    CHECK slvt_share pct=2.7 limit=35 slvt=1502 cells=55666 PASS
    CHECK utilization pct=46.99 target=46.00 tolerance=1 PASS
    CHECK clock_skew corner=ss skew_ps=41.3 limit=80 clk=41.3 pclk=0.9 PASS
    CHECK clock_skew corner=ff skew_ps=31.0 limit=80 clk=31.0 pclk=1.3 PASS
    CHECK reset_x unknown=0 handshake=0 samples=958 start_unknown=75 PASS      (final netlist)
    CHECK scan_shift errors=0 chains=16 flops=21869 PASS
    CHECK pin_order pins=1765 missing=0 extra=0 moved=0 reordered=0 PASS
    CHECK exceptions_table lines=97 differences=0 PASS

The hand-off views of this layout (built in the working folder from the same
DEF) pass ``make check_views``, and each case of ``check_views_mutants`` and
``check_pin_order_mutants`` fails as it must.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3
     - signoff-4
   * - setup slack, worst of both modes and corners
     - +19.5 ps
     - +10.3 ps (``rst_n`` to ``axi_rready``, SS)
   * - setup slack between registers, SS
     - +24.2 ps (state macro to softmax compare)
     - +25.1 ps (the same path)
   * - hold slack
     - +9.8 ps
     - +10.2 ps (bank write data, FF)
   * - port skew at SS, ``clk``
     - 17.7 ps
     - 11.0 ps against 46.9 ps
   * - clock skew, own check, SS and FF
     - 32.2 ps, 27.7 ps
     - 41.3 ps, 31.0 ps
   * - IR drop at SS, VDD and VSS
     - 1.23%, 1.17%
     - 1.12%, 1.16%
   * - power at the workload's activity
     - 98.5 mW
     - 96.9 mW
   * - cells in the final layout
     - 82,310
     - 55,666
   * - hold buffers
     - 31,525 (38%)
     - 4,704 (8.5%)
   * - SLVT share
     - 1.8%
     - 2.7%
   * - cell area (sign-off)
     - 13,613 um2
     - 11,442 um2
   * - wire length
     - 742,229 um
     - 751,558 um
   * - router markers after the ECO
     - 97 (M8 supply spacing)
     - 0
   * - congested cells at global route
     - 10
     - 9
   * - exceptions, excepted endpoints
     - 12, 44,596
     - 14, 44,563
   * - coverage, lines and branches
     - 100%, 100%
     - 100% (789), 100% (332)
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The worst setup path is the reset bound into the AXI handshake output: the
bound leaves out ``-ignore_clock_latency``, so it counts the clock tree's
insertion into the arrival (specification, section Timing exceptions). It
was +19.5 ps in signoff-3 and moves by tens of picoseconds with placement.

Worst paths
-----------

runs/signoff-4-paths.rst lists the two worst endpoints of each class in each
mode and corner, generated by ``flow/worst_paths.py`` from this run's timing
reports. A path is classed by its start and end: port to port, input, output,
macro (a macro pin at either end), crossing (registers of different clocks)
or register. What limits the worst of each class in ``func``:

.. list-table::
   :header-rows: 1

   * - class
     - worst setup at SS
     - worst hold at FF
     - what limits it
   * - port to port
     - +10.3 ps, ``rst_n`` to ``axi_rready``
     - +41.2 ps, ``presetn`` to ``apb_ready``
     - The reset bound of one period, which counts the insertion delay into
       the arrival, and the AND with the reset at the port.
   * - macro
     - +25.1 ps, state macro ``rdata_out[30]`` to
       ``u_softmax.u_difference.minuend_ge``
     - +10.2 ps, ``u_xbar.g_write[2].data[133]`` to bank 2 ``wd_in[133]``
     - Setup: the macro's 240 ps read from its typical view with the derate,
       then a 31-bit magnitude compare of about 25 gates. Hold: the SRAM
       views ask 50 ps at every input, and repair stops at the margin.
   * - register
     - +35.1 ps, ``u_softmax.u_add.large_significand[0]`` to
       ``u_softmax.u_add.sum[2]``
     - +10.3 ps, a scan link between two ``u_xbar.g_write[6]`` flops
     - Setup: the FP32 add's significand addition and normalization in one
       stage. Hold: repair aims 9.4 ps past the 8 ps uncertainty, so the
       repaired links gather just above +10 ps.
   * - input
     - +160.8 ps, ``desc_valid``
     - +17.8 ps, ``axi_rdata[160]``
     - The port budget (470 ps of ``desc_``, 375 ps of ``axi_``), and for
       hold the minimum input delay of 0 into a register at the edge.
   * - output
     - +262.0 ps, ``axi_arprot[0]``
     - +38.0 ps, ``desc_ready``
     - Outputs come straight from registers at their edge. Hold is the
       register's clock-to-output against a minimum output delay of 0.
   * - crossing
     - +447.8 ps, ``u_apb.request_address[6]`` to ``u_regs``
     - not timed (hold false paths of the handshake)
     - The crossing bound of one ``clk`` period.

In ``shift`` setup has more than 1.5 ns everywhere (10 ns clocks), and its
hold paths are those of ``func``.

Not run
-------

Nothing of the sign-off command was left out. The lock check was not
applicable in the clone, as above. The release bars (``--release``) were not
part of this run, since a release run does not write the record.
