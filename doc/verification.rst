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
the Verilator wall times in the ``VERSION`` 2 run named under Coverage below,
where the eleven runs took 2.8 s together against the limit of 40 s.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - time (s)
   * - ``test=workload``
     - 64 pages of four tiles at ``S`` = 24. Prints ``FIGURE page_cycles``
       (128.0).
     - 0.29
   * - ``test=slow_score``
     - 40 pages at a score latency that makes ``4H / CONTEXTS`` about 150
       cycles. Prints ``FIGURE page_cycles_slow_score`` (149.7).
     - 0.14
   * - ``test=backpressure +seed=3``
     - Small credit counts, random stalls on every port, each port held for
       300 cycles in turn, and one credit a port at the end.
     - 0.18
   * - ``test=tiles +seed=4``
     - Tile counts of 1 to 4 changing from page to page, bursts that pause
       after their first stream beat, and every fifth K pass answered from
       its first beat. Then the held bursts described below.
     - 0.37
   * - ``test=core_reset +seed=5``
     - Core reset with reads outstanding, APB accesses during it, stray R
       beats after it and reset pulses that cut APB reads and writes.
     - 0.16
   * - ``test=apb_reset +seed=6``
     - APB reset alone while the core streams, with accesses in its last and
       first cycles.
     - 0.17
   * - ``test=errors +seed=7``
     - SLVERR and DECERR on K and V bursts, a wrong ``axi_rlast``, wrong
       return tags, a stray beat and a return with no pass waiting.
     - 0.20
   * - ``test=softmax +seed=8``
     - The 443 model vectors, replayed through the block, and crafted special
       cases with masked rows.
     - 0.12
   * - ``test=registers +seed=9``
     - Reset values, unlisted addresses, W1C bits, a full page list, credits
       reprogrammed while disabled, zero K credits and core resets.
     - 0.41
   * - ``test=review +seed=10``
     - The five cases of the second plan review, one after another (``+case=N``
       runs one alone): a row fully masked on a head's first page after a head
       that left state in it; core resets of six ``clk`` cycles placed zero to
       three ``pclk`` edges into APB reads and writes, and long ones; ``ENABLE``
       cleared and set again with the score engine stalled and with new credits;
       a value engine that keeps 16 V beats for hundreds of cycles while K
       passes wait for their contexts; SLVERR on R beat 60 of a K burst and of
       a V burst while the first pass streams.
     - 0.60
   * - ``test=score_value +seed=11``
     - The case ``tests/cases/score_values.hex`` (below) through the score
       port, every rescale row checked against it in order, then
       ``STATUS.SCORE_VALUE`` beside the other sticky bits and
       ``CONFIG.VERSION`` = 2.
     - 0.15

Speed grades
------------

The grades ``kvb`` and ``kvb9600`` share the RTL, so the same locked bench
runs on both without a change. ``designs/kvb9600.json`` lists the same
eleven runs as ``design.json``, and only the ``clk`` period differs. It is
passed as ``+period_ns=0.937`` by ``make bench`` and as ``+period_ns=0.833``
by ``make GRADE=kvb9600 bench``. The bench keeps ``pclk`` at 10 ns and times
its reset pulses in nanoseconds, so a run lines up differently in ``clk``
cycles at the two periods, while its checks and bounds are all counted in
``clk`` cycles.

The eleven runs passed at both periods in the return spacing check of each
grade (below), which runs the bench with a monitor added. ``test=workload``
printed ``FIGURE page_cycles`` 128.0 and ``test=slow_score`` 149.7 on both.
Coverage and mutants judge the RTL and the bench, which the grades share, so
the landing checks of CI run them with ``kvb`` only. The whole sign-off of
``kvb9600`` (runs kvb9600-signoff-1 and kvb9600-signoff-2, the layouts of
releases 2.0 and 2.1) ran them too, with the bench at 0.833 ns: bench 15 of
15, gate-level simulation 22 of 22 on each final netlist, the second with
36,000 regular-threshold cells, coverage and mutants as for ``kvb``.

Returns outside the contract
----------------------------

