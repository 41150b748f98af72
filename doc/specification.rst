Rundu-KVB specification
=======================

Rundu-KVB (level and top module ``kvb``) is the key-value streaming buffer of
one attention core. It sits between one LPDDR5X channel and the core's score
and value engines. A scheduler hands it the pages of one KV head, and the
buffer fetches each page once, holds up to four pages in eight single-port
banks and streams every page once to each query tile that reads it. The K rows
go to the score engine first. When the engine has returned the row maxima and
sums of a tile, the buffer updates that tile's online-softmax state, sends the
rescale factors to the value engine and then streams the V rows of the page.
The chip has eight attention cores and one buffer in each.

The block is one flat level on ASAP7, closed at 1.067 GHz, with about 50,000
cells and ten SRAM macros. A second speed grade, ``kvb9600``, runs the same RTL
at 1.2 GHz in the same outline (section Speed grades). Everything seen at the ports and registers is
specified in the interface document (Rundu-KVB interface), which is binding.
This document explains how the block meets it and derives the sizes and
margins that the implementation works to.

Normal operation
----------------

A page is 16 tokens of one KV head at head dimension 128 in FP8, so 2 KB of K
and 2 KB of V. Each descriptor names the page's K and V blocks, the number of
query tiles that read it (1 to 4) and whether it is the first or last page of
its head. The page's life in the block runs as follows.

1. The descriptor queue stores the descriptor in the page list.
2. When the ring has a free slot, the fill engine reserves the tail slot,
   latches the tile count and flags for it, and issues two 64-beat AXI4 INCR
   bursts (K, then V).
3. R beats are paired into 512-bit stream beats and written to the slot's
   banks. Each written beat raises the slot's landed count for its half.
4. Each tile of the page is a K pass. A pass takes a context, reads the 32 K
   beats of the slot in order and sends them on the ``k_`` port. It may start
   before the page has fully landed, since each beat is read once it is there.
5. The score engine returns 16 rows for the pass. Each return updates one
   row of the softmax state, and its rescale row leaves on the ``rescale_``
   port at once.
6. A V pass becomes eligible once its K pass has ended and all 16 of its
   rescale rows have left. It reads the 32 V beats of the slot and sends them
   on the ``v_`` port. The context is freed once the value engine has returned the credit
   of the pass's last V beat, so that no beat of the pass is still waiting in
   the engine when its context number is taken again.
7. When the V passes of every tile of the head slot have been granted, the
   slot retires and the ring's head moves on.

The ring follows the buffet discipline of "Buffer management strategies for
DNN accelerators", section 5.8.3: fills land at the tail, reads are offsets
from the head, the softmax state is read and updated in place, and the head
shrinks by one page once every reader of that page is done. The reads of one
page by several tiles are the reuse that the buffer exists for, since every
byte of K and V crosses the LPDDR5X channel once and leaves the block up to
four times.

Data sizes
----------

The channel and the core clock are tied. The core clock is the channel's
transfer rate divided by eight, so one AXI beat of 256 bits a cycle exactly
matches the channel.

.. list-table:: Bandwidth and page sizes
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - channel bandwidth
     - 8,533 MT/s x 32 bit
     - 34.1 GB/s
   * - core clock
     - 8,533 MT/s / 8
     - 1.067 GHz (0.937 ns)
   * - bytes a core cycle
     - 34.1 GB/s / 1.067 GHz
     - 32 B, one 256-bit AXI beat
   * - page half (K or V)
     - 16 tokens x 128 x 1 B
     - 2 KB, 64 AXI beats, 32 stream beats of 512 bits
   * - token row
     - 128 x 1 B
     - 1,024 bits, two stream beats
   * - page
     - K and V halves
     - 4 KB, 128 AXI beats
   * - pass
     - one tile reads one half
     - 32 stream beats
   * - bank
     - 64 x 256 bits
     - 2 KB
   * - ring
     - 8 banks
     - 16 KB, four pages

With four tiles a page, every resource of the page's life needs the same
time. The fill port takes 128 cycles for the 128 AXI beats of a page. The K
stream sends four passes of 32 beats, so 128 cycles, and the V stream does the
same. The target of 140 cycles a page therefore leaves 12 cycles (9%) for the
stalls of all three together. The bank map below is what keeps them from
stalling one another.

Ring and bank map
-----------------

The ring has four slots. A slot holds one page, K and V, and keeps the page's
tile count, its first-page and last-page flags, a landed count and an error
mark for each half, and a done bit for each pass. The head and tail pointers
wrap modulo four.

Banks 0 to 3 hold K and banks 4 to 7 hold V. Within each group the banks form
two pairs, and each pair has a low bank (bits 255:0 of a stream beat) and a
high bank (bits 511:256). Bank ``4h + 2p + s`` is half ``h`` (0 for K, 1 for
V), pair ``p`` and side ``s`` (0 low, 1 high). Stream beat ``j`` of a slot's
half lives in pair ``j mod 2``, at row ``16 * slot + j / 2`` of both banks of
the pair. For example, K beat 13 of slot 2 is row 38 of banks 2 and 3.

Two properties follow from the map.

* The K and V streams never meet, because each reads only its own group.
* A fill write waits at most one cycle. A stream reads its beats in order, so
  its reads alternate between the two pairs of its group, also across a pass
  boundary (beat 31 is in pair 1 and beat 0 in pair 0), and whatever gaps it
  has. A pair is therefore never read in two consecutive cycles, and the pair
  that a write needs is free in one of any two. Reads always win the grant, and
  the write waits in a one-beat buffer. A write of a whole stream beat needs
  two R beats, so writes come at most every other cycle and the buffer is
  always empty again before the next beat is complete.

The grant decides in one cycle for the three requesters (fill write, K read,
V read). A read is granted only when its beat has landed and its stream holds
a credit. A landed count advances when the write is granted, and the write
reaches the macro one cycle before any read that the count has allowed.

Read path
---------

From the grant, a read reaches the east edge after a fixed five cycles. The
requirement allows six. Nothing in the path stalls, so no beat is ever held
and there is no skid buffer. The spare cycle is not spent, because the
score engine's credit loop and the context hold time both include this
latency.

.. list-table:: Read latency, in cycles after the grant cycle
   :header-rows: 1

   * - cycle
     - register holding the beat
     - place
   * - 1
     - bank address register (address, enable)
     - at each bank, on the bank's clock leaf
   * - 2
     - SRAM output (data about 220 ps after the edge)
     - bank
   * - 3
     - capture register, after the pair select
     - low half in the column channel, high half in the east strip
   * - 4
     - transport register
     - east strip
   * - 5
     - output register (``k_data``, ``v_data`` and tags)
     - at the east edge

Each stream has a credit counter. The default of 16 credits covers the loop
from a grant through the port (five cycles), the engine's credit return
within eight cycles of the beat and the credit's input register, so a stream
with prompt credits runs at one beat a cycle.

Fill path
---------

A stream beat can be granted for reading at most five cycles after the R beat
that completes it was accepted. The planned stages use four of them at worst.

.. list-table:: Fill to readable, in cycles after the R transfer
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - R beat accepted (``axi_rvalid`` and ``axi_rready`` high)
   * - 1
     - beat in the R input register. The second R beat of a pair completes
       the stream beat.
   * - 2
     - stream beat in the write buffer, write granted (cycle 3 if a read
       holds the pair). The landed count advances at the end of the cycle.
   * - 3
     - a read of the beat can be granted (cycle 4 after a wait)
   * - 8
     - the beat is at the east edge (cycle 9 after a wait)

The interface states the resulting bound at the port, ten cycles from the R
beat when the stream waits on nothing else.

An R beat with an error response still lands, and it marks its slot's half as
bad. Every beat read from that half then carries ``k_error`` or ``v_error``.
``axi_rready`` never drops while the core is out of reset, because every R
beat has a reserved place in its slot.

Passes, contexts and page time
------------------------------

