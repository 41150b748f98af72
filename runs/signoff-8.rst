Eighth whole sign-off: the functional ECO of release 1.1
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
f6099a7 with an empty ``build/``, from 00:26 to 01:10 (43 min 46 s). It
synthesized the RTL of commit eeda8f6, rebuilt release 1.1 from its commit
(its DEF with the released checksum 24735f9e3f13), made the functional ECO
on it (runs/eco-1.2.rst), ran the sign-off command, and then the project's
own checks, the pin-order check and the exception-table check. The final DEF
has the checksum 7adbd010fa1c. Every stage of the ECO ended clean::

    eco: start DEF checksum 24735f9e3f13, as released
    changed_registers: 36 registers changed, 1 new
    eco_route: eco_repair_nets        3
    eco_route: overflow_cells         0
    eco_route: antenna_violations     0
    eco_route: drc_markers            0

Verdict
-------

::

    PASS  frozen       6 of 6 items passed, 262 s
            note: placement: frozen.except allows 53 changes
            note: clock_tree: frozen.except allows 107 changes
    PASS  equiv        6 of 6 items passed, 215 s
    PASS  slack        36 of 36 items passed, 1123 s
    PASS  electrical   13 of 13 items passed, 1120 s
    PASS  ir           2 of 2 items passed, 1430 s
    PASS  routing      6 of 6 items passed, 1490 s
    PASS  clocks       16 of 16 items passed, 1885 s
    PASS  drc          3 of 3 items passed, 1908 s
            note: the deck ran on 110 of the die's 546 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1954 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_page_cycles=128 bench_page_cycles_slow_score=149.7 synth_cells=44900
      die_area_um2=52634 core_area_um2=50441 cell_area_um2=11534 wire_length_um=7.605e+05
      power_mw=96.47 period_ns=0.937 setup_slack_ns=0.017129 hold_slack_ns=0.011823
      timed_endpoints=1.1633e+05 exceptions=14 excepted_endpoints=44569 max_delays_ns=10.937
    SIGNOFF PASS kvb: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The other groups (size, structure, design, crossings, placement, bench, lvs,
grid, rtl, coverage, macros, power, parasitics, corners, gatesim, exceptions,
constrained, sdc, goals) passed too. The frozen check is judged against
release 1.1's DEF, and the equivalence check against the synthesis of the
new RTL. The lock check is not applicable in a clone; ``signoff lock`` in the
working folder passes. The mutant survivors are the four of earlier runs
(16, 19, 21 and 98). The figures of runs/signoff.csv are this run's.

Own checks, on the same layout::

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

The run before it, signoff-7 (a fresh clone of commit 4959228, 49 min 58 s),
built the same final DEF and ended in ``SIGNOFF PASS kvb: 28 passed`` with
the same figures, but its utilization check failed: it looked for the
placement of the new RTL, which the ECO no longer builds. Commit f6099a7
points it at release 1.1's placement, which the ECO keeps.

DRC on more windows
-------------------

The deck judges a sample of the die's 10 um windows. After run signoff-7 the
drc check ran twice more on that layout, whose DEF is the one of this run
and whose GDS differs from this run's only in the time stamps of its
library and structure headers (the same size, 1,488 bytes apart, all in
BGNLIB and BGNSTR records)::

    signoff run signoff/kvb.toml --only drc --seed 2 -j 3 --out build/signoff-drc-seed2
    signoff run signoff/kvb.toml --only drc --seed 3 -j 3 --out build/signoff-drc-seed3

``make drc_windows`` (``flow/drc_windows.py``) names each judged window by the
column and row of the die that hold it::

    drc_windows: build/signoff/kvb: pass, 110 windows, 0 violations
    drc_windows: ../so7/build/signoff-drc-seed2: pass, 110 windows, 0 violations
    drc_windows: ../so7/build/signoff-drc-seed3: pass, 110 windows, 0 violations
    drc_windows: 218 distinct windows of the die's 546 over 3 runs

So the three draws together judged 218 of the 546 windows (40%), all
without a violation beyond the stock markers; 328 windows have not been
judged by any run. The script stops on a run folder without a drc check, as
it did on the folder of a frozen-only run.

Hand-off
--------

In the same clone, after the sign-off, ``make views check_views
check_views_mutants`` and ``make handoff HANDOFF_RUN=signoff-8`` ran on this
layout::

    CHECK views_lef failures=0 PASS
    CHECK views_liberty failures=0 PASS
    views: case covered_tracks failed as it must: CHECK views_lef failures=3 reserved_M6 reserved_M7 pin_access FAIL
    views: case no_m3 failed as it must: CHECK views_lef failures=1 cover_M3 FAIL
    views: case moved_pin failed as it must: CHECK views_lef failures=2 pins pin_access FAIL
    views: case slow_as_fast failed as it must: CHECK views_liberty failures=2 corner_order model_FF FAIL
    CHECK pin_order pins=1765 missing=0 extra=0 moved=0 reordered=0 PASS
    CHECK handoff files=35 missing=0 problems=0 PASS

The first ``make handoff`` failed with ``layout: cannot compare
build/kvb/final.def with the inputs of the sign-off run``: the run now reads
two files named ``final.def``, the layout and the frozen check's start, and
the hand-off matched them by file name. It now matches the layout's own
path first. The passing hand-off above ran with that change copied into
the clone; the commit that adds this record carries it. Every figure that it printed for
the integration notes is the one already in them (Rundu-KVB integration
notes), among them the clock arrivals, the skew of 75.9 ps at SS and
52.0 ps at FF, IR drop 1.15% and 1.13%, power 96.5 mW, and chains of 1,453
to 1,454 flops on ``clk`` and 74 on ``pclk``.
