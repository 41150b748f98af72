Fifth whole sign-off: SIGNOFF PASS with the supply-stack bars
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
1e257c1 with an empty ``build/``, from 16:38 to 17:29 (51 min). The commit
holds the first round of the zero-overflow work (record Global-route
overflow, section Zero overflow, candidate r): M6 patches of the supply
stacks as bars along the track, the second stack two periods away,
routability-driven placement, the density cap beside the upper low K bank's
read field and the wider lane beside the lower V banks. Global routing left 2
congested cells, under the allowance of 2 that this commit held. The run was
made as a fall-back while the second round went on, and to see the sign-off
drc and ir checks pass on the changed grid. The layout of run signoff-6
replaced it.

Verdict
-------

::

    SIGNOFF PASS kvb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_page_cycles=128 bench_page_cycles_slow_score=149.7 synth_cells=45109 die_area_um2=52634
      core_area_um2=50441 cell_area_um2=11602 wire_length_um=7.6779e+05 power_mw=97.025 period_ns=0.937
      setup_slack_ns=0.006895 hold_slack_ns=0.007694 timed_endpoints=1.1633e+05 exceptions=14
      excepted_endpoints=44563 max_delays_ns=10.937

Every group passed: slack 36 of 36, clocks 16 of 16, drc 3 of 3 (the deck
ran 258 rules on 110 of the die's 546 windows), lvs 7 of 7, ir 2 of 2 (1.118% on VDD and 1.160% on VSS,
worst at the state macro), routing 6 of 6, power 4 of 4 (97.03 mW), coverage
(100% of 789 lines and 332 branches) and mutants (27 of 30, 19 of 20). The
lock check is not applicable in a clone; ``signoff lock`` in the working
folder passes. The record check wrote the figures to the clone's
``runs/signoff.csv``; that file was not kept, since run signoff-6 wrote the
figures of the final layout.

The worst setup is again the reset bound into ``axi_rready`` (+6.9 ps at SS),
and the worst hold is bank 6's write data at FF (+7.7 ps).

Own checks, on the same layout::

    CHECK reset_x unknown=0 handshake=0 samples=958 start_unknown=54 PASS
    CHECK rule_clock_layers violations=0 unrouted_trunks=0 trunks=332 PASS
    CHECK rule_padding violations=0 padded_cells=31562 PASS
    CHECK rule_reserved_tracks violations=0 signal_wires=0 pins=0 supply_wires=0 routed_nets=59555 PASS
    CHECK slvt_share pct=2.7 limit=35 slvt=1522 cells=56180 PASS
    CHECK utilization pct=47.00 target=46.00 tolerance=1 PASS
    CHECK clock_skew corner=ss skew_ps=29.0 limit=80 clk=29.0 pclk=1.5 PASS
    CHECK clock_skew corner=ff skew_ps=23.2 limit=80 clk=23.2 pclk=1.8 PASS
    CHECK reset_x unknown=0 handshake=0 samples=958 start_unknown=75 PASS
    CHECK scan_shift errors=0 chains=16 flops=21869 PASS
    CHECK pin_order pins=1765 missing=0 extra=0 moved=0 reordered=0 PASS
    CHECK exceptions_table lines=97 differences=0 PASS

The hand-off views were not built on this layout.
