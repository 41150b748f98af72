Second whole sign-off, on the RTL of the second review
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 1f6032f rebuilt the block
from synthesis to GDS on the RTL of commit 182efdb (the fixes of the second
plan review) and ran the sign-off command and the project's own checks.
Synthesis gave 45,109 cells (the size check counts 45,074 on the final
netlist), 501 more than signoff-1. The outline grew with it: die 205.200 x
256.500 um, core 200.880 x 251.100 um at 46.04%. The scan stage now ends each
chain in an AND with ``scan_en``.

Verdict
-------

``SIGNOFF FAIL``: 27 checks passed and two failed, both on bookkeeping rather
than on the design::

    FAIL  exceptions   2 of 3 items passed, 3587 s
            fail paths: 1 of 13 exceptions match no path in any mode: set_false_path at constraints/kvb.sdc:128
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row kvb:record: remove the row
    SIGNOFF FAIL kvb (not signed off): 27 passed; failed: exceptions, record; not applicable: frozen, antenna, rebuilt, levels, faults

The false path was the setup exception to ``scan_out`` in ``func``. With the
new AND gate, ``scan_en`` at 0 holds ``scan_out`` at 0, so no path is left
for it to match. It was removed from the SDC. The run wrote runs/signoff.csv,
so the pending row for the record was removed too, and so was the row for the
four-state reset check, which now passes on the final netlist.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - signoff-2
   * - setup slack, worst of both modes and corners
     - +18.6 ps
     - +19.5 ps
   * - hold slack
     - +12.0 ps
     - +9.8 ps
   * - IR drop at SS, VDD and VSS
     - 1.13%, 1.17%
     - 1.23%, 1.17%
   * - power
     - 98.9 mW
     - 98.5 mW
   * - coverage, lines and branches
     - 100%, 99.7%
     - 100% (789), 100% (332)
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 27 of 30, 19 of 20
   * - drc and lvs
     - failed on the GDS stream fault
     - pass (drc on 110 of 546 windows)
   * - port skew at SS, ``clk``
     - 
     - 17.7 ps against 46.9 ps

Own checks: rule checks 0/0/0 (333 trunk nets, 31,559 padded cells, 85,685
routed nets), SLVT 1.8%, utilization 46.95%, skew 32.2 ps at SS and 27.7 ps at
FF, scan shift through 16 chains of 21,869 flops, and the four-state reset
check on RTL and on the final netlist all pass::

    CHECK reset_x unknown=0 handshake=0 samples=958 start_unknown=75 PASS
    CHECK scan_shift errors=0 chains=16 flops=21869 PASS

The hand-off views were written from this layout (``make views check_views
check_views_mutants``). The LEF, the three Liberty models and the four
mutant cases all behaved as required; the models matched the layout's
arrivals within 1.8 ps at every corner.

The mutant survivors 16, 19, 21 and 98 are discussed in the verification
document (section Mutants). Survivor 16 is new with the credit rule and is
equivalent under the interface's contract.
