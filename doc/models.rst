Protocol models
===============

Two parts of the block are right or wrong by their ordering more than by
their data: the page ring with its passes and score returns, and the
pipeline that updates the softmax state. Each has a small Murphi model,
written at the smallest size at which requests collide, and checked with the
explicit-state checker rumur. The ring model sends messages between the block
and its neighbours, and any message that arrives in a state that does not
expect it stops the run. The pipeline model is cycle by cycle, with the state
macro and every pipeline register, and with no stall or bypass, because the
specification has none.

Running the models
------------------

``make model`` runs both models, their wider and deeper variants and their
seeded faults. It runs outside CI. It needs rumur (Debian package ``rumur``)
and a C compiler, installs neither, and stops with a message when either is
missing. Each run translates the model to C, compiles it with
``cc -std=c11 -O2 -mcx16`` and runs the checker under a limit of 300 seconds.
A variant is made by editing the model's constants, and the run fails if an
edit did not take. A run that must find no error uses four threads. A run
that must fail uses one thread, so that its trace is the same every time.
Everything goes to ``build/murphi``.

A run passes when it finds no error, or when it stops on exactly the error it
was written to find. Anything else fails: another error, a run that finds
nothing when it should have, a checker that does not build, or a run cut at
the time limit. ``make model-cases`` runs ``make model`` and then copies the
traces of the two counterexamples below to ``tests/cases/models``.

Page ring
---------

The ring model (``model/murphi/ring.m``) holds the block's ring, fill
pointer, contexts, K and V streams, credit counters and rescale rows, and
around it four neighbours that follow their own rules: software (which sets
the enable bit), the AXI slave, the score engine and the value engine. The
neighbours check what they receive, so the K and V streams are checked at the
engines and not inside the block.

.. list-table:: Messages of the ring model
   :header-rows: 1
   :widths: 14 22 64

   * - message
     - from, to
     - accepted when
   * - reserve
     - descriptor queue, ring
     - the block is enabled and the ring has a free slot. The tail slot is
       taken, its tile count (1 or 2) latched, and the K and V bursts issued.
   * - land
     - AXI slave, ring
     - a burst is outstanding. The beat is written to the oldest page that is
       owed beats, K half before V half, in beat order.
   * - K read
     - ring, score engine
     - the pass's next beat has landed and the K stream holds a credit. The
       first beat of a pass takes the next context in rotation.
   * - return
     - score engine, contexts
     - it is the next row of the oldest context whose K pass has ended and
       that has not had all its returns. Its tag must name that context and
       tile.
   * - rescale row
     - contexts, value engine
     - a row has been computed and not sent, and a rescale credit is held.
   * - V read
     - ring, value engine
     - the oldest context has had every return and sent every rescale row,
       its next V beat has landed and the V stream holds a credit. After the
       last V beat the context waits (``V_HELD``) until the value engine has
       returned the credit of every V beat of the pass, and is then free.
   * - release
     - ring
     - every tile of the head page (its own tile count) has both done bits.
   * - credit
     - engines, block
     - a beat or a rescale row is outstanding on that port.
   * - core reset
     - any state
     - always. The ring, fill pointer, contexts, credits and both engines
       return to empty, outstanding AXI reads are forgotten and the block is
       disabled. Beats that the slave still had in flight may arrive later
       and must be dropped as strays.

A beat of an outstanding burst that the block drops, a return with no K pass
waiting for it, a return whose K pass is still being read and a return with
another tag all stop the run.

.. list-table:: Checks of the ring model
   :header-rows: 1
   :widths: 14 86

   * - kind
     - check
   * - ownership
     - A slot is never refilled, and its page never retired, while a context
       names it. Every held context names an occupied slot. No pass is held by
       two contexts. The next context in rotation is free whenever any
       context is.
   * - data
     - A K or V read is granted only on a beat that the slave delivered to
       that slot since it was reserved. Every beat lands in the slot and place
       that the slave sent it for. No beat from before a core reset lands.
   * - order
     - K passes run in page and then tile order, once each per page, and the
       first after a reset is the head page's tile 0. Beats of a pass come in
       order with no other pass between them. Returns come in K pass order,
       rows in order. Every rescale row of a pass is sent before its first V
       beat. V passes run in the order of the returns.
   * - deadlock
     - No state is without an enabled rule. From every state, with resets
       stopped, the ring can drain to empty with no context held.