A score return whose ``t`` is NaN or plus infinity, or whose ``s`` is NaN,
is taken as a fully masked row and sets ``STATUS.SCORE_VALUE`` (Rundu-KVB
interface, section Online-softmax update, rule 0). The bench's own reference
of the update has the rule, and every run expects the bit from the returns
that it sends, so ``STATUS`` is checked with bit 3 wherever the other sticky
bits are.

``model/score_values.py`` writes the case ``tests/cases/score_values.hex``
with the block model, one return a line with its page, tile, row, ``t``,
``s``, whether it sets the bit, and the ``a``, ``b`` and ``l'`` that it must
give. Head A (one page, two tiles) leaves state in every row, with a ``t``
of minus infinity and an ``s`` of plus infinity, which must not set the bit.
Head B then has four pages of two tiles:

.. list-table::
   :header-rows: 1

   * - page of head B
     - returns outside the contract
     - what the rows show
   * - first
     - ``t`` = NaN (quiet, negative, smallest and all-ones patterns), ``t``
       = plus infinity, ``s`` = NaN (also with bit 63 set), on tile 0 rows 0
       to 7 and tile 1 rows 0 and 1
     - ``a`` = ``b`` = ``l'`` = 0, although head A left state in the rows
   * - second
     - the same kinds on tile 0 rows 9 to 15 and tile 1 rows 0, 2 and 5
     - ``a`` = 1, ``b`` = 0, ``l'`` = ``l``. The rows emptied on the first
       page start from ``t`` (``a`` = 0, ``b`` = 1).
   * - third
     - tile 0 row 14 and tile 1 row 5 a second time
     - the rows kept on the second page go on from their own ``m`` and ``l``
   * - last
     - none
     - every row goes on, the twice-hit ones among them

