Third whole sign-off: SIGNOFF PASS
==================================

``make signoff SIGNOFF_FLAGS=--record`` on the files of commit c73cbcc (the
RTL of commit 182efdb, the SDC without the dead ``scan_out`` exception, and no
pending rows) rebuilt the block from synthesis, since the SDC is an input of
synthesis, and ran the sign-off command and the project's own checks. The
rebuild reproduced the layout of run signoff-2: synthesis gave the same
45,109 cells, and every figure of the command but the exception count is
equal.

Verdict
-------

::

    PASS  slack        36 of 36 items passed, 1800 s
    PASS  clocks       16 of 16 items passed, 3627 s
    PASS  exceptions   3 of 3 items passed, 3625 s
    PASS  drc          3 of 3 items passed, 3797 s
    PASS  lvs          7 of 7 items passed, 678 s
    PASS  mutants      2 of 2 items passed, 3855 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_page_cycles=128 bench_page_cycles_slow_score=149.7 synth_cells=45109 die_area_um2=52634 core_area_um2=50441 cell_area_um2=13613 wire_length_um=7.4223e+05 power_mw=98.455 period_ns=0.937 setup_slack_ns=0.019513 hold_slack_ns=0.009801 timed_endpoints=1.1633e+05 exceptions=12 excepted_endpoints=44596 max_delays_ns=10.937
    SIGNOFF PASS kvb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record, so the
next run compares against this file. Frozen, antenna, rebuilt, levels and
faults have nothing to judge in this configuration (no ECO freeze, no antenna
rules in the kit, no hardened blocks, no project faults listed).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of both modes and corners
     - +19.5 ps
   * - hold slack
     - +9.8 ps
   * - port skew at SS, ``clk``
     - 17.7 ps against 46.9 ps
   * - IR drop at SS, VDD and VSS
     - 1.23%, 1.17%
   * - power at the workload's activity
     - 98.5 mW
   * - coverage, lines and branches
     - 100% (789), 100% (332)
   * - mutants, all and control
     - 27 of 30, 19 of 20
   * - cells after synthesis
     - 45,109
   * - cells counted by the SLVT check on the final layout
     - 82,310, of which 31,525 are hold buffers
   * - global-route congestion
     - 10 cells over capacity, cleared by detailed routing

Own checks on the same layout::

    CHECK reset_x unknown=0 handshake=0 samples=958 start_unknown=75 PASS
    CHECK scan_shift errors=0 chains=16 flops=21869 PASS
    CHECK rule_clock_layers violations=0 unrouted_trunks=0 trunks=333 PASS
    CHECK rule_padding violations=0 padded_cells=31559 PASS
    CHECK rule_reserved_tracks violations=0 signal_wires=0 pins=0 supply_wires=0 routed_nets=85685 PASS
    CHECK slvt_share pct=1.8 limit=35 slvt=1477 cells=82310 PASS
    CHECK utilization pct=46.95 target=46.00 tolerance=1 PASS
    CHECK clock_skew corner=ss skew_ps=32.2 limit=80 clk=32.2 pclk=1.0 PASS
    CHECK clock_skew corner=ff skew_ps=27.7 limit=80 clk=27.7 pclk=1.1 PASS

The hand-off views were written again from this layout (``make views
check_views check_views_mutants``). The LEF and Liberty checks pass, each of
the four bad views fails as it must, and the models' arrivals at the K port
lie within 1.8 ps of the layout's at SS, TT and FF::

    CHECK views_lef failures=0 PASS
    CHECK views_liberty failures=0 PASS

What stays open
---------------

The detailed router's own report (8_eco_drc.rpt) keeps 97 markers, all
"Metal Spacing" between VDD and VSS straps on M8, which stand 0.96 um apart
where the technology LEF's rule for wide wires asks 1.0 um. The sign-off drc
deck, on the 110 of 546 windows that it samples, does not judge them. They
come from the power grid script and are not fixed here.

The mutant survivors 16, 19, 21 and 98 stand with reasons in the
verification document (section Mutants). The macro timing views are typical
only, so paths through the macros are estimates.
