First whole sign-off of kvb9600
===============================

The layout of candidate C (runs/kvb9600-closure.rst), signed off by the
command under the locked limits of ``kvb9600`` and checked by the project's
own checks. It was the ``kvb9600`` half of ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone with an empty ``build/``, whose
``kvb`` half is run signoff-9 (runs/signoff-9.rst). In that clone the first
``make signoff`` stopped this grade at once, on a fault of the build when the
grades were built side by side (``No rule to make target
'build/kvb9600/synth.sdc'``). Commit f38f2f3 mended it, and ``make
kvb9600/signoff-grade SIGNOFF_FLAGS=--record`` then ran at that commit in the
same clone, from 03:52 to 05:24 (91 min 58 s). Its two runs of the sign-off
command took turns with ``kvb``'s, so this one waited about 45 minutes.

The layout has the final DEF checksum 3eeb1d6736de, the same as the working
build and a build with ``make -j 2``. The flow's own figures at its last
stage were setup +32.9 ps at SS, hold +11.0 ps at FF, no congested routing
cell and no router marker (runs/kvb9600-closure.rst).

Verdict
-------

::

    PASS  equiv        6 of 6 items passed, 233 s
    PASS  bench        15 of 15 items passed, 455 s
    PASS  lvs          7 of 7 items passed, 537 s
    PASS  slack        36 of 36 items passed, 975 s
            note: paths that touch fakeram7_256x32, fakeram7_64x256, fakeregfile_64x64 are estimates: the timing views are typical only
    PASS  power        4 of 4 items passed, 1112 s
    PASS  ir           2 of 2 items passed, 1414 s
    PASS  gatesim      22 of 22 items passed, 1527 s
    PASS  clocks       16 of 16 items passed, 1882 s
    PASS  constrained  19 of 19 items passed, 1882 s
    PASS  sdc          21 of 21 items passed, 1884 s
    PASS  routing      6 of 6 items passed, 1890 s
    PASS  drc          3 of 3 items passed, 2162 s
            note: the deck ran on 110 of the die's 546 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2209 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_page_cycles=128 bench_page_cycles_slow_score=149.7 synth_cells=45047 die_area_um2=52634
      core_area_um2=50441 cell_area_um2=11592 wire_length_um=7.6455e+05 power_mw=108.4 period_ns=0.833
      setup_slack_ns=0.0361 hold_slack_ns=0.01096 timed_endpoints=1.1633e+05 exceptions=16
      excepted_endpoints=44585 max_delays_ns=10.833
    SIGNOFF PASS kvb9600: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The other groups (size, structure, design, crossings, placement, grid,
coverage, electrical, parasitics, corners, rtl, macros, exceptions) passed
too. The lock check is not applicable in a clone, and ``signoff lock`` in the
working folder passes with the limits of both grades. Frozen does not apply,
since this layout is not an ECO. The mutant survivors are those of ``kvb``,
the same RTL and bench.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - ``kvb9600``
     - ``kvb`` (run signoff-9)
   * - period
     - 0.833 ns
     - 0.937 ns
   * - setup slack, worst mode and corner
     - +36.1 ps
     - +25.8 ps
   * - hold slack, worst mode and corner
     - +11.0 ps
     - +11.8 ps
   * - IR drop, ``VDD`` and ``VSS``
     - 1.29% (8.12 mV) and 1.26% (7.97 mV)
     - 1.15% and 1.13%
   * - power on the workload at SS
     - 108.4 mW
     - 96.5 mW
   * - cells after synthesis, placed cells
     - 45,047 and 57,095
     - 44,900 and 55,736
   * - cell area, wire length
     - 11,592 um2, 764,552 um
     - 11,534 um2, 760,502 um

The drc check judges a sample of the die's 10 um windows. Two more draws on
the same DEF in the working folder, ``signoff run signoff/kvb9600.toml --only
drc --seed 2`` and ``--seed 3``, passed too, and ``make GRADE=kvb9600
drc_windows`` counts 223 distinct windows of 546 over the three runs, with no
violation.

Own checks
----------

