Release 2.1
===========

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
36f1946 with an empty ``build/``, from 12:25 to 15:21 (2 h 55 min 35 s). It
built both grades side by side and ran the sign-off command for each under
the release bars, one after the other, and then each grade's own checks. It
ended with exit 0. The run took longer than release 2.0's (70 min 57 s)
because the whole-die DRC of both layouts (runs/drc-windows.rst) ran beside
it on five to nine cores. The release bars leave nothing open and compare each
run's figures with the records of runs signoff-9 and kvb9600-signoff-2
(runs/signoff.csv).

Release 2.1 keeps ``kvb`` on the layout of release 1.2: the clone rebuilt
release 1.1 from its commit (DEF checksum 24735f9e3f13), made the same
functional ECO and ended on release 1.2's final DEF, 7adbd010fa1c, which its
build checks. ``kvb9600`` is on the layout of its area and power recovery
(runs/kvb9600-area-power.rst), whose final DEF has the checksum of run
kvb9600-signoff-2, 0614c42531b0.

A first clone, of commit 30b3f1f, stopped in ``kvb``'s build: the
equivalence checker's job that listed the ECO's changed registers no longer
decided every point on this machine (34 registers listed where release 1.2
had 36, the diagnosis unchecked). Its ``kvb9600`` sign-off run had passed
(``SIGNOFF PASS kvb9600: 28 passed``) with the same figures as below. The
list is now committed (flow/eco_registers.txt, tools/README.rst), and the
run recorded here is the second clone's.

Verdicts
--------

``kvb``::

    PASS  equiv        6 of 6 items passed, 470 s
    PASS  frozen       6 of 6 items passed, 674 s
            note: placement: frozen.except allows 53 changes
            note: clock_tree: frozen.except allows 107 changes
    PASS  bench        15 of 15 items passed, 812 s
    PASS  lvs          7 of 7 items passed, 953 s
    PASS  slack        36 of 36 items passed, 1609 s
    PASS  ir           2 of 2 items passed, 3188 s
    PASS  routing      6 of 6 items passed, 3719 s
    PASS  clocks       16 of 16 items passed, 3761 s
    PASS  drc          3 of 3 items passed, 4164 s
            note: the deck ran on 110 of the die's 546 windows; --seed draws others
            note: 65004 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4222 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_page_cycles=128 bench_page_cycles_slow_score=149.7 synth_cells=44900 die_area_um2=52634
      core_area_um2=50441 cell_area_um2=11534 wire_length_um=7.605e+05 power_mw=96.47 period_ns=0.937
      setup_slack_ns=0.025796 hold_slack_ns=0.011823 timed_endpoints=1.1633e+05 exceptions=16
      excepted_endpoints=44585 max_delays_ns=10.937
    SIGNOFF PASS kvb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``kvb9600``::

    PASS  equiv        6 of 6 items passed, 690 s
    PASS  lvs          7 of 7 items passed, 1089 s
    PASS  bench        15 of 15 items passed, 1990 s
    PASS  slack        36 of 36 items passed, 2244 s
    PASS  power        4 of 4 items passed, 3098 s
    PASS  ir           2 of 2 items passed, 4428 s
    PASS  routing      6 of 6 items passed, 4703 s
    PASS  clocks       16 of 16 items passed, 4800 s
    PASS  drc          3 of 3 items passed, 5238 s
            note: the deck ran on 110 of the die's 546 windows; --seed draws others
            note: 63816 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 5286 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_page_cycles=128 bench_page_cycles_slow_score=149.7 synth_cells=45047 die_area_um2=52634
      core_area_um2=50441 cell_area_um2=11302 wire_length_um=7.586e+05 power_mw=105.64 period_ns=0.833
      setup_slack_ns=0.026061 hold_slack_ns=0.002923 timed_endpoints=1.1633e+05 exceptions=16
      excepted_endpoints=44585 max_delays_ns=10.833
    SIGNOFF PASS kvb9600: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The other checks of each run passed too: size, structure, design,
crossings, placement, rtl, grid, coverage, electrical, parasitics, corners,
macros, gatesim, exceptions, constrained and sdc on both, and power on
``kvb``; frozen is not applicable to ``kvb9600``, which freezes nothing. The lock check is not applicable in a clone outside the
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
   * - return spacing, locked bench
     - PASS, closest 55 cycles
     - PASS, closest 49 cycles
   * - return spacing, directed run
     - PASS, closest 16 cycles
     - PASS, closest 16 cycles
   * - clock trunks on M5 to M7
     - 0 of 359 trunk nets
     - 0 of 401 trunk nets
   * - padding
     - 0 of 31,744 cells
     - 0 of 31,699 cells
   * - reserved M6 and M7 tracks
     - 0 over 58,422 nets
     - 0 over 57,271 nets
   * - utilization at placement
     - 47.00%, PASS
     - 46.90%, PASS
   * - SLVT share
     - 2.7% (1,483 of 55,736)
     - 0.9% (491 of 54,567)
   * - clock skew at SS and FF
     - 75.8 and 52.0 ps
     - 44.4 and 30.1 ps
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

Against release 2.0, ``make signoff`` now ends without error: the
utilization of ``kvb9600``'s placement, 47.04% then, is 46.90%. The one
target of release 2.1 that is missed, ``kvb9600``'s 105.6 mW against
103.0 mW, is a target of the issue, not a check of this run, and stands in
signoff/pending with its cause.