K passes run in order of page and then tile. Pass ``n`` since the core reset
takes context ``n mod CONTEXTS``. Because V passes run in the order of the K
passes, V credits come back in beat order, and a context is freed when the
credit of its pass's 32nd V beat is back, contexts come free in the same
order, and taking them in turn never waits
longer than taking any free one would.

A context is held from the first K grant of its pass until the credit of its
last V beat is back. We call that time the hold time ``H``. It is the sum of
the steps below, with the score engine latency ``S`` counted from the last K
beat at the port to the first return, and the value engine's credit latency
``C`` counted from a V beat at the port to its credit.

.. list-table:: Context hold time
   :header-rows: 1

   * - step
     - cycles
   * - K pass
     - 32
   * - read latency
     - 5
   * - score engine latency
     - ``S``
   * - the other 15 returns
     - 15
   * - return register and update pipeline ``P``
     - 1 + 14
   * - last rescale row sent, V pass eligible
     - 1
   * - V pass
     - 32
   * - last V beat through the read pipeline, and its credit back
     - 5 + ``C``
   * - credit's input register
     - 1
   * - total ``H``
     - 106 + ``S`` + ``C``

Each page needs one pass per tile, and ``CONTEXTS`` passes are in flight at
once. The steady page time with four tiles a page is therefore the larger of
the fill port's 128 cycles and ``4H / CONTEXTS``.

.. list-table:: Page time in cycles, four tiles a page, ``C`` = 1
   :header-rows: 1

   * - ``CONTEXTS``
     - ``S`` = 16
     - ``S`` = 24
     - ``S`` = 28
     - ``S`` = 32
     - ``S`` = 48
     - ``S`` = 64
   * - 2
     - 246
     - 262
     - 270
     - 278
     - 310
     - 342
   * - 3
     - 164
     - 175
     - 180
     - 185
     - 207
     - 228
   * - 4
     - 128
     - 131
     - 135
     - 139
     - 155
     - 171
   * - 5
     - 128
     - 128
     - 128
     - 128
     - 128
     - 137
   * - 6 to 8
     - 128
     - 128
     - 128
     - 128
     - 128
     - 128

The table takes ``C`` = 1, a value engine that returns each V credit in the
cycle after its beat, and rounds to whole cycles.

With four contexts the fill port sets the pace while ``H`` is at most 128, so
``S`` + ``C`` may be at most 22. With the chosen eight contexts it sets the
pace up to ``H`` = 256, so ``S`` + ``C`` may be up to 150. The testbench
models ``S`` = 24 and ``C`` = 1, where the page time is 128 cycles against
the target of 140. A second workload run at a latency long enough to make
``4H / CONTEXTS`` the larger term checks that the page time follows it.

``CONTEXTS`` is the main size parameter. Each context adds its state and a
rescale buffer of 16 rows of 96 bits. Of the values from 2 to 8, only 4 to 8
meet 140 cycles a page at ``S`` = 24 (3 gives 175 and 2 gives 262). Among
those, ``CONTEXTS`` is the value whose cell count at the first synthesis comes
nearest 50,000, and never a lower one. Contexts are never added to reach a
size. The first synthesis record in runs/ gives the cell count at each
candidate and the page time at the chosen one. The plan expected 4. The
first synthesis gave 35,238 cells at 4 and 44,586 at 8, none reaching 50,000,
so ``CONTEXTS`` is 8.

Online softmax
--------------

The state macro (64 x 64, two ports) holds one word for each tile and row
(address ``{tile, row}``), a running maximum ``m`` and a running sum ``l`` in
FP32. Scores arrive already scaled by log2(e), so the update works in base 2.
A return with tile maximum ``t`` and tile sum ``s`` gives ``m' = max(m, t)``,
and only one power of two is needed a row, for ``d = -|m - t|``. The factor of
the smaller maximum is ``2^d`` and the other factor is 1, and
``l' = l * a + s * b``. The interface gives the arithmetic bit-exact, with
its special cases and the exact power-of-two algorithm (a 65-entry table with
linear interpolation), under "Online-softmax update". Its rules are not
repeated here.

The special cases exist because a plain update can make NaN. On a head's
first page ``m`` is still minus infinity, and a fully masked row also has
``t`` at minus infinity, so ``m - t`` would be NaN and would stay in the row
for the rest of the head. The first page therefore writes ``m' = t`` and
``l' = s`` without a subtraction, a masked row keeps its state, and ``2^d``
is 0 below -126. A row that is fully masked on the first page meets both the
first-page rule and the masked-row rule; neither serves, since keeping the
state would carry the previous head's sum and output into the new head, and
``s`` of an all-masked row is not defined. That case has a rule of its own
ahead of the others: the row starts empty (``m'`` minus infinity, ``l'`` 0,
``a`` and ``b`` both 0, ``s`` ignored). A later page of the head with a finite
``t`` then finds ``m`` at minus infinity and starts the row from ``t`` and
``s``.

The score engine is not meant to return a ``t`` of NaN or plus infinity, or
an ``s`` of NaN, but one such return would spoil the row for the rest of the
head. A ``t`` of plus infinity makes ``m`` plus infinity, and the next one
makes ``m - t`` NaN, which then reaches ``l`` and every later factor. From
``VERSION`` 2 on, the block takes such a return as a fully masked row, so the
row starts empty on a first page and keeps its state on a later one
(Rundu-KVB interface, section Online-softmax update, rule 0). The return also
sets the sticky bit ``STATUS.SCORE_VALUE`` (bit 3, write 1 to clear), so
software can tell that the engine sent a value outside its contract. In the
RTL the check sits on the input register of the pipeline. It turns the
return's maximum into minus infinity and marks it as masked, and the rules
that follow are unchanged.

Rows of a tile are started afresh only by a page with ``first_page`` set.
A head's first page must therefore be read by every tile that later pages of
the head use, or a tile that first appears later starts from the state of an
earlier head.

Two points of the arithmetic are not spelled out by the interface. The
reference model settles them as follows, and the RTL and the testbench's own
reference must agree with it:

* Subnormal results are detected after rounding. A result is rounded to 24
  bits with an unbounded exponent and written as zero if it is then below
  2^-126. A product that rounds up to 2^-126 is kept.
* A running sum that overflowed to infinity times a factor of 0 gives 0. This
  happens when the maximum later rises by more than 126, and it keeps NaN out
  of the state.

The pipeline reads the row, computes and writes it back in about 12 stages
(at most 14), accepts a return every cycle and never stalls. Returns for one
row are at least 16 returns apart, because a tile's 16 rows come in order, so
the read of a row never meets the write of the same row. An assertion in the
RTL checks that.

The reference model is ``model/kvb_softmax.py`` (``update`` and ``p``), on
bit patterns in integer arithmetic. ``model/kvb_model.py`` is the block-level
model, which gives the bursts, the K, V and rescale streams with their tags
and the error bits for given descriptors, memory contents and score returns.
``model/softmax_vectors.py`` writes 443 update vectors, every special case
above among them, to ``tests/cases/softmax_vectors.hex`` for the testbench's
own reference. ``model/score_values.py`` runs the block model over five pages
with returns outside the contract and writes each return with its rescale row
to ``tests/cases/score_values.hex``, which the testbench drives through the
score port.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``kvb_desc_queue``
     - takes descriptors and keeps them in the page list (256 x 32 macro, two
       words a descriptor, 128 deep)
   * - ``kvb_fill``
     - reserves a ring slot for the head descriptor, issues its two bursts,
       assembles R beats into stream beats and holds one in the write buffer
   * - ``kvb_ring``
     - four slots with head and tail, landed counts, error marks and pass
       done bits, and the retirement of the head slot
   * - ``kvb_grant``
     - one-cycle bank grant for the fill write and the K and V reads, pass
       sequencing and context allocation
   * - ``kvb_context``
     - one query-tile context (``CONTEXTS`` of them) with its 16-row rescale
       buffer
   * - ``kvb_xbar``
     - bank read capture, pair select and the K and V output pipelines
   * - ``kvb_return``
     - score return register and tag check
   * - ``kvb_softmax``
     - online-softmax pipeline and the state macro
   * - ``kvb_credit``
     - credit counters of the K, V and rescale ports
   * - ``kvb_apb``, ``kvb_regs``
     - APB slave in ``pclk`` and the register file in ``clk``, joined by a
       four-phase request and acknowledge handshake
   * - wrappers
     - ``kvb_bank_ram``, ``kvb_state_ram``, ``kvb_page_list_ram``,
       ``kvb_clock_gate``, ``kvb_sync``

