Rundu-KVB interface
===================

This page gives everything that can be seen at the ports and registers of
``kvb``. A testbench written from it alone should be able to check the block.
Times are in cycles of ``clk`` unless ``pclk`` is named. A cycle in which a
valid and a ready (or a valid alone, on a credit port) are both high at the
rising edge of the clock is a transfer.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 0.937 ns (1.067 GHz)
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous at the pin. It is also the
       ARESETn of the AXI interface and the reset of the score and value
       engines.
   * - ``pclk``
     - in
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous at the pin

Each reset passes a two-flop synchronizer in its own domain, and ``rst_n``
also passes one into ``pclk``. The block's state follows the synchronized
reset, two or three edges after the pin. The handshake outputs are held low by
both the pin and the synchronized reset of their domain. ``axi_arvalid``,
``axi_rready``, ``desc_ready``, ``score_ready``, ``k_valid``, ``v_valid`` and
``rescale_valid`` are low in every cycle in which ``rst_n`` or the core's
synchronized reset is low, and ``apb_ready`` is low in every cycle in which
``presetn`` or the APB slave's synchronized reset is low. The pin takes them
low in the cycle in which the reset asserts, and the synchronized reset keeps
them low until the registers behind them have been cleared, even when the pin
has already risen again. After a reset that exactly two edges sample, for
example, the outputs stay low at the first three edges after the pin rises.
No port therefore offers or accepts a transfer while the logic behind it is
in reset.

