Sixth whole sign-off: SIGNOFF PASS with zero global-route overflow
==================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
e0c4ebc with an empty ``build/``, from 17:34 to 18:22 (47 min 42 s). It
synthesized the RTL of commit 182efdb, built the layout to GDS, ran the
sign-off command, and then the project's own checks, the pin-order check and
the exception-table check. The layout is candidate e1 of the record
Global-route overflow (section Zero overflow): its final DEF has the same
checksum (24735f9e3f13) as the build in the working folder. Global routing
ended with no congested cell, so the route stage's gate passed with its
allowance of 0, and the detailed router and the ECO left no marker::

    global: overflow_cells         0
    detail: drc_markers            0
    eco: drc_markers            0

Verdict
-------

::

    PASS  slack        36 of 36 items passed, 925 s
    PASS  ir           2 of 2 items passed, 1680 s
    PASS  routing      6 of 6 items passed, 1904 s
    PASS  clocks       16 of 16 items passed, 1906 s
    PASS  drc          3 of 3 items passed, 2105 s
            note: the deck ran on 110 of the die's 546 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 344 s
    PASS  mutants      2 of 2 items passed, 2162 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_page_cycles=128 bench_page_cycles_slow_score=149.7 synth_cells=45109
      die_area_um2=52634 core_area_um2=50441 cell_area_um2=11430 wire_length_um=7.5878e+05
      power_mw=96.454 period_ns=0.937 setup_slack_ns=0.016985 hold_slack_ns=0.011823
      timed_endpoints=1.1633e+05 exceptions=14 excepted_endpoints=44563 max_delays_ns=10.937
    SIGNOFF PASS kvb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The other groups (size, structure, design, equiv, crossings, placement, rtl,
coverage, bench, grid, electrical, parasitics, corners, power, gatesim,
macros, exceptions, constrained, sdc) passed too. The lock check is not
applicable in a clone; ``signoff lock`` in the working folder passes with the
current locked limits, the die-area goal among them (52,634 of at most
52,634 um2). The figures of runs/signoff.csv are this run's.

Own checks, on the same layout::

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

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4
     - signoff-6
   * - congested cells at global route, allowance
     - 9, 10
     - 0, 0
   * - router markers after the ECO
     - 0
     - 0
   * - setup slack, worst of both modes and corners
     - +10.3 ps (``rst_n`` to ``axi_rready``, SS)
     - +17.0 ps (the same path)
   * - setup slack of a macro or register path, SS
     - +25.1 ps (state macro to softmax compare)
     - +25.7 ps (the same path)
   * - hold slack
     - +10.2 ps (bank write data, FF)
     - +11.8 ps (a scan link in the softmax, FF)
   * - port skew at SS, ``clk``
     - 11.0 ps against 46.9 ps
     - 9.1 ps against 46.9 ps
   * - clock skew, own check, SS and FF
     - 41.3 ps, 31.0 ps
     - 75.8 ps, 52.0 ps
   * - IR drop at SS, VDD and VSS
     - 1.12%, 1.16%
     - 1.15%, 1.13% (worst at the state macro)
   * - power at the workload's activity
     - 96.9 mW
     - 96.5 mW
   * - cells in the final layout
     - 55,666
     - 54,853
   * - hold buffers
     - 4,704 (8.5%)
     - 3,659 (6.7%): 351 scan links, 1,700 flop data inputs, 1,567 macro
       inputs, 41 others
   * - SLVT share
     - 2.7%
     - 2.7%
   * - cell area (sign-off)
     - 11,442 um2
     - 11,430 um2
   * - wire length
     - 751,558 um
     - 758,783 um
   * - exceptions, excepted endpoints
     - 14, 44,563
     - 14, 44,563
   * - coverage, lines and branches
     - 100% (789), 100% (332)
     - 100% (789), 100% (332)
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The hold buffers are counted by ``make hold_buffers HOLD_STAGE=final`` on the
same layout in the working folder. The clock skew of the own check is the
spread over all sinks, macros among them; the macros are clocked early on
purpose (two tree levels above their registers' leaf), and the earliest lead
the latest registers by about 70 ps, which leaves 4.2 ps to the 80 ps target
at SS (record Global-route overflow, section Final layout). Sign-off's port
skew, over the port registers only, is 9.1 ps.

Worst paths
-----------

runs/signoff-6-paths.rst lists the two worst endpoints of each class in each
mode and corner, generated by ``flow/worst_paths.py`` from this run's timing
reports, with the classes of run signoff-4. In ``func``:

.. list-table::
   :header-rows: 1

   * - class
     - worst setup at SS
     - worst hold at FF
     - what limits it
   * - port to port
     - +17.0 ps, ``rst_n`` to ``axi_rready``
     - +39.8 ps, ``presetn`` to ``apb_ready``
     - the reset bound into the handshake output, which counts the clock
       tree's insertion (specification, section Timing exceptions)
   * - macro
     - +25.7 ps, state macro read data to the softmax compare
     - +14.2 ps, bank 2's write data
     - the macro's typical-only view and its access time; the write data's
       hold against the early macro clock
   * - register
     - +50.5 ps, score return to the rescale data
     - +11.8 ps, a scan link in the softmax
     - logic depth; the hold margin of the repair at FF
   * - input
     - +172.5 ps, ``desc_valid``
     - +17.9 ps, ``score_data[66]``
     - the port budgets
   * - output
     - +247.3 ps, ``axi_arprot[2]``
     - +37.5 ps, ``k_data[333]``
     - the port budgets
   * - crossing
     - +471.7 ps, APB address to a credit count
     - none timed
     - the crossing bounds of the specification

Hand-off
--------

In the same clone, after the sign-off, ``make views check_views
check_views_mutants`` and ``make handoff HANDOFF_RUN=signoff-6`` ran on this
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
now in them (Rundu-KVB integration notes): clock arrival, skew and budget
arrival of each clock at SS and FF, IR drop, power and the chain lengths.
