Tenth whole sign-off of kvb: handshake outputs held by the synchronized resets
==============================================================================

``kvb``'s layout is release 1.1's routed layout with two functional ECOs:
release 1.2's, and the gating of the handshake outputs by the synchronized
resets, made with the macros' hold checks at 55 ps (runs/eco-reset.rst). The
run was ``make GRADE=kvb signoff-grade SIGNOFF_FLAGS=--record`` at commit
38e44d9 in the working build, from 01:17 to 01:54 on 2026-12-22, after
``make GRADE=kvb route`` had built release 1.1 from its commit (DEF checksum
24735f9e3f13) and made the ECO::

    eco_cones: 37 registers, 8 output ports, 156 gates, 107 leaves (2 port, 105 register)
    eco_patch: 8 output ports take their new cones
    eco_patch: 72 cells and 72 nets swept
    final_def: build/kvb/final.def has the committed checksum 7952438ab6ee

Verdict
-------

::

    PASS  design       14 of 14 items passed, 94 s
    PASS  frozen       6 of 6 items passed, 235 s
            note: placement: frozen.except allows 72 changes
            note: clock_tree: frozen.except allows 107 changes
    PASS  equiv        6 of 6 items passed, 280 s
    PASS  lvs          7 of 7 items passed, 382 s
    PASS  bench        15 of 15 items passed, 806 s
    PASS  slack        36 of 36 items passed, 816 s
    PASS  ir           2 of 2 items passed, 1029 s
    PASS  gatesim      22 of 22 items passed, 1238 s
    PASS  clocks       16 of 16 items passed, 1528 s
    PASS  drc          3 of 3 items passed, 1659 s
            note: the deck ran on 110 of the die's 546 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1716 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kvb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change of placement, clock tree, pins, pin order
or outline beyond its listed exceptions. The project's own checks ran in the
same target. All passed but the skew at SS, a listed miss (signoff/pending,
row kvb-skew), so the target ended with exit 1:

::

    CHECK reset_min part=both core_trials=6 apb_trials=10 errors=0 time=5163 ns PASS
    CHECK clock_skew corner=ss skew_ps=90.2 limit=80 clk=90.2 pclk=5.0 FAIL
    CHECK clock_skew corner=ff skew_ps=59.6 limit=80 clk=59.6 pclk=3.2 PASS
    CHECK scan_shift errors=0 chains=16 flops=21870 PASS
    CHECK exceptions_table lines=107 differences=0 PASS
    final_def: build/kvb/final.def has the committed checksum 7952438ab6ee

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-9 (release 1.2's layout)
     - signoff-10
   * - setup slack, worst
     - +25.8 ps
     - +25.9 ps (SS, state macro ``rdata_out[30]`` to ``u_softmax.u_difference.minuend_ge``)
   * - hold slack, worst
     - +11.8 ps
     - +9.2 ps (FF, ``u_xbar.g_write[2].data[233]`` to bank 2's ``wd_in[233]``, against 55 ps)
   * - output setup at SS, worst
     -
     - +52.5 ps, ``u_reset_sync.out`` to ``desc_ready``
   * - reset bound from ``rst_n`` at SS, worst
     - +294.5 ps (``axi_rready``)
     - +128.2 ps (``desc_ready``)
   * - clock skew at SS and FF
     - 75.8 and 52.0 ps, nominal arrivals
     - 90.2 and 59.6 ps with OCV and CRPR (miss at SS)
   * - power at SS on the workload
     - 96.47 mW
     - 96.47 mW
   * - IR drop, VDD and VSS
     - 1.15% and 1.13%
     - 1.15% and 1.13%
   * - cells after synthesis
     - 44,900
     - 44,861

The reset bound's figure comes from a session of the timer at SS on this
run's parasitics; the rest are the sign-off command's. The worst hold path
of the run ends at a macro input and has the 55 ps of the derated check in
it. The whole-die DRC of this layout passed (runs/drc-windows.rst).