The grant with the read path behind it is the hardest unit for timing, and the
softmax pipeline is the hardest for logic.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period in ``func``
     - period in ``shift``
     - used by
   * - ``clk``
     - 0.937 ns (1.067 GHz), 0.833 ns (1.2 GHz) in ``kvb9600``
     - 10 ns
     - everything but the APB slave
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - APB slave and its half of the register handshake

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1).
The only crossings between the clocks are the register handshake and the
synchronizers of the resets. The request and acknowledge pass two-flop
synchronizers, and the address, data and response they guard are held stable
while the request or acknowledge is high.

Every flop has a synchronous reset or none. ``rst_n`` and ``presetn`` are
asynchronous at the pins, and each passes a two-flop synchronizer in its own
domain before use, and ``rst_n`` also passes one into ``pclk``. The block's
state follows the synchronized reset, two or three edges after the pin. The
handshake outputs of each domain are ANDed with both that domain's raw reset
pin and its synchronized reset. The pin takes them low from the cycle in which
the reset asserts, and the synchronized reset keeps them low until the
registers behind them have been cleared, so that no port offers or accepts a
transfer while the logic behind it is in reset, however few edges sampled the
pin. The path from the pin is bounded by a maximum delay in the constraints
(section Timing exceptions, Reset bounds). The path from the synchronizer's
second flop to the outputs is an ordinary register-to-output path under the
port budgets.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - reset
     - what it resets
     - what keeps running
   * - ``rst_n``
     - page list, ring, contexts, softmax pipeline (not the state macro's
       contents), core registers, credit counters, and the AXI slave with it
       as its ARESETn. The core leaves reset disabled.
     - APB slave. An access that the APB side sees in the reset ends after
       one wait state with ``apb_slverr``. An access whose request had been
       raised when the reset asserted ends with ``apb_slverr`` and is never
       repeated. A request that reaches the core before it takes requests
       again gets an error acknowledge 40 cycles after the reset and is not
       executed; one that reaches it later is executed as usual, even when a
       short reset fell into its setup phase and it rose at a later edge.
   * - ``presetn``
     - APB slave only
     - core, its registers and all traffic. An access whose setup phase falls
       in the last cycles of the reset still completes, because the slave
       decodes ``apb_sel`` and ``apb_enable`` as levels.

After a core reset, R beats of reads issued before it are dropped as strays
and set ``STATUS.AXI_STRAY``, so they can never be taken as data of a later
page. A core reset also returns ``CREDITS`` to its default. Because the core
leaves reset disabled and the credit counters load only while it is disabled,
software programs the count again before it sets ``ENABLE``, and an engine
never holds more credits than its buffer has room for. Every outcome seen at
the ports is listed in the interface.

Clock gates are ICG cells behind ``kvb_clock_gate``, with the test enable tied
to ``scan_en``. They gate the fill assembly registers, each context's rescale
buffer, the softmax pipeline and the read capture registers. A gate that
clocks a flop with a reset has the synchronized reset ORed into its enable, so
that the reset lands even while the enable is still unknown after power-up.

The design has full scan with 16 chains, shifted at 10 ns on both clocks. The
``pclk`` flops form a chain of their own, and no chain mixes clocks. In
``shift`` every port is held to 4 ns of the 10 ns clock.

Timing exceptions
-----------------

Every exception in the constraints (``constraints/kvb.sdc``) stands for a
path that is not a functional single-cycle path of ``clk`` or ``pclk``. There
are four reasons: ``scan_en`` and ``scan_in`` are constant in ``func``, the
register handshake crosses between the asynchronous clocks, the reset pins
enter synchronizers, and in ``shift`` each scan port carries a delay of both
clocks. In ``func`` each hold exception and each reset bound names the
registers or synchronizer stages that its reason is about, so a new path
between the clocks would show up as a hold failure rather than be excepted
without notice. The two crossing bounds of ``func`` name the pair of clocks.
Synthesis reads the constraints, and with the handshake registers named there
it mapped the logic around them differently (44,785 cells and 36 ps less
estimated slack); with the clocks named the netlist is the one the layout was
closed on. A bound is still a setup check, so any new path between the clocks
is timed against one ``clk`` period. In ``shift`` the
crossing exceptions name the pair of clocks, for the reason given under
Narrowing below. The constraints give these lists their names:

.. list-table::
   :header-rows: 1

   * - name
     - cells
   * - ``$apb_handshake``
     - ``u_apb.request`` and the fields it qualifies, ``request_address``,
       ``request_write`` and ``request_wdata`` (36 registers in the layout),
       in ``func``
   * - ``$core_handshake``
     - ``u_regs.acknowledge`` and the response it qualifies,
       ``response_rdata`` and ``response_error`` (34 registers), in ``func``
   * - ``$rst_n_sync``
     - first stages of ``u_reset_sync`` (``clk``) and ``u_apb.u_rst_n_sync``
       (``pclk``)
   * - ``$presetn_sync``
     - first stage of ``u_apb.u_presetn_sync``

The constraints stop with an error when a list comes back empty, because an
exception whose ``-from`` list is empty would cover every path to its ``-to``
clock.

An exception covers an endpoint in a mode when a path that its ``-from``,
``-through`` and ``-to`` describe ends there. Endpoints are the check pins of
flops, clock gates and macros, and output ports with a delay. A ``-from``
clock starts at that clock's registers and at the inputs that have a delay on
it, and a ``-to`` clock keeps the endpoints that it captures. A case analysis
covers every endpoint in the fan-out of its port. ``make exceptions`` counts
this with the layout tool on ``build/kvb/final.odb`` and ``final.spef``, one
session a mode, and writes the table below to ``build/kvb/exceptions.rst``.
``make check_exceptions`` fails when the copy here differs from it, and
``make check_exceptions_mutants`` shows that the check and the count fail on
bad inputs. The counts are those of the routed layout that ``make signoff``
builds from these files, and ``make signoff`` runs ``check_exceptions`` on it.

.. Generated by make exceptions (flow/exceptions.tcl) from the routed layout and kvb.sdc.
.. Edit the constraints and run it again rather than edit this table.

