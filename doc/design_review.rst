Rundu-KVB design review
=======================

The plan was reviewed before any design work by reviewers who had no part in
it and read only the requirements and the plan. They worked concrete cases
through it (ordinary traffic, resets and errors, and the budgets of area,
timing, power and the floorplan) and reported the faults they could show. The
plan, now the specification, was fixed for every finding below, and no
requirement was eased.

The last column names the test or run that covers each finding. The
testbench runs named here passed in the simulator at commit 1f6032f and in
the sign-off bench check of run signoff-3. The model self-tests ran with
``python3 -m unittest model.test_kvb_softmax model.test_kvb_model`` (25 tests,
all passing).

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A context is held from its first K grant to its last V grant, which is
       97 + ``S`` cycles (100 + ``S`` in the RTL) and not the 64 + ``S``
       first assumed. With four
       contexts and ``S`` = 64 a page takes 161 cycles, over the 140 target.
     - serious
     - Rescale rows leave as soon as they are computed. The specification
       derives ``H`` = 97 + ``S``, the interface bounds ``S`` at 28 cycles
       and the testbench models 24.
     - ``test=workload``: 128 cycles a page at ``S`` = 24.
       ``test=slow_score``: ``S`` = 203, where ``4H / CONTEXTS`` sets the
       pace, gives 150.7 cycles against 150.0 from the formula (passes).
   * - R2
     - Choosing ``CONTEXTS`` by cell count alone could pick 3 (161 cycles a
       page at ``S`` = 24) or 2 (242). Raising it only to reach a size would
       add logic for its own sake.
     - serious
     - ``CONTEXTS`` is the value nearest 50,000 cells among those that meet
       140 cycles a page at ``S`` = 24, and never lower.
     - runs/synth-contexts.rst: 30,457 to 44,586 cells for 2 to 8 contexts,
       8 chosen, 128 cycles a page measured by ``test=workload``.
   * - R3
     - The score return had to echo a page sequence number that the K stream
       never carried, so the engine had to count passes itself, and a
       miscount would send an update to the wrong context unseen.
     - moderate
     - The K tag carries the context. The return echoes context and tile
       with the row, and a mismatch sets ``STATUS.RETURN_TAG``.
     - ``test=errors`` sends returns with a wrong context, tile and row
       (passes). The model self-test applies a wrong tag to the expected row.
   * - R4
     - Rescale rows went out with the first 16 V beats, so row 15's factors
       arrived with token 7, after the V rows they scale.
     - moderate
     - All 16 rescale rows of a pass leave on their own ``rescale_`` port,
       with their own credits, before the pass's first V beat.
     - Testbench check on every pass in every run (passes).
   * - R5
     - On a head's first page ``m`` is minus infinity, and a fully masked row
       also has ``t`` at minus infinity, so ``m - t`` is NaN and the row stays
       NaN for the rest of the head.
     - minor
     - The first page writes ``m' = t``, ``l' = s``, ``a`` = 0, ``b`` = 1. A
       row with ``t`` at minus infinity keeps its state with ``a`` = 1,
       ``b`` = 0. ``2^d`` is 0 below -126.
     - Model self-test and the 443 vectors in
       ``tests/cases/softmax_vectors.hex``. ``test=softmax`` with masked rows
       on a first and on a later page (passes).
   * - R6
     - After ``rst_n`` falls, the reset synchronizer leaves ``axi_arvalid``
       and ``desc_ready`` high for two or three edges, against AXI's rule for
       ARESETn. After ``presetn`` rises, an APB setup phase in the first cycle
       is missed by a slave still in reset.
     - serious
     - Every handshake output is ANDed with its domain's raw reset pin, a
       bounded path with a written reason. The APB slave decodes
       ``apb_sel`` and ``apb_enable`` as levels.
     - Reset runs, each domain alone in mid-traffic, asserting that no valid
       or ready is high while its reset is low, with an access in the first
       cycle after each reset ends: ``test=core_reset`` and
       ``test=apb_reset``, and the handshake check in every run (passes).
   * - R7
     - With every register in ``clk``, an APB read waits for ever while
       ``rst_n`` is low. A core reset restores the default credit count under
       a programmed engine buffer, and a credit write in mid-traffic gives the
       engine too many credits.
     - serious
     - ``rst_n`` is synchronized into ``pclk`` and core-register accesses end
       with ``apb_slverr`` while it is low. The core leaves reset disabled,
       and the credit counters load only while disabled.
     - Reset run with APB reads and writes during a core reset, and APB
       registers run with credits reprogrammed before the enable:
       ``test=core_reset`` and ``test=registers`` (passes).
   * - R8
     - Reads outstanding across a core reset return after it and would be
       taken as data of the next pages, shifting every later page without an
       error.
     - serious
     - ``rst_n`` is the ARESETn of the AXI interface, so the slave is reset
       with the block, as AXI requires. An R beat with no read outstanding is
       dropped and sets ``STATUS.AXI_STRAY``.
     - ``test=core_reset`` with reads outstanding and a stray R beat after
       the reset (passes).
   * - R9
     - IR drop was budgeted at the typical corner. The requirement puts it at
       SS, 0.63 V, 100 C, where 2% is 12.6 mV and the same power draws 11%
       more current.
     - serious
     - The limits set the IR corner to SS, and the grid and via stacks are
       sized for it.
     - Sign-off ir check at SS with the workload's activity: 1.23% on VDD
       and 1.17% on VSS in run signoff-2 (passes). The placement stage's
       estimate was 1.17% (runs/place-contexts8.rst).
   * - R10
     - An AXI error on a K burst was visible only in a polled status
       register, while the engines consumed the bad page.
     - moderate
     - The slot half is marked, every beat read from it carries ``k_error``
       or ``v_error``, and ``STATUS.AXI_RESP`` is set.
     - ``test=errors`` with SLVERR on a K burst and on a V burst (passes).
       The model self-test marks one half only.
   * - R11
     - Tiles per page held in a register can change under running traffic.
       From 4 to 2 the ring retires a page under running reads, and from 2 to
       4 it starts passes that nobody answers and deadlocks.
     - moderate
     - The tile count (1 to 4) is a descriptor field, latched for the page's
       slot.
     - ``test=tiles`` mixes 1 to 4 tiles a page (passes). The model
       self-test runs tile counts 4, 2 and 1.
   * - R12
     - Flops with a synchronous reset behind a clock gate whose enable is
       still unknown after power-up get an unknown clock, so the reset never
       lands and ``v_valid`` stays unknown.
     - moderate
     - The synchronized reset is ORed into the enable of every gate that
       clocks a flop with a reset.
     - Four-state reset simulation in which no control output is unknown
       after reset: ``make check-reset-rtl`` passes on the RTL. The hazard
       shows only in a netlist: ``make check-reset-netlist`` passes on the
       final netlist of run signoff-2 (958 samples, none unknown).
   * - R13
     - A core reset of a few cycles during an APB access drops the
       acknowledge while the request is still high, and the core then repeats
       the access, or a read word is torn.
     - moderate
     - After reset the core ignores the request until it has seen it low.
       The ``pclk`` side ends the access with ``apb_slverr`` on the
       synchronized core reset.
     - Reset run with a core reset pulse during an APB write and during an
       APB read: ``test=core_reset`` (passes).
   * - R14
     - Four banks (187.2 um), the 10 um channel and a 45 um south band
       (242.2 um in all) overflow the 241.9 um core at 46% before the north
       band and halos are counted. The south band would also have held the
       densest logic.
     - serious
     - The softmax pipeline, state macro and rescale buffers move to the east
       strip. The bank stack is about 201 um, and the core height is computed
       from the first synthesis.
     - Floorplan script with the height sum, and the CI floorplan check
       (macros inside the core, utilization 46%): 201.2 um stack in a
       250.8 um core at 46.04% (runs/place-contexts8.rst, passes in CI).
   * - R15
     - M8 straps run parallel to the M1 and M2 rails, so via stacks reach only
       the rails lying under a strap. With M8 at 10.8 um, 38 rows in 40 have
       no supply.
     - serious
     - Narrow vertical M5 straps join the rails and stack up to M8, off the
       reserved tracks.
     - CI's unconnected-supply check in the placement stage (passes, and
       fails on a bank with its supply vias removed). Sign-off grid and ir
       checks in run signoff-2 (pass, 1.23% on VDD).
   * - R16
     - West outputs were judged as if the clock tree's insertion delay were
       charged to the 420 ps budget.
     - moderate
     - Not upheld as stated, because port budgets count from the mean clock
       arrival. The specification adds that every output comes straight
       from a register at its edge and every input goes straight into one.
     - Sign-off sdc check in the early run on the placed design (passes).
       Slack on every path, ports included, in run signoff-2: +19.5 ps at
       SS, and port skew 17.7 ps against 46.9 ps (passes).
   * - R17
     - Hold at the macro inputs (55 ps after derating, against 36 to 45 ps
       clock-to-output at FF) needs roughly 1,500 to 7,000 delay cells in the
       pin channels, which no budget held.
     - moderate
     - The delay cells are counted in the cell estimate and the channel
       density. Each bank's registers share its clock leaf, and the delay
       cells sit at the register outputs before the fan-out.
     - Hold passes at both corners in run signoff-2 (+9.8 ps worst). The
       layout of run signoff-3 holds 31,525 hold buffers, far above the
       estimate. A script over its netlist found that the last buffer of a
       chain feeds a scan input in 13,373 cases, a flop's data input in
       1,261 and another pin, the macro inputs among them, in 757, so the
       scan links take most of them. Utilization after them is 46.95% (own
       check).
   * - R18
     - The rounded core of 195 by 245 um is 45.1% utilized, not 46%.
     - minor
     - The outline is computed at exactly 46%.
     - Floorplan check in CI: 46.035% at the floorplan (passes).

