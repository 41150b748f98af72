First whole sign-off
====================

``make signoff`` at commit 27ec23a rebuilt the block from synthesis to GDS
(synthesis, floorplan, grid, placement, scan, clock tree, global and detailed
routing, the ECO stage and the final views) and ran the sign-off command and
the project's own checks on it. Synthesis gave 44,608 cells, and the outline
came out as before: die 204.984 x 256.230 um, core 200.664 x 250.830 um at
46.04%.

Verdict
-------

``SIGNOFF FAIL``: 26 checks passed, three failed (drc, lvs, record), and five
had nothing to judge (frozen, antenna, rebuilt, levels, faults). The lines
that matter::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    11 of 11 items passed
    FAIL  lvs          1 of 3 items passed
            fail gds/cells: 842016 cells differ between the GDS and the database:
            FILLER_101_10 (FILLER_ASAP7_75t_L) is not at its place in the GDS, ...
    FAIL  drc          2 of 34 items passed
            fail gds/cells: 842016 cells differ between the GDS and the database ...
            fail rule/LIG.LISD.S.9A: 186615 of 'Min. vertical spacing between LIG and GATE ...'
    figures: synth_cells=44608 die_area_um2=52523 core_area_um2=50333 power_mw=98.948
             setup_slack_ns=0.018622 hold_slack_ns=0.012032

Cause and fix
-------------

Every cell in a flipped row was streamed unmirrored. The GDS script gave the
DEF reader only the technology LEF, so each standard cell was an unknown
placeholder, and the reader wrote the FS rows as plain translations: filler
FILLER_101_10 at (2.7, 29.97) FS came out as ``r0 2.7,30.24`` instead of
``m0 2.7,30.24``. The 32 DRC rules that fail are front-end rules between the
unmirrored cells and their neighbours, and the LVS item is the same fault.
Commit f8176a1 gives the reader the cells' LEFs, and a test stream of the same
DEF then has the fillers of row 101 at ``m0``. The decks have not been run on
the new GDS in this run.

``record`` fails because runs/signoff.csv does not exist yet. It is written by
a run with ``--record`` once the whole sign-off passes.

Other results
-------------

Setup at SS is +18.6 ps and hold +12.0 ps over both modes and all three
corners, with extracted parasitics, 5% derates and the macros' 10%. The
static IR drop at SS with the workload's activity is 1.13% on VDD and 1.17%
on VSS, against 2%. Power on the workload is 98.9 mW. Global routing left 7
congested cells, within the 30 that the flow lets through, and the router
cleared them. The router's own report keeps 96 markers, all spacing between
M8 power straps 0.96 um apart where the LEF asks 1.0 um beside long wires;
the sign-off routing check, which leaves supply spacing to drc, passed.

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset, RTL
     - pass, no control output unknown after reset
   * - clock trunks on M5 to M7
     - pass, 0 violations over 277 trunk nets
   * - padding of cells with five or more signal pins
     - pass, 0 violations over 31,442 cells
   * - every fourth M6 and M7 track free
     - pass, 0 violations over 85,479 routed nets
   * - SLVT share
     - pass, 1.5% of 82,100 cells
   * - utilization of the placed design
     - pass, 46.97%
   * - clock skew over every sink
     - pass, 41.3 ps at SS and 35.8 ps at FF on ``clk``
   * - scan shift through every chain, final netlist
     - pass, 16 chains, 21,815 flops
   * - four-state reset, final netlist
     - fail, ``scan_out[15:0]`` unknown in the functional mode (listed in
       signoff/pending)
