kvb9600 reset and hold
======================

Three changes reached ``kvb9600``'s layout together: the handshake outputs
also take the synchronized resets (RTL commit 30b3c9c), the macros' hold
checks carry the 10% derate (9d602b6), and clock skew is judged under the
constraints' OCV with the common path's pessimism removed (53bfa70). The
grade was laid out again from synthesis with ``make GRADE=kvb9600 route``
(8 threads), at commit 219daeb. Release 2.1's layout, built again from its
commit on this machine with the same DEF checksum (0614c42531b0), is the
reference below.

Hold at the macros
------------------

With the derate each macro input asks 55 ps of hold. The tree stage of the
first layout put in 4,003 hold buffers, 2,778 of them at macro inputs
(release 2.1: 3,550 and 2,311), because about a third of the write-data pins
that one HB4xp67 had mended now needed a second. The final layout keeps
2,420 hold buffers of 54,648 cells (4.4%), 1,863 of them one a pin at the
macro inputs.

Global route
------------

Every trial below started from the same synthesis and differs from the one
before it by the change named. A congested cell is a routing cell one track
over its derated capacity after the repaired global route; the route stage
stops there.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - congested cells
     - where
     - setup WNS at SS (ps)
   * - 0
     - release 2.1's settings
     - 3
     - past the west K seam cap (69.5, 171.6), the east K seam (119.1,
       163.6), the west V seam at the lane (59.9, 54.2)
     - +20.4
   * - 1
     - west K seam cap 10 um wide, caps across the east K and west V seams
     - 1
     - top of the west K seam cap (62.1, 173.3)
     - +35.8
   * - 2
     - routability target 0.75
     - 1
     - among the context rescale buffers (150.5, 212.6)
     - +46.1
   * - 3
     - routability target 0.7
     - 0
     -
     - +35.1
   * - 4
     - macros clocked one level lower where the skew asked (below)
     - 1
     - beside the east V0 write field (119.7, 82.7)
     - +35.4
   * - 5
     - delay buffers in place of the lower level
     - 2
     - beside the west V0 write field (61.0, 80.4 and 81.5)
     - +42.3
   * - 6
     - write-field strips capped at 80% over 6 um
     - 0
     -
     - +32.1

Trials 4 and 5 put their congested cells in the strips beside the banks'
write fields. Those strips hold the write registers and their hold buffers,
and placement had filled them to 90 to 103% in trial 5 and in release 2.1
alike (cell area over strip area, 6 um wide over each field's 12.2 um of
pins). So the overflow there was always close, and the cap spreads the
strips. Trial 6's first global route cleared in three rounds, and the
repaired route has no congested cell. Detailed routing then left no marker
and no antenna violation.

Skew
----

The skew check now reads the constraints (commit 53bfa70). On release 2.1's
layout it gives 67.0 ps at SS and 43.2 ps at FF. Trial 3's tree fed two V
banks from high in the tree, so the latest register's late arrival (280.7
ps) led bank 7's early one (180.5 ps) by 88.2 ps after the 11.9 ps of
common-path credit. The tree stage now estimates each macro's early arrival
from its late one by the derates and, while the latest register leads it by
more than 80 ps, puts one BUFx4 ahead of the macro's own buffer, a round at
a time (at most four). Moving the feed one tree level lower instead (trial
4) moved banks 6 and 7 by 34 and 66 ps and gave bank 7's inputs some 350
more hold buffers. In trial 6 banks 4, 5 and 6 got one BUFx4 each, about
28 ps.

.. list-table:: Clock skew, own check, ``make GRADE=kvb9600 check-skew``
   :header-rows: 1

   * - layout
     - SS (ps)
     - FF (ps)
     - earliest sink at SS (early arrival)
   * - release 2.1
     - 67.0
     - 43.2
     - bank 0, 204.6 ps
   * - trial 3
     - 88.2
     -
     - bank 7, 180.5 ps
   * - final (trial 6)
     - 68.6
     - 46.7
     - bank 2, 211.2 ps

Final layout
------------

.. list-table:: Flow figures of ``make GRADE=kvb9600 route``
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - congested cells or markers
   * - global route, repaired
     - +32.1
     - +8.6
     - 0
   * - detailed route
     - +36.6
     - +4.8
     - 0
   * - ECO stage and finish
     - +27.8
     - +7.0
     - 0

The final DEF has the checksum a4e1dc25e793. Two more builds from the
committed files, after comment edits that changed the inputs' content, gave
the same checksum. The sign-off run of this layout is kvb9600-signoff-3.

The whole-die DRC (``make drc_die``) passed on this layout
(runs/drc-windows.rst).
