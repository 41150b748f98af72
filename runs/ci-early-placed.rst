CI through placement and the early check of the placed design
=============================================================

``make ci`` is what ``.ci/run`` calls at every landing. It runs eight steps, each to the end even when
one before it failed, and closes with a count of passed and failed steps. This record covers its first
runs in fresh clones of commit 7c1e680 with the constraint, Makefile and tools changes described here,
and the fix of the constraints that let the early check pass on the placed design.

Early check on the placed design
--------------------------------

The first early run on ``build/kvb/4_place_detail.def`` (the placement of commit 7c1e680) failed::

   FAIL  exceptions   2 of 3 items passed
           fail paths: 2 of 13 exceptions match no path in any mode: set_false_path at constraints/kvb.sdc:111,
           set_false_path at constraints/kvb.sdc:113
   FAIL  constrained  17 of 19 items passed
           fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], scan_in[10], ...
           fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0], scan_out[10], ...

The flow's own ``check_setup`` of the same placement listed 18 inputs without an input delay (``rst_n``,
``presetn`` and the 16 ``scan_in``), the 16 ``scan_out`` without an output delay, and 35 unconstrained
endpoints: the 16 outputs, the SI pin of each chain's first flop and the D pins of the three
synchronizer first stages.

In func the scan ports had no delays at all, only two full false paths. Without a delay no path starts at
``scan_in`` or ends at ``scan_out``, so neither false path matched anything, and the first flops' SI
pins were left with no clocked arrival. The reset pins were bounded by their maximum delays but had no
input delay, so the timer saw the paths into the first stages as unclocked.

The fix gives the scan ports their 4 ns north budget against both clocks in every mode, as shift already
had. In func ``scan_in`` is held at 0 by case analysis, because with ``scan_en`` at 0 its only load, the
first flop's SI pin, changes no state. ``scan_out`` keeps its hold check and loses only setup, because it
is defined in shift alone. A first attempt cut setup from ``scan_in`` with a false path instead. That
failed the crossing item, because the false path also removes the ``clk``/``pclk`` bound from the
crossings that ``scan_in`` makes into the chain of the other clock::

   FAIL  constrained  18 of 19 items passed
           fail crossings/func: clk to pclk: no bound on the paths to u_apb.apb_rdata[13]$_DFF_P_/SI;
           pclk to clk: no bound on the paths to g_context[7].u_context.g_row[0].stored[19]$_DFF_P_/SI, ... and 13 more

``rst_n`` and ``presetn`` now have an input delay of 0 against ``clk`` and ``pclk``. Their maximum delays
with ``-ignore_clock_latency`` replace the setup checks and the false paths still remove hold, so the
bounds are unchanged and every path from the pins is clocked.

.. list-table::
   :header-rows: 1

   * - check
     - placement of 7c1e680, old constraints
     - CI placement, new constraints
     - synthesized netlist, new constraints
   * - lock
     - pass
     - pass
     - pass
   * - placement (taps)
     - 2 of 2
     - 2 of 2
     - n/a
   * - sdc
     - 21 of 21
     - 21 of 21
     - 21 of 21
   * - constrained
     - 17 of 19
     - 19 of 19
     - 19 of 19
   * - exceptions
     - 2 of 3
     - 3 of 3 (13 exceptions)
     - 3 of 3 (11 exceptions)
   * - flow's ``check_setup``
     - 35 unconstrained endpoints
     - clean
     -
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PARTIAL
     - SIGNOFF PARTIAL

The early run notes that ``presetn``, ``rst_n`` and, on the CI placement, ``v_valid`` are timed by a
maximum delay alone. For the two resets that is intended. For ``v_valid`` the worst path is the one from
``rst_n`` through the reset gating (107 ps against 95 ps from ``u_xbar.valid_stage[9]``), and the path
from the register is still timed against the 330 ps budget. On the placement of 7c1e680 the note did not
name ``v_valid``.

CI run
------

The second run, in a fresh clone with a copy of the lock beside it, with ``CI=true``, an empty home and no
standard input, took 795 s while another sign-off run shared the machine::

   PASS model-test           6 s
   PASS lint                 3 s
   PASS check-reset-rtl      3 s
   PASS signoff-landing    308 s
   PASS detail_place        46 s
   PASS equiv-placed        25 s
   PASS early-placed       334 s
   PASS check_floorplan     64 s
   8 passed, 0 failed

``signoff-landing`` passed lock, design, bench (nine runs) and mutants. The placement met setup at SS by
16.6 ps with ideal clocks, with a design area of 23,841 um2. The placed netlist, written from
``4_place_detail.odb`` by ``flow/netlist.tcl``, was proved equivalent to the RTL with ``scan_en`` held at
0 and ``scan_out`` left out of both sides. The ten macros are compared at their pins.

Bad inputs
----------

Each check that CI relies on was run once on an input that must fail it.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - equivalence of the placed netlist
     - one ``AND2x2`` of the netlist made an ``OR2x2`` (``make case-equiv-placed``)
     - ``NOT-EQUIVALENT (exit 1)``, with the difference found at ``axi_arvalid``, which the changed gate drives
   * - early check in ``make ci``
     - the east outputs' output delays deleted from a copy of the constraints
     - constrained 15 of 19: 1,146 outputs without an output delay and as many unconstrained endpoints in
       both modes, SIGNOFF FAIL, and ``0 passed, 1 failed`` from ``make ci``
   * - early check in ``make ci``
     - a false path from ``apb_addr[1:0]``, which nothing reads
     - exceptions 2 of 3: 1 of 14 exceptions matches no path, SIGNOFF FAIL
   * - placement's ``check_placement``
     - bank 1 moved onto bank 0 in a copy of ``3_scan.odb``
     - the placement check reported one overlap of a macro with a fixed cell, and the placement step exited 1
   * - placement's ``check_power_grid``
     - the 427 M4 to M5 VDD vias over bank 0 removed in a copy of ``3_scan.odb``
     - the grid check reported bank 0's VDD pin unconnected, and the step exited 1
   * - ``tools/strip_ports.tcl``
     - a port that the netlist does not have
     - stops with an error

The two layout faults and the constraint copies were made by hand in scratch folders, and only the
equivalence case is kept as a make target.

Not checked here
----------------

The early run judges no slack. With ideal clocks the hold check from ``scan_in`` into the first SI pin
in shift misses by 12.6 ps, which the clock tree and the reference pin of the port budget will change.
The reasons of the ``scan_out`` false path and the ``scan_in`` case analysis rest on the modes as the
specification defines them. The interface document does not yet say that ``scan_out`` is defined only
in shift.