A core reset (``rst_n`` alone) clears the page list, the ring, every context,
the softmax state pipeline (not the state macro's contents), all core
registers and all credit counters. Reads outstanding on AXI are forgotten: the
AXI slave is reset with the same ``rst_n``, as AXI requires. The APB slave
keeps running. An access to any register but ``APB_STATUS`` ends after
exactly one wait state (``apb_ready`` high in the second access cycle) with
``apb_slverr`` = 1 and ``apb_rdata`` = 0 when the APB side sees the core reset
at the first edge of its access phase, which it does at the ``pclk`` edges
from the third after ``rst_n`` falls to the second after it rises, or one
edge later at either end when its synchronizer resolves late. Otherwise it
goes to the core as usual. An access whose request had been raised when the
core reset asserted ends with ``apb_slverr`` = 1 and ``apb_rdata`` = 0 and is
never repeated after the reset, however short the reset was: if the APB side
saw the reset it ends the access itself, and otherwise the core, on leaving
reset, answers a request that is still raised with an error acknowledge and
does not execute it. An access therefore never waits for ``presetn`` to end.
The one exception is an access that the core had already done and
acknowledged before the reset, when the APB side saw that acknowledge but not
the reset: it ends as usual, with the response that the core gave before the
reset. A short reset cannot be told apart on the APB side from one that came
just after the access.

The APB side raises its request to the core at the setup edge, or at the
first later edge of the access at which it is out of APB reset and no longer
sees a core reset. The core takes requests again 16 ``clk`` cycles after it
leaves reset. A request that reaches it before that is answered 40 cycles
after the reset with ``apb_slverr`` = 1 and ``apb_rdata`` = 0, and is not
executed. This holds for an access whose setup phase a short reset fell into
when its request rises at the setup edge. A request that rises later can
reach the core after that, and is then executed as usual. An access that
starts after the APB side has seen the reset end reaches the core later than
that, and is executed as usual.

An APB reset (``presetn`` alone) resets the APB slave only. The core, its
registers and its traffic continue untouched. A write cut by an APB reset may
or may not take effect, and if it does, it writes its own data. An access
whose setup phase falls in the last cycles of the APB reset still completes,
because the slave decodes ``apb_sel`` and ``apb_enable`` as levels.

``rst_n`` must be held low for at least two ``clk`` periods and ``presetn``
for at least two ``pclk`` periods, so that the synchronizer of each reset
samples it low. A core reset shorter than a ``pclk`` period is allowed: the
APB side may not see it, ``APB_STATUS.CORE_RESET`` may not show it, and an
access that it cuts ends with ``apb_slverr`` = 1 as above.

After ``rst_n`` rises the core is disabled (``CTRL.ENABLE`` = 0) and
``desc_ready`` stays low until software sets the enable bit.

Page descriptors (west)
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``desc_valid``
     - in
     - descriptor offered
   * - ``desc_ready``
     - out
     - descriptor taken when both are high
   * - ``desc_data[63:0]``
     - in
     - the descriptor of one page

A descriptor describes one page of one KV head: 16 tokens at head dimension
128 in FP8, so 2 KB of K and 2 KB of V, each in a 2 KB aligned block of a
40-bit address space.

.. list-table:: Descriptor fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 28:0
     - ``k_block``
     - address bits 39:11 of the K block
   * - 57:29
     - ``v_block``
     - address bits 39:11 of the V block
   * - 59:58
     - ``tiles``
     - number of query tiles that read this page, minus one (1 to 4)
   * - 60
     - ``first_page``
     - first page of a head: the softmax state of every row of its tiles is
       started afresh. Every tile that reads a later page of the head must
       have read its first page.
   * - 61
     - ``last_page``
     - last page of a head: carried on ``v_last_page``
   * - 63:62
     - reserved
     - ignored

Descriptors are kept in order in the page list, 128 deep. ``desc_ready`` is
high when the block is enabled, out of reset and the page list has room. The
page list has a single port, shared by the descriptor writes and the prefetch
of the head descriptor, so ``desc_ready`` is low for one to four cycles after
each transfer and a descriptor is taken at most every other cycle. A scheduler
must not rely on any pattern beyond that.

AXI4 read master (west)
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - read address handshake
   * - ``axi_araddr[39:0]``
     - out
     - ``{k_block, 11'b0}`` or ``{v_block, 11'b0}``
   * - ``axi_arlen[7:0]``
     - out
     - always 63 (64 beats)
   * - ``axi_arsize[2:0]``
     - out
     - always 3'b101 (32 bytes)
   * - ``axi_arburst[1:0]``
     - out
     - always 2'b01 (INCR)
   * - ``axi_arid[3:0]``
     - out
     - always 0
   * - ``axi_arcache[3:0]``, ``axi_arprot[2:0]``
     - out
     - from register ``AXI_ATTR``
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - read data handshake
   * - ``axi_rdata[255:0]``
     - in
     - data, little-endian: bits ``8*b+7:8*b`` are byte ``b`` of the beat
   * - ``axi_rresp[1:0]``
     - in
     - OKAY and EXOKAY are good, SLVERR and DECERR mark an error
   * - ``axi_rlast``
     - in
     - last beat of a burst
   * - ``axi_rid[3:0]``
     - in
     - ignored: every read uses ID 0, so beats return in order

Each descriptor gives two bursts, first K, then V, each 64 beats of 32 bytes.
A page's bursts are issued once a ring slot has been reserved for it, so at
most four pages (eight bursts) are outstanding. Address-channel signals are
held stable while ``axi_arvalid`` is high and ``axi_arready`` is low.

``axi_rready`` is high whenever ``rst_n`` is high (after the synchronizer has
released the core) and never depends on ``axi_rvalid``. The block never
back-pressures read data. R beats are counted against the bursts in issue
order. A beat with no burst outstanding (after a core reset, for example) is
taken and dropped, and sets ``STATUS.AXI_STRAY``. An ``axi_rlast`` that
disagrees with the beat count also sets ``STATUS.AXI_STRAY``, and the count
decides where the burst ends. A beat with SLVERR or DECERR still lands, marks
its page's K or V half as bad, and sets ``STATUS.AXI_RESP``.

Two R beats make one 512-bit stream beat: stream beat ``j`` of a half is
``{R beat 2j+1, R beat 2j}`` of that half's burst, so bits ``8*b+7:8*b`` of
stream beat ``j`` hold byte ``64*j + b`` of the block. One token row is 128
bytes, stream beats ``2i`` and ``2i+1`` for token ``i``.

A stream beat can be read five cycles or fewer after the R beat that
completes it was accepted. With its stream waiting on nothing else (a context
and a credit are there, it is the next beat of the pass, and a V beat's pass
is eligible) the beat appears on ``k_valid`` or ``v_valid`` at most ten
cycles after that R beat.

K and V streams (east)
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``k_valid``
     - out
     - a K beat, taken by the score engine in that cycle (no ready)
   * - ``k_data[511:0]``
     - out
     - stream beat of the page's K half
   * - ``k_context[2:0]``
     - out
     - context of the pass (0 to ``CONTEXTS`` - 1)
   * - ``k_tile[1:0]``
     - out
     - query tile of the pass (0 to ``tiles``)
   * - ``k_first``, ``k_last``
     - out
     - first (beat 0) and last (beat 31) beat of the pass
   * - ``k_error``
     - out
     - an R beat of the page's K half that had landed when this beat was
       read had an AXI error response. A pass may start before its half has
       landed, so beats read before the failing R beat landed carry 0. Once
       set, the bit stays set on every later beat of that half, in this pass
       and in the later passes of the page. Beats land in order, so the last
       beat of every pass (``k_last``) carries the error of the whole half:
       only that beat is conclusive, and an engine judges the pass there.
   * - ``k_credit``
     - in
     - one credit back in each cycle in which it is high
   * - ``v_valid``, ``v_data[511:0]``, ``v_context[2:0]``, ``v_tile[1:0]``,
       ``v_first``, ``v_last``, ``v_error``, ``v_credit``
     - 
     - the same for the page's V half
   * - ``v_last_page``
     - out
     - the page is the last page of its head

A pass is one query tile's read of one page half: its 32 beats in order,
beat 0 to beat 31. Passes on the K stream come in order of page, then tile
0 to ``tiles``. Each K pass holds a context from its first beat until the
value engine has returned the credit of the last V beat of its pass, so a
context number is never reused while a beat of its previous V pass waits
unconsumed in the value engine. Engines may therefore keep a pass's scores
under its context until the pass's last V beat is consumed. V credits come
back in beat order, 32 to a pass, and the block counts them to free the
contexts. Contexts are taken in turn: the ``n``-th K pass after a core reset
uses context ``n mod CONTEXTS``, and waits for it to be free. V passes come in
the order of their K passes.
Beats of one pass may have gaps between them, and passes may follow one
another with no gap.

Each stream has a credit counter, loaded from the ``CREDITS`` register while
``CTRL.ENABLE`` is 0 and the block is drained (``STATUS.IDLE`` = 1, which
includes every credit of the three streams being back). A beat takes one credit and each cycle of ``k_credit``
(``v_credit``) returns one. The number of beats sent and not yet returned
never exceeds the programmed count. At the default of 16 and a credit that
returns within eight cycles of its beat, a stream runs at one beat a cycle.
Returning more credits than were taken is outside this contract.

Score return (east)
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``score_valid``, ``score_ready``
     - in, out
     - one row's result
   * - ``score_data[31:0]``
     - in
     - the row's maximum score ``t``, FP32, already scaled by log2(e)
   * - ``score_data[63:32]``
     - in
     - the row's sum ``s``, FP32, not negative (bit 63 is ignored)
   * - ``score_data[67:64]``
     - in
     - row, 0 to 15
   * - ``score_data[69:68]``
     - in
     - tile, as on ``k_tile``
   * - ``score_data[72:70]``
     - in
     - context, as on ``k_context``
   * - ``score_data[95:73]``
     - in
     - reserved, ignored

The score engine answers each K pass with 16 returns, rows 0 to 15 in order,
and answers passes in the order of the K stream. The score engine sends no
return for a pass before the pass's first K beat. With ``S`` the latency from
a pass's last K beat to its first return and ``C`` the latency from a V beat
to its credit, the block keeps up with the fill port while ``S`` + ``C`` is
at most 150 cycles at the built eight contexts (22 at four). Beyond that the
page time grows as the specification derives. ``score_ready`` is high
whenever ``rst_n`` is high and the core is out of reset. The block expects the
next row of the oldest K pass that has started and has not had all 16
returns. A return whose context, tile or row differs from that sets
``STATUS.RETURN_TAG`` and is applied as if it carried the expected tag, and
its rescale row carries the expected tag. A return with no K pass waiting for
it sets ``STATUS.RETURN_TAG`` and is dropped.

Rescale rows (east)
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``rescale_valid``
     - out
     - one row's factors, taken by the value engine in that cycle
   * - ``rescale_context[2:0]``, ``rescale_tile[1:0]``, ``rescale_row[3:0]``
     - out
     - the return that the row answers
   * - ``rescale_data[31:0]``
     - out
     - ``a``, the factor of the old state, FP32
   * - ``rescale_data[63:32]``
     - out
     - ``b``, the factor of this page, FP32
   * - ``rescale_data[95:64]``
     - out
     - ``l'``, the row's new running sum, FP32
   * - ``rescale_credit``
     - in
     - one credit back each cycle, as on the streams

Each return gives one rescale row, in return order. All 16 rows of a pass
have left on ``rescale_valid`` before the first V beat of that pass (the last
``rescale_valid`` of the pass is in an earlier cycle than its first
``v_valid``). A V pass becomes eligible once its K pass has ended and all 16
of its rescale rows have left. With ``CREDITS.RESCALE`` below 16 the value
engine must return each rescale credit without waiting for the pass's V
beats. The value engine computes ``O' = a * O + b * (P V)`` for each
row and divides by ``l'`` after the V pass whose ``v_last_page`` is 1.

Online-softmax update
---------------------

The block keeps, for each tile and row (64 rows), a running maximum ``m`` and
a running sum ``l`` in FP32. A return with maximum ``t`` and sum ``s`` for a
row gives ``m'``, ``l'``, ``a`` and ``b`` by the first rule that applies:

0. ``t`` is NaN or plus infinity, or ``s`` is NaN (a NaN of either sign).
   Such a return is outside the contract of the score engine. It is taken
   as a fully masked row: by rule 1 on a page with ``first_page`` = 1, so
   that the row starts empty, and by rule 3 otherwise, so that the row keeps
   its state with ``a`` = 1 and ``b`` = 0. It sets ``STATUS.SCORE_VALUE``,
   and its rescale row leaves in its place in return order.
1. The page has ``first_page`` = 1 and ``t`` is minus infinity (the row is
   fully masked on the head's first page): ``m'`` = minus infinity,
   ``l'`` = 0, ``a`` = 0, ``b`` = 0. ``s`` is ignored. The row starts empty,
   whatever an earlier head left in it.
2. The page has ``first_page`` = 1: ``m' = t``, ``l' = s``, ``a`` = 0,
   ``b`` = 1.
3. ``t`` is minus infinity (every score of the row masked): ``m' = m``,
   ``l' = l``, ``a`` = 1, ``b`` = 0.
4. ``m`` is minus infinity: ``m' = t``, ``l' = s``, ``a`` = 0, ``b`` = 1.
5. ``m >= t``: ``m' = m``, ``a`` = 1, ``b = p(d)``.
6. ``m < t``: ``m' = t``, ``a = p(d)``, ``b`` = 1.

Here ``d = -|m - t|``, with ``m - t`` an FP32 subtraction rounded to nearest
even. The new sum is ``l' = l * a + s * b``, where the product with a factor
of 1 is exact, a product with ``p(d)`` is an FP32 multiplication and the sum
is an FP32 addition, both rounded to nearest even. In rule 1 ``l'`` is 0, in
rules 2 and 4 it is ``s`` exactly, and in rule 3 it is ``l``. The sign of ``s`` is taken as 0.
Subnormal inputs are read as zero. Each operation rounds its result to 24 bits
as if the exponent range were unbounded, and a rounded result below 2**-126 is
written as zero, so the product is flushed before the addition. A result too
large for FP32 becomes plus infinity. A product with a factor of 0 is 0, also
when the sum is infinite. ``s`` may be plus infinity. Neither that nor a
``t`` of minus infinity sets ``STATUS.SCORE_VALUE``. Rule 0 keeps NaN and an
infinite ``m`` out of the state. Without it, a ``t`` of plus infinity would
make ``m`` plus infinity, the next such ``t`` would make ``m - t`` NaN, and
the NaN would reach ``l`` and every later factor of the row until the head's
next first page.

``p(d)`` is 2 to the power ``d``, by table and linear interpolation:

1. If ``d`` is minus infinity or below -126, ``p(d)`` is 0.
2. Otherwise take ``x = floor(d * 65536)``, an integer from -8257536 to 0,
   ``i = floor(x / 65536)`` (from -126 to 0), ``f = x - 65536 * i`` (from 0 to
   65535), ``k = f >> 10`` and ``r = f & 1023``.
3. With the table ``T[n] = round(2 ** (n / 64) * 2 ** 23)`` for ``n`` = 0 to
   64 (so ``T[0]`` = 8388608 and ``T[64]`` = 16777216), the significand is
   ``q = T[k] + (((T[k+1] - T[k]) * r) >> 10)``, from 2**23 to 2**24 - 1.
4. ``p(d)`` is the FP32 number with sign 0, biased exponent ``i + 127`` and
   fraction ``q - 2**23``.

``m'`` and ``l'`` are written back to the row before the row's next return
is read. Returns for one row are at least 16 returns apart.

Registers (APB, north)
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``apb_addr[11:0]``
     - in
     - byte address; bits 1:0 are ignored
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - APB control
   * - ``apb_wdata[31:0]``
     - in
     - write data
   * - ``apb_rdata[31:0]``
     - out
     - read data, valid while ``apb_ready`` is high
   * - ``apb_ready``
     - out
     - the access ends in this ``pclk`` cycle
   * - ``apb_slverr``
     - out
     - the access failed, valid while ``apb_ready`` is high

Every access takes some ``pclk`` cycles, because each core register is reached
through a request and acknowledge handshake into ``clk``. An access to an
address that is not listed ends with ``apb_slverr`` = 1, reads 0 and writes
nothing.

.. list-table:: Register map
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - description
   * - 0x000
     - ``CTRL``
     - 0 ``ENABLE``
     - RW
     - 0
     - takes descriptors when 1. Clearing it stops new descriptors only:
       the descriptors in the page list and the pages in the ring are read,
       streamed and retired as usual. The credit counters load while it is 0
       and ``STATUS.IDLE`` is 1
   * - 0x004
     - ``STATUS``
     - 0 ``AXI_RESP``, 1 ``AXI_STRAY``, 2 ``RETURN_TAG``, 3 ``SCORE_VALUE``
     - W1C
     - 0
     - sticky errors, cleared by writing 1. ``SCORE_VALUE``: a score return
       had a ``t`` of NaN or plus infinity, or an ``s`` of NaN (rule 0 of the
       online-softmax update)
   * - 0x004
     - ``STATUS``
     - 8 ``IDLE``
     - RO
     - 1
     - page list and ring empty, no read outstanding, and every K, V and
       rescale credit back (each counter at the count that it last loaded).
       No beat or row is then in the block or in an engine
   * - 0x008
     - ``CREDITS``
     - 7:0 ``K``, 15:8 ``V``, 23:16 ``RESCALE``
     - RW
     - 16, 16, 16
     - initial credit counts; 0 stops the stream
   * - 0x00C
     - ``AXI_ATTR``
     - 3:0 ``ARCACHE``, 6:4 ``ARPROT``
     - RW
     - 0x3, 0
     - driven on ``axi_arcache`` and ``axi_arprot``. A write applies to the
       pages whose bursts start after it, and both bursts of a page carry
       one value
   * - 0x010
     - ``QUEUE``
     - 7:0 ``DESCRIPTORS``, 10:8 ``PAGES``
     - RO
     - 0
     - descriptors in the page list (0 to 128), pages in the ring (0 to 4)
   * - 0x014
     - ``RETIRED``
     - 31:0
     - RO
     - 0
     - pages retired since the core reset, wrapping
   * - 0x018
     - ``CONFIG``
     - 3:0 ``CONTEXTS``, 15:8 ``VERSION``
     - RO
     - ``CONTEXTS``, 2
     - build parameters. ``VERSION`` 2 adds ``STATUS.SCORE_VALUE`` and rule
       0 of the online-softmax update
   * - 0x0FC
     - ``APB_STATUS``
     - 0 ``CORE_RESET``
     - RO
     - none
     - in ``pclk``: the core is in reset. Never ends with an error.

A write to a read-only register ends without error and changes nothing. Bits
not listed read as 0 and ignore writes.

Writes to ``CREDITS`` while ``CTRL.ENABLE`` is 1 change the register and not
the counters. To change a setting during traffic, software clears ``ENABLE``,
waits for ``STATUS.IDLE`` = 1, writes the setting and sets ``ENABLE`` again.
Clearing ``ENABLE`` at any time is safe: the accepted pages drain, the
counters keep counting the beats of those pages and their returned credits,
and they load from ``CREDITS`` only once every credit is back. Setting
``ENABLE`` again before ``STATUS.IDLE`` is 1 keeps the counters as they are.

Scan (north)
------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``scan_en``
     - in
     - 1 selects the scan shift mode: every flop on a chain takes its scan
       input and every clock gate passes the clock
   * - ``scan_in[15:0]``
     - in
     - first scan input of chains 0 to 15, read only while ``scan_en`` is 1
   * - ``scan_out[15:0]``
     - out
     - last flop of chains 0 to 15 while ``scan_en`` is 1, and 0 while it
       is 0

In the functional mode ``scan_en`` is held at 0, ``scan_in`` is ignored and
``scan_out`` is 0, because each chain reaches its output through an AND gate
with ``scan_en``. In the shift mode both clocks run at 10 ns
and every scan port is timed to 4 ns of that period. Fifteen chains hold the
``clk`` flops and one holds the ``pclk`` flops. The flops of ASAP7's scan cell
drive only an inverted output, so a chain may invert the data that it
shifts, and the chain list written by the layout gives each chain's order and
polarity.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - fill write and a K or V read on one bank pair in one cycle
     - the read wins; the write waits one cycle in the write buffer and is
       never lost. Not visible at the ports, except within the ten-cycle bound
       above.
   * - two returns for one state row
     - at least 16 returns apart; each sees the state that the other wrote.
   * - ``desc_valid`` in the first cycle after ``rst_n`` rises
     - not taken: ``desc_ready`` is low until ``ENABLE`` is set.
   * - APB access during a core reset
     - ends after one wait state with ``apb_slverr`` = 1 and ``apb_rdata`` = 0,
       whatever the address (``APB_STATUS`` aside), when the APB side sees
       the reset at the first edge of the access phase (section Clocks and
       resets).
   * - APB access cut by a core reset, of any length
     - ends with ``apb_slverr`` = 1 and ``apb_rdata`` = 0 if its request had
       been raised when the reset asserted; the write may or may not have
       reached the register before the reset, which clears it anyway. It is
       never repeated afterwards. If the APB side did not see the reset, the
       core's error acknowledge ends the access. An access whose acknowledge
       the APB side saw before a reset that it did not see ends with that
       acknowledge's response. A request that rises at a later edge of the
       access than the setup edge, after a short reset in its setup phase, is
       executed as usual if it reaches the core once the core takes requests
       again (section Clocks and resets).
   * - ``CTRL.ENABLE`` cleared while pages are in flight
     - descriptors stop; accepted pages drain; credit counters load only
       when ``STATUS.IDLE`` is 1.
   * - a context's V beats still in the value engine when its number comes
       round again
     - the next K pass on that context waits until their credits are back.
   * - a head's first page with a fully masked row
     - the row starts empty (rule 1 of the online-softmax update).
   * - APB setup phase in the first ``pclk`` cycle after ``presetn`` rises
     - completes normally.
   * - R beat with no read outstanding
     - dropped, ``STATUS.AXI_STRAY`` set.
   * - R beats outstanding when ``rst_n`` asserts
     - the slave is reset too; any beat that still comes is dropped as a stray.
   * - write to ``STATUS`` bit that is being set in the same cycle
     - the bit stays set.
   * - score return with a wrong tag
     - ``STATUS.RETURN_TAG`` set, applied to the expected row.
   * - score return with ``t`` NaN or plus infinity, or ``s`` NaN
     - ``STATUS.SCORE_VALUE`` set, applied as a fully masked row (rule 0 of
       the online-softmax update).