Second review
-------------

A second reading of the plan against the requirements worked five more cases
through it. Each case below held for the plan. The specification now settles
each one, the RTL was changed for the first four, and the testbench run
``test=review`` shows all five on the RTL of commit 182efdb.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A row that is fully masked on a head's first page meets two rules.
       Under the masked-row rule it keeps the previous head's ``m`` and
       ``l``, and the value engine keeps that head's output. Under the
       first-page rule ``l'`` takes the sum of an all-masked row, which is
       not defined.
     - serious
     - A rule of its own ahead of the others: ``m'`` minus infinity,
       ``l'`` 0, ``a`` and ``b`` 0, ``s`` ignored.
     - ``test=review`` case 1: head B's first page after a head that left
       ``m`` = 9, ``l`` = 40, with a NaN ``s``, then a later page (passes;
       the previous RTL gave ``b`` = 1 and ``l'`` = ``s``). Four new model
       vectors.
   * - S2
     - A core reset shorter than a ``pclk`` period during an APB access is
       seen by the core but not by the APB side. The core then waits for the
       request to fall, the APB side waits for the acknowledge, and only
       ``presetn`` frees the bus.
     - serious
     - Leaving reset, the core answers a request that is still raised with
       an error acknowledge and does not execute it.
     - ``test=review`` case 2: six-cycle resets zero to three ``pclk``
       edges into reads and writes, and long ones (passes; the previous RTL
       left later accesses hanging). An access that the core had already
       acknowledged, with that acknowledge seen on the APB side, ends with
       its response, and the interface now says so.
   * - S3
     - Clearing ``CTRL.ENABLE`` during traffic reloaded the credit counters
       while beats were still in the engines' buffers, so the engines could
       be sent more beats than they hold.
     - serious
     - Clearing the bit stops descriptors only and the accepted pages drain.
       The counters load only when ``STATUS.IDLE`` is 1, which now includes
       every credit being back.
     - ``test=review`` case 3: ``ENABLE`` cleared and set again with the
       score engine stalled, then with new credits; outstanding beats
       checked on all three streams (passes; the previous RTL sent up to 32
       K beats against 16 credits).
   * - S4
     - A context was freed at its last V grant, so its number could return
       on the K port while V beats of its previous pass still waited in the
       value engine. An engine that keys scores by context would then
       overwrite them.
     - serious
     - A context is held until the credit of its pass's last V beat is
       back. The ports are unchanged.
     - ``test=review`` case 4 with a value engine that holds 16 V beats, an
       assertion in the bench and one in the RTL (passes; the previous RTL
       started a K pass on a context with one V credit still out). Murphi
       ring model with its new fault 9.
   * - S5
     - A K pass may stream before its half has landed, so beats sent before
       a failing R beat cannot carry the error bit that the plan promised on
       every beat of the half.
     - moderate
     - The interface says the bit is set from the failing beat onward and
       in every later pass, and is conclusive only on a pass's last beat.
     - ``test=review`` case 5: SLVERR on R beat 60 of a K burst and of a V
       burst while the first pass streams, every later beat of the half
       checked (passes on both RTL versions, so the RTL was left alone).

After release 1.1
-----------------

The interface of release 1.1 left a score return with a ``t`` of NaN or plus
infinity, or an ``s`` of NaN, outside its contract. The RTL of commit eeda8f6
closes that case and reads ``VERSION`` 2. The reference model, the interface
and the testbench were changed with it, and the run named below shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - One such return from the score engine spoils its row for the rest of
       the head. A ``t`` of plus infinity makes ``m`` plus infinity, the next
       such ``t`` makes ``m - t`` NaN, and the NaN reaches ``l`` and every
       later rescale factor of the row until the head's next first page.
       Software sees nothing of it.
     - moderate
     - Such a return is taken as a fully masked row, by rule 1 on a first
       page and by rule 3 on a later one, so no NaN and no infinite ``m``
       enters the state. It sets the sticky bit ``STATUS.SCORE_VALUE``
       (bit 3, W1C). ``CONFIG.VERSION`` reads 2.
     - ``test=score_value`` with the model's case
       ``tests/cases/score_values.hex``: each of the three values on a first
       and on a later page, two rows hit twice, the bit read set, cleared by
       itself and read clear (passes; on the RTL of release 1.1 the same run
       fails with 109 errors, among them ``b`` = 1 and ``l'`` = ``s`` for
       the NaN rows of the first page). The model self-tests replay the
       case, and fail on the model of release 1.1.

Speed grade 9600
----------------

The grade ``kvb9600`` runs ``clk`` at 0.833 ns (1.2 GHz, LPDDR5X at
9,600 MT/s over eight) from the RTL, pins and outline of ``kvb``. Its plan was
reviewed by a reading of the requirements, the plan, and the records and
sources of the released design. The five cases below held for the plan. The
specification settles each of them once for both grades, and none needed a
change to the RTL. The sign-off figures below are those of runs signoff-9
(``kvb``) and kvb9600-signoff-1 (``kvb9600``), both ``SIGNOFF PASS``.

.. list-table::
   :header-rows: 1
   :widths: 5 36 9 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The handshake outputs (``axi_arvalid``, ``axi_rready``,
       ``desc_ready``, ``score_ready``, ``k_valid``, ``v_valid``,
       ``rescale_valid``, and ``apb_ready`` in ``pclk``) are ANDed with the
       raw reset pin. The constraints gave ``rst_n`` an input delay of 0
       against the mean clock arrival, which is the tree latency of a
       reference register (about 0.28 ns at SS), and bounded it to those
       outputs by one period less the output delay. The timer charged the
       tree latency at launch and credited none at capture, so the bound was
       about 0.28 ns tighter than a port budget. At 0.833 ns the path
       ``rst_n`` to ``rescale_valid`` missed by 251.4 ps after the first
       clock tree of ``kvb9600``.
     - serious
     - The reset pins are asynchronous, so their input delay counts from the
       clock's edge at its source with no tree latency. The reset asserts
       against the peer's clock edge, which comes through the chip's tree as
       ours does, so the tree latency is charged to neither end. The bound is
       one period from the pin less the port's output budget and the 30 ps
       setup uncertainty (T - 420 - 30 ps for ``axi_rready``), the same as a
       port budget. Hold from the reset pins into these outputs is false, as
       into the synchronizers (Rundu-KVB specification, section Timing
       exceptions). No pin moved, and the clock tree's insertion delay was
       not needed.
     - ``make GRADE=kvb9600 paths``: -251.4 ps with the old constraints on
       the first clock tree (``PATHS_STAGE=5_cts``), and with the new ones
       +65.6 ps at the first placement (ideal clocks, ``rst_n`` to
       ``axi_rready``) and +50.8 ps after the first clock tree (``rst_n`` to
       ``rescale_valid``). On the released layout of ``kvb``, ``rst_n`` to
       ``axi_rready`` went from +23.6 ps to +301.3 ps (SS, extracted
       parasitics, timed in the layout tool), and its synthesis netlist and
       final DEF are unchanged (checksum 7adbd010fa1c). At sign-off the
       bound has +168.7 ps in ``kvb9600`` (``rst_n`` to ``rescale_valid``,
       run kvb9600-signoff-1) and +294.5 ps in ``kvb`` (``rst_n`` to
       ``axi_rready``, run signoff-9), both counted as above.
   * - G2
     - A register stage between the grant and the banks, added to gain time
       at 0.833 ns, would delay reads but not writes. A fill write granted
       in the next cycle could then reach a single-port bank in the same
       cycle as the delayed read.
     - serious
     - The read latency stays five cycles in both grades and no stage goes
       between the grant and the banks. The RTL met 0.833 ns without one,
       with +25.9 ps at SS in the placement of ``kvb9600`` (ideal clocks)
       and +28.1 ps after its clock tree.
     - The RTL assertions on the read latency and on one access per bank
       (``k_latency``, ``v_latency``, ``k_no_early_beat``,
       ``v_no_early_beat`` and ``one_access_per_bank`` in ``kvb_xbar``),
       which are checked in every bench run of either grade (``make bench``,
       ``make GRADE=kvb9600 bench`` and the sign-off bench check). The
       eleven runs pass at 0.937 ns and at 0.833 ns in
       ``make check-return-spacing`` of each grade, and in the sign-off
       bench checks of runs signoff-9 and kvb9600-signoff-1 (15 of 15 items
       each).
   * - G3
     - The softmax reads a state row at stage 1 and writes it back at stage
       14. With ``LATENCY`` at 17, one-tile pages with score latencies of 28
       and then 12 bring a row's next read into the cycle of its
       write-back, so the read takes the old state.
     - moderate
     - At most two stages may be added between the state read and its
       write-back (``LATENCY`` at most 16). ``kvb9600`` needed none, and
       ``LATENCY`` is 14 in both grades.
     - The RTL assertion of ``kvb_softmax`` on the read and the write-back
       of one row, and ``make check-return-spacing``: the closest two
       returns for one row are 55 cycles apart on ``kvb`` and 49 on
       ``kvb9600`` (``test=backpressure +seed=3``), and no closer than 16
       returns on either. ``make case-return-spacing`` fails as it must.
       The locked bench brings no two returns for one row within 16
       cycles, so the directed testbench ``kvb_return_tb``, which the same
       check runs first, holds four passes' returns and sends them back to
       back: 288 pairs at exactly 16 cycles on both grades, each rescale
       row checked. ``make case-return-spacing-writeback`` puts three
       registers in front of the state write port, and the directed run
       fails on 334 of 336 rows (Rundu-KVB verification, section Spacing of
       returns for one row).
   * - G4
     - A sixth read stage would take a beat past the testbench's bound of
       ten cycles from its R beat to the port. The RTL already reaches ten
       when a fill write waits a cycle at the banks.
     - moderate
     - As for G2, the read latency stays five cycles in both grades.
     - The locked bench passes unchanged on both grades. The eleven runs
       pass at 0.937 ns and at 0.833 ns in ``make check-return-spacing`` of
       each grade, and in the sign-off bench and gate-level checks of runs
       signoff-9 and kvb9600-signoff-1.
   * - G5
     - An edit for ``kvb9600`` in a shared file can change how synthesis
       builds a cone that the functional ECO of ``kvb`` patches. The final
       DEF of ``kvb`` would then change while every proof still passes.
     - minor
     - The build of ``kvb`` compares its final DEF with the checksum of
       release 1.2 (7adbd010fa1c) and stops on a difference
       (``make check_final_def``, run by ``make route`` and by the sign-off
       of ``kvb``). A justified change commits the new checksum with its
       reason.
     - ``make case_final_def`` fails the check on a copy of the final DEF
       with one cell moved by one site. The final DEF of ``kvb`` after the
       constraint change of G1 has release 1.2's checksum.