On the same layout::

    CHECK reset_x unknown=0 handshake=0 samples=958 start_unknown=54 PASS      (RTL)
    CHECK return_spacing runs=11 failed=0 missing=0 returns=17464 closest=49 closest_returns=16 minimum=16 below=0 unknown=0 PASS
    CHECK rule_clock_layers violations=0 unrouted_trunks=0 trunks=315 PASS
    CHECK rule_padding violations=0 padded_cells=31697 PASS
    CHECK rule_reserved_tracks violations=0 signal_wires=0 pins=0 supply_wires=0 routed_nets=59799 PASS
    CHECK slvt_share pct=1.5 limit=35 slvt=859 cells=57095 PASS
    CHECK utilization pct=47.04 target=46.00 tolerance=1 FAIL
    CHECK clock_skew corner=ss skew_ps=52.0 limit=80 clk=52.0 pclk=1.1 PASS
    CHECK clock_skew corner=ff skew_ps=40.9 limit=80 clk=40.9 pclk=1.1 PASS
    CHECK spares listed=765 missing=0 master=0 moved=0 unfixed=0 outputs=0 inputs=0 clock=0 PASS
    CHECK reset_x unknown=0 handshake=0 samples=958 start_unknown=75 PASS      (final netlist)
    CHECK scan_shift errors=0 chains=16 flops=21870 PASS
    CHECK pin_order pins=1765 missing=0 extra=0 moved=0 reordered=0 PASS
    CHECK exceptions_table lines=107 differences=0 PASS

The utilization of the placement misses the band of the project's check by
0.04 points, which stands in signoff/pending (runs/kvb9600-closure.rst,
section Utilization at placement). Every other own check passes. The hold
buffers, by ``make GRADE=kvb9600 hold_buffers HOLD_STAGE=final``, are 4,608
of 57,095 cells (8.1%): 2,230 at macro inputs (for 2,021 pins), 1,895 at flop
data inputs, 433 on scan links and 50 others. The spare cells are 663 spares
and 102 tie cells in 51 clusters, with every logic cell within 38.91 um of a
cluster's centre.

Hand-off
--------

``make GRADE=kvb9600 handoff HANDOFF_RUN=kvb9600-signoff-1`` then ran in the
same clone. It built the views, checked them against the layout with their
failing cases, checked the pin order against ``doc/kvb_pins.csv``, and
collected the deliverables::

    CHECK views_lef failures=0 PASS
    CHECK views_liberty failures=0 PASS
    CHECK pin_order pins=1765 missing=0 extra=0 moved=0 reordered=0 PASS
    CHECK handoff files=35 missing=0 problems=0 PASS

The figures that it measured again on the layout (clock arrivals, skew, the
arrival for the port budgets, chain lengths, IR drop and power) are those of
the integration notes' section Speed grade kvb9600.

Worst paths
-----------

runs/kvb9600-signoff-1-paths.rst lists the worst endpoints of each class in
each mode and corner, generated by ``flow/worst_paths.py`` from this run's
timing reports. In ``func`` at SS, setup:

.. list-table::
   :header-rows: 1

   * - class
     - slack (ps)
     - worst endpoint
   * - macro
     - +36.1
     - state macro ``rdata_out[27]`` to ``u_softmax.u_difference.minuend_ge``
   * - register
     - +44.2
     - ``u_softmax.u_difference.point_shift[8]`` to ``u_softmax.u_power.base[18]``
   * - input
     - +88.4
     - ``desc_valid`` to ``u_desc_queue.input_valid``
   * - output
     - +158.0
     - ``u_fill.axi_arvalid_q`` to ``axi_arvalid``
   * - port to port (the reset bound)
     - +168.7
     - ``rst_n`` to ``rescale_valid``
   * - crossing
     - +415.3
     - ``u_apb.request_address[6]`` to ``u_regs.rescale_credit_count[1]``

In ``func`` at FF, the worst hold endpoint is a scan link (+11.0 ps,
``u_xbar.g_write[6].data[82]`` to the SI pin of ``data[87]``), then
``score_valid`` into its input register (+19.8 ps).

The state macro's read into the softmax compare is the tightest path of both
grades, as at the first placement. The reset bound, which decided whether the
grade could be offered, has +168.7 ps.
