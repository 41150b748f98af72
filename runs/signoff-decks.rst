Decks on the corrected GDS
==========================

Run signoff-1 failed drc and lvs because its GDS had every flipped row
unmirrored. Commit f8176a1 streams the GDS with the cells' LEFs. The layout of
signoff-1 (commit 27ec23a) was streamed again with it, and the two deck
checks were run alone on it with
``signoff run signoff/kvb.toml --only drc,lvs -j 8``.

Both pass. Their only failure is the pending rows for themselves, which
the command asks to remove::

    FAIL  lvs          7 of 8 items passed, 364 s
            fail pending/*: nothing fails under the pending row kvb:lvs: remove the row
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    FAIL  drc          3 of 4 items passed, 1227 s
            fail pending/*: nothing fails under the pending row kvb:drc: remove the row
            note: the deck ran on 110 of the die's 546 windows; --seed draws others
            note: 61017 markers lie in 15 rules that stock blocks break too, and are not judged

The 96 router markers on M8 supply spacing left by the detailed router are not
among the judged rules. The rows kvb:drc and kvb:lvs are removed from
signoff/pending. The deck covers 110 of 546 windows, so this is a sample of the
die, as in every run of the command. The next whole run judges both again on
the layout of the changed RTL.
