DRC windows judged on both final layouts
========================================

The sign-off command's drc check runs the flow's KLayout deck on a sample
of the die's 10 um windows: 110 of the 546 of our die, a fifth, drawn anew
by each ``--seed``. Its draw favours windows with more signal wires, as its
own description says. We ran the check with further seeds, each as
``signoff run signoff/GRADE.toml --only drc --seed N -j 3 --out
build/signoff-drc-GRADE-seedN``, two or three at a time beside the other
runs, on the final layout of each grade: ``kvb`` at release 1.2's DEF
(7adbd010fa1c) and ``kvb9600`` at release 2.1's (0614c42531b0). ``make
drc_windows DRC_RUNS="..."`` (flow/drc_windows.py) counts the windows that
each run judged, those it judged first, and the windows that no run judged,
by the share of them that the macros cover. Every run passed, with no
marker outside the rules that stock blocks break.

.. list-table:: ``kvb``
   :header-rows: 1

   * - runs
     - seeds
     - windows judged
     - new in the last run
   * - 1
     - the default draw of run signoff-9
     - 110
     - 110
   * - 5
     - and 2 to 5
     - 274
     - 22
   * - 9
     - and 6 to 9
     - 321
     - 9
   * - 13
     - and 10 to 13
     - 348
     - 3

::

    drc_windows: build/signoff-drc-kvb-seed13: pass, 110 windows (3 not judged before), 0 violations
    drc_windows: 348 distinct windows of the die's 546 over 13 runs
    drc_windows: windows never judged, by the share that macros cover: over 90% 70, 10 to 90% 61, under 10% 67

.. list-table:: ``kvb9600``
   :header-rows: 1

   * - runs
     - seeds
     - windows judged
     - new in the last run
   * - 1
     - the default draw of run kvb9600-signoff-2
     - 110
     - 110
   * - 2
     - and 2
     - 174
     - 64

Each seed of a run takes about 28 minutes at three threads. The new windows
of a ``kvb`` run fell from 63 to 3 over twelve seeds: what is left is mostly
windows over the banks and along their edges, whose few signal wires give
them little weight in the draw, and the thinnest windows of the core. At
that rate the last windows would take hundreds of runs, so not every window
of either layout has been judged, and the item stays open in
signoff/pending. No check of our own stands in: a run of the deck on the
remaining windows would be a copy of the command's check.