The run first sets the other three sticky bits (a stray R beat, a return with
no pass waiting, SLVERR on head A's K burst) and reads ``STATUS`` as 0x107
after head A and 0x10F after head B. Writing 0x8 gives 0x107 and writing 0x7
then gives 0x100. One more return with a NaN ``t`` sets the bit alone
(0x108), a write of 0x7 leaves it, and a write of 0x8 clears it. A set in
the same cycle as a clear is not aimed at, because the bench cannot place a
return in the cycle in which an APB write reaches the register.

On the RTL of release 1.1 (commit 7b7a42e) the run fails with 109 errors.
The first are ``CONFIG reads 00000108`` and, on head B's first page,
``b`` = 1 with ``l'`` = ``s`` where the case has 0. The model's self-tests
replay the case row by row, and on the model of release 1.1 that test stops
with ``ValueError: return outside the contract``.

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

Spacing of returns for one row
------------------------------

The softmax reads a row's state at stage 1 and writes it back at stage 14
(``LATENCY`` is 14 in both grades). Returns for one row are at least 16
returns apart (Rundu-KVB interface, section Online-softmax update), and the
pipeline takes at most one return a cycle, so the next read of a row comes
16 cycles or more after the last one. That leaves room for two more stages
before a read could meet the write-back of its row, and the RTL assertion
in ``kvb_softmax`` fires if a row read at stage 1 is still in a later stage.

``make check-return-spacing`` binds a monitor into ``kvb_softmax`` and runs
the eleven runs with it. For each return it measures the distance to the
last return for the same tile and row, in cycles and in returns. The check
fails when a distance is below 16 in either measure, when a return has an
unknown tile or row, or when a run fails. The figures below are from
``make check-return-spacing`` and ``make GRADE=kvb9600 check-return-spacing``
on the RTL of release 1.2.

.. list-table::
   :header-rows: 1

   * - grade
     - period (ns)
     - returns
     - closest in cycles
     - closest in returns
     - result
   * - ``kvb``
     - 0.937
     - 17,464
     - 55 (``test=backpressure +seed=3``)
     - 16
     - PASS
   * - ``kvb9600``
     - 0.833
     - 17,464
     - 49 (``test=backpressure +seed=3``)
     - 16
     - PASS

``make case-return-spacing`` judges ``test=workload`` against a minimum of
200 and fails as it must, with 4,032 of its 4,096 returns below it.

The locked bench brings returns for one row as close as the interface
allows when counted in returns, but no closer than 49 cycles, because its
score engine answers each pass promptly and a row's next return comes a
page later. The directed run below closes that gap.

Directed run
~~~~~~~~~~~~

``tb/kvb_return_tb.sv`` (top ``kvb_return_tb``) is a testbench of its own
with one run, ``+test=back_to_back``. It gives three heads of eight pages,
each page read by one tile, so row ``r`` of a page is exactly 16 returns
behind row ``r`` of the page before. Its score engine holds the returns of
four passes until the fourth K pass has ended, and then sends all 64 back to
back, 24 cycles after that last K beat. In the last three passes of such a
group every return comes 16 cycles after the last one for its row, which is
the minimum that the interface allows (Rundu-KVB interface, section
Online-softmax update).

The testbench imports the reference arithmetic and memory contents of
``tb/kvb_tb_pkg.sv``. It keeps its own copy of the 64 state rows, updated in
return order, and checks every rescale row (tags, ``a``, ``b`` and ``l'``)
against it. It also checks every K and V beat, that a V pass starts only
after its 16 rescale rows, the credit limits, and ``STATUS`` and
``RETIRED`` at the end. Maxima and sums stay within a few powers of two of
one, so that every return moves its row's sum and a read of an old word
shows in ``l'``. At the score port it measures the spacing itself and fails
unless the closest pair is 16 cycles and 16 returns apart. With ``+group=1``
(each pass answered alone) the closest pair is 128 cycles apart and the run
fails on that check. Run by hand at 0.833 ns, seeds 2 to 5 with groups of
two to four passes and score latencies of 2, 24 and 28 all passed at 16
cycles.

``make check-return-spacing`` runs it with the monitor bound in before the
eleven runs, as the check ``return_spacing_directed``. It must pass, keep
every pair at 16 or more and reach 16 cycles (``RETURN_SPACING_TARGET``).
``make check-return-spacing-directed`` runs it alone, for both grades in
``make ci``. The figures below are from ``make check-return-spacing`` and
``make GRADE=kvb9600 check-return-spacing`` on commit 5b8896c (the RTL of
release 2.0) with the directed testbench added.

.. list-table::
   :header-rows: 1

   * - grade
     - returns
     - closest in cycles
     - closest in returns
     - pairs at 16 cycles
     - wall time (s)
     - result
   * - ``kvb``
     - 384
     - 16
     - 16
     - 288
     - 1.3
     - PASS
   * - ``kvb9600``
     - 384
     - 16
     - 16
     - 288
     - 1.4
     - PASS

Nothing in the design's flow control keeps the run from the minimum.
``score_ready`` stays high, and ``kvb_return`` takes a return in any cycle
in which a started K pass is waiting for rows. Withheld returns do not hold
back the next K passes either, because the ring holds four pages and there
are eight contexts. A group of five passes cannot be formed, since the fifth
page needs the ring slot of the first, and that slot retires only after the
first V pass, which waits for the first pass's returns. With ``+group=5``
the run stops after four K passes and fails on its progress check. The limit
is therefore the interface rule alone (one return a cycle, the 16 rows of a
pass in order).

``make case-return-spacing-writeback`` runs the same check on a copy of
``kvb_softmax.sv`` made by ``tests/cases/return_spacing/late_writeback.sed``,
which puts three registers in front of the state macro's write port. A row
is then written in the same edge as the read of the return 16 cycles behind
it, and the macro gives the old word. The directed run fails on 334 of its
336 rescale rows that depend on a stored row, on both grades. The rows of
the run's second page read the macro before anything was written to it and
show an unknown ``l'``. The later ones miss the update of the page before, such as page 2 row 0 with ``l'`` =
0x3f8c17df where 0x40c41f46 is due, and a row that was written wrong stays
wrong for the rest of its head. The RTL assertion does not fire, because it
watches the pipeline stages and not the write port. The eleven runs of the
locked bench all pass on the same copy at both periods (closest 55 and 49
cycles, as on the design itself). With two registers
(``RETURN_WRITEBACK_DELAY=2``) the write lands one edge before the read and
the directed run passes, which matches the two spare stages of the
specification (Rundu-KVB specification, section Speed grades).

The wall times are those of ``make check-return-spacing-directed``, which
compiles and runs the testbench once. The testbench also builds and passes
in Verilator 5.046, the simulator of the sign-off command, at both periods
with the same closest pair, and fails there on the three-register copy at
0.937 ns with the same 334 rows.

Resets of the minimum width
---------------------------

The locked bench never holds ``rst_n`` for fewer than six ``clk`` edges or
``presetn`` for fewer than five ``pclk`` periods. The interface allows two
of each, so a directed bench of its own (``tb/kvb_reset_min_tb.sv``, top
``kvb_reset_min_tb``) applies resets that exactly two edges sample. It
checks for itself that exactly two edges saw each pulse.

.. list-table::
   :header-rows: 1

   * - part
     - what it does
     - what it checks
   * - ``+part=core``
     - six trials in mid-traffic. Each waits for an edge where a K or V
       beat, a waiting AR or a rescale row is showing, drops ``rst_n`` 0.10
       to 0.80 periods after it for 2.05 to 2.60 periods, and offers a
       descriptor from the start of the reset.
     - every handshake output is low while ``rst_n`` is low and at the first
       three edges after it rises, and no descriptor is taken there. The
       held descriptor's pass then streams, and a last run of three pages
       retires with ``STATUS`` idle.
   * - ``+part=apb``
     - ten trials of a ``presetn`` pulse of 2.15 periods that falls 0.15 to
       3.60 periods into the access phase of a ``CREDITS`` read, with a
       ``CONFIG`` read set up at the first or second edge of the reset.
     - the ``CONFIG`` read returns 0x00000208 with ``apb_slverr`` = 0, and
       a later ``CREDITS`` read is normal.

``make check-reset-min-rtl`` runs both parts on the RTL,
``check-reset-min-synth`` on the synthesized netlist and
``check-reset-min-netlist`` on the final one, each with the first clock's
period of the grade. ``make case-reset-min`` gates the seven ``clk``
handshake outputs by the pin alone and ``apb_ready`` by ``ready`` and
``presetn`` alone, in a copy of the RTL, and passes only when each part
fails there for its own reason. On that gating, which the RTL had before
the outputs also took the synchronized resets, every core trial saw
``axi_rready``, ``score_ready``, ``k_valid`` and ``v_valid`` high at the
first edge after ``rst_n`` rose, and three APB trials ended the ``CONFIG``
read in its first access cycle with the ``CREDITS`` value (0x00101010).

The sign-off command's bench check runs the bench of ``design.json`` alone.
The directed bench is named in the sign-off configurations as an extra
bench, which counts for coverage and mutants but is not run by the bench or
gate-level checks, so the make targets above stand in for those and run in
CI and in ``make signoff`` (signoff/pending, row reset-min-bench).

Coverage
--------

Coverage counts lines and branches of the RTL over all runs. The figures
before come from ``signoff run signoff/kvb.toml --only coverage -j 4`` on the
bench as first committed, and those after from
``signoff run signoff/kvb.toml --only bench,coverage,mutants -j 4`` on the
bench of the first layout. The last column, the ``VERSION`` 2 run, is the
same command on the RTL of commit eeda8f6 (``VERSION`` 2) with the eleven
runs of this bench. Release 1.1 counted 789 lines and 332 branches (run
release-1.1), so the change adds three lines and two branches, and all are
reached.

.. list-table::
   :header-rows: 1

   * - measure
     - before
     - after
     - ``VERSION`` 2
   * - lines
     - 735 of 739 (99.46 %)
     - 737 of 737 (100 %)
     - 792 of 792 (100 %)
   * - branches
     - 305 of 309 (98.71 %)
     - 307 of 308 (99.68 %)
     - 334 of 334 (100 %)

The early answers of the mixed-tiles run reach a context whose 16 rescale
rows have left before its K pass ends (``kvb_context``, lines 68 to 72). The
interface allows them, because the score engine may answer a pass from its
first K beat.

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

The bench of the first layout left one branch unreached, the ``else`` of the
request condition in ``kvb_apb`` that tests ``!acknowledge_sync``. Run
signoff-2 and the later runs report every branch reached, and so does the
``VERSION`` 2 run. Which run now reaches that arm was not traced.

Mutants
-------

The mutant figures use the default draw. Before is the sign-off run of
``--only lock,design,bench,mutants`` on the bench as first committed, after
is the same run on the bench of the first layout, signoff-2 is the whole
sign-off run on the RTL of the second review (commit 182efdb), whose changes
redrew the mutants, and the last column is the ``VERSION`` 2 run.

.. list-table::
   :header-rows: 1

   * - draw
     - bar
     - before
     - after
     - signoff-2
     - ``VERSION`` 2
   * - all modules
     - 26 of 30
     - 29 of 30
     - 29 of 30
     - 27 of 30
     - 27 of 30
   * - control logic
     - 14 of 20
     - 16 of 20
     - 18 of 20
     - 19 of 20
     - 19 of 20

The ``VERSION`` 2 run drew the same survivors as signoff-2 (16, 19, 21 and
98), and none of its 50 mutants lies in the new check of ``kvb_softmax`` or
in bit 3 of ``STATUS``. A temporary probe in a copy of the RTL outside the
repository changed that logic by hand in 15 ways (each term of the check
dropped or forced, the valid dropped, the masked flag and the forced maximum
removed, the set, clear and read of bit 3 cut, bit 3 cleared by bit 2, and the exponent tests
widened), and the eleven runs caught all 15, ``test=score_value`` all but the
two exponent changes, which ``test=softmax`` caught.

The numbers below are those of the ``VERSION`` 2 run, which match signoff-2.

.. list-table:: Survivors of the committed bench
   :header-rows: 1
   :widths: 6 24 14 56

   * - number
     - change
     - outcome
     - reason or test
   * - 16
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
       update). The locked bench brings no two closer than 49 cycles, and
       the directed run of section Spacing of returns for one row no closer
       than 16.
   * - 98 (95 before signoff-2)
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
   * - 104 (101 before signoff-2)
     - ``count == beat`` stuck at 0 for the K beat after a read
       (``kvb_grant``, line 132)
     - caught by ``test=tiles +seed=4``
     - The next K beat is read a cycle late when it lands in the cycle of
       the read before it. Usually that still meets the bound, at 10 cycles.
       In the K case of the held bursts its write has also waited at the
       banks, and K beat 1 of the held page comes 11 cycles after its R
       beat.
   * - 19 (102 before signoff-2)
     - ``request`` stuck at 0 in ``if (!request)`` (``kvb_apb``, line 112)
     - survives
     - The request fields would follow the bus at every ``pclk`` edge instead
       of being held. The register file takes them within three ``clk``
       cycles after the request rises, before the next ``pclk`` edge at which
       they could first differ. An APB master also holds address, direction
       and data until the access ends, and the request has fallen by then.
   * - 108 before signoff-2, not drawn since
     - constant of ``count > beat`` changed from 0 to 1 at the start of a V
       pass (``kvb_grant``, line 132)
     - caught by ``test=tiles +seed=4`` when it was drawn
     - A V pass that starts with exactly one beat landed waits a cycle. In
       the V case of the held bursts, V beat 0 of the held page comes 11
       cycles after its R beat.

For 98, 21 and 19 a temporary probe in a copy of the bench checked the
condition each argument rests on, in all nine runs at seeds 1 to 9. It saw
129,642 arriving rows with none waiting and never another context, no read
of a row in the cycle of its write, and the APB bus equal to the held request
fields at all 4,698 ``pclk`` edges with the request high. The probe reaches
inside the design, so it is not part of the bench.

Not run here
------------

Only the bench, coverage and mutant checks of the sign-off command were run
for this bench and for the ``VERSION`` 2 run. The gate-level simulations and
the other checks were not.

For ``kvb9600`` the eleven runs named here were made at 0.833 ns by ``make
GRADE=kvb9600 bench``, inside the return spacing check, and by the sign-off
bench and gate-level checks of runs kvb9600-signoff-1 and kvb9600-signoff-2,
all passing. The return
spacing monitor is bound inside ``kvb_softmax``, so it is a check of its own
and not part of the locked bench.

The directed testbench ``kvb_return_tb`` is not a bench of the design file
nor an extra bench of the sign-off configuration. The sign-off command's
bench, gate-level, coverage and mutant checks do not run it, and the
coverage and mutant figures above are without it.
