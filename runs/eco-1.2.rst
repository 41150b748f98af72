Functional ECO of release 1.1: rule 0 and STATUS.SCORE_VALUE
============================================================

Release 1.1 (commit 7b7a42e, layout of run signoff-6) is the layout that chip
integration holds. The RTL change of commit eeda8f6 (design review, row V1)
reaches it as an ECO on that routed database, not as a new layout: a score
return whose ``t`` is NaN or plus infinity, or whose ``s`` is NaN, is applied
as a fully masked return and sets the sticky bit ``STATUS.SCORE_VALUE``, and
``CONFIG.VERSION`` reads 2 (Rundu-KVB interface, section Online-softmax
update). No port changed. The same ECO adds the spare cells of run
spare-cells (runs/spare-cells.rst).

The figures below are those of run signoff-8 (runs/signoff-8.rst), ``make
signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit f6099a7. Run
signoff-7, a clone of commit 4959228, built the same final DEF (checksum
7adbd010fa1c) and GDS and gave the same sign-off figures.

How the patch is made
---------------------

``make`` rebuilds release 1.1 from its commit into ``build/release-1.1/`` and
stops unless the rebuilt DEF has the released checksum (24735f9e3f13). Every
fresh clone of runs signoff-7 and signoff-8 rebuilt it exactly. The ECO then
runs in four stages on that database:

1. The equivalence checker compares the release's synthesis netlist with the
   new one register by register. Its diagnosis names the registers whose
   next state changed: ``u_softmax.max_2[31:0]``, ``u_softmax.max_masked_2``
   and ``u_regs.response_rdata[3]``, ``[8]`` and ``[9]``, 36 in all, and one
   new register, ``u_regs.status[3]``. This matches the RTL change: the
   masked flag and the maximum of stage 2 take the new rule, and the read
   data change in bit 3 (``STATUS``) and bits 8 and 9 (``VERSION``).
2. ``10_eco_spares`` removes the fillers and places the 795 spare cells
   (689 spares and 106 tie cells) FIXED at the places of ``flow/spares.csv``.
3. ``11_eco_patch`` takes the fan-in cones of the 37 registers from the new
   synthesis netlist (139 gates over 96 register outputs) and builds them in
   the database under new names. Each changed register keeps its data pin's
   private chain of hold buffers, whose first pin moves to the new cone. The
   old gates that then drive nothing are swept: 53 cells, among them two
   repair buffers. The new flop is an ``SDFHx1`` at (85.212, 227.070) um,
   clocked from ``clknet_leaf_93_clk``, the leaf buffer of
   ``u_regs.status[1]`` and ``[2]``, and stitched into chain 2 right after
   ``u_regs.status[2]`` (position 1337; the chain grows to 1,454 flops and
   its output is no longer inverted). The new cells go to free sites next to
   their pins, legalized with every other cell locked.
4. ``12_eco_route`` routes the 261 nets of the patch, times them on their
   extracted wires, and repairs only the patch: every other cell and net is
   dont_touch. ``repair_design`` buffered one new net and resized one new
   inverter; setup and hold needed nothing. It then routes the three nets
   that the repair changed and refills.

The patched netlist is proved equal to the new RTL both by ``make equiv-eco``
and by sign-off's equiv check, which compares the final netlist with the new
synthesis netlist register by register.

.. list-table:: What the ECO changed, by sign-off's frozen check
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 936: 140 of the patch (139 cone gates and the new flop), 795 spare
       cells, 1 repair buffer
   * - cells removed
     - 53, the swept gates of the old cones
   * - cells resized
     - 0 of the release (one new inverter was resized before it was ever
       routed)
   * - cells moved
     - 0
   * - nets rerouted
     - 436
   * - frozen items
     - placement, clock tree, pins, pin order and outline: 0 changes beyond
       the 53 removed cells, the new flop and the 106 spare flops, which
       ``signoff/frozen.toml`` names with their reasons

The spare flops count as clock-tree changes in sign-off's frozen check even
though their clock pins are tied low, so they are named there too.

Before and after
----------------