.. list-table:: Endpoints covered by each timing exception
   :header-rows: 1
   :widths: 34 8 8 8 42

   * - exception
     - check
     - ``func``
     - ``shift``
     - reason
   * - ``set_case_analysis 0 [get_ports scan_en]``
     - constant
     - 22,029
     - not set
     - Scan is off in func: the scan muxes select functional data and the clock gates follow their enables.
   * - ``set_case_analysis 0 [get_ports scan_in*]``
     - constant
     - 16
     - not set
     - scan_in loads only the SI pin of each chain's first flop. With scan_en at 0 every scan flop loads D, so no value of scan_in changes any state in func, and it is timed as a constant. A false path would instead cut the bound of the crossings from scan_in into the chain of the other clock.
   * - ``set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $crossing_bound``
     - setup
     - 70
     - 22,040
     - The APB request passes a two-flop synchronizer into clk, and the address, direction and write data it qualifies are held until the acknowledge comes back. One period of the faster clock keeps that data settled a full destination cycle before the synchronized request enables its capture, and leaves the first stage a cycle to resolve. The bound names the clocks rather than the registers, because synthesis reads the SDC and maps the handshake logic differently when the registers are named. In shift it also covers the pclk terms of the scan ports at clk flops, which stand for no transfer (see below).
   * - ``set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $crossing_bound``
     - setup
     - 35
     - 126
     - The acknowledge passes a two-flop synchronizer into pclk, and the read data and error it qualifies are held until the request falls. Same bound as the request, and in shift the clk terms of the scan ports at pclk flops.
   * - ``set_false_path -hold -from $apb_handshake -to [get_clocks clk]``
     - hold
     - 70
     - not set
     - The request crossing has no hold relation, because the clocks have no fixed phase.
   * - ``set_false_path -hold -from $core_handshake -to [get_clocks pclk]``
     - hold
     - 34
     - not set
     - The acknowledge crossing has no hold relation either.
   * - ``set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]``
     - hold
     - not set
     - 22,040
     - In shift a path between the clocks is either the register handshake or the term of a scan port against the clock that its flop does not use, since every scan port carries a delay of both clocks. The same port is timed against the flop's own clock, so the other term stands for no transfer, and its hold would compare the latencies of two different trees. Only -through can tell a scan term from the real check of the same port, and sign-off's exceptions check counts no path for such an exception, so the pair of clocks is named.
   * - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]``
     - hold
     - not set
     - 126
     - No hold from clk to pclk in shift either.
   * - ``set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $rst_n_sync $crossing_bound``
     - setup
     - 2
     - 2
     - rst_n is asynchronous at the pin and enters two-flop synchronizers in clk and in pclk. The crossing bound lets a release reach both first stages within one cycle of the faster clock.
   * - ``set_false_path -hold -from [get_ports rst_n] -to $rst_n_sync``
     - hold
     - 2
     - 2
     - The rst_n pin has no hold relation to the clock of either synchronizer.
   * - ``set_max_delay -ignore_clock_latency -from [get_ports presetn] -to $presetn_sync $crossing_bound``
     - setup
     - 1
     - 1
     - presetn enters its own synchronizer in pclk, with the same bound as rst_n.
   * - ``set_false_path -hold -from [get_ports presetn] -to $presetn_sync``
     - hold
     - 1
     - 1
     - The presetn pin has no hold relation to pclk.
   * - ``set_max_delay -from [get_ports rst_n] -to $core_handshake_outputs $clk_period``
     - setup
     - 7
     - 7
     - Each handshake output is ANDed with its domain's reset pin and synchronized reset, so no transfer is offered or accepted while the logic behind it is in reset. The reset asserts against the peer's clock edge, and the peer's clock arrives through the chip's tree as ours does, so the tree latency is charged to neither end. The bound is one period from the pin, less the port's output budget and the setup uncertainty, which the output delay and the clock bring in. A reset that asserts a full cycle before an edge is then seen by the peer at that edge.
   * - ``set_false_path -hold -from [get_ports rst_n] -to $core_handshake_outputs``
     - hold
     - 7
     - 7
     - The reset asserts asynchronously to the peer, so the path has no hold relation. Its release reaches no output, because the synchronized reset in the same AND is low when the pin rises.
   * - ``set_max_delay -from [get_ports presetn] -to [get_ports apb_ready] $pclk_period``
     - setup
     - 1
     - 1
     - As above for the APB slave in pclk.
   * - ``set_false_path -hold -from [get_ports presetn] -to [get_ports apb_ready]``
     - hold
     - 1
     - 1
     - No hold relation from presetn either.
   * - path exceptions, summed
     -
     - 231
     - 44,354
     - Each endpoint once for every exception other than a case analysis that covers it.
   * - any exception
     -
     - 22,160
     - 22,160
     - Endpoints covered by one exception or more, case analysis included.
   * - timed endpoints
     -
     - 47,143
     - 69,188
     - Endpoints with a setup or hold slack in the mode.


Sign-off's exceptions check reports ``excepted_endpoints`` as the sum of the
"path exceptions, summed" row over both modes. An endpoint counts there once
for each exception and mode that covers it, so a crossing counted by its
maximum delay is counted again by its hold false path, and a case analysis is
not counted at all. On this layout its count for each path exception in each
mode, in the logs of ``signoff run signoff/kvb.toml --only slack,exceptions``,
equals ours, before the change below and after it. Its ``timed_endpoints``
(1.1633e+05 in run signoff-3) is the sum of the timed row, 116,326.

Paths behind the exceptions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - exceptions
     - paths covered
     - why they are not single-cycle paths
     - proof or assertion
   * - case analysis of ``scan_en`` and ``scan_in`` (``func``)
     - the SE pins of the 21,869 scan flops and of the 143 clock gates, the
       16 ``scan_out`` ports behind their AND gates, and the SI pin of the
       first flop of each chain
     - ``func`` is the mode with ``scan_en`` held at 0 (Rundu-KVB interface,
       section Scan (north)). No flop then loads SI, and ``scan_out`` is 0.
     - A mode rather than a path exception. The equivalence of the placed
       netlist with the RTL holds ``scan_en`` at 0, and the scan shift
       simulation runs every chain with it at 1.
   * - request crossing, ``$apb_handshake`` into ``clk`` (``func``)
     - the first stage of ``u_regs.u_request_sync``, and the register-file
       flops that load from the held fields: ``enable``, the three credit
       counts, ``arcache_setting``, ``arprot_setting``, ``status`` (the W1C
       bits), ``response_rdata`` and ``response_error`` (69 pins)
     - The first stage is a synchronizer. The other flops load only in an
       access, which needs the synchronized request, so two ``clk`` edges
       after the request rose, and the fields have been held since it rose.
     - The synchronizer and qualified schemes of the sign-off configuration,
       whose netlist structure sign-off's crossings check proves (passed in
       run signoff-3, not run here). No bench assertion checks that the fields
       stay held: mutant 102, which lets them follow the bus, survives
       (Rundu-KVB verification, section Mutants).
   * - acknowledge crossing, ``$core_handshake`` into ``pclk`` (``func``)
     - the first stage of ``u_apb.u_acknowledge_sync``, ``apb_rdata`` and
       ``apb_slverr`` (34 pins); the bound, which names the clocks, also
       covers the first stage of ``u_apb.u_rst_n_sync`` (35 pins)
     - ``apb_rdata`` and ``apb_slverr`` take the response only one edge after
       the synchronized acknowledge is seen, and the response does not change
       while the acknowledge is high.
     - The assertion ``response_under_low_acknowledge`` in ``kvb_regs``, run
       by every bench run, and the crossings check as above.
   * - pairs of clocks (``shift``)
     - ``pclk`` to ``clk``: the 69 request pins above, the SE pins of the
       21,795 ``clk`` scan flops and 143 clock gates, the SI pin of the first
       flop of the 15 ``clk`` chains and the 16 ``scan_out`` ports.
       ``clk`` to ``pclk``: the 34 acknowledge pins above, the first stage of
       ``u_apb.u_rst_n_sync``, the SE pins of the 74 ``pclk`` flops, the SI
       pin of the first flop of their chain and the 16 ``scan_out`` ports.
     - The handshake as in ``func``. The others are the term of a scan port
       against the delay of the clock that the flop does not use. The same
       port is timed, setup and hold, against the flop's own clock.
     - As above for the handshake. Without an exception the ``pclk`` term of
       ``scan_in`` misses hold at the first ``clk`` flop of a chain by 146 ps
       at SS, and the ``pclk`` terms at the ``clk`` delay of ``scan_out`` by
       up to 121 ps (sessions of the layout tool on this layout). That is the
       difference of the two trees' latencies and no transfer.
   * - ``rst_n`` into ``$rst_n_sync``
     - the D pins of the two first stages
     - The pin is asynchronous. Everything else sees the synchronized reset.
       Into ``u_reset_sync`` the hold false path lies inside ``clk``, because
       the pin carries a ``clk`` delay only to be clocked.
     - The reset scheme of the sign-off configuration, proved by the
       crossings check. Every bench run checks that no handshake output is
       high while ``rst_n`` is low or in the two edges after it rises, and
       ``test=core_reset`` and ``test=review`` pulse ``rst_n`` in mid-traffic.
   * - ``presetn`` into ``$presetn_sync``
     - the D pin of the first stage, inside ``pclk``
     - as for ``rst_n``
     - The reset scheme as above. Every bench run checks that ``apb_ready``
       is low while ``presetn`` is low, and ``test=apb_reset`` pulses
       ``presetn`` while the core streams.
   * - ``rst_n`` into ``$core_handshake_outputs``, ``presetn`` into
       ``apb_ready``
     - the seven ``clk`` handshake outputs and ``apb_ready``, each through
       the AND with its raw reset pin
     - The pin asserts asynchronously, against the peer's edge, and holds the
       output low until the synchronized reset has taken over. Its release
       reaches no output, because the same AND also takes the synchronized
       reset, which is low when the pin rises and keeps every valid and
       ready low for two or three edges after it. The bound of one period is
       a setup check from the pin (section Reset bounds), and hold has no
       edge to be held against.
     - Every bench run checks that no handshake output is high while its
       reset pin is low or in the two edges after it rises, and
       ``test=core_reset``, ``test=apb_reset`` and ``test=review`` pulse the
       resets in mid-traffic. The directed bench ``kvb_reset_min_tb`` holds
       each reset for exactly two sampling edges and checks the outputs at
       the first three edges after the pin rises.

