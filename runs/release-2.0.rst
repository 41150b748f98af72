Release 2.0
===========

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
900a07f with an empty ``build/``, from 05:29 to 06:40 (70 min 57 s). It built
both grades side by side and ran the sign-off command for each under the
release bars, one after the other, and then each grade's own checks. The
release bars leave nothing open and compare each run's figures with the
records of runs signoff-9 and kvb9600-signoff-1 (runs/signoff.csv).

Release 2.0 adds the speed grade ``kvb9600``, ``clk`` at 0.833 ns for a
9,600 MT/s channel, on a layout of its own from the RTL of release 1.2, in
``kvb``'s outline with its pins (runs/kvb9600-first-layout.rst,
runs/kvb9600-closure.rst). The reset bound into the handshake outputs is now
counted from the peer's edge in both grades (Rundu-KVB specification,
section Reset bounds), and ``kvb`` keeps the layout of release 1.2: the clone
rebuilt release 1.1 from its commit (DEF checksum 24735f9e3f13), made the
same functional ECO and ended on release 1.2's final DEF, 7adbd010fa1c, which
its build checks. ``kvb9600``'s final DEF has the checksum of run
kvb9600-signoff-1, 3eeb1d6736de.

Verdicts
--------

``kvb9600``::

    PASS  slack        36 of 36 items passed, 847 s
    PASS  ir           2 of 2 items passed, 1253 s
    PASS  routing      6 of 6 items passed, 1552 s
    PASS  clocks       16 of 16 items passed, 1588 s
    PASS  drc          3 of 3 items passed, 1752 s
    PASS  mutants      2 of 2 items passed, 1824 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_page_cycles=128 bench_page_cycles_slow_score=149.7 synth_cells=45047 die_area_um2=52634
      core_area_um2=50441 cell_area_um2=11592 wire_length_um=7.6455e+05 power_mw=108.4 period_ns=0.833
      setup_slack_ns=0.0361 hold_slack_ns=0.01096 timed_endpoints=1.1633e+05 exceptions=16
      excepted_endpoints=44585 max_delays_ns=10.833
    SIGNOFF PASS kvb9600: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``kvb``::

    PASS  frozen       6 of 6 items passed, 284 s
            note: placement: frozen.except allows 53 changes
            note: clock_tree: frozen.except allows 107 changes
    PASS  slack        36 of 36 items passed, 870 s
    PASS  ir           2 of 2 items passed, 1187 s
    PASS  routing      6 of 6 items passed, 1532 s
    PASS  clocks       16 of 16 items passed, 1644 s
    PASS  drc          3 of 3 items passed, 1843 s
    PASS  mutants      2 of 2 items passed, 1889 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_page_cycles=128 bench_page_cycles_slow_score=149.7 synth_cells=44900 die_area_um2=52634
      core_area_um2=50441 cell_area_um2=11534 wire_length_um=7.605e+05 power_mw=96.47 period_ns=0.937
      setup_slack_ns=0.025796 hold_slack_ns=0.011823 timed_endpoints=1.1633e+05 exceptions=16
      excepted_endpoints=44585 max_delays_ns=10.937
    SIGNOFF PASS kvb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The other checks of each run passed too (size, structure, design, crossings,
placement, equiv, lvs, coverage, rtl, bench, parasitics, electrical,
corners, grid, power, macros, gatesim, exceptions, constrained and sdc, and
frozen for ``kvb``). The lock check is not applicable in a clone outside the
project's folder; ``signoff lock`` in the project reports ``LOCK PASS``.

Own checks
----------

On each grade's layout, after its sign-off run in the same ``make
signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - ``kvb``
     - ``kvb9600``
   * - four-state reset, RTL and final netlist
     - PASS, PASS
     - PASS, PASS
   * - return spacing
     - PASS, closest 55 cycles
     - PASS, closest 49 cycles
   * - clock trunks on M5 to M7
     - 0 of 359 trunk nets
     - 0 of 315 trunk nets
   * - padding
     - 0 of 31,744 cells
     - 0 of 31,697 cells
   * - reserved M6 and M7 tracks
     - 0 over 58,422 nets
     - 0 over 59,799 nets
   * - utilization at placement
     - 47.00%, PASS
     - 47.04%, FAIL (listed)
   * - SLVT share
     - 2.7%
     - 1.5%
   * - clock skew at SS and FF
     - 75.8 and 52.0 ps
     - 52.0 and 40.9 ps
   * - spare cells
     - 795 listed, PASS
     - 765 listed, PASS
   * - scan shift
     - 16 chains, 21,870 flops, PASS
     - 16 chains, 21,870 flops, PASS
   * - pin order
     - 1,765 pins, PASS
     - 1,765 pins, PASS
   * - exception table
     - 107 lines, no difference
     - 107 lines, no difference
   * - final DEF against release 1.2's checksum
     - 7adbd010fa1c, PASS
     - not applicable

The one miss is the utilization of ``kvb9600``'s placement, 47.04% against
the band of 46 +/- 1 points, which stands in signoff/pending with its cause
(runs/kvb9600-closure.rst, section Utilization at placement). Because of it
``make signoff`` ended in error, after both sign-off runs had passed and
every other check had run.
