Rundu-KVB verification
======================

The block is verified by a self-checking SystemVerilog testbench
(``tb/kvb_tb.sv`` with ``tb/kvb_tb_pkg.sv``) written from the interface
document (Rundu-KVB interface). It reaches ``kvb`` through its ports alone. It
plays the AXI slave, the scheduler, the score and value engines and an APB
master, and it checks every K and V beat (data, tags, first, last and error
bits), every rescale row against its own reference of the online-softmax
update, the credit limits, the order of passes and contexts, the registers,
and the handshake outputs around each reset.

Runs
----

Each run is one entry of ``bench.plusargs`` in ``design.json``. Run times are
the Verilator wall times in the sign-off run named under Coverage below. All
nine runs of the first sign-off took 2.4 s together against the limit of 40 s.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - time (s)
   * - ``test=workload``
     - 64 pages of four tiles at ``S`` = 24. Prints ``FIGURE page_cycles``
       (128.0).
     - 0.39
   * - ``test=slow_score``
     - 40 pages at a score latency that makes ``4H / CONTEXTS`` about 150
       cycles. Prints ``FIGURE page_cycles_slow_score`` (150.7).
     - 0.19
   * - ``test=backpressure +seed=3``
     - Small credit counts, random stalls on every port, each port held for
       300 cycles in turn, and one credit a port at the end.
     - 0.29
   * - ``test=tiles +seed=4``
     - Tile counts of 1 to 4 changing from page to page, bursts that pause
       after their first stream beat, and every fifth K pass answered from
       its first beat. Then the held bursts described below.
     - 0.49
   * - ``test=core_reset +seed=5``
     - Core reset with reads outstanding, APB accesses during it, stray R
       beats after it and reset pulses that cut APB reads and writes.
     - 0.18
   * - ``test=apb_reset +seed=6``
     - APB reset alone while the core streams, with accesses in its last and
       first cycles.
     - 0.20
   * - ``test=errors +seed=7``
     - SLVERR and DECERR on K and V bursts, a wrong ``axi_rlast``, wrong
       return tags, a stray beat and a return with no pass waiting.
     - 0.20
   * - ``test=softmax +seed=8``
     - The 443 model vectors, replayed through the block, and crafted special
       cases with masked rows.
     - 0.14
   * - ``test=registers +seed=9``
     - Reset values, unlisted addresses, W1C bits, a full page list, credits
       reprogrammed while disabled, zero K credits and core resets.
     - 0.31
   * - ``test=review +seed=10``
     - The five cases of the second plan review, one after another (``+case=N``
       runs one alone): a row fully masked on a head's first page after a head
       that left state in it; core resets of six ``clk`` cycles placed zero to
       three ``pclk`` edges into APB reads and writes, and long ones; ``ENABLE``
       cleared and set again with the score engine stalled and with new credits;
       a value engine that keeps 16 V beats for hundreds of cycles while K
       passes wait for their contexts; SLVERR on R beat 60 of a K burst and of
       a V burst while the first pass streams.
     - see Coverage

The ten-cycle bound
-------------------

The interface bounds a stream beat to ten cycles after the R beat that
completes it, when its stream waits on nothing else (Rundu-KVB interface,
section AXI4 read master). The bench applies the bound only where it can tell
from the ports that nothing else held the beat. The pass must have reached
the beat, a credit must have been there, and a first beat also needs its
context free and, on the V stream, its rescale rows sent.

Whether the pass had reached the beat is judged from its predecessor. A beat
can be read five cycles after its R beat, and the read pipeline is five cycles
long (both from the same document). A predecessor that was at the port no
later than nine cycles after this beat's R beat was therefore read by cycle
four, and the stream was free when this beat could be read. For example, a
beat whose R beat came in cycle 100 is held to cycle 110 if the beat before
it left in cycle 109, and is not judged if that one left in cycle 110. Up to
five beats can be in the read pipeline without having reached the port, so
this rule is used only while at least six credits are unused. Otherwise the
bench falls back to a predecessor at the port by the R beat itself. With
the first rule alone the nine runs judged 206 beats. With both they judge
3,655.

At the ports the RTL delivers a beat that waited only on its data nine cycles
after its R beat, and ten when its fill write waited a cycle at the banks.
The fill table of the specification plans eight and nine. The design meets
the interface, but with no margin in the second case.

Held bursts
-----------

Two mutants of the grant (below) delay a beat by one cycle only when a page
lands in the very cycles in which its stream moves on from another pass.
Random traffic rarely lines that up, so the mixed-tiles run ends with bursts
that are held back and released against a watched pass. At full rate the
watched pass sends beat 31 fifteen cycles after beat 16. The held burst
starts ten cycles before that, so the first stream beat of the new page
lands just before the stream reads beat 31.

* V case, three times. A page of four tiles is followed by a page of one tile
  whose K pass is answered after two cycles, so its V pass is waiting for the
  stream with one beat landed when the V pass of tile 3 ends.
* K case, three times. The V credit count is 31 and no V credit comes back,
  so the first V pass stops before its last beat and all eight contexts stay
  held. One credit is then returned so that the context frees in the cycle
  after the last K pass ends. The new page's second beat also waits a cycle
  at the banks behind that pass.

Offsets of one cycle either side of the planned release cover a design that
is a cycle early or late. The run prints how far each first beat came from
its R beat. On the RTL as it stands this is 10 cycles at the planned offset in
both cases, at the bound.

Coverage
--------