Four of the hold false paths lie inside one clock: those of the reset pins
into ``u_reset_sync`` and ``u_apb.u_presetn_sync``, and those of ``rst_n``
into the ``clk`` handshake outputs and of ``presetn`` into ``apb_ready``. The
proof of the first two is the reset scheme that the crossings check finds in
the netlist, and no bench assertion covers them, because a simulation cannot
show metastability. The last two are covered by the bench assertion on the
handshake outputs around each reset and by the directed bench of the
shortest resets. There is no multicycle path, and every
other exception is between the clocks or in ``shift`` only.

Narrowing
~~~~~~~~~

The earlier constraints excepted every path between the clocks in both modes
and every path from the reset pins. In ``func`` we now name the handshake
registers in the hold false paths and the reset bounds end at the
synchronizer stages in both modes. The counts before come from the same count on the constraints of
commit 490ab7f. The column after is that of the first narrowing, with the
handshake registers named in the ``func`` bounds as well, on the layout of
commit 490ab7f. With the crossing bounds back on the pairs of clocks, for the
netlist's sake, and the bounds into the handshake outputs put back, the table
above counts 221 and 44,342.

.. list-table::
   :header-rows: 1

   * - exceptions
     - endpoints before (``func``, ``shift``)
     - endpoints after (``func``, ``shift``)
   * - crossing bound and hold between the clocks, each
     - 104, 22,164
     - 103, 22,164
   * - reset pins, each
     - 11, 11
     - 3, 3
   * - maximum delay into the handshake outputs
     - 8, 8
     - none (put back since, see below)
   * - path exceptions, summed
     - 238, 44,358 (``excepted_endpoints`` 44,596)
     - 212, 44,334 (``excepted_endpoints`` 44,546)
   * - any exception
     - 22,158, 22,158
     - 22,150, 22,150
   * - exceptions in the file
     - 12
     - 14

We also tried naming the scan terms of ``shift``, as exceptions from one clock
through the scan ports' nets to the other. With the nets themselves in
``-through``, sign-off's timer crashed (signal 11 while matching the
exceptions). With the port buffers' pins in their place, it timed the terms as
meant and slack passed, but its exceptions check counted no path for any of
the four and failed ("4 of 14 exceptions match no path in any mode"), while
our count found 21,969 and 91 endpoints. No form without ``-through`` tells
the term of a port against one clock from its check against the other, so
``shift`` keeps the pairs of clocks and its count stays where it was. Most of
the terms come from ``scan_en``, which reaches the flops of both clocks, so
only a change of the port budgets could remove them.

The handshake outputs (``axi_arvalid``, ``axi_rready``, ``desc_ready``,
``score_ready``, ``k_valid``, ``v_valid``, ``rescale_valid`` and
``apb_ready``) keep their maximum delay of one period from the reset pin. We
tried leaving them to the ordinary checks once the reset bounds ended at the
synchronizers. Slack passed that way, but sign-off's sdc check failed in the
early run of ``make ci``: an asynchronous input must keep a bound on every
path, and with none left on the outputs it judged the reset pins' input delay
of 0 against the port budgets (``no [[timing.port]] gives input_ns`` in
``func``, under 4 ns in ``shift``). So the two bounds stay. How they count the
clock is settled below.

Reset bounds
~~~~~~~~~~~~

A reset pin is asynchronous, and a bound from it counts the same way in both
speed grades:

* The pin's input delay of 0 counts from the clock's edge at its source, with
  no tree latency (``set_input_delay -clock clk 0``, and ``pclk`` for
  ``presetn``), because the pin has no fixed relation to any register's clock.
* Into the synchronizers the bound is one period of the faster clock from pin
  to pin, with the latency left out at both ends (``-ignore_clock_latency``).
* Into the handshake outputs the reset asserts against the peer's clock edge,
  and the peer's clock arrives through the chip's tree as ours does. The tree
  latency is therefore charged to neither end. The bound is one ``clk``
  period from the pin, less the port's output budget and the 30 ps setup
  uncertainty, which the output delay and the clock bring in. That is exactly
  a port budget. For ``axi_rready`` it leaves 0.937 - 0.420 - 0.030 =
  0.487 ns in ``kvb`` and 0.833 - 0.420 - 0.030 = 0.383 ns in ``kvb9600``. A
  reset that asserts a full cycle before the peer's edge is then seen there.
* Hold from a reset pin is false into the synchronizers and into the
  handshake outputs, because the pin asserts asynchronously to both.

The bound's slack in sign-off is what it asks of the chip: the reset may
reach the pin that much later than the clock's edge at its source and still
assert every handshake output before the peer's next edge.

.. list-table:: Latest arrival of a reset at its pin after the clock's source edge
   :header-rows: 1

   * - grade
     - ``rst_n``, into the ``clk`` handshake outputs
     - ``presetn``, into ``apb_ready``
     - run
   * - ``kvb``
     - 128.2 ps (``desc_ready`` at SS)
     - 5.78 ns
     - signoff-10
   * - ``kvb9600``
     - 146.7 ps (``axi_arvalid`` at SS)
     - 5.73 ns
     - kvb9600-signoff-3

The ``rst_n`` figures are the bound's slack at SS, timed on the parasitics of
the sign-off run. The ``presetn`` figures are the worst setup slack of
``apb_ready`` in sign-off, which also covers its paths from the registers
before it. In both grades the worst of them starts at the synchronizer's
second flop.