The rule that a V pass reads the page its K pass read follows from these.
A context's slot is written once, when its K pass starts, and its page can't
be retired or refilled while the context holds it.

A core reset empties the ring from any state, so a plain check that the ring
can always drain would pass even on a design that deadlocks. The model keeps
a flag that allows resets, and the checker may clear it at any point. The
drain property is required of the states where it is clear, and every state
with resets still allowed has a twin, reached the same way, in which they are
stopped.

.. list-table:: Sizes of the ring model
   :header-rows: 1

   * - parameter
     - ``ring``
     - ``ring_wide``
     - block
   * - slots
     - 2
     - 3
     - 4
   * - contexts
     - 2
     - 3
     - ``CONTEXTS`` (4 planned)
   * - tiles a page
     - 1 or 2
     - 1 or 2
     - 1 to 4
   * - stream beats a half
     - 3
     - 2
     - 32
   * - returns a pass
     - 2
     - 1
     - 16
   * - K, V and rescale credits
     - 1 each
     - 1 each
     - 16 each (reset value)

The ring model leaves out:

* The grant's cycle timing: bank pairs, the one-beat write buffer and the
  five-cycle read latency. A read is taken to happen at its grant. That is
  safe for the refill, because the macro is read one cycle after the grant,
  while a new page's first write into the slot needs a release, a
  reservation, an AR and two R beats after the last V grant.
* AXI error responses and the error marks, the descriptor queue (a
  descriptor is always on offer), the first-page and last-page flags, APB and
  the register handshake, and clearing the enable bit.
* A return with a wrong tag. The block applies it to the row it expects and
  sets ``STATUS.RETURN_TAG``, but the model's score engine is correct, so any
  mismatch is a fault of the block.
* Credit counts above one, and the page time.
* Returns that come while their K pass is still being read. The interface
  allows them from the pass's first K beat, and the testbench's mixed-tiles
  run sends them.

Softmax pipeline
----------------

The pipeline model (``model/murphi/softmax_pipe.m``) fires one rule for each
rising edge of the clock. In each cycle the score engine either sends
nothing or sends the next return, and the pipeline moves every stage on by
one, because nothing in it stalls. The state macro has one read and one write
port. A read and a write of one row in the same cycle return the old word, as
in the macro's behavioural model, and nothing bypasses it.

.. list-table:: Pipeline registers of the model
   :header-rows: 1

   * - stage
     - holds
     - at the clock edge
   * - 1
     - row, ``t``, first-page flag
     - the row's address is read from the state macro
   * - 2
     - the same, and ``m`` as read
     -
   * - 3
     - row and ``m'``
     - ``m'`` is computed on entry from stage 2
   * - 4 to ``STAGES``
     - row and ``m'``
     - the last stage writes ``m'`` back to the macro

``STAGES`` counts the cycles from the one that presents the read address to
the one that presents the write, both included. The next read of a row must
therefore come at least ``STAGES`` cycles after its previous read. The
returns of one row are at least ``ROWS`` returns apart (a page with a single
tile), and returns arrive at most one a cycle, so the pipeline is safe when
``STAGES`` is at most ``ROWS``. In the RTL the read is in stage 1 and the
write in stage 14, so ``STAGES`` is 14 against 16 rows, a margin of two
cycles.

