Release 1.2
===========

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
633fbc8 with an empty ``build/``, from 01:20 to 02:09 (48 min 34 s). The
release bars leave nothing open and compare the run's figures with the record
of run signoff-8 (runs/signoff.csv). The clone rebuilt release 1.1 from its
commit (DEF checksum 24735f9e3f13, as released), found the same 36 changed
registers and one new one, and made the same functional ECO: its final DEF
has the checksum of run signoff-8 (7adbd010fa1c), so the record check passes
with all 17 of its items.

Release 1.2 differs from release 1.1 (commit 7b7a42e) by rule 0 of the
online-softmax update, the sticky bit ``STATUS.SCORE_VALUE`` and
``CONFIG.VERSION`` 2 (RTL of commit eeda8f6), made as a functional ECO of
release 1.1's routed layout, and by 795 spare cells (runs/eco-1.2.rst,
runs/spare-cells.rst). Placement, clock tree, pins, pin order and outline
are release 1.1's, which the frozen check confirms.

Verdict
-------

::

    PASS  frozen       6 of 6 items passed, 304 s
    PASS  equiv        6 of 6 items passed, 262 s
    PASS  slack        36 of 36 items passed, 1055 s
    PASS  electrical   13 of 13 items passed, 1050 s
    PASS  ir           2 of 2 items passed, 1341 s
    PASS  routing      6 of 6 items passed, 1752 s
    PASS  drc          3 of 3 items passed, 2066 s
    PASS  clocks       16 of 16 items passed, 2099 s
    PASS  mutants      2 of 2 items passed, 2131 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_page_cycles=128 bench_page_cycles_slow_score=149.7 synth_cells=44900
      die_area_um2=52634 core_area_um2=50441 cell_area_um2=11534 wire_length_um=7.605e+05
      power_mw=96.47 period_ns=0.937 setup_slack_ns=0.017129 hold_slack_ns=0.011823
      timed_endpoints=1.1633e+05 exceptions=14 excepted_endpoints=44569 max_delays_ns=10.937
    SIGNOFF PASS kvb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The other passing checks are size, structure, design, lvs, rtl, crossings,
placement, coverage, bench, power, grid, parasitics, corners, gatesim,
macros, exceptions, constrained and sdc. The lock check is not applicable in
a clone outside the project's folder; ``signoff lock`` in the project
reports ``LOCK PASS``.

Own checks, on the same layout, after the sign-off command in the same
``make signoff``::

    CHECK reset_x unknown=0 handshake=0 samples=958 start_unknown=54 PASS      (RTL)
    CHECK rule_clock_layers violations=0 unrouted_trunks=0 trunks=359 PASS
    CHECK rule_padding violations=0 padded_cells=31744 PASS
    CHECK rule_reserved_tracks violations=0 signal_wires=0 pins=0 supply_wires=0 routed_nets=58422 PASS
    CHECK slvt_share pct=2.7 limit=35 slvt=1483 cells=55736 PASS
    CHECK utilization pct=47.00 target=46.00 tolerance=1 PASS
    CHECK clock_skew corner=ss skew_ps=75.8 limit=80 clk=75.8 pclk=1.2 PASS
    CHECK clock_skew corner=ff skew_ps=52.0 limit=80 clk=52.0 pclk=1.2 PASS
    CHECK spares listed=795 missing=0 master=0 moved=0 unfixed=0 outputs=0 inputs=0 clock=0 PASS
    CHECK reset_x unknown=0 handshake=0 samples=958 start_unknown=75 PASS      (final netlist)
    CHECK scan_shift errors=0 chains=16 flops=21870 PASS
    CHECK pin_order pins=1765 missing=0 extra=0 moved=0 reordered=0 PASS
    CHECK exceptions_table lines=97 differences=0 PASS

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ECO, by the frozen check
     - 936 cells added (140 of the patch, 795 spares, 1 repair buffer), 53
       removed, 0 resized, 0 moved, 436 nets rerouted
   * - global-route overflow of the ECO's incremental route, router markers
     - 0 congested cells, 0 markers
   * - setup slack, worst of both modes and corners
     - +17.1 ps (``rst_n`` to ``axi_rready``, SS)
   * - hold slack
     - +11.8 ps (a scan link in the softmax, FF)
   * - clock skew, own check, SS and FF
     - 75.8 ps and 52.0 ps against 80 ps
   * - IR drop at SS, VDD and VSS
     - 1.15% and 1.13% against 2%
   * - power at the workload's activity
     - 96.47 mW
   * - cells in the final layout, SLVT share
     - 55,736, 2.7%
   * - die
     - 205.200 x 256.500 um (52,634 um2), as in release 1.1

Hand-off
--------

In the same clone, after the sign-off, ``make views check_views
check_views_mutants`` and ``make handoff HANDOFF_RUN=release-1.2`` ran on this
layout::

    CHECK views_lef failures=0 PASS
    CHECK views_liberty failures=0 PASS
    views: case covered_tracks failed as it must: CHECK views_lef failures=3 reserved_M6 reserved_M7 pin_access FAIL
    views: case no_m3 failed as it must: CHECK views_lef failures=1 cover_M3 FAIL
    views: case moved_pin failed as it must: CHECK views_lef failures=2 pins pin_access FAIL
    views: case slow_as_fast failed as it must: CHECK views_liberty failures=2 corner_order model_FF FAIL
    CHECK pin_order pins=1765 missing=0 extra=0 moved=0 reordered=0 PASS
    CHECK handoff files=35 missing=0 problems=0 PASS

The figures that the hand-off printed for the integration notes are the ones
in them (Rundu-KVB integration notes).

Release 1.1 stays buildable: ``make eco_start`` rebuilds it from commit
7b7a42e into ``build/release-1.1/`` and checks its DEF against the released
checksum, as every ECO build does, and a checkout of that commit in a clone
with the full history builds and signs it off with ``make signoff`` (run
release-1.1).