Until release 1.2 the reset pins' input delay counted from the mean clock
arrival at the registers (a reference register's tree latency), as the port
budgets do. Into the handshake outputs the timer then charged that latency at
launch and credited none at capture, since the bound's endpoint is a port,
which made it about 0.28 ns stricter than a port budget at SS. That was not
the reason of the bound. At 0.833 ns the path ``rst_n`` to ``rescale_valid``
missed by 251.4 ps after the first clock tree of ``kvb9600`` in that count
(runs/kvb9600-first-layout.rst). The latency alone took 0.28 of the 0.383 ns
that a port budget leaves, and the pins are fixed. In the count above it
has +50.8 ps there. On the layout of release 1.2 the change moves the path
``rst_n`` to ``axi_rready`` from +23.6 ps to +301.3 ps at SS, and leaves the
synthesis netlist and the final DEF of ``kvb`` as they were.

Floorplan
---------

The data enters on the west and leaves on the east, and the floorplan follows
it. The outline is a rectangle 1.25 times as tall as it is wide, with the long
edges west and east. Utilization is the area of standard cells and macros
over the core area, and it is 46% at the start.

.. list-table:: Outline estimate
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells after scan and repair, first estimate
     - 8,500
   * - 8 banks of 64 x 256 (33.25 x 46.8 um each)
     - 12,449
   * - state macro 64 x 64 (8.36 x 28.0 um)
     - 234
   * - page list 256 x 32 (8.36 x 42.0 um)
     - 351
   * - total
     - 21,534
   * - core at 46%
     - 46,813, so 193.5 um wide and 241.9 um tall

These figures are the estimate. The real outline is computed at exactly 46%
from the first synthesis and frozen with the RTL. The cell estimate includes
the hold buffers at the macro inputs (about 2,300 pins, with a 55 ps hold
requirement after derating).

.. list-table:: Regions, west to east
   :header-rows: 1

   * - region
     - width (um)
     - contents
   * - west strip
     - 19.76
     - AXI input registers, part of the fill engine and beat assembly,
       descriptor queue, page list macro with its pins facing east
   * - low bank column
     - 33.25
     - the four low banks, pins facing east
   * - column channel
     - 23.07
     - low capture registers, pair select, low write registers
   * - high bank column
     - 33.25
     - the four high banks, pins facing east
   * - east strip
     - 91.54
     - high capture registers, the K output pipeline beside the K banks, and
       beside the V banks the V and rescale output pipelines, the softmax
       pipeline, the state macro, the context rescale buffers and the score
       return input

The widths add up to the core width of 200.88 um. The floorplan asks for a
west strip of 19 um and a channel of 23 um, and then moves each column by up
to half a strap step (1.28 um) so that its pin edge lies midway between two
M5 straps. The west strip holds little logic, because the fill engine's
registers are pulled toward the write pins in the column channel, so it is
kept narrow and the width goes to the channel and the east strip.

K banks fill the north half of each column and V banks the south half. The
height of the bank stack decides whether the core is tall enough.

Every bank has its read pins at one end of its pin edge, its write pins in
the middle and its address and control pins at the other end. Five banks are
mirrored (MY), with the read pins at the south end. The lower K bank of each
column (pair 0) and the lower V bank of the high column (bank 7) are turned
by 180 degrees (R180) instead, so that their read pins face those of the bank
above across the halo, and the pair select takes both inputs from one place.
With both banks of a half mirrored, the 256 read bits of the lower bank run
north past its own write pins to the pair select, beside the column's write
data, and the global route was congested there. The lower V bank of the low
column (bank 6) stays mirrored, because turning it as well congested the
junction of the low V read fields.

A cell-free lane 3 um wide runs along the pin edge of each column over the
whole stack, starting four sites beyond the halo. It leaves routing room for
the buses that pass the pin fields (the write data, which reaches all four
banks of a column, and bank 6's read bus) and keeps the write registers and
their hold buffers just beyond it. Beside bank 6, from the end of its read
field to its top, the lane is 3 um wider, for its read bus.

Beside the read field of the upper low K bank (bank 2), placement density is
held to 40% over 8 um past the lane. The pair-select cells of the low K pair
are pulled north toward their captured registers, and without the cap they
were packed into that field's height (12.3 um), so that all 512 read nets of
the pair crossed into the cell area there. The state macro's top is level
with the top of the upper V banks, out of the way of the V read stream east
(run record Global-route overflow).

.. list-table:: Height of the core
   :header-rows: 1

   * - item
     - um
   * - four banks of 46.8 um
     - 187.2
   * - channel between the K and V halves, for the high write bus
     - 10
   * - halos
     - about 4
   * - bank stack
     - about 201
   * - north band (APB, register handshake, clock and reset entry, scan) and
       a thin south band
     - about 41
   * - core
     - 241.9

The east strip is the densest region. Its K half is 48% full after placement
and 60% in the routed layout, its V half 39% and 47%, against 36% and 52% in
the column channel and 9% and 13% in the west strip (run floorplan-balance,
counted over the rows of each region). The softmax pipeline, the state macro
and the rescale buffers sit there and not in a south band, which has no room
for them. Each bank's address and write registers hang on the same clock leaf
as the bank's clock pin, and their hold buffers sit at the register outputs
before the fan-out.

Pins sit on the edge beside the logic that uses them, and never on a reserved
track.

.. list-table:: Pins
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - west
     - ``axi_``, ``desc_``
     - 397
     - M4, M6
   * - east
     - ``k_``, ``v_``, ``rescale_``, ``score_``
     - 1,250
     - M4, M6
   * - north
     - ``apb_``, ``scan_``, ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - 118
     - M5, M7

The east edge has 5,040 M4 tracks at the 48 nm pitch, so its 1,250 pins fit
on M4 alone. The low half of each read stream crosses the high bank column on
its way east, 512 bits in all, on M6 over the macros (which block M1 to M4).
That takes about a quarter of the free M6 tracks there.

Power grid
----------

Standard cells take their supply from M1 and M2 rails. Narrow vertical M5
straps at a regular pitch join the rails, because the main horizontal straps
run parallel to the rails and could only reach the rows that lie under them.
The main straps run on M8 (horizontal) and M9 (vertical), and via stacks join
M5 to M8 where they cross, off the reserved M6 and M7 tracks. Each bank's M4
power pins are joined by M5 straps over the macro, with stacks sized for the
bank's current. Signals route no higher than M7.

.. list-table:: Supply straps
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - gap between VDD and VSS (um)
     - spacing the LEF asks (um)
   * - M1, M2
     - horizontal
     - 0.018
     - one rail per row edge
     -
     -
   * - M5
     - vertical
     - 0.12
     - 5.12, and 1.024 over the state and page-list macros
     - 2.44, and 0.392
     - 0.072
   * - M8
     - horizontal
     - 1.56
     - 5.12
     - 1.00
     - 1.00
   * - M9
     - vertical
     - 1.6
     - 10.24
     - 3.52
     - 1.00

Each VDD strap has a VSS strap half a pitch away, and the two run side by side
across the whole core. For M8 and M9 wires 1.0 um wide or wider that run in
parallel for 1.8 um or more, the technology LEF's spacing table asks 1.0 um.
At the M8 pitch of 5.12 um the strap centres are 2.56 um apart, so the widest
legal strap is 2.56 - 1.0 = 1.56 um. A 1.6 um strap leaves 0.96 um, which the
router marks on every pair. The layout script reads the table from the LEF
when it builds the grid and takes the widest strap up to 1.6 um that the table
allows at each layer's pitch, or stops with an error if none fits. M9 keeps
1.6 um. It could be wider at its pitch, but the kit's DRC deck limits M8 and
M9 to 2 um, and the IR budget is met without it.

The M5 to M8 stacks have one cut on each via level, and each crossing of an M5
and an M8 strap has two of them along the M5 strap, two reserved-track periods
(0.512 um) apart where the M8 strap allows and one period (0.256 um) apart
elsewhere. At 0.512 um the two stacks of a crossing mostly fall in different
global-routing cells (0.57 um tall). Reserved M6 tracks are 0.256 um apart, so
a stack midway between two of them has 0.224 um between the edges of two
minimum-width routes on those tracks. An M6 pad wider than 0.033 um needs
0.072 um on each side, so it may be at most 0.080 um tall. Two cuts at the
0.078 um cut pitch make a pad 0.132 um tall, 0.046 um from each route. One cut
needs a patch for M6's minimum area. The grid tool makes it 0.054 um tall,
which takes the wide-wire spacing and shuts the two free tracks beside the
stack's own; the script replaces it with a bar along the track, 0.072 by
0.032 um, as tall as the vias' own M6 pads, which shuts only the stack's own
track. The script runs the router's checker on the finished grid, with the
reserved tracks blocked as if routes lay on them, and stops on any marker.

.. list-table:: IR budget at SS, 0.63 V, 100 C
   :header-rows: 1

   * - item
     - value
   * - static IR drop limit, each rail
     - 2%, 12.6 mV
   * - 64 x 256 bank
     - 4 mW, 6.35 mA
   * - 64 x 64 state macro
     - 1.5 mW
   * - 256 x 32 page list
     - 1 mW
   * - all macros
     - 34.5 mW, 54.8 mA

The 2% is the block's own drop, from its M9 pins with an ideal supply held at
them. The chip's grid, from the bumps down to those pins, drops on top of it,
and the chip budgets that share itself (Rundu-KVB integration notes, section
Power).

Clock tree
----------

The clock enters at the middle of the north edge. Trunks run on M5 to M7, and
only the last level into flops, clock gates and macros uses lower layers. The
macro clock pins hang on the register tree rather than on a tree of their own.
Each macro has its own clock buffer, fed from two tree levels above the leaf
of its address and write registers, so that it is clocked ahead of them. The
macro inputs need 55 ps of hold after derating and have over 440 ps of setup
to spare, so the earlier clock saves most of their hold buffers. Skew is the
late clock arrival at one sink less the early arrival at another, with the
constraints' OCV derates and less the pessimism of their common clock path,
taken over every pair of sinks with the macros, and it must stay within
80 ps. The early macros take most of it. In ``kvb9600`` the tree stage puts
delay buffers ahead of a macro's own buffer when the latest register would
lead it by more than 80 ps, so that its early clock stays within the target.

Manufacturability rules
-----------------------

Three rules are built into the flow from the first placement. Their
parameters are read from the installed kit at build time, and a script of the
project checks each on the routed database and reports zero violations.

1. Clock trunks (every level except the last one into flops and gates) route
   on M5 to M7 only.
2. Every cell with five or more signal pins has one site of padding on each
   side.
3. Every fourth M6 and M7 track stays free for chip-level routes that cross the
   block.

Padding thins the placement exactly in the pin-dense crossbar, and the
reserved tracks close a quarter of M6 and M7 where the read data crosses. Both
are counted in the channel widths above.

Spare cells
-----------

The layout carries spare cells, so that a later fix can be made in metal
alone without moving a cell. They stand in clusters of 13 spares and two tie
cells, and every cluster holds the same kinds, so a fix anywhere finds each
of them close by.

.. list-table:: One cluster
   :header-rows: 1

   * - cell (``_ASAP7_75t_L``)
     - count
     - for
   * - ``SDFHx1``
     - 2
     - a fix that adds a state bit or a stage. It is the flow's scan flop,
       so a used one can join a chain.
   * - ``INVx1``
     - 2
     - the commonest fix, and the select inverter of a mux
   * - ``BUFx2``
     - 1
     - delay, or a split load
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``
     - 1 each
     - gating and enables of either polarity
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - one more term on an existing condition
   * - ``AO22x1``
     - 1
     - a mux, with an inverter on the select, since the kit has no MUX2
   * - ``XOR2x2``
     - 1
     - parity and compares. ``XOR2x1`` has its inputs on M2, where a routed
       wire above could short them, and ``XOR2xp5`` is on the dont_use list.
   * - ``TIELOx1``
     - 2
     - one holds the flops' inputs, the other the gates' inputs

Every spare is LVT, of the smallest drive that the dont_use list allows. All
inputs are tied low, the flops' clock, scan enable and scan input included,
and all outputs are open. A flop with its clock and scan enable low holds in
functional mode, so no TIEHI is needed. The spares are on no scan chain,
and they are FIXED and dont_touch.

Clusters are counted and placed from the routed layout by these rules:

1. One percent of the logic cells, in clusters of 13, is shared among the
   floorplan regions in proportion to their logic cells. Logic cells are the
   cells with signal pins, without the clock tree's buffers, inverters and
   gates.
2. While some logic cell lies more than 40 um (Manhattan, to the cluster's
   centre) from every cluster, its region gets one cluster more.
3. Within a region, the clusters' targets are the centres of gravity of
   their shares of its logic. Each cell goes to the free place nearest its
   target that covers only filler sites, stays out of the macro halos, the
   pin lanes and the density cap beside bank 2, keeps the padding rule
   towards every cell with signal pins, and, for a flop, keeps its M2 pins
   clear of the routed M2 wires. The two tie cells go to the middle of the
   cluster's flops and of its gates.

On the routed layout of release 1.1 this gave 42 clusters by the first rule
and 11 more by the second, so 53 clusters with 689 spares and 106 tie cells,
795 cells in all. The bank columns hold no logic and no cluster. The largest
distance from a logic cell to the centre of the nearest cluster is 39.73 um
and the mean 11.48 um. The set takes 98.1 um2, under 0.5% of the area that
fillers held, and leaks 0.96 uW in the kit's TT Liberty at 0.7 V (the mean
over states). Leakage at SS was not computed. All of these figures are from
run spare-cells. ``flow/spares.py`` writes the list
``flow/spares.csv``, which is committed, and ``make check-spares`` fails on
the final layout if a listed spare is missing, moved, no longer FIXED or
connected to anything but its cluster's tie cells (Design checks, section
The checks).