Coverage counts lines and branches of the RTL over all nine runs. The figures
before come from ``signoff run signoff/kvb.toml --only coverage -j 4`` on the
bench as first committed, and those after from
``signoff run signoff/kvb.toml --only bench,coverage,mutants -j 4`` on this
bench.

.. list-table::
   :header-rows: 1

   * - measure
     - before
     - after
   * - lines
     - 735 of 739 (99.46 %)
     - 737 of 737 (100 %)
   * - branches
     - 305 of 309 (98.71 %)
     - 307 of 308 (99.68 %)

The early answers of the mixed-tiles run reach a context whose 16 rescale
rows have left before its K pass ends (``kvb_context``, lines 68 to 72). The
interface allows them, because the block expects the next row of the oldest
K pass that has started.

One point is excluded in ``signoff/kvb.toml``.

.. list-table::
   :header-rows: 1

   * - module
     - point
     - reason
   * - ``kvb_context``
     - ``default`` arm of the state case
     - Reset and every arm of the case load one of the six codes ``FREE``
       to ``V_DRAIN``. The two spare codes of the 3-bit state can only be a
       power-up value before the reset synchronizer asserts, so no input
       reaches the arm.

One branch is left unreached and is not excluded, because an input can reach
it. The ``else`` of ``else if (!acknowledge_sync)`` in ``kvb_apb`` (line 82)
needs an access phase while the synchronized acknowledge of the previous
access is still high. That acknowledge is seen for two ``pclk`` edges after
the request falls, and an APB master's next access phase comes three edges
after it at the earliest, because a setup cycle must come first. Only a master
that skips the setup phase gets there, and the bench follows APB.

Mutants
-------

The mutant figures use the default draw. Before is the sign-off run of
``--only lock,design,bench,mutants`` on the bench as first committed, after
is the same run on the bench of the first layout, and the last column is
the whole sign-off run signoff-2 on the RTL of the second review (commit
182efdb), whose changes redrew the mutants.

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - before
     - after
     - signoff-2
   * - all modules
     - 26 of 30
     - 29 of 30
     - 29 of 30
     - 27 of 30
   * - control logic
     - 14 of 20
     - 16 of 20
     - 18 of 20
     - 19 of 20

.. list-table:: Survivors of the committed bench
   :header-rows: 1
   :widths: 6 24 14 56

   * - number
     - change
     - outcome
     - reason or test
   * - 16 (signoff-2)
     - ``credit_q`` stuck at 0 in ``!credit_q`` of ``drained``
       (``kvb_credit``, line 47, rescale counter)
     - survives
     - The counter would report every credit back while one still waits in
       ``credit_q``. With the count at its loaded value nothing is
       outstanding, so a credit there is one more than was taken, which the
       interface puts outside its contract (section K and V streams). When a credit
       is in ``credit_q`` with one beat outstanding, both versions say
       not drained. No legal input tells them apart, and the RTL assertion
       ``credits_bounded`` fires on the over-return that would.
   * - 21
     - write clock of the state macro inverted (``kvb_state_ram``)
     - survives
     - The write lands at the falling edge inside the cycle in which the
       write-back stage holds the row, half a cycle early. Only a read of the
       same row at the next rising edge could see that, which needs two
       returns for one row 13 cycles apart. Returns for one row are at least
       16 returns apart (Rundu-KVB interface, section Online-softmax
       update).
   * - 95 (98 in signoff-2)
     - ``update_context == send_context`` stuck at 1 (``kvb_return``, line
       167)
     - survives
     - The sender would take an arriving row for its current context even
       when the row belongs to another. Updates and sent rows follow the
       same order of passes and rows, and the sender moves on only after all
       16 rows of its context have left. So whenever its context has no row
       waiting, the arriving row is its own. Wrong tags are applied to the
       expected row and returns with no pass waiting are dropped, so no input
       changes that order.
   * - 101
     - ``count == beat`` stuck at 0 for the K beat after a read
       (``kvb_grant``, line 123)
     - caught by ``test=tiles +seed=4``
     - The next K beat is read a cycle late when it lands in the cycle of
       the read before it. Usually that still meets the bound, at 10 cycles.
       In the K case of the held bursts its write has also waited at the
       banks, and K beat 1 of the held page comes 11 cycles after its R
       beat.
   * - 102 (19 in signoff-2)
     - ``request`` stuck at 0 in ``if (!request)`` (``kvb_apb``, line 112)
     - survives
     - The request fields would follow the bus at every ``pclk`` edge instead
       of being held. The register file takes them within three ``clk``
       cycles after the request rises, before the next ``pclk`` edge at which
       they could first differ. An APB master also holds address, direction
       and data until the access ends, and the request has fallen by then.
   * - 108
     - constant of ``count > beat`` changed from 0 to 1 at the start of a V
       pass (``kvb_grant``, line 123)
     - caught by ``test=tiles +seed=4``
     - A V pass that starts with exactly one beat landed waits a cycle. In
       the V case of the held bursts, V beat 0 of the held page comes 11
       cycles after its R beat.

For 95, 21 and 102 a temporary probe in a copy of the bench checked the
condition each argument rests on, in all nine runs at seeds 1 to 9. It saw
129,642 arriving rows with none waiting and never another context, no read
of a row in the cycle of its write, and the APB bus equal to the held request
fields at all 4,698 ``pclk`` edges with the request high. The probe reaches
inside the design, so it is not part of the bench.

Not run here
------------

Only the bench, coverage and mutant checks of the sign-off command were run
for this bench. The gate-level simulations and the other checks were not.
