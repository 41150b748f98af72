Directed bench of the shortest resets
=====================================

The locked bench never applied a reset of the minimum width, so the defect
that let the handshake outputs follow the pin back up after a reset that two
edges sample went unseen. ``tb/kvb_reset_min_tb.sv`` applies such resets
(Rundu-KVB verification, section Resets of the minimum width). These are its
runs around the RTL change of commit 30b3c9c, on 2026-12-21.

.. list-table::
   :header-rows: 1

   * - design
     - plusargs
     - result
   * - RTL before the change (copies from the commit before 30b3c9c), ``clk`` at 0.937 and 0.833 ns
     - ``+part=core``, ``+part=apb``
     - both fail
   * - RTL of 30b3c9c, ``make check-reset-min-rtl`` in both grades
     - both parts
     - pass
   * - ``make case-reset-min`` (the gating by the pins alone, made by sed)
     - ``+part=core``, ``+part=apb``
     - each part fails, as it must
   * - synthesized netlists of both grades (``check-reset-min-synth``)
     - both parts
     - pass
   * - final netlists of both grades (``check-reset-min-netlist``), runs signoff-10 and kvb9600-signoff-3
     - both parts
     - pass
   * - release 1.1's final netlist
     - both parts
     - both fail
   * - Verilator (``--binary --timing``), as the sign-off bench builds a bench
     - ``+part=core``, ``+part=apb``, each with ``+period_ns=0.937``
     - pass, 0.02 and 0.03 s of run time

The first failures on the RTL before the change::

    core trial 0: handshake output high at edge 1 after rst_n rose: axi_rready=1 score_ready=1 k_valid=1 v_valid=1
    APB trial 4: CONFIG read set up at edge 1 of the APB reset returned 00101010 with slverr 0 after 1 access cycles, expected 00000208

Every one of the six core trials failed at the first edge after ``rst_n``
rose, and across them all seven outputs were seen high. At 0.833 ns a
descriptor was also taken there. Three of the ten APB trials ended the
``CONFIG`` read with the ``CREDITS`` value. After the first core failure the
bench's own bookkeeping of the traffic goes out of step and reports many
follow-on errors, so the first line is the one to read.

On the synthesized netlist of ``kvb9600`` the bench also passed from three
random starts and from all ones (the simulator's two-state start), and under
Verilator from random and fixed starts. The RTL's own assertion
``contexts_bounded`` in ``kvb_grant`` fails at time 0 from a random start in
Verilator, before the reset has acted, so those runs were built without
assertions; this comes from the RTL, not from the bench, and the sign-off
runs start the RTL from zeros.