Functional ECO
--------------

Chip integration holds release 1.1, so the layout of release 1.2 is not
placed and routed afresh. It is a functional ECO of release 1.1's routed
database, which keeps that release's placement, clock tree, pins, pin order
and outline. ``make`` takes it through these stages:

1. ``make eco_start`` builds release 1.1 from its commit (7b7a42e) by that
   commit's own rules into ``build/release-1.1/``, and stops unless the MD5
   of its DEF starts with 24735f9e3f13, the checksum of the released DEF.
2. The registers whose next state changed are listed in
   ``flow/eco_registers.txt``, which the equivalence checker's sweep over
   the release's synthesis netlist and the new one is held to, and the
   output ports whose driving logic changed in ``flow/eco_outputs.txt``.
3. ``10_eco_spares`` adds the spare cells of ``flow/spares.csv``.
4. ``11_eco_patch`` builds the fan-in cones of the changed registers, of
   any new register and of the listed output ports from the new synthesis
   netlist, placed in free sites with every cell of the release locked, and
   sweeps the old cones' gates that drive nothing any more. An output's new
   cone takes the input of its port buffer. A new register becomes a scan flop on the
   clock leaf of the nearest bit of its own bus, and joins that bit's chain
   right after it.
5. ``12_eco_route`` routes the changed nets, times them, repairs the patch
   alone with every other cell and net dont_touch, and routes again.
6. The usual finish adds fill and writes the final views.

``make equiv-eco`` proves the patched netlist equal to the new RTL, with scan
held off. Sign-off's frozen check compares the placement, clock tree, pins,
pin order and outline with the release's DEF. Its exceptions, the swept
gates, the new flops and the spare flops, are in ``signoff/frozen.toml``,
which ``make frozen_section`` writes from the patch stage's list of changes.

The patch covers ``u_softmax.max_2[31:0]``, ``u_softmax.max_masked_2``
and ``u_regs.response_rdata`` bits 3, 8 and 9, whose next state changed,
the new flop ``u_regs.status[3]``, and the seven ``clk`` handshake outputs
and ``apb_ready``, which also take the synchronized resets. It adds 157
cells and removes 72, and the incremental global route has no congested
cell and the router no marker (runs eco-1.2 and eco-reset).
The stages from the floorplan to ``8_eco`` still take the new RTL's own
placement to a routed layout, and CI runs them through placement, but the
final views come from the ECO.

Timing targets
--------------

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - setup
     - met at SS, 0.63 V, 100 C, 1.067 GHz (1.2 GHz in ``kvb9600``), 30 ps
       uncertainty
   * - hold
     - met at SS and at FF, 8 ps uncertainty
   * - on-chip variation
     - 5% derate
   * - clock skew
     - 80 ps between any two sinks, late against early arrival with the 5%
       derate, less the common path's pessimism
   * - SLVT cells
     - at most 35% of cells (LVT unrestricted)
   * - static IR drop
     - 2% a rail at SS, with each bank at 4 mW, the state macro at 1.5 mW
       and the page list at 1 mW (4.5, 1.69 and 1.13 mW in ``kvb9600``)
   * - page time
     - at most 140 cycles on the sustained workload of four tiles a page
       (``bench_page_cycles``)
   * - read latency
     - constant, at most 6 cycles from the grant (5 planned)
   * - fill to readable
     - at most 5 cycles

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - edge
     - ports
     - input (ps)
     - output (ps)
     - load (fF)
   * - west
     - ``axi_``
     - 375
     - 420
     - 8
   * - west
     - ``desc_``
     - 470
     - 420
     - 8
   * - east
     - ``k_``, ``v_``, ``rescale_``, ``score_``
     - 375
     - 330
     - 4
   * - north
     - ``apb_``
     - 4,000 of ``pclk``
     - 4,000 of ``pclk``
     - 8

