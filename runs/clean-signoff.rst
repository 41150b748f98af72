Both grades signed off from a clean checkout
============================================

``make signoff`` ran in a fresh clone of commit 214c224 with an empty
``build/``, from 03:14 to 04:27 on 2026-12-22 (73 min 11 s). It rebuilt
release 1.1 from its commit (``eco: start DEF checksum 24735f9e3f13, as
released``), made ``kvb``'s ECOs and ``kvb9600``'s own layout, and ran the
sign-off command for each grade, one after the other, without
``--record``, so its record check compared every figure with
runs/signoff.csv::

    final_def: build/kvb/final.def has the committed checksum 7952438ab6ee
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kvb9600: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS kvb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``kvb9600``'s final DEF had the checksum a4e1dc25e793, the same as in the
working build, and both runs printed the figures of runs signoff-10 and
kvb9600-signoff-3 unchanged (setup +25.9 and +32.7 ps, hold +9.2 and +5.1
ps, power 96.47 and 105.64 mW). The lock check is not applicable in a clone
outside the project's folder.

Of the project's own checks, 35 summary lines passed. One failed, the listed
miss::

    CHECK clock_skew corner=ss skew_ps=90.2 limit=80 clk=90.2 pclk=5.0 FAIL

so ``make signoff`` ended with an error for ``kvb`` after both sign-off runs
had passed.
