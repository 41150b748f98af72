Release 1.1
===========

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
7b7a42e with an empty ``build/``, from 18:48 to 19:36 (47 min 26 s). The
release bars leave nothing open and compare the run's figures with the record
of run signoff-6 (runs/signoff.csv). The clone rebuilt the layout of run
signoff-6 from synthesis: its final DEF has the same checksum
(24735f9e3f13), the same 45,109 cells after synthesis and the same figures,
so the record check passes with all 17 of its items. Global routing ended
with no congested cell, and the router with no marker.

Release 1.1 differs from release 1.0 (commit 5efa821) in the layout only: the
RTL, the constraints and the outline are the same. The changes are the
supply stacks' M6 patches and spacing, routability-driven placement, the
turned east lower V bank, the read-field cap, the wider lane beside the west
lower V bank, the state macro's place and the macro clocks two tree levels up
(record Global-route overflow, section Zero overflow).

Verdict
-------

::

    PASS  slack        36 of 36 items passed, 934 s
    PASS  ir           2 of 2 items passed, 1696 s
    PASS  routing      6 of 6 items passed, 1896 s
    PASS  clocks       16 of 16 items passed, 1975 s
    PASS  drc          3 of 3 items passed, 2071 s
            note: the deck ran on 110 of the die's 546 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2136 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_page_cycles=128 bench_page_cycles_slow_score=149.7 synth_cells=45109
      die_area_um2=52634 core_area_um2=50441 cell_area_um2=11430 wire_length_um=7.5878e+05
      power_mw=96.454 period_ns=0.937 setup_slack_ns=0.016985 hold_slack_ns=0.011823
      timed_endpoints=1.1633e+05 exceptions=14 excepted_endpoints=44563 max_delays_ns=10.937
    SIGNOFF PASS kvb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The other passing checks are size, structure, design, equiv, crossings, lvs,
grid, placement, bench, electrical, parasitics, corners, coverage, macros,
rtl, power, gatesim, exceptions, constrained and sdc. The lock check is not
applicable in a clone outside the project's folder; ``signoff lock`` in the
project reports ``LOCK PASS``.

Own checks, on the same layout, after the sign-off command in the same
``make signoff``::

    CHECK reset_x unknown=0 handshake=0 samples=958 start_unknown=54 PASS      (RTL)
    CHECK rule_clock_layers violations=0 unrouted_trunks=0 trunks=359 PASS
    CHECK rule_padding violations=0 padded_cells=31565 PASS
    CHECK rule_reserved_tracks violations=0 signal_wires=0 pins=0 supply_wires=0 routed_nets=58228 PASS
    CHECK slvt_share pct=2.7 limit=35 slvt=1481 cells=54853 PASS
    CHECK utilization pct=47.00 target=46.00 tolerance=1 PASS
    CHECK clock_skew corner=ss skew_ps=75.8 limit=80 clk=75.8 pclk=1.2 PASS
    CHECK clock_skew corner=ff skew_ps=52.0 limit=80 clk=52.0 pclk=1.2 PASS
    CHECK reset_x unknown=0 handshake=0 samples=958 start_unknown=75 PASS      (final netlist)
    CHECK scan_shift errors=0 chains=16 flops=21869 PASS
    CHECK pin_order pins=1765 missing=0 extra=0 moved=0 reordered=0 PASS
    CHECK exceptions_table lines=97 differences=0 PASS

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global-route overflow, router markers
     - 0 congested cells, 0 markers
   * - setup slack, worst of both modes and corners
     - +17.0 ps (``rst_n`` to ``axi_rready``, SS)
   * - hold slack
     - +11.8 ps (a scan link in the softmax, FF)
   * - port skew at SS, ``clk``
     - 9.1 ps against 46.9 ps
   * - clock skew, own check, SS and FF
     - 75.8 ps and 52.0 ps against 80 ps
   * - IR drop at SS, VDD and VSS
     - 1.15%, 1.13%
   * - power at the workload's activity
     - 96.5 mW
   * - coverage, lines and branches
     - 100% (789), 100% (332)
   * - mutants, all and control
     - 27 of 30, 19 of 20
   * - cells after synthesis, and in the final layout
     - 45,109 and 54,853, of which 3,659 are hold buffers
   * - die
     - 205.200 x 256.500 um, 52,634 um2 (the frozen outline)
   * - exceptions, excepted endpoints
     - 14, 44,563

Views and hand-off
------------------

In the same clone, after the run, ``make views check_views`` built the views
of this layout and checked them (``CHECK views_lef failures=0 PASS``,
``CHECK views_liberty failures=0 PASS``), and ``make handoff
HANDOFF_RUN=release-1.1`` collected the deliverables (``CHECK handoff
files=35 missing=0 problems=0 PASS``). The figures that it measured for the
integration notes equal those of run signoff-6 in every place. The cases of
``check_views_mutants`` were run in the clone of run signoff-6, on the same
DEF, where each failed as it must.

Not signed off, and not run
---------------------------

Nothing that the sign-off command judges is open, and signoff/pending does
not exist. What the project keeps open is listed in the README: the clock
skew's thin margin, the remaining hold buffers at the macro inputs, the
clock-pair exceptions of ``shift``, and the macros' typical-only timing
views. The drc deck ran on the 110 windows that the command samples, not on
all 546.
