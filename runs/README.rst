Runs
====

Each run that decided something has a record beside this file. Slack and area from synthesis are
gatesyn's own figures at SS with ideal clocks and wires estimated from fan-out, before any repair, so
they only rank netlists. Hold, overflow and DRC need a layout and are left empty until one exists.

.. list-table::
   :header-rows: 1

   * - run
     - date
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC count
     - area (um2)
   * - `synth-contexts <synth-contexts.rst>`_, ``CONTEXTS`` = 8
     - 2026-12-19
     - ede3aaf
     - synthesis
     - -22.5
     - -76.4
     -
     -
     -
     - 21,257.1
   * - `early-synth <early-synth.rst>`_, ``CONTEXTS`` = 4
     - 2026-12-19
     - ede3aaf
     - early sign-off of the synthesized netlist
     - -65.9
     - -3,136.1
     -
     -
     -
     - 18,989.8
   * - `place-contexts8 <place-contexts8.rst>`_, ``CONTEXTS`` = 8
     - 2026-12-19
     - 8122a5e
     - detailed placement, ideal clocks
     - +17.6
     - 0
     - -14.6 (FF)
     -
     -
     - 23,838
   * - `ci-early-placed <ci-early-placed.rst>`_, ``make ci`` in a fresh clone
     - 2026-12-20
     - 7c1e680
     - detailed placement, early check, equivalence
     - +16.6
     - 0
     - -14.5 (FF)
     -
     -
     - 23,841
   * - `signoff-1 <signoff-1.rst>`_, whole sign-off
     - 2026-12-20
     - 27ec23a
     - GDS, sign-off FAIL on drc and lvs (GDS stream fault)
     - +18.6
     - 0
     - +12.0
     - 7 congested cells at global route, cleared in detailed route
     - drc failed on the stream fault; router 96 markers on M8 supply spacing
     - 26,780
   * - `signoff-decks <signoff-decks.rst>`_, drc and lvs alone
     - 2026-12-20
     - f8176a1 (layout of 27ec23a)
     - GDS streamed again, drc and lvs pass
     -
     -
     -
     -
     - 0 judged (110 of 546 windows)
     -
   * - `signoff-2 <signoff-2.rst>`_, whole sign-off
     - 2026-12-20
     - 1f6032f
     - GDS, sign-off FAIL on an exception left without a path and the record row
     - +19.5
     - 0
     - +9.8
     - not kept
     - 0 judged (110 of 546 windows)
     - 26,856
   * - `signoff-3 <signoff-3.rst>`_, whole sign-off
     - 2026-12-20
     - c73cbcc
     - GDS, SIGNOFF PASS
     - +19.5
     - 0
     - +9.8
     - 10 congested cells at global route, cleared in detailed route
     - 0 judged (110 of 546 windows); router 97 markers on M8 supply spacing
     - 26,856