Setup and hold slack as sign-off reports them, in ps. "Register" is the worst
path that ends at a register or macro pin, "port" the worst path to an output
port. The worst path of each row is the same before and after.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, register
     - setup, port
     - hold, register
     - hold, port
   * - func, SS
     - +25.7, +25.8
     - +17.0, +17.1
     - +30.2, +30.2
     - +77.8, +77.8
   * - func, TT
     - +189.1, +189.1
     - +133.4, +133.4
     - +17.4, +17.4
     - +53.9, +53.9
   * - func, FF
     - +268.2, +268.2
     - +196.1, +196.8
     - +11.8, +11.8
     - +37.5, +36.8
   * - shift, SS
     - +4,955.8, +4,955.7
     - +1,533.8, +1,534.0
     - +30.2, +30.2
     - +77.8, +77.8
   * - shift, TT
     - +5,221.8, +5,221.9
     - +1,655.7, +1,655.7
     - +17.4, +17.4
     - +53.9, +53.9
   * - shift, FF
     - +5,365.1, +5,365.8
     - +1,719.9, +1,720.6
     - +11.8, +11.8
     - +39.8, +39.8

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (signoff-6)
     - release 1.2 (signoff-8)
   * - clock skew, own check, SS and FF
     - 75.8 ps, 52.0 ps
     - 75.8 ps, 52.0 ps
   * - port skew at SS, ``clk``
     - 9.1 ps
     - 9.1 ps
   * - congested cells at global route
     - 0 (full route)
     - 0 (incremental route of the patch, both rounds)
   * - router markers
     - 0
     - 0
   * - utilization at placement, own check
     - 47.00%
     - 47.00% (the release's placement)
   * - cells and macros over the core, sign-off
     - 48.89%
     - 49.10%
   * - cells in the final layout
     - 54,853
     - 55,736
   * - cell area, sign-off
     - 11,430 um2
     - 11,534 um2
   * - wire length
     - 758,783 um
     - 760,502 um
   * - IR drop at SS, VDD and VSS
     - 1.15%, 1.13%
     - 1.15%, 1.13%
   * - power at the workload's activity
     - 96.454 mW
     - 96.470 mW (leakage 2.350 to 2.359 mW)
   * - SLVT share
     - 2.7% (1,481 cells)
     - 2.7% (1,483 cells)
   * - padded cells, padding rule
     - 31,565, 0 violations
     - 31,744, 0 violations
   * - routed nets, reserved-track rule
     - 58,228, 0 violations
     - 58,422, 0 violations
   * - scan flops on the chains
     - 21,869
     - 21,870
   * - excepted endpoints
     - 44,563
     - 44,569

The clock tree was not touched: the skew of the own check, the clock arrival
of each clock and the port skew are the same to 0.1 ps. The new flop's clock
pin has a slew of 24.4 ps at TT, the worst of the clock pins and within the
60 ps limit. The six more excepted endpoints are the new flop's: its data
pin is reached from the APB request registers in ``pclk`` (the write 1 to
clear), so the crossing bound and the hold exception of that crossing cover
it in ``func``, and in ``shift`` the exceptions between the pair of clocks
cover it as well (specification, section Timing exceptions).

The patched paths have ample slack. In the layout tool's own timing of the
final database at SS (extracted parasitics, without sign-off's derates),
the worst setup slack of the 37 patched endpoints is +156.0 ps, at
``u_regs.status[3]`` from the stage-1 registers of the softmax about 200 um
away; the 32 bits of ``max_2`` have +293 ps or more, and the read data +622
ps or more.

What failed on the way
----------------------

- A trial sign-off in the working folder failed electrical: one new net of
  the patch drove 21 loads, one of them about 100 um away, with a slew of
  0.54 ns against 0.32 ns. The repair round had run only setup and hold
  repair; it now runs ``repair_design`` first.
- The scan shift check counted the 106 spare flops as scan flops that no
  chain holds. It now leaves the listed spares out.
- The padding check of the legalizer failed on 57 spares in the first list.
  The generator had kept one free site beside each padded spare, but the
  legalizer keeps two padded cells apart by both paddings and keeps padded
  cells off taps. The generator now does the same.
- Run signoff-7 passed sign-off (``SIGNOFF PASS kvb: 28 passed``) but its
  utilization check found no placed DEF, because the ECO no longer places
  the new RTL. The check now reads release 1.1's placement, which the ECO
  keeps. Run signoff-8 then passed every check.

Not checked
-----------

- The list of changed registers is the checker's diagnosis, which its report
  marks as unchecked. A wrong list would show as a failing equivalence proof
  of the patched netlist, which passed.
- The ECO paths of a new register at the end of a chain, or of a new
  synchronizer, were not exercised by this change.
- The spare cells have not been used in a metal-only change, and their
  leakage at SS was not computed.
