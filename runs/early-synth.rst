Early sign-off of the synthesized netlist
=========================================

Before there is a placement, CI holds the constraints to the specification's limits with
``signoff run signoff/kvb.toml --early build/kvb/synth.v``. It reads ``constraints/kvb.sdc`` in both
modes, func and shift, and judges the checks lock, sdc, constrained and exceptions.

Two early runs failed before the constraints passed. The first ran on a netlist of the top's ports
alone, while the RTL was being written, and the second on the first full netlist.

.. code-block:: text

   first run
   FAIL  sdc          19 of 21 items passed
           fail derate/func: fakeram7_64x256 -early -cell_check, ...: the derate helps, by 10%
   second run
   FAIL  exceptions   2 of 3 items passed
           fail paths: 2 of 13 exceptions match no path in any mode: set_false_path at constraints/kvb.sdc:112,
           set_false_path at constraints/kvb.sdc:114

The sdc failure came from an early derate of 0.90 on the macros' setup and hold checks. An early derate
below 1 shortens a hold check, so it helps. We now derate the macros' cell delays by 10% early and late
and their checks by 10% late only, because the macros have a typical view alone.

The exceptions failure came from the false paths on ``scan_in`` and ``scan_out`` in func. They are
right for the stitched netlist, but the chains are stitched in layout, and in the synthesized netlist
the scan ports reach nothing. The constraints now add those two exceptions only when ``scan_in`` drives
a path.

.. list-table::
   :header-rows: 1

   * - check
     - failing runs
     - after the fixes
   * - lock
     - pass
     - pass
   * - sdc
     - 19 of 21
     - 21 of 21
   * - constrained
     - 19 of 19
     - 19 of 19
   * - exceptions
     - 2 of 3
     - 3 of 3
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PARTIAL

The run after the fixes, on the netlist of commit ede3aaf at ``CONTEXTS`` = 4, timed 38,137 endpoints
with 11 exceptions. It notes that ``rst_n`` and ``presetn`` are timed by their maximum delays alone,
which is what the constraints intend: both pins are asynchronous and have no port budget.

What the early run leaves out: slack, clock latencies, the reference pins of the port budgets and what
the delays count from, and whether the scan exceptions match paths. These wait for the whole run on the
routed layout.