The score engine sends the rows of each tile in order and the tiles of each
page in order, with any gaps, and a new page may start in the cycle after
the last return of the one before. Each page has one or two tiles and may be
the first page of a new head. The first page after power-up is a first page,
and a head's first page carries its largest tile count. The running maximum
``m`` takes four values: unknown (the macro's content at power-up), minus
infinity, low and high, and ``t`` takes the last three.

The model checks, at every read, that no later stage holds the same row (the
same condition as the assertion in the RTL) and that the word read equals the
row's value after every earlier return applied in order. Every row with no
update in flight must hold that value. No ``m - t`` is taken with an infinite
operand, and no row is used, except by a first page, before its head's first
page has written it.

.. list-table:: Sizes of the pipeline model
   :header-rows: 1

   * - parameter
     - model
     - block
   * - tiles
     - 2
     - 4
   * - rows a tile (``ROWS``)
     - 3
     - 16
   * - read to write-back (``STAGES``)
     - 3, and 4 in the deep runs
     - 14
   * - values of ``m``
     - 4
     - FP32

The pipeline model leaves out the running sum ``l`` and the factors ``a`` and
``b``, whose arithmetic is the reference model's, and the exact rule
selection beyond the order of the special cases. It also leaves out the core
reset (the macro keeps its contents and a head after a reset starts with a
first page), the score input register (a fixed delay, which does not change
the spacing), the rescale port and its credits (in the ring model) and the
return tag check.

Results
-------

The figures below are from one ``make model-cases`` run with rumur
2025.02.02 on the project machine, with other jobs running. Times are wall
clock and vary with the load. The states are those the checker explored
before it finished or stopped.

.. list-table:: make model
   :header-rows: 1

   * - run
     - model and settings
     - expected
     - result
     - states
     - time (s)
   * - ``ring``
     - ring as specified
     - no error
     - pass
     - 150,604
     - 4
   * - ``ring_wide``
     - ring, 3 slots, 3 contexts, 2 beats, 1 return a pass
     - no error
     - pass
     - 922,916
     - 29
   * - ``softmax``
     - pipeline, ``STAGES`` = ``ROWS`` = 3
     - no error
     - pass
     - 1,316,536
     - 13
   * - ``softmax_deep``
     - pipeline, ``STAGES`` = 4
     - row read while its previous update is still in the pipeline
     - pass
     - 835
     - 0
   * - ``softmax_deep_value``
     - pipeline, ``STAGES`` = 4, row check off
     - state read returned a stale value
     - pass
     - 835
     - 0
   * - ``softmax_head_tiles``
     - pipeline, a later page may carry more tiles than its head's first
     - row used before the first page of its head
     - pass
     - 11,370
     - 0

The seeded faults below each break one rule of the design, to show that the
check meant for it stops the run. All nine ring faults and both pipeline
faults stopped on the expected check in the same run. The ring figures are
from the run after the context hold rule changed (the ring, its wide setting
and the ring faults, with ``make model``); the pipeline figures are from the
first run, since that model did not change. Each also names the
testbench case that would catch the same mistake in the RTL.

.. list-table:: Seeded faults
   :header-rows: 1
   :widths: 14 30 26 9 21

   * - run
     - fault
     - stopped on
     - states
     - testbench case
   * - ``ring_fault1``
     - the K scheduler takes any occupied slot for a new page
     - K pass repeated on a page
     - 17,873
     - full ring with a long score latency, so that the K pointer reaches
       the head page while its V passes wait
   * - ``ring_fault2``
     - K reads granted before their beat has landed
     - read of a beat that has not landed
     - 9
     - sustained workload with a slow AXI slave
   * - ``ring_fault3``
     - the head page retires once its K passes are done
     - page retired while a pass holds it
     - 310
     - V credits held back while descriptors wait
   * - ``ring_fault4``
     - a V pass starts before its rescale rows are sent
     - V pass began before its rescale rows
     - 600
     - the assertion that every rescale row of a pass precedes its first V
       beat, with rescale credits held back
   * - ``ring_fault5``
     - the V stream starts the newest finished pass
     - V pass out of return order
     - 10,353
     - V credits held back while two passes finish their returns
   * - ``ring_fault6``
     - a page retires only when two passes are done, whatever its tile count
     - liveness property "the ring drains" violated (resets stopped, deadlock
       detection off)
     - 73,228
     - mixed tile counts from page to page
   * - ``ring_fault7``
     - the AXI slave still sends old beats after the first new AR
     - a beat from before the core reset landed in a slot
     - 75
     - core reset with reads outstanding, then a stray R beat
   * - ``ring_fault8``
     - a return goes to the newest context whose K pass has ended
     - return tag differs from the pass the block expects
     - 1,497
     - two K passes ended before the first return
   * - ``ring_fault9``
     - a context is freed at its last V grant, before the value engine has
       used the beats
     - K pass on a context whose V beats wait in the value engine
     - 14,722
     - ``test=review`` case 4, a value engine that holds 16 V beats
   * - ``softmax_fault1``
     - ``m - t`` taken before the minus-infinity rules
     - m - t taken with an infinite operand
     - 2,843
     - masked rows on a first and a later page
   * - ``softmax_fault2``
     - the write-back goes to the row of the update one stage behind
     - invariant "rows at rest hold their last update" failed
     - 143
     - sustained workload compared row by row with the reference model

Not every check has been seen to fail. These have no seeded fault of their
own:

* The invariant that the next context in rotation is free whenever any is.
  Every fault that frees contexts out of order also breaks the order of the
  V passes, which stops the run first.
* The invariants that every held context names an occupied slot and that an
  empty ring has its head at its tail.
* The checks made at a reservation and at each landed beat.
* The checks of the K and V beats at the engines, and of a K pass for a tile
  that the page does not have or one held by two contexts.
* The K order checks other than the repeat (a skipped page, a tile left
  behind, tiles out of order, a first pass after a reset that is not at the
  head).
* The return checks other than the tag (no K pass waiting, a K pass not yet
  ended, returns out of K pass order).

The checker's own no-deadlock check stopped fault 6 while the model was being
written. ``make model`` runs that fault with it off, so that the drain
property is the check that stops it.

What had to be decided
----------------------

Writing the models meant settling the points below. Each is the model's
choice, and the specification and the RTL must agree with it or say why not.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - question
     - decision
   * - When a K pass takes its context
     - At its first grant, as the interface has it ("from its first beat").
       A pass that waits for its page's first beat holds no context.
   * - Which context a K pass takes
     - The next in rotation, as in the specification. The model checks the
       argument behind it: contexts come free in K pass order, so the next
       one is free whenever any is.
   * - How the K stream knows that a slot holds a page still to be read
     - The slot's K done bit for that tile is clear. Occupancy is not enough,
       because with the ring full the K pointer comes round to the head page,
       which is still occupied while its V passes wait (fault 1). The RTL's
       condition is the same.
   * - Which context a return belongs to
     - The oldest context that has started its K pass and has not had all
       its returns, as in the interface. The model's score engine answers a
       pass only after its last K beat, so a return that finds its pass still
       being read shows a fault of the block and stops the run.
   * - When a V pass may start
     - Only for the oldest context, and only once it has had every return and
       sent every rescale row. The V stream never skips it for a younger pass,
       and the drain check shows that this can't deadlock.
   * - When the head page retires
     - When each of its own tiles (the count latched from its descriptor) has
       both done bits. A younger page that finishes first waits for the head.
   * - How long the block can tell a stray R beat from a new one
     - Only while no burst is outstanding. The model lets the slave send old
       beats after a reset until the block's first new AR, and fault 7 shows
       that a later one lands in the new page. The interface's rule that a
       beat which still comes after a reset is dropped therefore holds only up
       to that AR, and beyond it rests on the AXI rule that the slave is reset
       with the block.
   * - How to look for a deadlock when a reset is always possible
     - With the flag that the checker clears to stop resets, described under
       Page ring.
   * - How deep the update pipeline may be
     - ``STAGES`` counted from the read to the write-back, both included, is
       at most ``ROWS``. With one more stage the checker finds a stale read.
   * - Which tiles a head's first page must carry
     - Every tile that a later page of the head uses, as the specification
       states under Online softmax. The model enforces it on the score engine,
       and ``softmax_head_tiles`` shows the failure without it.

Counterexamples
---------------

The ring model found no counterexample against the design as specified. The
pipeline model found two, and their traces are kept in
``tests/cases/models``. A trace lists one rule firing a line, each a clock
cycle.

**Stale read in a deep pipeline** (``softmax_deep``). With ``STAGES`` = 4
and three rows a tile, the score engine sends a first page of one tile (rows
0, 1 and 2 in three cycles) and then, in the next cycle, row 0 of the next
page, also of one tile. One cycle later row 0 is read in stage 1 while its
first update is being written from stage 4. The macro returns the old word,
and ``softmax_deep_value`` shows the same trace stopping on the stale value.
The testbench case is the minimum spacing at full size: pages of one tile
whose returns follow back to back across pages, so that every row comes back
exactly 16 cycles after its previous return. It must run with the RTL's row
assertion enabled and compare every state row with the reference model, and
it is where the margin of two cycles between the 14 stages and the 16 rows is
used.

**Tile missing from a head's first page** (``softmax_head_tiles``). The first
version of the score engine in the model let any page carry any tile count.
The checker then sent a first page of one tile and a second page of two, and
tile 1's rows were updated from whatever an earlier head had left in them.
The model now keeps the specification's rule that a head's first page
carries all its tiles. Two testbench items follow. The descriptor generator
of the mixed-tiles run must keep the rule within each head. One directed case
breaks it on purpose after an earlier head has left known values in tile 1's
rows, and checks that the block goes on from those values exactly as the
reference model does.