Outside drivers are BUFx2_ASAP7_75t_L. Port budgets count from the mean clock
arrival at the registers, so the tree's insertion delay is not charged to
them. Every output comes straight from a register placed at its edge and every
input goes straight into one. The exceptions are the handshake outputs, which
also pass the AND with the raw and the synchronized reset, and a ready or valid input that
feeds a little logic before its register.

Speed grades
------------

LPDDR5X also runs at 9,600 MT/s. The core clock is the channel's rate over
eight, so a buffer on such a channel runs ``clk`` at 1.2 GHz (0.833 ns). The
block is offered in two grades from one RTL and one repository, both of the
top module ``kvb``:

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk``
     - layout
     - design file and sign-off configuration
   * - ``kvb``
     - 0.937 ns (8,533 MT/s over 8)
     - release 1.2, the functional ECO of release 1.1
     - ``design.json``, ``signoff/kvb.toml``
   * - ``kvb9600``
     - 0.833 ns (9,600 MT/s over 8)
     - its own, from the same floorplan with three density caps added
     - ``designs/kvb9600.json``, ``signoff/kvb9600.toml``

Everything seen at the ports is the same in both grades: the function, the
register map, the ports and their committed pin order, the outline (die
205.200 x 256.500 um), the ten macros and the bank map, ``CONTEXTS`` = 8, the
modes, ``pclk`` at 100 MHz, ``shift`` at 100 MHz, every port budget in
picoseconds, the uncertainties and derates, the three manufacturability
rules, and every target of the previous section with the period of the grade.
The read latency is exactly five cycles in both, so one testbench judges
both, unchanged. The port budgets stay in picoseconds, so each port path has
104 ps less inside the block at 0.833 ns. The crossing bounds and the reset
bound into the handshake outputs are one ``clk`` period, so they tighten with
it. The macros' power for IR scales with the clock: 4.5 mW for each 64 x 256,
1.69 mW for the 64 x 64 and 1.13 mW for the 256 x 32.

A build picks its grade with ``make GRADE=kvb9600`` (``kvb`` by default) and
works in ``build/GRADE``. The constraints read the grade from ``KVB_GRADE``,
which make and the sign-off configuration set, and take the period from it.
The RTL has no grade of its own: the released RTL met 0.833 ns with the
layout levers alone, so neither the read path nor the softmax pipeline
changed (``LATENCY`` stays 14). Had it needed a stage, it could only have
gone into the softmax, at most two between the state read and its write-back
(``LATENCY`` at most 16), because a row's next return can come 16 cycles
after the last. No stage may go between the grant and the banks, because
reads and writes share the bank registers and the grant holds back a write
only against a read granted in the same cycle.

The levers for the 104 ps, in the order they were tried:

#. Threshold voltage. Synthesis and repair may use SLVT cells wherever a path
   needs them. Both grades are synthesized from the same libraries, and the
   SLVT share of the final layout is measured by the own check.
#. Layout. Placement and repair are timed at 0.833 ns on the floorplan of
   ``kvb``. The first layout met setup after the clock tree, and its global
   route had two congested routing cells in the west column channel. Three
   density caps spread the pair-select cells across the seams of the facing
   read fields (west K and east V) and the cells past the widened lane of the
   west lower V bank (Floorplan, and runs/kvb9600-closure.rst).
#. RTL, only where a placed path shows logic depth that the first two cannot
   close. It was not needed.

The layout of ``kvb`` stays that of release 1.2. An edit for ``kvb9600`` in a
shared RTL file, constraint or script can change the synthesis of a cone
that the functional ECO patches, and an equivalence proof would not notice.
So the build of ``kvb`` compares its final DEF with release 1.2's checksum,
7adbd010fa1c, and stops on a difference (``make check_final_def``). A change
that moves it must commit the new checksum with its reason.

Verification
------------

The reference model comes first, in ``model/``. Its self-tests compare the
integer FP32 operations bit for bit with correctly rounded float arithmetic,
``p(d)`` with 2^d (relative error below 4e-5, monotonic over [-126, 0]), the
table with a 60-digit computation, and the update with float arithmetic within
tolerance and exactly on every special case. The block model's tests cover the
descriptor fields, burst addresses, byte order, tags, context order, error
marks, wrong tags, masked rows, returns outside the contract with
``STATUS.SCORE_VALUE``, the committed score-value case and the page-time
formula. They run with
``python3 -m unittest model.test_kvb_softmax model.test_kvb_model``.

The self-checking testbench is written from the interface by another author
than the RTL. It has its own SystemVerilog reference of the update, which it
checks against ``tests/cases/softmax_vectors.hex``.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - checks
   * - ``test=workload``
     - Sustained workload of four tiles a page at ``S`` = 24. Every beat, tag
       and rescale row is checked against the reference. It prints
       ``FIGURE page_cycles`` (at most 140) and gives the activity for power.
   * - long-latency workload
     - The same at ``S`` = 64, where the page time must follow
       ``4H / CONTEXTS``.
   * - back-pressure
     - Credits withheld and ``axi_arready`` held low, on every port in turn.
   * - mixed tiles
     - Tile counts of 1 to 4, changing from page to page.
   * - resets
     - Each reset alone in mid-traffic with reads outstanding, asserting that
       no valid or ready is high while its reset is low. An access in the
       first cycle after each reset ends, APB accesses during a core reset
       and a stray R beat after it.
   * - AXI errors
     - SLVERR and DECERR on a K burst and on a V burst, and a wrong
       ``axi_rlast``.
   * - wrong tag
     - Returns with a wrong context, tile or row, and a return with no pass
       waiting.
   * - masked rows
     - ``t`` at minus infinity on a first page and on a later page.
   * - score values (``test=score_value``)
     - The returns of ``tests/cases/score_values.hex``: ``t`` NaN, ``t``
       plus infinity and ``s`` NaN, each on a first and on a later page,
       with rows hit twice and ordinary returns before and after. Every
       rescale row is checked against the file, and ``STATUS.SCORE_VALUE``
       is read set, cleared by itself and read clear beside the other sticky
       bits. ``CONFIG.VERSION`` reads 2.
   * - second review (``test=review``)
     - The cases of the second plan review: a row fully masked on a head's
       first page after a head that left state in it; a core reset shorter
       than a ``pclk`` period during an APB access; ``CTRL.ENABLE`` cleared
       and set again during traffic with the engines stalled; V beats of a
       pass still unconsumed when its context comes round again; an AXI
       error on a late R beat of a K half while its first pass streams.
   * - APB registers
     - Every register with its reset value, W1C bits, unlisted addresses,
       and credits reprogrammed before the enable.

Every run also asserts that the 16 rescale rows of a pass precede its first V
beat. The project's own scripts add a scan shift simulation through every
chain and a four-state simulation in which no control output is unknown after
reset. The sign-off command checks the rest (the testbench on RTL and
netlists, coverage and mutants, equivalence, clock-domain crossings, timing in
both modes at both corners, the layout and IR). The design review table
(``doc/design_review.rst``) says which finding each run covers and which of
the runs exist yet.

Protocol models
---------------

Two small Murphi models check the ring's messages (fill, land, read, return,
release) and the softmax update pipeline cycle by cycle. Their findings, the
choices their writer had to make and what the models leave out are in
``doc/models.rst``. Each counterexample becomes a testbench case.
