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

Each seed of a run took about 28 minutes at three threads. The new windows
of a ``kvb`` run fell from 63 to 3 over twelve seeds: what is left is mostly
windows over the banks and along their edges, whose few signal wires give
them little weight in the draw, and the thinnest windows of the core. At
that rate the last windows would take hundreds of runs, so not every window
of either layout has been judged by the sign-off command, and the item stays
open in signoff/pending. The run folders of these seeds were on the machine
of that session and are not kept; the counts above are from its
``make drc_windows``.

Tried again under version 1.6d
------------------------------

The sign-off command of 2026-12-21 (1.6d) still samples. In run release-2.1
its drc check notes, for ``kvb9600``::

    note: the deck ran on 110 of the die's 546 windows; --seed draws others
    note: 63816 markers lie in 15 rules that stock blocks break too, and are not judged

The whole die, with the flow's deck
-----------------------------------

So that every window is judged by something, an own check stands in for the
windows that the command leaves out: ``make drc_die`` (flow/drc_die.py). It
cuts the final GDS into 6 x 6 tiles, clips each with a 2 um halo, and runs
the flow's KLayout deck for ASAP7 on each clip, several side by side. The
deck runs hierarchically, so a marker inside a cell is placed at each
placement of that cell that its report lists. A marker counts once, for the
tile whose core holds its centre, so that shapes cut at a clip's edge, which
lie in the halo, never count; a tile on the die's edge owns all beyond that
edge.

A marker fails the check unless its rule is one that stock layouts break.
Two sources say which: the rules that the same deck marks in the stock
flow's own design, gcd, built by the stock flow here (``make drc_stock``:
GATE.S.1, LIG.S.4-5, M1.S.2, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2 and
V5.M6.AUX.2), and the rules that the sign-off command's drc check marked in
windows of the same layout that it passed (``DRC_SIGNOFF_RUNS``, here the
run folders of release-2.1). gcd routes little above M3, so the second
source is the one that covers the router's M4 and M5 tip-to-tip and
parallel-run rules (M4.S.3, M4.S.4, M4.S.5, M5.S.5 and others). A tile whose
deck ends in error, whose report is missing or holds an item that can't be
read fails the check.

Results
~~~~~~~

``make GRADE=kvb9600 drc_die`` on release 2.1's layout (final DEF
0614c42531b0), with ``DRC_SIGNOFF_RUNS`` the ``kvb9600`` run folder of
release-2.1, and ``make drc_die`` on ``kvb``'s (release 1.2's DEF,
7adbd010fa1c) with that run's ``kvb`` folder. The tiles ran from 12:33 to
15:27 (``kvb9600``, five at a time) and from 12:40 to 15:50 (``kvb``,
two to nine at a time), beside the release run; a tile took about ten
minutes alone and up to about forty beside the other runs. The verdict
lines were then drawn from the kept tile reports. The deck names rule
LIG.LISD.S.7 with its description run into the name, as in sign-off's
reports.

.. list-table:: markers counted in the tiles' cores, by rule
   :header-rows: 1

   * - rule
     - kind
     - ``kvb``
     - ``kvb9600``
   * - M4.S.5
     - sign-off's passed windows
     - 6,344
     - 5,874
   * - M5.S.5
     - sign-off's passed windows
     - 2,416
     - 2,222
   * - PSELECT.W.1
     - sign-off's passed windows
     - 728
     - 728
   * - NSELECT.W.1
     - sign-off's passed windows
     - 726
     - 726
   * - M1.S.2
     - stock gcd
     - 334
     - 406
   * - LIG.LISD.S.7
     - sign-off's passed windows
     - 300
     - 296
   * - LIG.S.4-5
     - stock gcd
     - 231
     - 322
   * - V0.S.1
     - sign-off's passed windows
     - 137
     - 143
   * - M4.S.3
     - sign-off's passed windows
     - 119
     - 100
   * - GATE.S.1
     - stock gcd
     - 66
     - 55
   * - M4.S.4
     - sign-off's passed windows
     - 59
     - 58
   * - V4.M5.AUX.2
     - stock gcd
     - 50
     - 54
   * - V7.M8.AUX.2
     - sign-off's passed windows
     - 49
     - 49
   * - V5.M6.AUX.2
     - stock gcd
     - 26
     - 25
   * - V2.M3.AUX.2
     - stock gcd
     - 22
     - 22
   * - V1.S.4
     - stock gcd
     - 4
     - 4
   * - all
     -
     - 11,611
     - 11,084

::

    kvb:     PASS: 0 markers of other rules, 733 of stock rules, 10878 of rules that sign-off passed in its windows, 36 of 36 tiles read
    kvb9600: PASS: 0 markers of other rules, 888 of stock rules, 10196 of rules that sign-off passed in its windows, 36 of 36 tiles read

Every marker of the whole die of both layouts lies in a rule that the stock
gcd breaks or that sign-off counted in its own passed windows; no other rule
is marked anywhere on either die, the windows over and along the banks
among them. By kind, the markers are the router's M4 and M5 tip-to-tip and
parallel-run rules, the implant widths and the LIG, LISD, V0 and gate-pitch
rules of the kit's cells where they abut, and via enclosures on the supply
straps: rules that the sampled windows show too.

``make case_drc_die`` shows the check failing: on a 6 um clip at the die's
centre with an M1 bar 9 nm wide drawn in (M1.W.1 asks for 18 nm), the check
fails on M1.W.1, and the same clip without the bar has no M1.W.1 marker. The
clip's own edges give a few via-enclosure markers in both, which is why the
case compares the two rather than asking the clean clip to pass.

On the layouts of runs signoff-10 and kvb9600-signoff-3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both grades were laid out again for the reset gating and the macros' hold
derate (runs/eco-reset.rst, runs/kvb9600-reset-and-hold.rst). ``make drc_die``
ran on each new final GDS with ``DRC_JOBS=4``, with ``DRC_SIGNOFF_RUNS`` the
run folder of that grade's sign-off, on 2026-12-22 from 01:19 to 02:36
(``kvb9600``) and from 01:54 to 03:13 (``kvb``), beside the other runs::

    kvb:     PASS: 0 markers of other rules, 732 of stock rules, 10878 of rules that sign-off passed in its windows, 36 of 36 tiles read
    kvb9600: PASS: 0 markers of other rules, 892 of stock rules, 9669 of rules that sign-off passed in its windows, 36 of 36 tiles read

The rules are those of the table above. ``kvb`` changed only in its patch,
so its counts moved by at most four markers a rule (M4.S.5 from 6,344 to
6,348, M5.S.5 from 2,416 to 2,412). In ``kvb9600`` M4.S.5 fell from 5,874 to 5,514 and M5.S.5 from 2,222 to
2,072 with the new placement. The GDS of ``kvb9600`` was written again by a
rebuild while its tiles ran; the rebuild gave the same DEF, and the GDS
differs only in its timestamps.

What this check is not: it is not the sign-off command's judgement, and only
SIGNOFF PASS is signed off. Its stock rules are taken from a small stock
design and from the command's own passed windows rather than from the
command's list, and a rule that the command counts as stock but that
neither source shows would fail it here. A marker in a cell that the
report lists at fewer placements than the layout has would be counted at
those alone. The item stays open in signoff/pending with a reason that
starts with 'tool:'.
